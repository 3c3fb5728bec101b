# CLOCK WIRES
# Clock nets are estimated on M6 (12 ohm/um), where the trunk up the central channel and its branches along the
# horizontal channels are routed, rather than at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M6

# CLOCK TREE
# The trunk is built by hand. It climbs the central channel from the south port, splits into the channel below each
# tile row and then into each tile's clock pin, with the same wire length and the same buffers on every branch.
#
# The top's own flip-flops stand in the channels and the ring. They are split into segments, one for each horizontal
# channel and one for each vertical channel beside each tile row, and each segment gets its own tree, fed from its
# row's trunk buffer through a chain along the channels, because one tree over the whole die wanders around the tiles
# and a tree over several channels puts its buffers over tiles, from where legalization moves them far. Once the
# trees are built, each chain grows until its segment's mean arrival meets the mean arrival at the tile flip-flops.

# One buffer of the tree at x y (um), in front of the given load pins. insert_buffer appends a number to the names
# that it is given, so the buffer and its output net are renamed.
proc clock_buffer {cell name loads x y} {
  set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_out
  return $name
}

# Mean arrival at SS (ps) over a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc build_clock_tree {} {
  global tile_rows tile_columns trunk_buffer flop_chain_buffer flop_tree_buffers min_segment_sinks chain_spacing \
    clock_balance_rounds leaf_reach
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set middle [expr {$die_width / 2}]
  set clock_net [[$block findBTerm core_clk] getNet]

  # TILE PINS
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {\[(\d+)} [$inst getName] -> index
    set box [[$inst findITerm core_clk] getBBox]
    dict set pins [expr {$index / $tile_columns}] [expr {$index % $tile_columns}] \
      [list [$inst getName]/core_clk [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }

  # TRUNK
  # Each row's branch runs 6 um below its tile pins, in the middle of the channel or ring below the row.
  set branch_offset 6.0
  set row_y {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    set y [expr {[lindex [dict get $pins $row 0] 2] - $branch_offset}]
    set pairs {}
    foreach {first second} {0 1 2 3} {
      lassign [dict get $pins $row $first] first_pin first_x
      lassign [dict get $pins $row $second] second_pin second_x
      lappend pairs [clock_buffer $trunk_buffer clock_row${row}_pair$first [list $first_pin $second_pin] \
        [expr {($first_x + $second_x) / 2}] $y]/A
    }
    clock_buffer $trunk_buffer clock_row$row $pairs $middle $y
    lappend row_y $y
  }
  set low_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
  set high_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
  clock_buffer $trunk_buffer clock_rows01 {clock_row0/A clock_row1/A} $middle $low_y
  clock_buffer $trunk_buffer clock_rows23 {clock_row2/A clock_row3/A} $middle $high_y
  set centre_y [expr {($low_y + $high_y) / 2}]
  clock_buffer $trunk_buffer clock_centre {clock_rows01/A clock_rows23/A} $middle $centre_y
  clock_buffer $trunk_buffer clock_root {clock_centre/A} $middle [expr {[lindex $row_y 0] - 2.0}]

  # SEGMENTS
  # The top's flip-flops stand in the channels and the ring. Each half of each horizontal channel (the south ring, the
  # channels between tile rows and the north ring) is one segment, and each vertical channel (the west ring, the channels
  # between tile columns and the east ring) is cut at the tile rows into one segment a row. A flip-flop joins the
  # segment that holds it, so that each segment's tree lies in one channel and its buffers need not be legalized out of
  # a tile. A segment of fewer than min_segment_sinks flip-flops joins the horizontal channel nearest to it.
  set members {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_root"} continue
    set box [[$iterm getInst] getBBox]
    dict lappend members [channel_segment [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] $iterm
  }
  dict for {segment iterms} $members {
    if {[string index $segment 0] ne "v" || [llength $iterms] >= $min_segment_sinks} continue
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set best ""
      for {set channel 0} {$channel <= $tile_rows} {incr channel} {
        set distance [expr {abs($y - [horizontal_channel_y $channel])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest h$channel[expr {$x < $middle ? "w" : "e"}]
        }
      }
      dict lappend members $nearest $iterm
    }
    dict unset members $segment
  }

  # Each segment's chain starts at its row's trunk buffer in the central channel, runs along the horizontal channel
  # and then up its vertical channel, with a buffer every chain_spacing um or so, and ends at the centre of its
  # flip-flops, which move onto the last buffer. The north ring's chain climbs the central channel from the top row's
  # buffer. The chain's buffers are the trunk's, for a short insertion delay to the far rings, but the last, which
  # drives the segment's tree, is a cell that the tree builder does not use, since it skips a net driven by its own.
  set roots {}
  dict for {segment iterms} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    if {[regexp {^h(\d+)[we]$} $segment -> channel]} {
      set row [expr {min($channel, $tile_rows - 1)}]
      set channel_y [horizontal_channel_y $channel]
      set waypoints [list $middle $channel_y $centre_x $channel_y]
    } else {
      regexp {^v(\d+)_r(\d+)$} $segment -> column row
      set channel_x [vertical_channel_x $column]
      set channel_y [horizontal_channel_y $row]
      set waypoints [list $middle $channel_y $channel_x $channel_y $channel_x $centre_y]
    }
    set tap clock_row$row
    lassign [[$block findInst $tap] getLocation] tap_x tap_y
    set waypoints [linsert $waypoints 0 [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
    set length [polyline_length $waypoints]
    set count [expr {max(2, int(ceil($length / $chain_spacing)) + 1)}]

    set net [odb::dbNet_create $block clock_${segment}_root]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend roots [$net getName]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
      lassign [polyline_point $waypoints [expr {$length * $i / ($count - 1)}]] x y
      set cell [expr {$i == $count - 1 ? $flop_chain_buffer : $trunk_buffer}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_${segment}_chain$i]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      if {$i > 0} {
        set net [odb::dbNet_create $block clock_${segment}_hop$i]
      } else {
        set net [[[$block findInst $tap] findITerm Y] getNet]
      }
      [$inst findITerm A] connect $net
    }
    puts [format "clock segment %s: %d flip-flops, chain of %d buffers over %.0f um" \
      $segment [llength $iterms] $count $length]
  }
  global_connect

  # Tree for each segment and for cfg_clk. The tree builder skips a net whose driver is one of its own buffer cells,
  # so the chains use a cell that is not on its list. Its repair of long clock nets stays off, since it would buffer
  # the trunk unevenly.
  lappend roots [[[$block findBTerm cfg_clk] getNet] getName]
  clock_tree_synthesis -clk_nets $roots -root_buf [lindex $flop_tree_buffers end] -buf_list $flop_tree_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none
  reattach_far_sinks $leaf_reach

  # Balanced on placement estimates here, and again on global-route parasitics in the global-route stage
  balance_clock_tree {estimate_parasitics -placement} $clock_balance_rounds
}

# FAR SINKS
# The tree builder's clusters can take in a flip-flop that lies far from the rest of its segment, such as the reset
# synchronizer beside the central channel, whose leaf wire then broke the clock slew limit (78.4 ps at TT). Such a
# flip-flop moves to the nearest leaf buffer of its own segment, or of any segment when its own has none in reach.
proc reattach_far_sinks {reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clock_(.+)_root$} [$inst getName] -> segment]} continue
    set box [$inst getBBox]
    lappend leaves [list $inst $segment [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set limit [ord::microns_to_dbu $reach]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst segment x y
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set box [[$iterm getInst] getBBox]
      set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $limit} continue
      set best {}
      foreach same {1 0} {
        set best_distance $distance
        foreach other $leaves {
          lassign $other other_inst other_segment other_x other_y
          if {$same && $other_segment ne $segment} continue
          set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {$other_distance < $best_distance && $other_distance <= $limit} {
            set best $other_inst
            set best_distance $other_distance
          }
        }
        if {$best ne ""} break
      }
      if {$best eq ""} {
        puts [format "clock sink %s stays %.1f um from its leaf buffer: no leaf buffer in reach" \
          [[$iterm getInst] getName] [ord::dbu_to_microns $distance]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "clock sink %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$inst getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "clock sinks moved to a nearer leaf buffer: $moved"
}

# CHANNEL GEOMETRY
# Tile rows and columns as {low high} in um, from the placed tiles, read once a session
proc tile_bands {} {
  global tile_rows tile_columns tile_band_cache
  if {[info exists tile_band_cache]} {
    return $tile_band_cache
  }
  set block [ord::get_db_block]
  set rows {}
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {\[(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    dict set rows [expr {$index / $tile_columns}] \
      [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    dict set columns [expr {$index % $tile_columns}] \
      [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
  set tile_band_cache [list [lmap row [lsort -integer [dict keys $rows]] {dict get $rows $row}] \
    [lmap column [lsort -integer [dict keys $columns]] {dict get $columns $column}]]
  return $tile_band_cache
}

# Centre of horizontal channel k (0 is the south ring, tile_rows the north ring), or of vertical channel k (0 is the
# west ring)
proc channel_centre {bands k extent} {
  set low [expr {$k == 0 ? 0.0 : [lindex $bands [expr {$k - 1}] 1]}]
  set high [expr {$k == [llength $bands] ? $extent : [lindex $bands $k 0]}]
  return [expr {($low + $high) / 2}]
}

proc horizontal_channel_y {k} {
  lassign [tile_bands] rows
  return [channel_centre $rows $k [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]]
}

proc vertical_channel_x {k} {
  lassign [tile_bands] - columns
  return [channel_centre $columns $k [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]]
}

# Segment that holds the point x y: hKw or hKe in the west or east half of horizontal channel K, or vC_rR in vertical
# channel C beside tile row R. A point over a tile, which placement does not allow, goes to the nearer vertical
# channel.
proc channel_segment {x y} {
  lassign [tile_bands] rows columns
  set row -1
  set channel 0
  foreach band $rows {
    lassign $band low high
    if {$y >= $high} {
      incr channel
    } elseif {$y >= $low} {
      set row $channel
    }
  }
  if {$row < 0} {
    set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
    return h$channel[expr {$x < $middle ? "w" : "e"}]
  }
  set column 0
  foreach band $columns {
    lassign $band low high
    if {$x < $low} {
      break
    }
    if {$x < $high} {
      if {$x - $low >= $high - $x} {
        incr column
      }
      break
    }
    incr column
  }
  return v${column}_r$row
}

# Length of a polyline given as x y pairs, and the point at a distance along it
proc polyline_length {points} {
  set length 0.0
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    lassign [lrange $points [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc polyline_point {points distance} {
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    lassign [lrange $points [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $i == [llength $points] - 2} {
      set fraction [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

# Clock pins of the flip-flops below a segment's root net, found through the tree's buffers in the database and
# taken from the timer by the names of their nets, which the tree builder gives without special characters
proc segment_sinks {net_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set registers 1
      } elseif {[set output [$inst findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    if {$registers} {
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input" &&
            [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isSequential]} {
          lappend sinks $pin
        }
      }
    }
  }
  if {![llength $sinks]} {
    error "clock segment $net_name reaches no flip-flop"
  }
  return $sinks
}

# TILE INSERTION
# Earliest and latest arrival of core_clk at the tile's flip-flops at SS, without derate, from its pin. The tile's
# views write it beside the Liberty model, whose clock tree path covers only the registers behind the tile's ports.
proc tile_insertion {} {
  global tile_views
  set file $tile_views/fbf_tile_clock_insertion_SS.txt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^core_clk SS \d+ registers ([\d.]+) to ([\d.]+) ps$} $text -> early late]} {
    error "$file: no core_clk insertion at SS"
  }
  return [list $early $late]
}

# BALANCE
# The tile flip-flops see the tile pin arrival plus the middle of the tile's own insertion range, read from the
# tile's slow view. Each round reads the arrivals with the parasitics that the estimate command gives, and sets the
# common target as early as the delay buffers already in place allow: no segment and no tile pin pair can come earlier
# than with all its delay buffers removed. Each segment then gets or loses buffers beside its trunk tap, and the tile
# pin pairs, the same on all eight, as many as the distance to the target over the last measured delay of one such
# buffer. Each round runs the commands in before_change and after_change around its edits, which legalize and route
# the new buffers where the stage needs it. With by_database set, the edits go to the database directly (see
# change_delay_buffers).
proc balance_clock_tree {estimate rounds {before_change {}} {after_change {}} {by_database 0}} {
  global tile_rows tile_columns trunk_buffer flop_chain_buffer
  set block [ord::get_db_block]
  lassign [tile_insertion] tile_early tile_late
  set tile_offset [expr {($tile_early + $tile_late) / 2}]
  set sinks {}
  foreach net [$block getNets] {
    if {[regexp {^clock_(.+)_root$} [$net getName] -> segment]} {
      dict set sinks $segment [segment_sinks [$net getName]]
    }
  }
  set tile_pins {}
  set pairs {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    foreach pair {0 2} {
      lappend pairs clock_row${row}_pair$pair
      foreach pin [get_pins -of_objects [get_nets clock_row${row}_pair${pair}_out]] {
        if {[get_property $pin direction] eq "input"} {
          lappend tile_pins $pin
        }
      }
    }
  }
  if {[llength $tile_pins] != $tile_rows * $tile_columns} {
    error "clock balance: [llength $tile_pins] tile clock pins found"
  }
  set pair_step 17.0
  set chain_step 18.0
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$estimate
    set target [expr {[mean_arrival $tile_pins] + $tile_offset}]
    set arrivals [dict map {segment pins} $sinks {mean_arrival $pins}]
    set pair_count [delay_count [lindex $pairs 0]]
    set goal [expr {$target - $pair_count * $pair_step}]
    dict for {segment arrival} $arrivals {
      set goal [expr {max($goal, $arrival - [delay_count clock_${segment}_chain0] * $chain_step)}]
    }
    set pair_change [expr {max(-$pair_count, int(round(($goal - $target) / $pair_step)))}]
    set new_target [expr {$target + $pair_change * $pair_step}]
    set chain_changes [dict map {segment arrival} $arrivals {
      expr {max(-[delay_count clock_${segment}_chain0], int(round(($new_target - $arrival) / $chain_step)))}
    }]
    puts [format "clock balance round %d: tile flip-flops at %.1f ps, %+d buffers before each tile pin pair" \
      $round $target $pair_change]
    dict for {segment arrival} $arrivals {
      puts [format "  %-8s %5d flip-flops at %.1f ps, %+d chain buffers" \
        $segment [llength [dict get $sinks $segment]] $arrival [dict get $chain_changes $segment]]
    }
    if {!$pair_change && ![llength [lsearch -all -not -exact [dict values $chain_changes] 0]]} {
      break
    }
    set before_pins [mean_arrival $tile_pins]
    set before_arrivals $arrivals
    unset_dont_touch [get_cells clock_*]
    {*}$before_change
    # Insertions first: the resizer refuses to insert once removals have left nets without parasitics (EST-0104).
    foreach sign {1 -1} {
      if {$pair_change * $sign > 0} {
        foreach pair $pairs {
          change_delay_buffers $pair $trunk_buffer $pair_change $by_database
        }
      }
      dict for {segment change} $chain_changes {
        if {$change * $sign > 0} {
          change_delay_buffers clock_${segment}_chain0 $flop_chain_buffer $change $by_database
        }
      }
    }
    global_connect
    {*}$after_change
    if {$round == $rounds} {
      puts "clock balance: the changes of the last round are measured by the caller"
      set_dont_touch [get_cells clock_*]
      return
    }

    # The delay of one buffer, measured over this round's changes
    {*}$estimate
    if {$pair_change} {
      set pair_step [expr {max(1.0, ([mean_arrival $tile_pins] - $before_pins) / $pair_change)}]
    }
    set gains {}
    dict for {segment change} $chain_changes {
      if {$change} {
        lappend gains [expr {([mean_arrival [dict get $sinks $segment]] - [dict get $before_arrivals $segment]) \
          / $change}]
      }
    }
    if {[llength $gains]} {
      set chain_step [expr {max(1.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    puts [format "clock balance round %d: a pair buffer adds %.1f ps, a chain buffer %.1f ps" \
      $round $pair_step $chain_step]
  }
  report_clock_balance
  set_dont_touch [get_cells clock_*]
}

# The arrival at the tile flip-flops and each segment's mean against it, with the parasitics last estimated
proc report_clock_balance {} {
  global tile_rows
  lassign [tile_insertion] tile_early tile_late
  set tile_pins {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    foreach pair {0 2} {
      foreach pin [get_pins -of_objects [get_nets clock_row${row}_pair${pair}_out]] {
        if {[get_property $pin direction] eq "input"} {
          lappend tile_pins $pin
        }
      }
    }
  }
  set target [expr {[mean_arrival $tile_pins] + ($tile_early + $tile_late) / 2}]
  set offsets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(.+)_root$} [$net getName] -> segment]} {
      set offset [expr {[mean_arrival [segment_sinks [$net getName]]] - $target}]
      puts [format "  %-8s %+.1f ps" $segment $offset]
      lappend offsets $offset
    }
  }
  puts [format "clock balance: tile flip-flops at %.1f ps, segment means from %+.1f to %+.1f ps of it" $target \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Number of delay buffers in front of the named buffer
proc delay_count {first} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${first}_delay$count] ne "NULL"} {
    incr count
  }
  return $count
}

# Adds buffers in front of the named buffer and the delay buffers already in front of it, beside it, or removes the
# farthest of those delay buffers. Once parasitics come from global routing, every resizer command routes the changed
# nets again when it ends, which took minutes a buffer on the congested top; with by_database set, buffers are added
# in the database, and the router's incremental mode routes all changed nets once.
# With keep_trunk set (routed rounds), the net that feeds the chain keeps its pins: a new buffer goes right in front of
# the named one where a delay buffer of its own drives it, and otherwise right after it. A trunk net such as
# clock_row2_out runs 100 um to each far pair; in front of the chain, a new buffer changed its pins, the incremental
# global route of the first planned round on P21 took it round the congestion (guides from y = 206 to 314 um for a
# net at y = 210 um) and the detailed route followed, 274 ps of wire delay at FF to tile 9.
proc change_delay_buffers {first cell change {by_database 0} {keep_trunk 0}} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $change} {incr i} {
    set count [delay_count $first]
    set before [expr {$count ? "${first}_delay[expr {$count - 1}]" : $first}]
    set after 0
    if {$keep_trunk} {
      set before $first
      set after 1
      foreach iterm [[[[$block findInst $first] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ${first}_delay* [[$iterm getInst] getName]]} {
          set after 0
        }
      }
    }
    lassign [[$block findInst $before] getLocation] x y
    if {$by_database && $after} {
      set output [[$block findInst $first] findITerm Y]
      set net [$output getNet]
      set input [odb::dbNet_create $block ${first}_delay${count}_in]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${first}_delay$count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $output disconnect
      $output connect $input
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
    } elseif {$by_database} {
      set input [[$block findInst $before] findITerm A]
      set net [$input getNet]
      set output [odb::dbNet_create $block ${first}_delay${count}_out]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${first}_delay$count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $input disconnect
      $input connect $output
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
    } else {
      clock_buffer $cell ${first}_delay$count [list $before/A] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
  }
  for {set i 0} {$i > $change} {incr i -1} {
    set count [delay_count $first]
    if {!$count} {
      error "clock balance: no delay buffer in front of $first to remove"
    }
    remove_clock_buffer ${first}_delay[expr {$count - 1}]
  }
}

# Removes a buffer from the database and joins its loads to its input net. With incremental global routing on, the
# router marks the changed nets and routes them again once at the end, where the resizer's remove_buffers would route
# them again after every single buffer.
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# After global routing: one round of the balance on global-route parasitics, with the changed buffers legalized, and
# global routing again from the start. The router's incremental mode took over a quarter of an hour for one round's
# changes around the M6 residue, where a whole global route takes about ten minutes.
proc clock_after_global_route {} {
  global legalize_displacement report_dir global_route_options clock_route_rounds
  for {set round 1} {$round <= $clock_route_rounds} {incr round} {
    balance_clock_tree {estimate_parasitics -global_routing} 1 {} \
      [list detailed_placement -max_displacement $legalize_displacement] 1
    global_route -congestion_report_file $report_dir/congestion_balanced.rpt -verbose {*}$global_route_options
    estimate_parasitics -global_routing
    report_clock_balance
  }
}

# CENTRING ON ROUTED PARASITICS
# The spread of core_clk over both levels counts the late arrival at every flip-flop of both levels. A tile's
# flip-flops take the clock at its pin plus its own insertion, which grows with the slew at the pin and carries the
# constraints' late derate in flat timing. The centring first brings the tile pin pairs of the trunk to the latest
# pair's arrival by delay buffers in front of each pair, since the routed trunk reaches some rows 40 ps before others
# (P15). Each segment of the top then gets or loses delay buffers beside its trunk tap until the middle of its own late
# arrivals meets the middle of the tile flip-flops' span. The steps are measured: a pair's on one probe buffer, a
# segment's as the mean delay of the delay buffers already in the tree. The arrivals are those of the parasitics read
# last, and new nets have none. Returns the spread that the changes give.

# Earliest and latest insertion of the tile at SS, without derate, at a given clock slew at its pin, interpolated
# between the slews of the tile's insertion file
proc tile_insertion_at {slew} {
  global tile_views
  set file $tile_views/fbf_tile_clock_insertion_SS.txt
  set handle [open $file]
  set table {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^core_clk SS \d+ registers ([\d.]+) to ([\d.]+) ps$} $line -> early late]} {
      lappend table [list 0 $early $late]
    } elseif {[regexp {^core_clk SS slew (\d+) ps: ([\d.]+) to ([\d.]+) ps$} $line -> at early late]} {
      lappend table [list $at $early $late]
    }
  }
  close $handle
  if {[llength $table] < 2} {
    error "$file: no core_clk insertion by slew at SS"
  }
  set table [lsort -real -index 0 $table]
  set index 0
  while {$index < [llength $table] - 2 && $slew > [lindex $table [expr {$index + 1}] 0]} {
    incr index
  }
  lassign [lindex $table $index] low_slew low_early low_late
  lassign [lindex $table [expr {$index + 1}]] high_slew high_early high_late
  set share [expr {($slew - $low_slew) / double($high_slew - $low_slew)}]
  return [list [expr {$low_early + $share * ($high_early - $low_early)}] \
    [expr {$low_late + $share * ($high_late - $low_late)}]]
}

# Tile clock pins by the pair buffer that drives them
proc tile_pin_arrivals {} {
  global tile_rows
  set pins {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    foreach pair {0 2} {
      foreach pin [get_pins -of_objects [get_nets clock_row${row}_pair${pair}_out]] {
        if {[get_property $pin direction] eq "input"} {
          dict lappend pins clock_row${row}_pair$pair $pin
        }
      }
    }
  }
  return $pins
}

proc pair_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc centre_clock_segments {derate handle} {
  global flop_chain_buffer trunk_buffer
  set block [ord::get_db_block]

  # ARRIVALS BEFORE ANY CHANGE
  # A net whose pins change loses its extracted parasitics, so every arrival is read first and the changes are
  # predicted from the measured delay of one buffer.
  set pins [tile_pin_arrivals]
  set pair_arrivals [dict map {pair list} $pins {pair_arrival $list}]
  set tile_pins {}
  dict for {pair list} $pins {
    foreach pin $list {
      lappend tile_pins [list $pair [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  set segments {}
  foreach net [$block getNets] {
    if {![regexp {^clock_(.+)_root$} [$net getName] -> segment]} continue
    set arrivals [lmap pin [segment_sinks [$net getName]] {get_property $pin arrival_max_rise}]
    dict set segments $segment [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  set delays {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_.+_chain0_delay\d+$} [$inst getName]]} {
      set name [$inst getName]
      lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
        - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  if {![llength $delays]} {
    error "clock centring: no delay buffer in the tree to measure a step"
  }
  set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

  # TILE PIN PAIRS
  # The step is the delay of one probe buffer in front of the earliest pair, read from its own arc.
  set target [tcl::mathfunc::max {*}[dict values $pair_arrivals]]
  set earliest [lindex [lsort -real -stride 2 -index 1 $pair_arrivals] 0]
  puts $handle [format "clock centring: tile pin pairs %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $pair_arrivals]] $target]
  change_delay_buffers $earliest $trunk_buffer 1 1 1
  set probe ${earliest}_delay[expr {[delay_count $earliest] - 1}]
  set pair_step [expr {[get_property [get_pins $probe/Y] arrival_max_rise] \
    - [get_property [get_pins $probe/A] arrival_max_rise]}]
  if {$pair_step < 1.0} {
    error "clock centring: the probe buffer $probe takes [format %.1f $pair_step] ps"
  }
  set pair_changes {}
  dict for {pair arrival} $pair_arrivals {
    set change [expr {int(round(($target - $arrival) / $pair_step))}]
    dict set pair_changes $pair $change
    set added [expr {$pair eq $earliest ? $change - 1 : $change}]
    if {$added > 0} {
      change_delay_buffers $pair $trunk_buffer $added 1 1
    }
    puts $handle [format "  %-18s %.1f ps, %+d buffers" $pair $arrival $change]
  }
  puts $handle [format "clock centring: a pair delay buffer adds %.1f ps" $pair_step]

  # TILE FLIP-FLOPS
  set tile_low ""
  set tile_high ""
  foreach entry $tile_pins {
    lassign $entry pair arrival slew
    set arrival [expr {$arrival + [dict get $pair_changes $pair] * $pair_step}]
    lassign [tile_insertion_at $slew] early late
    set first [expr {$arrival + $derate * $early}]
    set last [expr {$arrival + $derate * $late}]
    set tile_low [expr {$tile_low eq "" ? $first : min($tile_low, $first)}]
    set tile_high [expr {$tile_high eq "" ? $last : max($tile_high, $last)}]
  }
  set centre [expr {($tile_low + $tile_high) / 2}]
  puts $handle [format "clock centring: tile flip-flops %.1f to %.1f ps (middle %.1f)" $tile_low $tile_high $centre]

  # SEGMENTS
  puts $handle [format "clock centring: a segment delay buffer adds %.1f ps (mean of %d)" $step [llength $delays]]
  set low $tile_low
  set high $tile_high
  dict for {segment figures} $segments {
    lassign $figures count first last
    set present [delay_count clock_${segment}_chain0]
    set change [expr {max(-$present, int(round(($centre - ($first + $last) / 2) / $step)))}]
    if {$change} {
      change_delay_buffers clock_${segment}_chain0 $flop_chain_buffer $change 1 1
    }
    set low [expr {min($low, $first + $change * $step)}]
    set high [expr {max($high, $last + $change * $step)}]
    puts $handle [format "  %-8s %5d flip-flops %.1f to %.1f ps, %+d buffers" $segment $count $first $last $change]
  }
  global_connect
  puts $handle [format "clock centring: expected spread %.1f ps" [expr {$high - $low}]]
  return [expr {$high - $low}]
}
