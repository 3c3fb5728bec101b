source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl
source flow/lib/port_spread.tcl

# LATER ROUTED ECO ROUNDS: REPAIRS
# The first round repairs on the parasitics of the first detailed route and then, on the top, routes every net again,
# which moves wires and clock arrivals past its margins (run P8: hold -9.8 ps at FF, 130 slew misses at SS, port
# register spread 51.6 ps at SS in sign-off). A later round reads the parasitics of the round before it, extracted in
# a session of their own, at the three corners that sign-off times, repairs what is left, and leaves without wires only
# the nets that it changes and those on cells beside its new cells, so that every other wire and clock arrival stays as
# extracted. The detailed route follows in route_eco2_route.tcl. ECO_ROUND names the round: 2 (the default) reads the
# first round's routes and balances the port registers; 3 reads the second round's routes and adds the settings of
# eco3_settings in the level's setup; 4 reads the third round's routes, keeps those settings and splits the nets that
# repair_design leaves over the slew limit; 5 reads the fourth round's routes and only gives the nets still over the
# slew limit stronger drivers.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
set previous [expr {$round == 2 ? "eco" : "eco[expr {$round - 1}]"}]
set tag eco$round
set corners {SS TT FF}
load_stage $previous $corners
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]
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
flush $summary
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_before_$corner.txt
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_before_$corner.txt
}

# PORT REGISTER SPREAD
# The second round balances the port registers; a later one only reports their spread.
if {$round == 2} {
  balance_port_registers $port_spread_clock $port_spread_goal $port_spread_cells $port_spread_slew_goal $summary
  report_port_spread $port_spread_clock $port_pins $summary "after balance"
} else {
  eco3_settings $summary
}

# SLEW, CAPACITANCE AND HOLD
# Slew keeps a margin, since a buffer's new wires are not in the extracted parasitics. Hold is repaired at every
# corner with the margin of the earlier stages. In the fourth round, nets that repair_design leaves over the slew
# limit are split along their length.
# The fifth round only gives the drivers of the nets still over the limit a stronger cell, and moves the registers
# that take the clock earliest to a later leaf of the tree (move_early_registers). Run P12 met setup and hold
# at every corner in sign-off; with the margins above, repair_design and hold repair on its routes changed 114 nets
# (4 buffers and 52 hold buffers) and put 343 more beside them up for routing again, where the fourth round's 22
# buffers had moved 712 nets and routed one of them over the limit.
set_dont_use $dont_use_cells
if {$round >= 5} {
  set upsized [upsize_slow_drivers SS $eco5_upsize_factor $dont_use_cells $tag $summary]
  puts $summary "$tag: $upsized drivers of nets over the slew limit resized"
  set moved [move_early_registers $port_spread_clock $eco5_clock_floor $eco5_clock_distance $tag $summary]
  puts $summary "$tag: $moved registers moved to a later leaf of the clock tree"
} else {
  repair_design -slew_margin $eco2_slew_margin
  if {$round >= 4} {
    set split [split_slow_long_nets SS $eco4_split_distance $eco4_split_segment $eco4_split_cell $tag $summary]
    puts $summary "$tag: $split buffers split nets that repair_design left over the slew limit"
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  repair_timing -setup -repair_tns 100
}
report_port_spread $port_spread_clock $port_pins $summary "after repair"
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $report_dir/route_${tag}_hold_after_$corner.txt
  report_check_types -max_slew -max_capacitance -violators -corner $corner \
    > $report_dir/route_${tag}_electrical_after_$corner.txt
}

# New and resized cells keep a site free on each side of them: a new buffer that abutted an unchanged flip-flop left
# its scan-enable pin without an access point in run P9 (DRT-1231).
legalize_changed_cells $locked 1
set changed [destroy_changed_wires $signatures]
puts "route $tag: $changed nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt
set neighbours [destroy_neighbour_wires $masters]
puts "route $tag: $neighbours nets on cells beside new or resized ones routed again"
puts $summary "nets to route again: $changed changed, $neighbours on cells beside new or resized ones"
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place
