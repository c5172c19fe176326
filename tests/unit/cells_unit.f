rtl/cta_sync.sv
rtl/cta_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/cells_unit_tb.sv
