# Clock wires are estimated as M5, which carries the tree over the banks.
set_wire_rc -clock -layer M5
