source flow/lib/openroad.tcl

load_stage route SS
set ::clock_tree_built 1
read_flow_constraints
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# PORT BUFFERS
# A port that meets logic directly gets its buffer on the routed database. Only the new buffers may move, so every
# other cell is locked while they are legalized.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set ports [buffer_bare_ports]
puts "route eco: [llength $ports] ports buffered: $ports"

if {[llength $ports]} {
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of the new buffers lose their old wires and are routed again.
  foreach inst [$block getInsts] {
    if {![string match port_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  detailed_route -output_drc $report_dir/route_eco_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/route_eco_antennas.txt
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

check_placement -verbose
save_stage eco
