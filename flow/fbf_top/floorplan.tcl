source flow/lib/openroad.tcl
source flow/lib/pins.tcl
source flow/lib/rail_vias.tcl

load_stage scan SS
set block [ord::get_db_block]

# OUTLINE
# Sixteen tiles in a 4 x 4 array with equal channels and a ring around it. The outline follows from the tile's size.
set tile_master [[ord::get_db] findMaster fbf_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set die_width [expr {2 * $tile_ring + $tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set die_height [expr {2 * $tile_ring + $tile_rows * $tile_height + ($tile_rows - 1) * $tile_channel}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# TILES
# Tile 4r + c stands in row r from the south and column c from the west.
proc tile_x {column} {
  global tile_ring tile_width tile_channel
  return [expr {$tile_ring + $column * ($tile_width + $tile_channel)}]
}

proc tile_y {row} {
  global tile_ring tile_height tile_channel
  return [expr {$tile_ring + $row * ($tile_height + $tile_channel)}]
}

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  regexp {\[(\d+)} [$inst getName] -> index
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [tile_x [expr {$index % $tile_columns}]] [tile_y [expr {$index / $tile_columns}]]]
}

# PINS
# A pin range given as a tile row's lower or upper edge becomes a fraction of the west edge.
foreach group $pin_groups {
  lassign $group edge from to patterns
  set range {}
  foreach bound [list $from $to] {
    if {[lindex $bound 0] eq "row"} {
      lassign $bound - row side
      set y [expr {[tile_y $row] + ($side eq "high" ? $tile_height : 0)}]
      set bound [expr {$y / $die_height}]
    }
    lappend range $bound
  }
  place_pin_group $edge {*}$range $patterns
}

# PLACEMENT REGIONS
# The input stage's port and burst registers stand in the west ring, and the output register in the east ring. The exchange source
# stage of a tile row stands in the channel north of it and the destination stage in the channel south of it, so
# each channel holds the sources of the row below and the destinations of the row above. The regions guide global
# placement only.
proc add_region {name box insts} {
  if {![llength $insts]} {
    error "region $name holds no cell"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Registers whose name matches the pattern, with the bus index in the pattern's group, where it has one, between
# first and last
proc registers {pattern {first 0} {last 1000000}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> bit] && ($bit eq "" || ($bit >= $first && $bit <= $last))} {
      lappend found $inst
    }
  }
  return $found
}

set ring_inner [expr {$tile_ring - $tile_halo}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
add_region input_registers [list $core_margin $core_margin $ring_inner $core_top] \
  [registers {^u_input_stage\.(?!image_)}]
add_region output_registers [list [expr {$die_width - $ring_inner}] $core_margin $core_right $core_top] \
  [registers {^u_image_drain\.out_(?:valid|data\\?\[(\d+))}]

set row_bits [expr {$tile_columns * 160}]
for {set channel 0} {$channel <= $tile_rows} {incr channel} {
  set low [expr {$channel == 0 ? $core_margin : [tile_y [expr {$channel - 1}]] + $tile_height + $tile_halo}]
  set high [expr {$channel == $tile_rows ? $core_top : [tile_y $channel] - $tile_halo}]
  set members {}
  if {$channel < $tile_rows} {
    lappend members {*}[registers {^u_exchange\.destination\\?\[(\d+)} \
      [expr {$channel * $row_bits}] [expr {($channel + 1) * $row_bits - 1}]]
  }
  if {$channel > 0} {
    lappend members {*}[registers {^u_exchange\.source\\?\[(\d+)} \
      [expr {($channel - 1) * $row_bits}] [expr {$channel * $row_bits - 1}]]
  }
  add_region exchange_channel_$channel [list $core_margin $low $core_right $high] $members
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo

# POWER GRID
# Rails in the channels and ring rise through M5 to M6. M6 and M7 straps run over the tiles, and M6 lands on the
# tiles' M5 supply pins wherever it crosses them. M8 and M9 carry power only, and the M9 straps take the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch 5.4
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays between these straps break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The grid's halo around a tile is half the placement halo. At the full halo the M5 straps ended exactly where the
# rows begin, so the rail next to a tile got no via stack and fed its row along M1 and M2 alone (11.55% of drop on VDD
# and 8.78% on VSS at sign-off).
define_pdn_grid -name tiles -macro -cells fbf_tile -voltage_domains CORE -halo [lrepeat 4 [expr {$tile_halo / 2}]]
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen
check_rail_vias [expr {2 * $m5_pitch + 0.2}]

# ROW BROADCASTS
# The burst markers and the active shift each drive the four tiles of a row. Left to repair after placement, the eob
# copy of row 1 got one buffer and one inverter in the middle of the row, whose net then reached 1,117 ps of slew at
# global route and missed setup by 150 ps at sign-off. Each such net gets a chain of buffers along its row instead,
# one beside each tile's pin in the channel or ring outside that edge, fixed before placement.
proc legal_site {x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    return [list $row $origin $site_width [expr {$origin + (($x - $origin) / $site_width) * $site_width}] [$box yMin]]
  }
  return {}
}

proc free_at {x y width height} {
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
      return 0
    }
  }
  return 1
}

proc place_fixed {inst x y} {
  set master [$inst getMaster]
  lassign [legal_site $x $y] row origin site_width site_x row_y
  if {$row eq ""} {
    error "no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$site_x + $step * $site_width}] [expr {$site_x - $step * $site_width}]] {
      if {$candidate < [[$row getBBox] xMin] || $candidate + [$master getWidth] > [[$row getBBox] xMax]} continue
      if {[free_at $candidate $row_y [$master getWidth] [$master getHeight]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
}

set broadcast_offset [ord::microns_to_dbu 6.0]
set broadcasts [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  regexp {\[(\d+)} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $broadcast_pins $pin] || [$iterm getNet] eq "NULL"} continue
    dict lappend broadcasts [[$iterm getNet] getName] [list $index $iterm]
  }
}
set buffer_master [[ord::get_db] findMaster $broadcast_buffer]
foreach net_name [lsort [dict keys $broadcasts]] {
  set loads [lsort -integer -decreasing -index 0 [dict get $broadcasts $net_name]]
  set rows [lsort -unique [lmap load $loads {expr {[lindex $load 0] / $tile_columns}}]]
  if {[llength $rows] != 1 || [llength $loads] < 2} {
    error "broadcast net $net_name does not drive one tile row: [llength $loads] tiles in rows $rows"
  }
  set next {}
  foreach load $loads {
    lassign $load index iterm
    set pin_name [regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]
    set name broadcast_${pin_name}_r[lindex $rows 0]_c[expr {$index % $tile_columns}]
    set pin_box [$iterm getBBox]
    set tile_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] <= [$tile_box xMin]} {
      set x [expr {[$tile_box xMin] - $broadcast_offset}]
    } elseif {[$pin_box yMin] <= [$tile_box yMin]} {
      set y [expr {[$tile_box yMin] - $broadcast_offset}]
    } else {
      error "broadcast pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a west or south edge"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [$iterm getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $output
    if {$next ne ""} {
      [$next findITerm A] disconnect
      [$next findITerm A] connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    place_fixed $buffer $x $y
    set next $buffer
  }
  global_connect
  puts "row broadcast $net_name: chain of [llength $loads] buffers"
}

save_stage floorplan

# BUMPS
# The chip feeds each rail from 16 um bumps on a 50 um grid, VSS offset from VDD by half a pitch in both directions.
# Each bump enters as points along the M9 straps of its net under its footprint, one every 4 um.
set bump_pitch 50.0
set bump_size 16.0

# The sources go into the sign-off configuration as a file of its own, which this script writes and which is committed
# with it.
set handle [open $power_sources_file w]
puts $handle "# Generated by flow/fbf_top/floorplan.tcl from the bump plan and the M9 straps. Do not edit."
puts $handle "\[power\]"
puts $handle "mode = \"func\""
foreach net {VDD VSS} offset {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  set points {}
  for {set x $offset} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $bump_size / 2} continue
        for {set point [expr {$y - 6.0}]} {$point <= $y + 6.0} {set point [expr {$point + 4.0}]} {
          if {$point >= $strap_low && $point <= $strap_high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net lies under a bump"
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $handle

set handle [open $report_dir/floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "tile_um %.3f %.3f" $tile_width $tile_height]
close $handle
