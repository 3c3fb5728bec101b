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

# The resizer takes its parasitics from the global router as soon as every net has guides, and the guides of the
# stage before no longer reached a resized driver's loads (RSZ-0074 on net19279, P25). The nets over the slew limit,
# which the repairs change, therefore lose their guides first, so that the resizer estimates changed nets from
# placement. The incremental global route starts after that and before any change: without it the resizer's first
# resize crashed in the router's callback (signal 11 in addDirtyNet).
set unguided 0
sta::redirect_string_begin
report_check_types -max_slew -violators -corner SS -digits 3
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL" || [$pin net] eq ""} {
    error "$tag: no net on pin $pin_name"
  }
  set db_net [sta::sta_to_db_net [$pin net]]
  if {[llength [$db_net getGuides]]} {
    $db_net clearGuides
    incr unguided
  }
}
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
set resized [upsize_slow_drivers SS $eco_size_factor $dont_use_cells $tag $summary]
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
# The global router counts each routed wire as used tracks when the incremental route starts, and frees them only for
# the wires that it destroys itself, on the nets that the changes dirtied. The changed nets therefore keep their wires
# until the incremental route has ended. Destroyed beforehand, as the planned rounds do, their old tracks stay counted
# as used, and the new routes went round them through the full channel crossings.
legalize_changed_cells $locked 1
global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt {*}$eco_route_incremental_options
set changed [destroy_changed_wires $signatures]
set neighbours [destroy_neighbour_wires $masters]

# A net whose guides were cleared above and whose pins stayed in their gcells is not routed again by the incremental
# route, and is left with neither wires nor guides (106 nets on the first planned round's extraction), as were 7 nets
# beside new or resized cells. Each is made again under its own name, which the next incremental route takes as a new
# net.
set bare_nets {}
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend bare_nets $net
  }
}
puts $summary "$tag: [llength $bare_nets] changed nets without guides made again"
if {[llength $bare_nets]} {
  global_route -start_incremental
  set block [ord::get_db_block]
  foreach net $bare_nets {
    # Destroying a net destroys its ports too.
    if {[llength [$net getBTerms]]} {
      error "$tag: net [$net getName] has a port and neither wires nor guides"
    }
    set name [$net getName]
    set iterms [$net getITerms]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  # Without its own report file the router writes to the name of the first call's, which it no longer holds.
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${tag}_remade.rpt \
    {*}$eco_route_incremental_options
}

# A net left without guides after that gets the gcells round its pins on M1 to M3.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set local_nets 0
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]]} continue
  if {[llength [$net getGuides]]} continue
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set box [gcell_box [$grid getGridX] [$grid getGridY] [$block getDieArea] \
    [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]
  foreach level {1 2 3} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
  }
  incr local_nets
}
puts $summary "$tag: $local_nets nets within one gcell given guides round their pins"
puts $summary "nets to route again: $changed changed, $neighbours on cells beside new or resized ones"

# The detailed router routes only within guides, so every net without wires must have some.
set bare_nets {}
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend bare_nets [$net getName]
  }
}
if {[llength $bare_nets]} {
  close $summary
  save_stage ${tag}_unguided
  error "$tag: [llength $bare_nets] nets have neither wires nor guides: [lrange $bare_nets 0 9]"
}
close $summary
check_placement -verbose
check_vt_share
save_stage ${tag}_place

# Slew and setup on the global route's parasitics at SS, to judge the changed nets' routes before the detailed route
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -corner SS > $report_dir/route_${tag}_global_electrical_SS.txt
report_checks -path_delay max -corner SS -group_path_count 20 -digits 1 > $report_dir/route_${tag}_global_setup_SS.txt
