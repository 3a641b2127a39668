# CLOCK WIRES
# Clock nets are routed on M4 and above, and their long runs on M5, so the tree is built with
# M5's resistance in place of the platform's figure for all clock wires.
set_wire_rc -clock -layer M5
