{
  "top": "autonoe_pre",
  "files": [
    "build/eco1/rtl/synchronizer.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sram_64x256.sv",
    "build/eco1/rtl/sram_128x64.sv",
    "build/eco1/rtl/saturating_adder.sv",
    "build/eco1/rtl/capture.sv",
    "build/eco1/rtl/sequencer.sv",
    "build/eco1/rtl/correlator.sv",
    "build/eco1/rtl/bias_unit.sv",
    "build/eco1/rtl/bank_writer.sv",
    "build/eco1/rtl/registers.sv",
    "build/eco1/rtl/apb_bridge.sv",
    "build/eco1/rtl/autonoe_pre.sv"
  ],
  "inc": [],
  "defines": [
    "AUTONOE_FAST"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "autonoe_pre_tb",
    "files": [
      "build/eco1/tb/models/fakeram7_64x256.sv",
      "build/eco1/tb/models/fakeram7_128x64.sv",
      "build/eco1/tb/equalizer_bfm.sv",
      "build/eco1/tb/apb_master.sv",
      "build/eco1/tb/autonoe_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco1/model/autonoe_pre.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
