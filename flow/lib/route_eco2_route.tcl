source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# LATER ROUTED ECO ROUNDS: DETAILED ROUTE
# ECO_ROUND names the round (2 by default). The nets that the repairs of route_eco2.tcl changed, and those on cells beside its new cells, have no wires; every
# other net keeps its routes. The router stops after 24 passes, or ECO_ROUTE_PASSES, and hands what is left to
# route_leftover_violations.
set tag eco[expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
load_stage ${tag}_place SS
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 24}]
detailed_route_eco $report_dir/route_${tag}_drc.rpt "-droute_end_iter $route_passes"
route_leftover_violations $report_dir/route_${tag}_drc.rpt $route_passes $report_dir $tag
check_antennas -report_file $report_dir/route_${tag}_antennas.txt

check_placement -verbose
global_connect
save_stage $tag
