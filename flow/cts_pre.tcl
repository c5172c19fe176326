# the platform's clock wire estimate is M2-like; the tree runs on M4 and above, so M5 is nearer
set_wire_rc -clock -layer M5
