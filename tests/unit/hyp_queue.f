rtl/maputo_cta_pkg.sv
rtl/cta_clock_gate.sv
rtl/hyp_queue.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/hyp_queue_tb.sv
