# Procedures shared by the routed ECO rounds

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

# Each signal net's pins with their cells' masters and places, to find the nets that an ECO changes
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures {}
  foreach net [signal_nets] {
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# Every placed cell is locked, so that only the cells that the ECO adds move in legalization. Returns each locked cell
# with its master.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [[$inst getMaster] getName]]
    }
  }
  return $locked
}

# A resized cell keeps the lock of its old size, and a larger one then overlapped its neighbours (run P8a), so resized
# cells are unlocked before legalization, and the rest after it.
# With a padding, the cells that move (new and resized ones) keep that many sites free on each side.
proc legalize_changed_cells {locked {padding 0}} {
  set moving {}
  set before {}
  foreach entry $locked {
    lassign $entry inst master
    dict set before [$inst getName] 1
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      lappend moving $inst
    }
  }
  if {$padding} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $before [$inst getName]]} {
        lappend moving $inst
      }
    }
    # set_placement_padding -instances takes name patterns, which the brackets in cell names defeat.
    foreach inst $moving {
      dpl::set_padding_inst $inst $padding $padding
    }
  }
  detailed_placement
  foreach entry $locked {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every net whose pins, cells or places changed loses its wires. Returns their number.
proc destroy_changed_wires {signatures} {
  set changed 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

# Detailed route of what has no wire. The router can stop on a pin of an unchanged net that the new cells left without
# an access point (DRT-1231, seen on the top's first ECO in run P8 and its second in run P9): that net loses its wires
# too, and the route starts again, up to ten times. The error's text is read from the log, since the Tcl error holds only
# its number. Any other error stops the stage.
proc detailed_route_eco {drc_report options} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report {*}$options -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 10 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "route eco: DRT-1231 without a pin name in the log"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    # The router prints the name as the database holds it; an unescaped copy is tried after it.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route eco: DRT-1231 on $pin_name, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "route eco: DRT-1231 on $pin_name, whose net has no wire to remove"
    }
    puts "route eco: attempt $attempt stopped on $pin_name without an access point; its net [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
  }
}

# The pins of cells that abut a new or resized cell, or that lie on a net without wires, can lose the access points that
# the router found for them (DRT-1231). The signal nets on such cells, clock nets aside, lose their wires, so that the
# router finds their access again before it routes. The cells' masters before the ECO come from cell_masters. Returns the number of nets.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc destroy_neighbour_wires {before} {
  set block [ord::get_db_block]
  set pitch [[lindex [$block getRows] 0] getSpacing]
  # Cells by row, each row's list sorted by its left edge
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set rows [dict map {y cells} $rows {lsort -integer -index 0 $cells}]
  set nets {}
  foreach inst $changed {
    set box [$inst getBBox]
    set cells [dict get $rows [$box yMin]]
    set lefts [lmap cell $cells {lindex $cell 0}]
    set first [lsearch -sorted -integer -bisect $lefts [expr {[$box xMin] - 40 * $pitch}]]
    for {set index [expr {max(0, $first)}]} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] left right neighbour
      if {$left > [$box xMax] + $pitch} break
      if {$right < [$box xMin] - $pitch || $neighbour eq $inst} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  # Then a cell on any net without wires has its other pins routed again too: in run P9 a flip-flop whose scan input
  # net was new, with no new cell beside it, stopped the router on its scan-enable pin (DRT-1231).
  set nets {}
  foreach net [signal_nets] {
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [$other_net isSpecial]} continue
        dict set nets [$other_net getName] $other_net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# A violation in the router's report is judged against the database: a violation whose named nets have no wire
# within 100 nm of its box on its layer (paths, vias with a pad on that layer or any via for a cut layer, and
# patches) is one that the router reports without a shape in the database. In the first planned round on run P21 the router reported one M2 spacing
# violation of net _06292_ against tile 10, box (216.131, 232.848)-(216.144, 232.866), in four runs of the stage,
# whatever the net's route; the net's wire lay at least 360 nm from the box, no other net had a shape on M2 near it,
# and routing the net again, alone, with its neighbours or with obstructions over the box, left the same report.
# Returns the violations that have a shape of a named net near them and those that have none, as two lists of
# {type sources box layer}.
proc wire_near_box {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set from [expr {[llength $previous] ? $previous : $point}]
      if {$layer eq $layer_name && max([lindex $from 0], [lindex $point 0]) >= $x0 \
          && min([lindex $from 0], [lindex $point 0]) <= $x1 && max([lindex $from 1], [lindex $point 1]) >= $y0 \
          && min([lindex $from 1], [lindex $point 1]) <= $y1} {
        return 1
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      # On a cut layer, any via counts.
      set pads [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set cut [expr {[[[[ord::get_db_block] getTech] findLayer $layer_name] getType] eq "CUT"}]
      if {($cut || $layer_name in $pads) && [llength $previous] && [lindex $previous 0] >= $x0 && [lindex $previous 0] <= $x1 \
          && [lindex $previous 1] >= $y0 && [lindex $previous 1] <= $y1} {
        return 1
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch lies within a few tens of nanometres of the point before it.
      if {$layer eq $layer_name && [llength $previous] && [lindex $previous 0] >= $x0 && [lindex $previous 0] <= $x1 \
          && [lindex $previous 1] >= $y0 && [lindex $previous 1] <= $y1} {
        return 1
      }
    }
  }
}

proc judge_violations {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near_um 0.1
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set with_shapes {}
  set without_shapes {}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*([^\n]*)\n\s*srcs:([^\n]*)} $violation -> type sources]} {
      error "route eco: a violation without sources in $drc_report"
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $violation -> \
        x0 y0 x1 y1 layer_name]} {
      error "route eco: a violation without a box in $drc_report"
    }
    if {[[$block getTech] findLayer $layer_name] eq "NULL"} {
      error "route eco: layer $layer_name of a violation is not in the technology"
    }
    set box [list [expr {round(($x0 - $near_um) * $dbu)}] [expr {round(($y0 - $near_um) * $dbu)}] \
      [expr {round(($x1 + $near_um) * $dbu)}] [expr {round(($y1 + $near_um) * $dbu)}]]
    set item [list [string trim $type] [string trim $sources] "($x0, $y0) - ($x1, $y1)" $layer_name]
    set near 0
    set names [regexp -all -inline {net:\S+} $sources]
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      }
      if {$net eq "NULL"} {
        error "route eco: net [string range $name 4 end] of a violation is not in the database"
      }
      if {[$net isSpecial] || [wire_near_box $net $layer_name {*}$box]} {
        set near 1
      }
    }
    # A violation that names no net (a cell or an obstruction against another) is always counted.
    if {$near || ![llength $names]} {
      lappend with_shapes $item
    } else {
      lappend without_shapes $item
    }
  }
  return [list $with_shapes $without_shapes]
}

# A violation that the router leaves goes with its nets: their wires are destroyed and they are routed again from a
# new global route. In run P8a one M2 spacing violation against a tile edge stayed through 40 passes. Violations
# without a shape in the database (judge_violations) are not routed again: they are written to TAG_drc_no_shape.rpt
# for sign-off's DRC on the GDS to judge. The stage fails on any other violation left after four attempts, the last
# two of which also route again the nets beside the violations, and then writes the database as TAG_violations.odb.
# FIRST_ATTEMPT lets a stage resume there (route_eco_resume.tcl).
proc route_leftover_violations {drc_report route_passes report_dir tag {first_attempt 1}} {
  global out_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt $first_attempt} {$attempt <= 4} {incr attempt} {
    set with_shapes [lindex [judge_violations $drc_report] 0]
    set names [lsort -unique [concat {*}[lmap item $with_shapes {regexp -all -inline {net:\S+} [lindex $item 1]}]]]
    if {![llength $names]} break
    set nets {}
    foreach name $names {
      # The report escapes the brackets of a name, which the database keeps plain.
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set nets [$net getName] $net
    }
    # The third and fourth attempts also take every signal net with a wire within 2 and 5 um of a violation: in the
    # first planned round on P31 three M3 spacings against a supply via at a channel crossing stayed through two
    # attempts with only their own nets routed again.
    if {$attempt >= 3} {
      set reach [expr {round(($attempt == 3 ? 2.0 : 5.0) * $dbu)}]
      set boxes {}
      foreach item $with_shapes {
        regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $item 2] -> x0 y0 x1 y1
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      }
      foreach net [signal_nets] {
        if {[$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
        if {[wire_in_boxes $net $boxes]} {
          dict set nets [$net getName] $net
        }
      }
    }
    global_route -start_incremental
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route eco: attempt $attempt routes again the [dict size $nets] nets of or beside the violations left"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_${tag}_$attempt.rpt
    detailed_route_eco $drc_report "-droute_end_iter $route_passes"
  }
  lassign [judge_violations $drc_report] with_shapes without_shapes
  set handle [open $report_dir/route_${tag}_drc_no_shape.rpt w]
  puts $handle "Violations of the router's last report whose nets have no wire within 100 nm of the box on its layer"
  puts $handle "(flow/lib/eco_procs.tcl, judge_violations): [llength $without_shapes]"
  foreach item $without_shapes {
    lassign $item type sources box layer_name
    puts $handle "$type | $sources | $box on $layer_name"
    puts "route eco: violation without a shape in the database: $type | $sources | $box on $layer_name"
  }
  close $handle
  if {[llength $with_shapes]} {
    write_db $out_dir/${tag}_violations.odb
    error "route eco: [llength $with_shapes] routing violations left, see $drc_report and ${tag}_violations.odb"
  }
}

# A net whose extracted slew stays over the limit after repair_design, with its driver far from its loads, gets a
# chain of buffers on the straight line between them, one every segment_um or less. repair_design judges the length
# of such a net by the estimated wire, by which 85 um passes, and left 12 nets of the third round's own repair
# buffers at 0.37 to 0.96 ns of slew in run P11, each 85 to 165 um from its loads down a vertical channel. Pins are
# read from the slew report of the corner given. Returns the number of buffers inserted.
proc split_slow_long_nets {corner min_distance_um segment_um buffer_cell tag summary} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 3
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    # The report prints brackets without the escapes that the database keeps.
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "split_slow_long_nets: no cell for pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "split_slow_long_nets: no net on pin $pin_name"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  set inserted 0
  dict for {name net} $nets {
    set driver ""
    set sx 0; set sy 0; set loads 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr loads
      }
    }
    if {$driver eq "" || !$loads} {
      puts $summary "$tag: $name over the slew limit, without a cell driver or loads, left as it is"
      continue
    }
    lassign $driver dx dy
    set lx [expr {$sx / $loads}]; set ly [expr {$sy / $loads}]
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
    if {$distance < $min_distance_um} {
      puts $summary [format "%s: %s over the slew limit, %.1f um from driver to loads, left to the repairs" $tag $name $distance]
      continue
    }
    set count [expr {int(ceil($distance / $segment_um)) - 1}]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "split_slow_long_nets: timing has no net $name"
    }
    # insert_buffer -net puts its buffer right after the net's driver and leaves the loads on the net. With k running
    # from the loads back, the chain so runs from the driver to the buffer nearest the loads, then back to the one
    # nearest the driver, and on to the loads: with two buffers, segments of two thirds, one third and two thirds of the
    # distance. Run P12 was built so and its split nets met the slew limit at sign-off; a chain in the driver-to-load
    # order under a wider rule (run P14) left 19 pins over the limit, so the order is kept and P12 rebuilds as it was.
    for {set k $count} {$k >= 1} {incr k -1} {
      set x [expr {($dx + ($lx - $dx) * $k / ($count + 1.0)) / $dbu}]
      set y [expr {($dy + ($ly - $dy) * $k / ($count + 1.0)) / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] \
        -buffer_name ${tag}_split_${inserted} -net_name ${tag}_split_net_${inserted}
      incr inserted
    }
    puts $summary [format "%s: %s over the slew limit, %.1f um from driver to loads, split by %d buffers" \
      $tag $name $distance $count]
  }
  return $inserted
}

# A net whose extracted slew stays over the limit after repair_design gets a stronger driver: the cell of the same
# function and threshold voltage whose drive (the xN of its name) is the smallest at or above `factor` times the
# driver's, or the strongest there is. Run P12 left one such pin (334 ps against 320 ps at SS), an INVx1 driving
# 107 um to a tile pin, routed again in the fourth round beside that round's buffers. Pins are read from the slew
# report of the corner given; cells that match a pattern of dont_use are not chosen. Returns the number of cells
# resized.
proc drive_strength {name} {
  if {![regexp {x(\d*)(?:p(\d+))?[a-z]*_ASAP7} $name -> whole fraction] || ($whole eq "" && $fraction eq "")} {
    return ""
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}

proc upsize_slow_drivers {corner factor dont_use tag summary} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 3
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "upsize_slow_drivers: no pin $pin_name"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      error "upsize_slow_drivers: no net on pin $pin_name"
    }
    set found 0
    foreach driver [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] "$pin_name $slew"
      set found 1
    }
    if {!$found} {
      puts $summary "$tag: $pin_name at $slew ns over the slew limit has no cell driver, left as it is"
    }
  }
  set resized 0
  dict for {inst_name why} $drivers {
    set inst [$block findInst $inst_name]
    # Timing prints brackets without the escapes that the database keeps.
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "upsize_slow_drivers: no cell $inst_name"
    }
    set master [[$inst getMaster] getName]
    set strength [drive_strength $master]
    set suffix [lindex [split $master _] end]
    if {$strength eq ""} {
      puts $summary "$tag: driver $inst_name ($master) of $why has no drive strength in its name, left as it is"
      continue
    }
    set best ""
    set best_strength 0
    set strongest ""
    set strongest_strength 0
    # The kit names a cell by its function, then x and its drive: INVx1, NAND2xp5, BUFx4f. Cells of the same
    # function, threshold voltage and pins are the candidates.
    set family [string range $master 0 [expr {[string first x $master] - 1}]]
    set pins [lsort [lmap pin [get_lib_pins */$master/*] {get_name $pin}]]
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$suffix] {
      set name [get_name $cell]
      if {[lsort [lmap pin [get_lib_pins */$name/*] {get_name $pin}]] ne $pins} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set s [drive_strength $name]
      if {$s eq ""} continue
      if {$s >= $factor * $strength && ($best eq "" || $s < $best_strength)} {
        set best $name
        set best_strength $s
      }
      if {$s > $strongest_strength} {
        set strongest $name
        set strongest_strength $s
      }
    }
    if {$best eq ""} {
      set best $strongest
    }
    if {$best eq "" || $best eq $master} {
      puts $summary "$tag: driver $inst_name ($master) of $why has no stronger equivalent, left as it is"
      continue
    }
    replace_cell [$inst getName] $best
    incr resized
    puts $summary "$tag: driver $inst_name of $why resized from $master to $best"
  }
  return $resized
}

# The tree builder hangs some registers on a net that also drives the next level's buffer. One of them,
# u_exchange.destination[651]_reg, took core_clk 3.4 ps before any other register of the top (run P12: 412.2 ps
# at SS), and the core_clk skew over the flip-flops of both levels came to 102.3 ps, against the limit of 100, up to
# the latest flip-flop of tile 9 at 514.5 ps. Each register of `clock` (hardened blocks aside) whose latest arrival
# among the loaded corners lies below `floor` moves to the nearest leaf net of that clock (a net of clock buffers that
# drives only registers) whose driver's output arrives at `floor` or later, within `max_distance_um` of the register.
# Only the two clock nets change; the round routes them again. Returns the number of registers moved.
proc move_early_registers {clock floor max_distance_um tag summary} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers_only 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isBlock] || [$master getType] ne "CORE" || [string match BUF* [$master getName]] \
        || [string match INV* [$master getName]] || [string match ICG* [$master getName]]} {
        set registers_only 0
      }
    }
    if {$driver eq "" || !$registers_only || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < $floor} continue
    lassign [$driver getAvgXY] ok x y
    lappend leaves [list $net $x $y $arrival]
  }
  set moved 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival >= $floor} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    # A hardened block's clock pin counts as a register's in the timing, but its tree is the block's own.
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y leaf_arrival
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance <= $max_distance_um && ($best eq "" || $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
      }
    }
    set old [$iterm getNet]
    if {$best eq ""} {
      puts $summary [format "%s: %s at %.1f ps on %s has no leaf net within %.0f um, left as it is" $tag \
        [get_full_name $pin] $arrival [$old getName] $max_distance_um]
      continue
    }
    lassign $best net x y leaf_arrival
    # Hold into the register before the move, at the fast corner, for the record
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    sta::redirect_string_begin
    report_checks -path_delay min -corner FF -to [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] -format end -digits 1
    set hold_text [sta::redirect_string_end]
    set hold "?"
    puts $hold_text
    foreach line [split $hold_text \n] {
      if {[regexp {(-?[0-9]+\.[0-9]+)\s*\((?:MET|VIOLATED)\)\s*$} $line -> value] && ($hold eq "?" || $value < $hold)} {
        set hold $value
      }
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
    puts $summary [format "%s: %s at %.1f ps moved from %s to %s (driver's output at %.1f ps, %.1f um away; worst hold at FF through the register before the move %s ps)" $tag \
      [get_full_name $pin] $arrival [$old getName] [$net getName] $leaf_arrival $best_distance $hold]
  }
  return $moved
}

# DETOURED NETS
# The incremental global route of a routed round takes a net round congested gcells when the net's pins change,
# and on run P23 it did so for nets of 15 to 30 um of pins, routed 290 to 310 um long. repair_design reads a net as
# its Steiner estimate and leaves such a net over the slew limit. The router routes a net again only when it is new or
# a pin has left its guides, so a detoured net is destroyed and made again under its own name, with the same pins.
proc routed_length_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Half perimeter of the box round a net's cells, in um
proc cell_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Signal nets between cells whose wire is longer than factor times their span plus slack_um, made again without
# wires. Returns their number.
proc rebuild_detoured_nets {factor slack_um summary} {
  set block [ord::get_db_block]
  set detoured {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2 || [$net isDoNotTouch]} continue
    set span [cell_span_um $net]
    set length [routed_length_um $net]
    if {$length > $factor * $span + $slack_um} {
      lappend detoured [list $net $span $length]
    }
  }
  foreach entry $detoured {
    lassign $entry net span length
    set name [$net getName]
    set iterms [$net getITerms]
    puts $summary [format "detoured %s: cells %.1f um apart, routed %.1f um" $name $span $length]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  return [llength $detoured]
}

# Guides for the detailed router, without a global route, for every signal net that has no wire: the box round the
# net's pins, widened by margin_um on each side, on every layer from min_layer to max_layer (the clock's layers for a
# clock net), and a box round each pin on the pin's own layers. The incremental global route counts none of the routed
# wires as demand after a database is read (run P24), so its guides sent the nets that a routed ECO changed round
# crossings that were already full; within a box round its pins a net cannot detour further than the box. Returns
# the number of nets given guides.
proc box_guides_for_unrouted {margin_um signal_layers clock_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "box_guides_for_unrouted: the database has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layer_ranges {}
  foreach {kind range} [list SIGNAL $signal_layers CLOCK $clock_layers] {
    lassign [split $range -] low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= $low_level && $level <= $high_level} {
        lappend layers $layer
      }
    }
    dict set layer_ranges $kind $layers
  }
  set guided 0
  foreach net [signal_nets] {
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin_layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
          dict set pin_layers [$layer getName] $layer
        }
      }
      dict for {name layer} $pin_layers {
        lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $pin_boxes]} {
      error "box_guides_for_unrouted: net [$net getName] has no pin shape"
    }
    set x0 [tcl::mathfunc::min {*}[lmap p $pin_boxes {lindex $p 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap p $pin_boxes {lindex $p 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap p $pin_boxes {lindex $p 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap p $pin_boxes {lindex $p 4}]]
    set box [gcell_box $xs $ys $die [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set layers [dict get $layer_ranges [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]]
    set top_level [[lindex $layers end] getRoutingLevel]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
    }
    # Each pin's own layer, and every layer between it and the net's lowest, round the pin
    set low_level [[lindex $layers 0] getRoutingLevel]
    foreach pin $pin_boxes {
      lassign $pin layer px0 py0 px1 py1
      set pin_box [gcell_box $xs $ys $die $px0 $py0 $px1 $py1]
      for {set level [$layer getRoutingLevel]} {$level < $low_level} {incr level} {
        set pin_layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $pin_layer $pin_layer [odb::new_Rect {*}$pin_box] 0
      }
      if {[$layer getRoutingLevel] > $top_level} {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$pin_box] 0
      }
    }
    incr guided
  }
  return $guided
}

# The smallest box on the gcell grid that holds the given box, within the die
proc gcell_box {xs ys die x0 y0 x1 y1} {
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  set i [expr {max(0, [lsearch -sorted -integer -bisect $xs $x0])}]
  set j [expr {max(0, [lsearch -sorted -integer -bisect $ys $y0])}]
  set gx0 [lindex $xs $i]
  set gy0 [lindex $ys $j]
  set i [lsearch -sorted -integer -bisect $xs [expr {$x1 - 1}]]
  set j [lsearch -sorted -integer -bisect $ys [expr {$y1 - 1}]]
  set gx1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
  set gy1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
  return [list $gx0 $gy0 $gx1 $gy1]
}

# split_slow_long_nets inserts its buffers in run P12's order: the chain runs from the driver to the buffer nearest the
# loads, back to the one nearest the driver and on to the loads. On P25 the path from port_data[209] to tile 6 so
# crossed x = 13, 105, 13, 107, 205, 114 and 214 um for 207 um between its ends. Each chain of buffers named
# PREFIX_split_N, followed from the driver of its first buffer's input to the loads of its last buffer's output, is
# placed again evenly on the straight line between the two, in signal order. The netlist does not change. Only the
# chains' buffers move, and the caller legalizes them. Returns the number of buffers moved.
proc straighten_split_chains {} {
  set block [ord::get_db_block]
  set is_split {}
  foreach inst [$block getInsts] {
    if {[regexp {^eco\d+_split_\d+$} [$inst getName]]} {
      dict set is_split [$inst getName] $inst
    }
  }
  set moved 0
  dict for {name inst} $is_split {
    # A chain starts at a split buffer whose input is not driven by another split buffer.
    set input [input_net_of $inst]
    set driver [net_driver_iterm $input]
    if {$driver ne "NULL" && [dict exists $is_split [[$driver getInst] getName]]} continue
    set chain [list $inst]
    while {1} {
      set output [output_net_of [lindex $chain end]]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [dict exists $is_split [[[lindex $loads 0] getInst] getName]]} {
        lappend chain [[lindex $loads 0] getInst]
      } else {
        break
      }
    }
    if {$driver ne "NULL"} {
      lassign [iterm_centre $driver] dx dy
    } elseif {[llength [$input getBTerms]]} {
      set box [[lindex [$input getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      error "straighten_split_chains: [$inst getName] has no driver"
    }
    set sx 0.0; set sy 0.0; set count 0
    foreach iterm [[output_net_of [lindex $chain end]] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [iterm_centre $iterm] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr count
    }
    foreach bterm [[output_net_of [lindex $chain end]] getBTerms] {
      set box [$bterm getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} {
      error "straighten_split_chains: the chain from [$inst getName] has no loads"
    }
    set lx [expr {$sx / $count}]; set ly [expr {$sy / $count}]
    set k [llength $chain]
    for {set i 0} {$i < $k} {incr i} {
      set buffer [lindex $chain $i]
      set box [$buffer getBBox]
      set x [expr {round($dx + ($lx - $dx) * ($i + 1) / ($k + 1.0) - [$box getDX] / 2.0)}]
      set y [expr {round($dy + ($ly - $dy) * ($i + 1) / ($k + 1.0) - [$box getDY] / 2.0)}]
      $buffer setPlacementStatus PLACED
      $buffer setLocation $x $y
      incr moved
    }
  }
  return $moved
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "input_net_of: [$inst getName] has no input net"
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "output_net_of: [$inst getName] has no output net"
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The nets over the slew limit at a corner lose their guides, ahead of the incremental global route, so that the
# resizer estimates them from placement once it changes them: the resizer takes its parasitics from the global router
# as soon as every net has guides, and the guides of the stage before no longer reached a resized driver's loads
# (RSZ-0074 on net19279, P25). Without the incremental route started after this and before any change, the resizer's
# first resize crashed in the router's callback (signal 11 in addDirtyNet). Returns the number of nets.
proc clear_slow_net_guides {corner tag} {
  set unguided 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 3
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
  return $unguided
}

# Routes to redo after a routed round's repairs, with the incremental global route started before them. The global
# router counts each routed wire as used tracks when the incremental route starts, and frees them only for the wires
# that it destroys itself, on the nets that the changes dirtied. The changed nets therefore keep their wires until the
# incremental route has ended: destroyed beforehand, their old tracks stayed counted as used, and the new routes went
# round them through the full channel crossings (P30-A: 65 pins over the slew limit on the global route's estimate,
# against 13). The changed nets and those on cells beside new or resized ones then lose their wires, and every net
# left with neither wires nor guides is made again and routed, or given the gcells round its pins. Stops, after saving
# TAG_unguided, if any net has neither. Returns the numbers of changed and neighbour nets.
proc route_changed_nets {locked signatures masters tag summary route_options} {
  global report_dir
  legalize_changed_cells $locked 1
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt {*}$route_options
  set changed [destroy_changed_wires $signatures]
  set neighbours [destroy_neighbour_wires $masters]

  # A net whose guides were cleared and whose pins stayed in their gcells is not routed again by the incremental
  # route, and is left with neither wires nor guides (106 nets on the first planned round's extraction), as were 7
  # nets beside new or resized cells. Each is made again under its own name, which the next incremental route takes
  # as a new net.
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
    global_route -end_incremental -congestion_report_file $report_dir/congestion_${tag}_remade.rpt {*}$route_options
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
  return [list $changed $neighbours]
}

# Cells that upsize_slow_drivers may not take. The scan flip-flops are barred from synthesis and repair, which must
# not make new ones, but a scan flip-flop over the slew limit may take a stronger scan flip-flop with the same pins:
# P30 left 21 SDFHx1 drivers as they were for want of one.
proc upsize_dont_use {} {
  global dont_use_cells
  return [lsearch -all -inline -not $dont_use_cells SDF*]
}

# Whether any wire segment or via of the net lies in one of the boxes (database units, any layer)
proc wire_in_boxes {net boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set from [expr {[llength $previous] ? $previous : $point}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {max([lindex $from 0], [lindex $point 0]) >= $x0 && min([lindex $from 0], [lindex $point 0]) <= $x1 \
            && max([lindex $from 1], [lindex $point 1]) >= $y0 && min([lindex $from 1], [lindex $point 1]) <= $y1} {
          return 1
        }
      }
      set previous $point
    }
  }
}
