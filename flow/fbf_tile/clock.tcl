# CLOCK WIRES
# Clock nets are estimated on M5 (19 ohm/um), where the tree will be routed, rather than at the platform's average of
# 51 ohm/um, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# CLOCK TREE
# SLVT buffers keep the tree from the south pin to the far corner within its 260 ps at SS. Small clusters keep every
# clock pin under 60 ps of slew at SS, and with it at every other corner. Root nets get no non-default rule, since
# repair after the tree stops on them otherwise (ODB-0445).
proc build_clock_tree {} {
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -repair_clock_nets -apply_ndr none
}
