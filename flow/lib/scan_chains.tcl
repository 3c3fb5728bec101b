proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each plain flip-flop becomes its scan twin of the same drive, under the same name, with SE on the scan enable port.
# SI stays open until the chains are stitched after global placement.
# A chain starts at a port or at an instance pin written INSTANCE/PIN, such as the last chain output of a hardened
# block.
proc chain_inst {name} {
  set block [ord::get_db_block]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return $inst
}

proc chain_net {name} {
  if {[string first / $name] < 0} {
    return [port_net $name]
  }
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [chain_inst $name]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ .} $name]]
    $iterm connect $net
  }
  return $net
}

proc chain_point {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[chain_inst $name] getLocation]
}

proc scan_replace {} {
  global scan_twin scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $scan_enable_port]

  set plain {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }

  foreach inst $plain {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
  }
  return [llength $plain]
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc is_sync_first_stage {inst} {
  global sync_first_stage
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Flops go into vertical stripes of equal count, one chain each. A chain runs up the west half of its stripe and down
# the east half, so it starts and ends at the south edge beside the scan pins. A synchronizer's first stage never ends
# a chain, since the scan output would then carry a metastable level into functional logic.
proc order_chains {flops count} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $by_x]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $by_x [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} [lrange $stripe $half end]]
    set chain [concat $up $down]
    if {[is_sync_first_stage [lindex $chain end]]} {
      for {set j [expr {[llength $chain] - 2}]} {$j >= 0} {incr j -1} {
        if {![is_sync_first_stage [lindex $chain $j]]} {
          set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
          break
        }
      }
    }
    lappend chains $chain
  }
  return $chains
}

# SI of each flop takes QN of the one before, the first takes the scan input port and the last QN drives the scan
# output port, which the RTL left tied low. ASAP7's scan flops only have QN, so every stage inverts the shifted data.
proc stitch_chain {chain in_port out_port} {
  set block [ord::get_db_block]
  [[lindex $chain 0] findITerm SI] connect [chain_net $in_port]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $chain $i] findITerm SI] connect $previous
  }

  set out [$block findBTerm $out_port]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      if {![llength [lmap iterm [$tie getITerms] {if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {list 1} else continue}]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $out connect [[[lindex $chain end] findITerm QN] getNet]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains of each clock domain, stitched in placement order. A domain lists its clock port and its scan ports.
proc stitch_scan_chains {} {
  global scan_domains
  set flops [scan_flops]
  set chains {}
  foreach domain $scan_domains {
    lassign $domain clock in_ports out_ports
    set members [lmap flop $flops {
      if {[clock_source [$flop findITerm CLK]] ne $clock} continue
      set flop
    }]
    # Chain starts pair with the stripes from west to east.
    set ends [lsort -command {apply {{a b} {
      lassign [chain_point [lindex $a 0]] ax ay
      lassign [chain_point [lindex $b 0]] bx by
      expr {$ax != $bx ? $ax - $bx : $ay - $by}
    }}} [lmap in_port $in_ports out_port $out_ports {list $in_port $out_port}]]
    foreach chain [order_chains $members [llength $ends]] end $ends {
      stitch_chain $chain {*}$end
      lappend chains $chain
    }
  }
  set stitched [llength [concat {*}$chains]]
  if {$stitched != [llength $flops]} {
    error "[expr {[llength $flops] - $stitched}] scan flops belong to no scan domain"
  }
  return $chains
}
