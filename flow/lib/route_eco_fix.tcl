source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# ROUTED REPAIR OF WHAT THE ROUNDS LEFT
# On the extraction of the last round: detoured nets routed again from a new global route, long nets over the slew
# limit split, then the resizer's repairs. The global route takes no congestion passes here, since its passes are what
# took nets round the congestion. The detailed route follows in route_eco2_route.tcl.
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
global_route -start_incremental
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_before_$corner.txt
}
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $report_dir/route_${tag}_setup_before_SS.txt

# DETOURS
set detoured [rebuild_detoured_nets 2.0 40.0 $summary]
puts $summary "$tag: $detoured detoured nets routed again"

# SLEW, CAPACITANCE, SETUP AND HOLD
set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_clock_pins [get_pins [$inst getName]/core_clk]
  }
}
set_clock_uncertainty -hold [tile_hold_uncertainty] $tile_clock_pins
set_dont_use $dont_use_cells
set split [split_slow_long_nets SS $eco4_split_distance $eco4_split_segment $eco4_split_cell $tag $summary]
puts $summary "$tag: $split buffers split nets over the slew limit"
repair_design -slew_margin $eco2_slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_after_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_after_$corner.txt
}

# ROUTES TO REDO
legalize_changed_cells $locked 1
set changed [destroy_changed_wires $signatures]
global_route -end_incremental -allow_congestion -congestion_iterations 0
set neighbours [destroy_neighbour_wires $masters]
puts $summary "nets to route again: $changed changed, $neighbours on cells beside new or resized ones"
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place
