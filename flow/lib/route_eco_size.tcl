source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# ROUTED REPAIR BY SIZING
# On the extraction of the stage before it. A new buffer makes new nets, which the incremental global route takes
# round the full channel crossings, and those detours broke the slew limit again in every routed round (P23). This
# round therefore first sizes: the drivers of pins over the slew limit get at least eco_size_factor times their drive
# (upsize_slow_drivers), and setup repair may only resize and swap thresholds. What is still over the slew limit then
# goes to repair_design, and hold to the usual hold repair. ECO_PREVIOUS names the routed stage to start from, ECO_TAG
# the stage to write (TAG_place, which route_eco2_route.tcl routes in detail).
set previous $::env(ECO_PREVIOUS)
set tag $::env(ECO_TAG)
set corners {SS TT FF}
load_stage $previous $corners
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $out_dir/$previous.spef
}

set summary [open $report_dir/route_$tag.txt w]
set signatures [net_signatures]
set masters [cell_masters]
set locked [lock_placed_cells]
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_before_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
    > $report_dir/route_${tag}_setup_before_$corner.txt
}

set unguided [clear_slow_net_guides SS $tag]
puts $summary "$tag: guides cleared on $unguided nets over the slew limit"
if {!$unguided} {
  error "$tag: no net lost its guides, so the resizer would read the global router's routes"
}
global_route -start_incremental

set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_clock_pins [get_pins [$inst getName]/core_clk]
  }
}
set_clock_uncertainty -hold [tile_hold_uncertainty] $tile_clock_pins
set_dont_use $dont_use_cells
set resized [upsize_slow_drivers SS $eco_size_factor [upsize_dont_use] $tag $summary]
puts $summary "$tag: $resized drivers resized"
report_check_types -max_slew -max_capacitance -violators -corner SS > $report_dir/route_${tag}_electrical_sized_SS.txt
repair_design -slew_margin $eco2_slew_margin
# Setup repair that resized in place before repair_design left a net whose wire the router's callback had destroyed
# without a new route (RSZ-0074 on net19279 in repair_design, P25), so it comes after.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_after_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
    > $report_dir/route_${tag}_setup_after_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_after_$corner.txt
}

# ROUTES TO REDO
# The changed nets keep their wires until the incremental route has ended (route_changed_nets).
route_changed_nets $locked $signatures $masters $tag $summary $eco_route_incremental_options
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place

# Slew and setup on the global route's parasitics at SS, to judge the changed nets' routes before the detailed route
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -corner SS > $report_dir/route_${tag}_global_electrical_SS.txt
report_checks -path_delay max -corner SS -group_path_count 20 -digits 1 > $report_dir/route_${tag}_global_setup_SS.txt
