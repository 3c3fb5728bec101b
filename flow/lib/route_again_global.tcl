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
set split_slow [expr {[info exists ::env(ECO_SPLIT_SLOW)] && $::env(ECO_SPLIT_SLOW) eq "1"}]
set corners [expr {$rebuffer || $split_slow ? {SS TT FF} : {SS}}]
load_stage $previous $corners
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# REPAIRS ON THE EXTRACTION
# With ECO_REBUFFER_WIRE_UM, on a routed stage and its extraction: the buffers that split_slow_long_nets put in
# (TAG_split_N) go, and repair_design buffers again every net whose wire is longer than that many um, before setup
# and hold repair. split_slow_long_nets chains its buffers from the driver to the one nearest the loads, back to the one
# nearest the driver and on (run P12's order), and buffers added by two such stages on one net gave a path of 13
# buffers and -1,221 ps at SS on P25's global route (port_data[209] to tile 6).
# With ECO_SPLIT_SLOW=1 instead, the nets over the slew limit on the extraction are split (split_slow_long_nets, whose
# chains ECO_STRAIGHTEN_SPLITS=1 then puts in signal order) and repaired by repair_design, then setup and hold.
if {$rebuffer || $split_slow} {
  source flow/$::env(LEVEL)/clock.tcl
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$previous.spef
  }
  set locked [lock_placed_cells]
  set tile_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tile_clock_pins [get_pins [$inst getName]/core_clk]
    }
  }
  set_clock_uncertainty -hold [tile_hold_uncertainty] $tile_clock_pins
  set_dont_use $dont_use_cells
  if {$rebuffer} {
    set split_buffers [lmap inst [[ord::get_db_block] getInsts] {
      expr {[regexp {^eco\d+_split_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]
    puts "$tag: [llength $split_buffers] split buffers removed"
    if {[llength $split_buffers]} {
      remove_buffers {*}$split_buffers
    }
    repair_design -slew_margin $eco2_slew_margin -max_wire_length $::env(ECO_REBUFFER_WIRE_UM)
  } else {
    set summary [open $report_dir/route_$tag.txt w]
    set split [split_slow_long_nets SS $eco4_split_distance $eco4_split_segment $eco4_split_cell $tag $summary]
    puts $summary "$tag: $split buffers split nets over the slew limit"
    close $summary
    repair_design -slew_margin $eco2_slew_margin
  }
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

# STRAIGHT SPLIT CHAINS
# With ECO_STRAIGHTEN_SPLITS=1 the buffers of split_slow_long_nets are placed again in signal order on the line from
# driver to loads (straighten_split_chains), and only they are legalized.
if {[info exists ::env(ECO_STRAIGHTEN_SPLITS)] && $::env(ECO_STRAIGHTEN_SPLITS) eq "1"} {
  set locked [lock_placed_cells]
  set moved [straighten_split_chains]
  puts "$tag: $moved split buffers placed again in signal order"
  detailed_placement
  foreach entry $locked {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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
