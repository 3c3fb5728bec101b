source flow/lib/openroad.tcl
source flow/lib/eco_procs.tcl

# RESUMED DETAILED ROUTE OF A ROUTED ROUND
# route_eco2_route.tcl saves TAG_violations.odb when routing violations are left after the attempts of
# route_leftover_violations. A stage that stopped so with an earlier copy of the procedure, which made two attempts
# with the violations' own nets, resumes here at the third attempt, which also routes again the nets beside them, on
# the saved database and the router's last report. ECO_ROUND names the round, as in route_eco2_route.tcl.
set tag eco$::env(ECO_ROUND)
load_stage ${tag}_violations SS
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 24}]
route_leftover_violations $report_dir/route_${tag}_drc.rpt $route_passes $report_dir $tag 3
check_antennas -report_file $report_dir/route_${tag}_antennas.txt

check_placement -verbose
global_connect
save_stage $tag
