set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(ODB)
set block [ord::get_db_block]

# Chains of the level, with the tile's chains as whole stages at the top
set tile_chains {}
if {[info exists ::env(TILE_CHAINS)]} {
  set handle [open $::env(TILE_CHAINS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
      lassign $line in_port out_port length inversion
      dict set tile_chains $in_port [list $out_port $length $inversion]
    }
  }
  close $handle
}

set scan_ports {
  fbf_tile {{scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
  fbf_top {{scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_cfg_in}
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_cfg_out}}
}
lassign [dict get $scan_ports $level] in_ports out_ports

# Where a scan net leads: {net length inversion} of the next stage, {end PORT} at a scan output, or {} where the chain
# stops. Repair may put buffers or inverters between two flops, so those are followed as well.
proc next_stage {net out_ports} {
  global tile_chains
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      return [list [[$inst findITerm QN] getNet] 1 1]
    }
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      if {![dict exists $tile_chains $pin]} {
        error "no chain of [$master getName] starts at $pin"
      }
      lassign [dict get $tile_chains $pin] tile_out length inversion
      return [list [[$inst findITerm $tile_out] getNet] $length $inversion]
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
      lappend through [list [[$inst findITerm Y] getNet] [string match INV* [$master getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $out_ports} {
      return [list end [$bterm getName]]
    }
  }
  foreach step $through {
    lassign $step next inversion
    if {$next eq "NULL"} continue
    set found [next_stage $next $out_ports]
    if {[lindex $found 0] eq "end"} {
      if {$inversion} {
        return [list $next 0 1]
      }
      return $found
    }
    if {[llength $found]} {
      return [list $next 0 $inversion]
    }
  }
  return {}
}

# TRACE
set failures 0
set rows {}
set traced 0
foreach in_port $in_ports {
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "SCAN FAIL $level $in_port: no such port or no net on it"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversion 0
  set flops 0
  while {1} {
    set step [next_stage $net $out_ports]
    if {![llength $step]} {
      puts "SCAN FAIL $level $in_port: not stitched, the chain stops after $length stages at net [$net getName]"
      incr failures
      break
    }
    if {[lindex $step 0] eq "end"} {
      set out_port [lindex $step 1]
      lappend rows [list $in_port $out_port $length $inversion]
      puts "SCAN TRACE $level $in_port to $out_port: $length flip-flops, [expr {$inversion ? "inverted" : "not inverted"}]"
      break
    }
    lassign $step net stage_length stage_inversion
    incr length $stage_length
    set inversion [expr {$inversion ^ $stage_inversion}]
    if {$stage_length == 1} {
      incr flops
    }
    if {$length > 1000000} {
      puts "SCAN FAIL $level $in_port: the chain loops"
      incr failures
      break
    }
  }
  incr traced $flops
}

# Every scan flip-flop of this level must lie on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  puts "SCAN FAIL $level: $traced flip-flops on the chains, $scan_flops scan flip-flops in the netlist"
  incr failures
}

set handle [open $out_dir/${level}_chains.txt w]
foreach row $rows {
  puts $handle $row
}
close $handle

# NETLIST
# An edit for the failure case is applied after the trace, so the chain table still describes the intact netlist.
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v

if {$failures} {
  exit 1
}
