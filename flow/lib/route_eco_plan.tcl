source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl
source flow/lib/port_spread.tcl

# ROUTED ECO ROUNDS OF THE PLANNED FLOW: REPAIRS
# Round 1 reads the extraction of the detailed route, round 2 that of round 1, at the three corners that sign-off
# times. Round 1 first centres the clock segments on the tile flip-flops, and round 2 balances the port registers, each
# on routed parasitics that no later step moves. Each round then repairs slew, capacitance, hold and setup, and leaves
# without wires only the nets that it changed and those on cells beside its new cells. The detailed route follows in
# route_eco2_route.tcl.
set round $::env(ECO_ROUND)
set previous [expr {$round == 1 ? "route" : "eco[expr {$round - 1}]"}]
set tag eco$round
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

set port_pins [port_register_pins $port_spread_clock]
report_port_spread $port_spread_clock $port_pins $summary before
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_before_$corner.txt
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_before_$corner.txt
}

# CLOCK
# The first round centres the clock segments. A net whose pins change loses its extracted parasitics, so the port
# registers are balanced in the second round, on the extraction of the first.
if {$round == 1} {
  unset_dont_touch [get_cells clock_*]
  centre_clock_segments [late_cell_derate] $summary
  set_dont_touch [get_cells clock_*]
} else {
  balance_port_registers $port_spread_clock $port_spread_goal $port_spread_cells $port_spread_slew_goal $summary
  report_port_spread $port_spread_clock $port_pins $summary "after balance"
}
flush $summary

# SLEW, CAPACITANCE, HOLD AND SETUP
# Slew keeps a margin, since a new buffer's wires are not in the extracted parasitics.
set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_clock_pins [get_pins [$inst getName]/core_clk]
  }
}
set hold_uncertainty [tile_hold_uncertainty]
puts $summary [format "hold repaired with %.1f ps of uncertainty at %d tile clock pins" $hold_uncertainty \
  [llength $tile_clock_pins]]
set_clock_uncertainty -hold $hold_uncertainty $tile_clock_pins
set_dont_use $dont_use_cells
repair_design -slew_margin $eco2_slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
repair_timing -setup -repair_tns 100
report_port_spread $port_spread_clock $port_pins $summary "after repair"
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_after_$corner.txt
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_after_$corner.txt
}

# ROUTES TO REDO
# New and resized cells keep a site free on each side, so that the pins beside them keep their access points.
legalize_changed_cells $locked 1
set changed [destroy_changed_wires $signatures]
puts "route $tag: $changed nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt {*}$eco_route_incremental_options
set neighbours [destroy_neighbour_wires $masters]
puts "route $tag: $neighbours nets on cells beside new or resized ones routed again"
puts $summary "nets to route again: $changed changed, $neighbours on cells beside new or resized ones"
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place
