rtl/maputo_cta_pkg.sv
rtl/proj_recip.sv
rtl/proj_model_writer.sv
rtl/proj_lane.sv
tests/unit/proj_score_pkg.sv
tests/unit/proj_lane_tb.sv
