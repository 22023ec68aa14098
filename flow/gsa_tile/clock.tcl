# The platform estimates clock wires at the average layer, where the tree runs on M4 and M5.
set_wire_rc -clock -layer M5
