rtl/maputo_cta_pkg.sv
rtl/cta_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/proj_recip.sv
rtl/proj_model_writer.sv
rtl/proj_lane.sv
tests/unit/proj_score_pkg.sv
tests/unit/proj_lane_tb.sv
