# Timing and electrical reports of one stage of a level's flow, to judge a stage before the next one.
# Run with the flow's environment (LEVEL, OUT_DIR, TILE_VIEWS, LIBERTY_DIR) and:
#   STAGE=name            the stage's database, OUT_DIR/name.odb
#   PARASITICS=spef       (default) OUT_DIR/name.spef at SS, TT and FF
#   PARASITICS=global     the global route's guides held in the database, at SS only
#   REPORT_DIR=folder     where the reports go (default OUT_DIR/reports/stage_STAGE)
# Writes electrical_CORNER.txt, setup_CORNER.txt and hold_CORNER.txt, and prints one line a corner:
#   STAGE TIMING CORNER: setup worst S ps, hold worst H ps, N pins over the slew or capacitance limit
# A stage without the database, the SPEF or the guides stops the script with an error.
source flow/lib/openroad.tcl

set stage $::env(STAGE)
set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports/stage_$stage"}]
file mkdir $dir
switch -- $source {
  spef {
    set corners {SS TT FF}
    if {![file exists $out_dir/$stage.spef]} {
      error "stage_timing: no $out_dir/$stage.spef"
    }
  }
  global {
    set corners {SS}
  }
  default {
    error "stage_timing: PARASITICS must be spef or global, not $source"
  }
}
load_stage $stage $corners
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
if {$source eq "spef"} {
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$stage.spef
  }
} else {
  if {![grt::have_routes]} {
    error "stage_timing: $stage.odb holds no global route"
  }
  estimate_parasitics -global_routing
}

proc worst_of {file} {
  set worst ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $handle
  if {$worst eq ""} {
    error "stage_timing: no slack in $file"
  }
  return $worst
}

foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  report_check_types -max_slew -max_capacitance -violators {*}$option > $dir/electrical_$corner.txt
  report_checks -path_delay max {*}$option -group_path_count 20 -digits 1 -fields {slew cap fanout} \
    > $dir/setup_$corner.txt
  report_checks -path_delay min {*}$option -group_path_count 20 -digits 1 > $dir/hold_$corner.txt
  set handle [open $dir/electrical_$corner.txt]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  puts [format "%s TIMING %s: setup worst %.1f ps, hold worst %.1f ps, %d pins over the slew or capacitance limit" \
    $stage $corner [worst_of $dir/setup_$corner.txt] [worst_of $dir/hold_$corner.txt] $violators]
}
