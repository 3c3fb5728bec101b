source flow/lib/openroad.tcl

# PARASITICS OF A ROUTED DATABASE
# Extraction rewrites the routed wires and drops the router's patches, so it runs in a session of its own that saves
# no database. The routed ECO rounds read the SPEF instead: the first that of the detailed route, each later one that of
# the round before it (EXTRACT_STAGE names the stage).
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
load_stage $stage SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
