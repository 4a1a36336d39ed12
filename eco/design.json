{
  "top": "ldpc_dec",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/qc_rotate.sv",
    "build/eco/src/rtl/synd_regfile.sv",
    "build/eco/src/rtl/flip_pipe.sv",
    "build/eco/src/rtl/decode_counters.sv",
    "build/eco/src/rtl/shift_est.sv",
    "build/eco/src/rtl/iter_ctrl.sv",
    "build/eco/src/rtl/page_loader.sv",
    "build/eco/src/rtl/out_streamer.sv",
    "build/eco/src/rtl/apb_if.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": ["build/eco/src/tb/models/fakeram_256x128.v", "build/eco/src/tb/models/fakeram_256x64.v", "build/eco/src/tb/ldpc_dec_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=traffic +seed=1 +then=framing_traffic",
      "+test=weights",
      "+test=stops +next=clean",
      "+test=framing +then=framing_pairs",
      "+test=sts_stall +then=framing_stall",
      "+test=core_reset +then=framing_reset",
      "+test=iter_reset +then=apb_reset",
      "+test=config",
      "+test=limits",
      "+test=tight"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ldpc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ldpc_dec_func.sdc"]},
  "goal": {"figure": "bench_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
