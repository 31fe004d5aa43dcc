{
  "top": "ldpc_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/rf_1r1w_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/perm_table.sv",
    "rtl/perm_net.sv",
    "rtl/check_lane.sv",
    "rtl/msg_mem.sv",
    "rtl/check_mem.sv",
    "rtl/decode_context.sv",
    "rtl/frame_ctrl.sv",
    "rtl/sym_in.sv",
    "rtl/demap_lane.sv",
    "rtl/demapper.sv",
    "rtl/llr_pack.sv",
    "rtl/sym_store.sv",
    "rtl/recovery.sv",
    "rtl/dec_out.sv",
    "rtl/axi_regs.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "s_axi_aclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": ["tb/ldpc_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=noisy",
      "+test=backpressure",
      "+test=gaps",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=last",
      "+test=order",
      "+test=slots",
      "+test=directed1",
      "+test=noisy +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
