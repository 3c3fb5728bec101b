source flow/lib/openroad.tcl

set corner $::env(CORNER)
load_stage place $corner

# The views carry no port drivers, because write_timing_model would add the driver's delay to every arc, the clock
# port's included, and the top would read hold from the tile too optimistically.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_flow_constraints
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl
estimate_parasitics -placement

# The library name marks these views as estimates from the placed tile until it is routed.
set view_dir $out_dir/abstract
file mkdir $view_dir
write_timing_model -library_name ${design_name}_${corner}_placed_estimate -cell_name $design_name \
  $view_dir/${design_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
