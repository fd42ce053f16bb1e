# Clock wires on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5
