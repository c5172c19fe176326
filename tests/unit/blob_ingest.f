rtl/blob_ingest.sv
rtl/sram_256x64.sv
sim/macros/fakeram_256x64.sv
tests/unit/blob_ingest_tb.sv
rtl/cta_macro_clock_gate.sv
sim/cells/ICGx5_ASAP7_75t_SL.sv
