source flow/lib/openroad.tcl

load_stage grt SS
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $out_dir/maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wire after detailed routing"
}

save_stage route
