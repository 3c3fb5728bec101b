#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"
passed=0
failed=0

start() {
  local name=$1
  shift
  ( "$@" > "$log/$name.log" 2>&1
    echo $? > "$log/$name.rc" ) &
}

finish() {
  local name
  wait
  for name in "$@"; do
    if [ "$(cat "$log/$name.rc" 2>/dev/null)" = "0" ]; then
      echo "PASS  $name"
      passed=$((passed + 1))
    else
      echo "FAIL  $name (log: $log/$name.log)"
      tail -n 20 "$log/$name.log" | sed 's/^/      /'
      failed=$((failed + 1))
    fi
    grep -h '^SIGNOFF ' "$log/$name.log" | sed 's/^/      /'
  done
}

# PLAIN-TEXT LIBERTY, ONCE, BEFORE THE JOBS THAT READ IT
start liberty make liberty
finish liberty

# FUNCTION AND FLOW, SIDE BY SIDE
start model python3 model/selfcheck.py
start top_function signoff run signoff/fbf_top.toml --only lock,design,bench,coverage,mutants -j 3 --out "$log/signoff_fbf_top"
start tile_function signoff run signoff/fbf_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$log/signoff_fbf_tile"
start tile_flow make ci-flow THREADS=6 CPUS="${CI_FLOW_CPUS:-0-5}"
start top_synth make fbf_top-synth THREADS=2 CPUS="${CI_SYNTH_CPUS:-6-7}"
start own_pending make own-pending-fails
finish model top_function tile_function tile_flow top_synth own_pending

# CONSTRAINTS ON THE PLACED TILE AND THE SYNTHESIZED TOP
start tile_early signoff run signoff/fbf_tile.toml --early build/flow/fbf_tile/global.odb --out "$log/signoff_fbf_tile_early"
start top_early signoff run signoff/fbf_top.toml --early build/flow/fbf_top/synth.v --out "$log/signoff_fbf_top_early"

# COMMITTED VIEWS
start views make readback readback-fails clock-tree-case THREADS=2 CPUS="${CI_FLOW_CPUS:-0-5}"
finish tile_early top_early views

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
