rtl/cta_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/id_codebook.sv
rtl/id_decoder.sv
tests/unit/id_decoder_tb.sv
