rtl/blob_ingest.sv
rtl/sram_256x64.sv
sim/macros/fakeram_256x64.sv
tests/unit/blob_ingest_tb.sv
