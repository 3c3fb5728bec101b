source flow/lib/platform.tcl

set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/setup.tcl"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(OUT_DIR)/global.odb"}]
source $settings

# TARGETS
set edge_targets(fbf_tile) {
  west  M4 {sample_valid sample_sob sample_eob sample_data[*] drain_in[*]}
  east  M4 {drain_shift drain_out[*]}
  north M5 {xout_data[*]}
  south M5 {xin_data[*] core_clk core_rst_n beam_shift[*] tile_pos[*] scan_en scan_in[*] scan_out[*]}
}
set edge_targets(fbf_top) {
  west  M6 {in_valid in_sob in_eob in_channel[*] in_data[*]}
  east  M6 {out_valid out_data[*]}
  south M7 {ring_en ring_in ring_out core_clk core_rst_n cfg_clk cfg_rst_n scan_en scan_in[*] scan_out[*] scan_cfg_in scan_cfg_out}
}
set layer_targets {fbf_tile {M5 M5} fbf_top {M7 M9}}
set chain_targets {fbf_tile {core_clk 4} fbf_top {core_clk 16 cfg_clk 1}}
set utilization_target 0.58
# Cell area grows 8 to 24% from the scan netlist to routing on this kit; the routed tile grew 11%.
set growth_range {1.08 1.24}
set tile_array {rows 4 columns 4 channel 12.0 ring 15.0 orientation R0}

set failures 0
proc check {name condition {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr ::failures
  }
}

# A bus pattern such as data[*] matches every bit of the bus.
proc bus_glob {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc port_edge {name targets} {
  foreach {edge layer patterns} $targets {
    foreach pattern $patterns {
      if {[string match [bus_glob $pattern] $name]} {
        return [list $edge $layer]
      }
    }
  }
  return {}
}

read_lef $tech_lef
foreach vt {LVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# SETTINGS
if {$level eq "fbf_tile"} {
  check "settings: utilization target" {$target_utilization == $utilization_target} "$target_utilization"
  check "settings: growth allowance" \
    {$growth_allowance >= [lindex $growth_range 0] && $growth_allowance <= [lindex $growth_range 1]} "$growth_allowance"
}
lassign [dict get $layer_targets $level] signal_target supply_target
check "settings: signal layers" {$max_routing_layer eq $signal_target} "$max_routing_layer, target $signal_target"
check "settings: supply layers" {$max_supply_layer eq $supply_target} "$max_supply_layer, target $supply_target"

set targets $edge_targets($level)
foreach {edge layer patterns} $targets {
  check "settings: $edge pin layer" {[dict get $pin_layers $edge] eq $layer} "[dict get $pin_layers $edge], target $layer"
}
set bterm_names [lmap bterm [$block getBTerms] {$bterm getName}]
set wrong_edges {}
foreach group $pin_groups {
  lassign $group edge from to patterns
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      set names {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      set names [lsearch -all -inline -glob $bterm_names [bus_glob $pattern]]
    }
    foreach name $names {
      set target [port_edge $name $targets]
      if {[lindex $target 0] ne $edge} {
        lappend wrong_edges "$name on the $edge edge, target [lindex $target 0]"
      }
    }
  }
}
check "settings: pin edges" {![llength $wrong_edges]} [join [lrange $wrong_edges 0 9] "; "]

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set target [port_edge $name $targets]
  if {![llength $target]} {
    lappend misplaced "$name has no target edge"
    continue
  }
  lassign $target edge layer
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set on_edge [switch $edge {
      west  { expr {[$box xMin] == [$die xMin]} }
      east  { expr {[$box xMax] == [$die xMax]} }
      south { expr {[$box yMin] == [$die yMin]} }
      north { expr {[$box yMax] == [$die yMax]} }
    }]
    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
      lappend misplaced "$name on [[$box getTechLayer] getName] away from the $edge edge"
    }
  }
}
check "pins: edges and layers" {![llength $misplaced]} [join [lrange $misplaced 0 9] "; "]

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {([[lindex [$clock_pin getBoxes] 0] xMin] + [[lindex [$clock_pin getBoxes] 0] xMax]) / 2.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
check "pins: core_clk at the south centre" {abs($clock_x - $centre) <= 0.02 * [$die dx]} \
  "[format %.2f [um [expr {round($clock_x)}]]] um, centre [format %.2f [um [expr {round($centre)}]]] um"

# OUTLINE AND KEEP-OUTS
set cell_area 0.0
set outside_core {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside_core [$inst getName]
  }
}
check "keep-outs: cells inside the core" {![llength $outside_core]} "[llength $outside_core] outside, such as [lindex $outside_core 0]"

set max_layer_number [[[[ord::get_db] getTech] findLayer $signal_target] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[[[ord::get_db] getTech] findLayer $supply_target] getRoutingLevel] : $max_layer_number}]
      if {$level_number > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "layers: pins within their layers" {![llength $high_pins]} [lsort -unique $high_pins]

if {$level eq "fbf_tile"} {
  check "outline: square" {[$die dx] == [$die dy]} "[um [$die dx]] x [um [$die dy]] um"
  set grid_dbu [expr {round($outline_grid * [$block getDbUnitsPerMicron])}]
  check "outline: on the row and track grid" {[$die dx] % $grid_dbu == 0} "[um [$die dx]] um"
  set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
  set low [expr {$utilization_target / [lindex $growth_range 1]}]
  check "utilization: placed cells between [format %.3f $low] and $utilization_target" \
    {$utilization >= $low && $utilization <= $utilization_target} [format %.3f $utilization]
  set supply_layers [lsort -unique [lmap box [concat {*}[lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]
  }]] {[$box getTechLayer] getName}]]
  check "power: supply pins on $supply_target" {$supply_layers eq $supply_target} $supply_layers
}

if {$level eq "fbf_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fbf_tile"} {
      if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        check "tiles: index of [$inst getName]" 0 "no index in the name"
        continue
      }
      dict set tiles $index $inst
    }
  }
  set rows [dict get $tile_array rows]
  set columns [dict get $tile_array columns]
  check "tiles: count" {[dict size $tiles] == $rows * $columns} [dict size $tiles]
  set wrong_orientation [lmap inst [dict values $tiles] {
    if {[$inst getOrient] eq [dict get $tile_array orientation]} continue
    $inst getName
  }]
  check "tiles: all R0" {![llength $wrong_orientation]} $wrong_orientation
  set pitch_errors {}
  if {[dict size $tiles] == $rows * $columns} {
    set origin [[dict get $tiles 0] getBBox]
    set width [um [$origin getDX]]
    set height [um [$origin getDY]]
    set ring [dict get $tile_array ring]
    set channel [dict get $tile_array channel]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set box [[dict get $tiles [expr {4 * $row + $column}]] getBBox]
        set x [expr {[um [$box xMin]] - [um [$die xMin]]}]
        set y [expr {[um [$box yMin]] - [um [$die yMin]]}]
        set want_x [expr {$ring + $column * ($width + $channel)}]
        set want_y [expr {$ring + $row * ($height + $channel)}]
        if {abs($x - $want_x) > 0.5 || abs($y - $want_y) > 0.5} {
          lappend pitch_errors "tile [expr {4 * $row + $column}] at ($x, $y), expected ($want_x, $want_y)"
        }
      }
    }
  }
  check "tiles: 4x4 array, [dict get $tile_array channel] um channels, [dict get $tile_array ring] um ring" {![llength $pitch_errors]} [join $pitch_errors "; "]
  check "outline: near-square" {abs([$die dx] - [$die dy]) <= 0.05 * [$die dx]} "[um [$die dx]] x [um [$die dy]] um"
}

# SCAN CHAINS
# A chain is followed from its scan input port through SI and QN, and through the chains of a hardened block from
# its scan_in to its scan_out pin of the same index, until it reaches a scan output port.
# The next chain element after a net: the SI pin, hardened block scan_in pin or scan output port that the net
# reaches directly or through buffers and inverters, such as those that repair adds
proc chain_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_*out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst [[$inst findITerm QN] getNet]]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend loads [list flop $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $loads
}

proc follow_chain {in_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {$net ne "NULL" && [llength $flops] <= $limit} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list "" $flops]
    }
    lassign [lindex $loads 0] kind object next
    if {$kind eq "port"} {
      return [list $object $flops]
    }
    lappend flops $object
    set net $next
  }
  return [list "" $flops]
}

set scan_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]
set plain_flops [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  $inst getName
}]
check "scan: every flop has its scan twin" {![llength $plain_flops]} "[llength $plain_flops], such as [lindex $plain_flops 0]"

set reached {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_*in* [$bterm getName]]} continue
  lassign [follow_chain [$bterm getName]] out_port chain
  dict set reached $out_port [list [$bterm getName] $chain]
}

set seen {}
foreach domain $scan_domains {
  lassign $domain clock starts out_ports
  set lengths {}
  check "scan: $clock chain count" {[llength $out_ports] == [dict get $chain_targets $level $clock]} [llength $out_ports]
  foreach out_port $out_ports {
    if {![dict exists $reached $out_port]} {
      check "scan: chain to $out_port" 0 "no scan input reaches it"
      continue
    }
    lassign [dict get $reached $out_port] in_port chain
    set names [lmap inst $chain {$inst getName}]
    lappend lengths [llength $chain]
    foreach inst $chain {
      if {![[$inst getMaster] isBlock]} {
        dict incr seen [$inst getName]
      }
    }
    set last [lindex $names end]
    set ends_on_sync [llength [lmap pattern $sync_first_stage {if {[string match $pattern $last]} {list 1} else continue}]]
    check "scan: chain $in_port to $out_port" {!$ends_on_sync} "ends on the synchronizer first stage $last"
  }
  if {[llength $lengths]} {
    check "scan: $clock chains balanced" {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} $lengths
  }
}
set broken [expr {[dict exists $reached ""] ? [lindex [dict get $reached ""] 0] : ""}]
check "scan: no broken chain" {$broken eq ""} "$broken reaches no scan output or more than one element"
set missing [llength [lmap name $scan_flops {if {[dict exists $seen $name]} continue; list $name}]]
set repeated [llength [lmap name [dict keys $seen] {if {[dict get $seen $name] == 1} continue; list $name}]]
check "scan: every scan flop on one chain" {$missing == 0 && $repeated == 0} "$missing not on a chain, $repeated repeated"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
