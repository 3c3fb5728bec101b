source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# GLOBAL ROUTE AGAIN ON THE REPAIRED PLACEMENT
# After the routed rounds and the repairs of route_eco_fix.tcl, every signal net but the clock's loses its wires and
# the whole design is routed globally again, with the congestion passes of the first global route. An incremental
# global route on a routed database counts none of the routed wires as demand (run P24: 0.27% of the resources), so
# its new routes crossed the channel crossings that were already full and the detailed route stayed at 430 violations;
# a global route of every net sees the whole demand. The clock nets keep the wires that the centring was measured on.
# ECO_PREVIOUS names the placed stage to start from, ECO_TAG the stage to write (TAG_place, which
# route_eco2_route.tcl routes in detail).
set previous $::env(ECO_PREVIOUS)
set tag $::env(ECO_TAG)
set rebuffer [info exists ::env(ECO_REBUFFER_WIRE_UM)]
set corners [expr {$rebuffer ? {SS TT FF} : {SS}}]
load_stage $previous $corners
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# REBUFFERING
# With ECO_REBUFFER_WIRE_UM, on a routed stage and its extraction: the buffers that split_slow_long_nets put in
# (TAG_split_N) go, and repair_design buffers again every net whose wire is longer than that many um, before setup
# and hold repair. split_slow_long_nets chains its buffers from the driver to the one nearest the loads, back to the one
# nearest the driver and on (run P12's order), and buffers added by two such stages on one net gave a path of 13
# buffers and -1,221 ps at SS on P25's global route (port_data[209] to tile 6).
if {$rebuffer} {
  source flow/$::env(LEVEL)/clock.tcl
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$previous.spef
  }
  set split_buffers [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^eco\d+_split_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
  }]
  puts "$tag: [llength $split_buffers] split buffers removed"
  set locked [lock_placed_cells]
  if {[llength $split_buffers]} {
    remove_buffers {*}$split_buffers
  }
  set tile_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tile_clock_pins [get_pins [$inst getName]/core_clk]
    }
  }
  set_clock_uncertainty -hold [tile_hold_uncertainty] $tile_clock_pins
  set_dont_use $dont_use_cells
  repair_design -slew_margin $eco2_slew_margin -max_wire_length $::env(ECO_REBUFFER_WIRE_UM)
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
  foreach corner $corners {
    report_check_types -max_slew -max_capacitance -violators -corner $corner \
      > $report_dir/route_${tag}_electrical_after_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
      > $report_dir/route_${tag}_setup_after_$corner.txt
  }
  legalize_changed_cells $locked 1
}
# ECO_GRT_ADJUST, where set, replaces the level's adjustment on every layer that has one above zero.
dict for {layer adjustment} $routing_adjustments {
  if {[info exists ::env(ECO_GRT_ADJUST)] && $adjustment > 0} {
    set adjustment $::env(ECO_GRT_ADJUST)
  }
  set_global_routing_layer_adjustment $layer $adjustment
}

set kept 0
set destroyed 0
foreach net [signal_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "$tag: wires of $destroyed signal nets destroyed, $kept clock nets keep theirs"
if {$kept == 0} {
  error "no clock net kept its wires: the clock nets are not marked CLOCK"
}

pin_access
set options $global_route_options
if {[info exists ::env(ECO_GRT_OPTIONS)]} {
  lappend options {*}$::env(ECO_GRT_OPTIONS)
}
global_route -congestion_report_file $report_dir/congestion_$tag.rpt -verbose {*}$options
check_placement -verbose
save_stage ${tag}_place

# Timing and electrical checks on the global route's parasitics at SS, to judge the route before the detailed one
estimate_parasitics -global_routing
set corner_option [expr {[llength $corners] > 1 ? {-corner SS} : {}}]
report_check_types -max_slew -max_capacitance -violators {*}$corner_option \
  > $report_dir/route_${tag}_global_electrical_SS.txt
report_checks -path_delay max {*}$corner_option -group_path_count 20 -digits 1 \
  > $report_dir/route_${tag}_global_setup_SS.txt
report_checks -path_delay min {*}$corner_option -group_path_count 5 -digits 1 \
  > $report_dir/route_${tag}_global_hold_SS.txt
