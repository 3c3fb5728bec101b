source flow/lib/openroad.tcl

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the routed wires and drops the router's patches, so it runs in a session of its own that saves
# no database. The routed ECO reads the SPEF instead.
load_stage route SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
