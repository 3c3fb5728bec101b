#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

what=${1:?rtl or synth}
out=${OUT_DIR:-build/checks/four_state}/$what
mkdir -p "$out"

fail() {
  echo "FOUR STATE FAIL $what: $*"
  exit 1
}

# CELL MODELS
# The platform ships its Verilog cell models for RVT only. The LVT and SLVT cells behave alike, so the models are
# renamed for each, and the primitives that they share are kept once.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cells+=("$models/asap7sc7p5t_$group.v")
done
for file in "${cells[@]}"; do
  [ -f "$file" ] || fail "no cell models at $file"
done
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "${cells[@]}" > "$out/cells_lvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "${cells[@]}" | awk '/^primitive/,/^endprimitive/ {next} {print}' \
  > "$out/cells_slvt.v"

# DESIGN
# Icarus does not take the RTL's assignments of whole sub-arrays, so Yosys elaborates the RTL into processes and
# registers first, without any optimization, and Icarus simulates that. A patch from tests/cases applies to a copy of
# the RTL, never to rtl/ itself.
case $what in
  rtl)
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/fbf_top.json"))["files"]))')
    if [ -n "${PATCH:-}" ]; then
      rm -rf "$out/copy"
      mkdir -p "$out/copy"
      cp -r rtl "$out/copy/"
      patch -d "$out/copy" -p1 < "$PATCH" > "$out/patch.log" 2>&1 || fail "$PATCH does not apply, see $out/patch.log"
      sources=("${sources[@]/#/$out/copy/}")
    fi
    for file in "${sources[@]}"; do
      [ -f "$file" ] || fail "no $file"
    done
    yosys -q -p "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib;
      read_slang ${sources[*]} --top fbf_top; hierarchy -check -top fbf_top; proc; write_verilog -noattr $out/fbf_top_rtl.v" \
      > "$out/elaborate.log" 2>&1 || fail "Yosys could not elaborate the RTL, see $out/elaborate.log"
    design=("$out/fbf_top_rtl.v")
    ;;
  synth)
    design=(build/flow/fbf_tile/synth.v build/flow/fbf_top/synth.v)
    ;;
  *)
    fail "unknown design, give rtl or synth"
    ;;
esac
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

# SIMULATION
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" scripts/four_state.sv "${design[@]}" \
  "$out/cells_lvt.v" "$out/cells_slvt.v" > "$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"
vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^FOUR STATE' "$out/sim.log"
[ $status -eq 0 ] && ! grep -q 'FOUR STATE FAIL' "$out/sim.log" || fail "see $out/sim.log"
grep -q '^FOUR STATE PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
echo "FOUR STATE PASS $what"
