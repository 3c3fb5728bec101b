# CLOCK WIRES
# Clock nets are estimated on M5 (19 ohm/um), where the tree will be routed, rather than at the platform's average of
# 51 ohm/um, which overstates the insertion delay.
set_wire_rc -clock -layer M5

