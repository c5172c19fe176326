# cell pins lie on M1 and M2 and macro pins on M4, so M6 and M7 keep no reserve for pin access; over the macros,
# whose obstructions reach M4, M6 is the only layer left for horizontal wires
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0
