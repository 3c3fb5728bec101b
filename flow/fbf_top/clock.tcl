# CLOCK WIRES
# Clock nets are estimated on M5 (19 ohm/um), where the trunk up the central channel and its branches along the
# horizontal channels will be routed, rather than at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
