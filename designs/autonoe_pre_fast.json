{
  "top": "autonoe_pre",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_ties.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/saturating_adder.sv",
    "rtl/capture.sv",
    "rtl/sequencer.sv",
    "rtl/correlator.sv",
    "rtl/bias_unit.sv",
    "rtl/bank_writer.sv",
    "rtl/registers.sv",
    "rtl/apb_bridge.sv",
    "rtl/autonoe_pre.sv"
  ],
  "inc": [],
  "defines": ["AUTONOE_FAST"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "autonoe_pre_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/equalizer_bfm.sv",
      "tb/apb_master.sv",
      "tb/autonoe_pre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=delays",
      "+test=workload",
      "+test=count1_hold",
      "+test=count1_free",
      "+test=dc_offsets",
      "+test=hold_count",
      "+test=core_resets",
      "+test=apb_reset",
      "+test=control",
      "+test=random",
      "+test=slow_core +period_ns=6",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/autonoe_pre.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
