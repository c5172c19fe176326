{
  "top": "maputo_cta_x2",
  "files": [
    "rtl/maputo_cta_pkg.sv",
    "rtl/cta_sync.sv",
    "rtl/cta_clock_gate.sv",
    "rtl/cta_macro_clock_gate.sv",
    "rtl/reset_ctrl.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/axi_core_bridge.sv",
    "rtl/cta_regs.sv",
    "rtl/blob_ingest.sv",
    "rtl/assoc_distance.sv",
    "rtl/assoc_lane.sv",
    "rtl/id_codebook.sv",
    "rtl/id_decoder.sv",
    "rtl/hyp_queue.sv",
    "rtl/proj_recip.sv",
    "rtl/proj_model_writer.sv",
    "rtl/proj_lane.sv",
    "rtl/result_obs.sv",
    "rtl/result_port.sv",
    "rtl/maputo_cta.sv",
    "rtl/maputo_cta_x2.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "aclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "maputo_cta_tb",
    "files": ["tb/maputo_cta_tb.sv"],
    "inc": [],
    "defines": ["MAPUTO_CTA_X2"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist +bist_order",
      "+test=bist_fault +bist_corrupt=u_hist_mem_c2,u_model_mem_l1 +bist_stuck=u_blob_mem_c0_b1:27:1 +bist_order",
      "+test=bist_fault +bist_corrupt=all +bist_order",
      "+test=bist_fault +bist_bridge=all +bist_order",
      "+test=resets +part=traffic +seed=1",
      "+test=resets +part=cycles",
      "+test=backpressure +seed=2",
      "+test=limits",
      "+test=cases",
      "+test=probes +part=functional",
      "+test=probes +part=memory +bist_sweep=all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cta_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
