# Probe of the routed ECO: a routed database goes through the ECO's incremental route with no netlist change, once
# with extraction in the same session first (EXTRACT=1) and once without (EXTRACT=0). The detailed router's violation
# count after it shows whether extraction alone damages the routed wires.
source flow/lib/openroad.tcl

load_stage route SS
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/probe_eco_drc_$::env(EXTRACT).rpt -verbose 1
