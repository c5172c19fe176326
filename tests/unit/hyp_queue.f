rtl/maputo_cta_pkg.sv
rtl/hyp_queue.sv
tests/unit/hyp_queue_tb.sv
