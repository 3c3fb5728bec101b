source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# ROUTED REPAIR WITH BOX GUIDES
# On the extraction of the stage before it: nets over the slew limit split, then the resizer's repairs of slew,
# capacitance, setup and hold. The nets that the repairs changed, and those on cells beside its new cells, lose their
# wires as in the routed rounds, but get no global route: each gets a guide box round its pins
# (box_guides_for_unrouted), so that the detailed route of route_eco2_route.tcl cannot take it round the channel
# crossings. ECO_PREVIOUS names the routed stage to start from, ECO_TAG the stage to write (TAG_place).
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
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_before_$corner.txt
}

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
  report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
    > $report_dir/route_${tag}_setup_after_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_after_$corner.txt
}

# ROUTES TO REDO, WITH BOX GUIDES
legalize_changed_cells $locked 1
set changed [destroy_changed_wires $signatures]
set neighbours [destroy_neighbour_wires $masters]
set guided [box_guides_for_unrouted $eco_guide_margin_um M2-$max_routing_layer $clock_layers]
puts $summary "nets to route again: $changed changed, $neighbours on cells beside new or resized ones; $guided given box guides"
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place
