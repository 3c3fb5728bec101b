source flow/lib/openroad.tcl

# Views come from the routed layout and its extracted parasitics, or, while the level is not routed yet, from its
# placement as estimates.
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner

# The views carry no port drivers, because write_timing_model would add the driver's delay to every arc, the clock
# port's included, and the top would read hold from the tile too optimistically.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl

if {$stage eq "final"} {
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
  read_flow_constraints
  set view_dir $out_dir/views
  set library_name ${design_name}_$corner
} else {
  read_flow_constraints
  estimate_parasitics -placement
  set view_dir $out_dir/abstract
  set library_name ${design_name}_${corner}_placed_estimate
}

file mkdir $view_dir
write_timing_model -library_name $library_name -cell_name $design_name $view_dir/${design_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  report_clock_latency -digits 1 > $report_dir/${stage}_clock_latency_SS.txt
}
