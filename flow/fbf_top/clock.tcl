# CLOCK WIRES
# Clock nets are estimated on M6 (12 ohm/um), where the trunk up the central channel and its branches along the
# horizontal channels are routed, rather than at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M6

# CLOCK TREE
# The trunk is built by hand. It climbs the central channel from the south port, splits into the channel below each
# tile row and then into each tile's clock pin, with the same wire length and the same buffers on every branch.
#
# The top's own flip-flops stand in long stripes: the ring and channel below each tile row, the ring above the last
# row, and the west and east rings. Each stripe gets its own tree, fed from the nearest trunk buffer through a short
# chain, because one tree over the whole die wanders around the tiles. Once the trees are built, each chain grows
# until its stripe's mean arrival meets the mean arrival at the tile flip-flops.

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
  global tile_rows tile_columns tile_ring trunk_buffer flop_chain_buffer flop_tree_buffers macro_liberty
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

  # STRIPES
  # Each stripe lists its trunk tap and the point where its chain ends. A flip-flop joins the west or east ring by
  # its x and otherwise the horizontal stripe nearest to it.
  set ring_middle [expr {$tile_ring / 2}]
  set stripes [dict create \
    west [list clock_centre $ring_middle [expr {$die_height / 2}]] \
    east [list clock_centre [expr {$die_width - $ring_middle}] [expr {$die_height / 2}]] \
    north [list clock_row3 $middle [expr {$die_height - $ring_middle}]]]
  for {set row 0} {$row < $tile_rows} {incr row} {
    dict set stripes row$row [list clock_row$row $middle [lindex $row_y $row]]
  }
  set members {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_root"} continue
    lassign [[$iterm getInst] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < $tile_ring} {
      set stripe west
    } elseif {$x > $die_width - $tile_ring} {
      set stripe east
    } else {
      set stripe north
      set best [expr {abs($y - ($die_height - $ring_middle))}]
      for {set row 0} {$row < $tile_rows} {incr row} {
        if {abs($y - [lindex $row_y $row]) < $best} {
          set best [expr {abs($y - [lindex $row_y $row])}]
          set stripe row$row
        }
      }
    }
    dict lappend members $stripe $iterm
  }

  # Each stripe's chain runs from its tap to its end point with a buffer every 60 um or so, and its flip-flops move
  # onto the last buffer.
  set roots {}
  set sinks {}
  dict for {stripe iterms} $members {
    lassign [dict get $stripes $stripe] tap end_x end_y
    lassign [[$block findInst $tap] getLocation] tap_x tap_y
    set tap_x [ord::dbu_to_microns $tap_x]
    set tap_y [ord::dbu_to_microns $tap_y]
    set count [expr {max(2, int(ceil((abs($end_x - $tap_x) + abs($end_y - $tap_y)) / 60.0)))}]
    set net [odb::dbNet_create $block clock_${stripe}_root]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend roots [$net getName]
    dict set sinks $stripe [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
      set fraction [expr {double($i) / ($count - 1)}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flop_chain_buffer] clock_${stripe}_chain$i]
      $inst setLocation [ord::microns_to_dbu [expr {$tap_x + ($end_x - $tap_x) * $fraction}]] \
        [ord::microns_to_dbu [expr {$tap_y + ($end_y - $tap_y) * $fraction}]]
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      if {$i > 0} {
        set net [odb::dbNet_create $block clock_${stripe}_hop$i]
      } else {
        set net [[[$block findInst $tap] findITerm Y] getNet]
      }
      [$inst findITerm A] connect $net
    }
  }
  global_connect

  # Tree for each stripe and for cfg_clk. The tree builder skips a net whose driver is one of its own buffer cells,
  # so the chains use a cell that is not on its list. Its repair of long clock nets stays off, since it would buffer
  # the trunk unevenly.
  lappend roots [[[$block findBTerm cfg_clk] getNet] getName]
  clock_tree_synthesis -clk_nets $roots -root_buf [lindex $flop_tree_buffers end] -buf_list $flop_tree_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none

  # BALANCE
  # The tile flip-flops see the tile pin arrival plus the middle of the tile's own insertion range, read from the
  # tile's slow view. While a stripe's mean arrival is later than that, every tile pin pair gets one more buffer in
  # front, the same on all eight. Then each stripe that is early gets chain buffers beside its tap, until it is within
  # half a buffer delay.
  set handle [open [lindex [dict get $macro_liberty SS] 0]]
  set text [read $handle]
  close $handle
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"} $text -> tile_early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"} $text -> tile_late
  estimate_parasitics -placement
  set tile_pins [get_pins -of_objects [get_nets clock_row*_pair*_out] -filter "direction == input"]
  set target [expr {[mean_arrival $tile_pins] + ($tile_early + $tile_late) / 2}]
  set latest [tcl::mathfunc::max {*}[lmap {stripe pins} $sinks {mean_arrival $pins}]]
  set step 10.0
  set delays 0
  while {$latest - $target > $step / 2} {
    for {set row 0} {$row < $tile_rows} {incr row} {
      foreach pair {0 2} {
        set first clock_row${row}_pair$pair
        if {$delays} {
          set first clock_row${row}_pair${pair}_delay[expr {$delays - 1}]
        }
        lassign [[$block findInst $first] getLocation] x y
        clock_buffer $trunk_buffer clock_row${row}_pair${pair}_delay$delays [list $first/A] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      }
    }
    incr delays
    estimate_parasitics -placement
    set before $target
    set target [expr {[mean_arrival $tile_pins] + ($tile_early + $tile_late) / 2}]
    set step [expr {$target - $before}]
    if {$step < 1.0} {
      error "clock balance: a pair buffer adds only [format %.1f $step] ps to the tile pins"
    }
  }
  puts [format "clock balance: tile flip-flops at %.1f ps (tile %.1f to %.1f ps), %d buffers before each pin pair" \
    $target $tile_early $tile_late $delays]

  dict for {stripe pins} $sinks {
    set first clock_${stripe}_chain0
    lassign [[$block findInst $first] getLocation] x y
    set step 15.0
    set added 0
    set arrival [mean_arrival $pins]
    while {$target - $arrival > $step / 2} {
      set name [clock_buffer $flop_chain_buffer clock_${stripe}_delay$added [list $first/A] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set first $name
      estimate_parasitics -placement
      set before $arrival
      set arrival [mean_arrival $pins]
      set step [expr {$arrival - $before}]
      incr added
      if {$step < 1.0} {
        error "clock balance: a chain buffer adds only [format %.1f $step] ps to $stripe"
      }
    }
    puts [format "clock balance: %s %d flip-flops at %.1f ps, %d buffers added" $stripe [llength $pins] $arrival $added]
  }
  set_dont_touch [get_cells clock_*]
}
