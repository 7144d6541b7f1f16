# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 (19 ohm/um)
set_wire_rc -clock -layer M5
