{
  "top": "ganymede_mxu",
  "files": [
    "build/eco/inject_bit/source/rtl/mxu_pkg.sv",
    "build/eco/inject_bit/source/rtl/mxu_clock_gate.sv",
    "build/eco/inject_bit/source/rtl/mxu_sync.sv",
    "build/eco/inject_bit/source/rtl/mxu_sram_256x128.sv",
    "build/eco/inject_bit/source/rtl/mxu_sram_256x32.sv",
    "build/eco/inject_bit/source/rtl/mxu_window.sv",
    "build/eco/inject_bit/source/rtl/mxu_lane.sv",
    "build/eco/inject_bit/source/rtl/mxu_tile.sv",
    "build/eco/inject_bit/source/rtl/mxu_sequencer.sv",
    "build/eco/inject_bit/source/rtl/mxu_result_merge.sv",
    "build/eco/inject_bit/source/rtl/mxu_checker.sv",
    "build/eco/inject_bit/source/rtl/mxu_ahb_regs.sv",
    "build/eco/inject_bit/source/rtl/ganymede_mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ganymede_mxu_tb",
    "files": [
      "build/eco/inject_bit/source/tb/models/mxu_sync_record.sv",
      "build/eco/inject_bit/source/tb/models/fakeram_256x128.sv",
      "build/eco/inject_bit/source/tb/models/fakeram7_256x32.sv",
      "build/eco/inject_bit/source/tb/ganymede_mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/inject_bit/source/tests/cases/checker_races.mem"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=check_rate +seed=2",
      "+test=standing +seed=3",
      "+test=patterns +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=misaligned +seed=7",
      "+test=replay +seed=8",
      "+test=inject +seed=9",
      "+test=ahb +seed=10",
      "+test=bus_races +seed=11",
      "+test=checker_races +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/inject_bit/source/model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ganymede_mxu/config.mk",
    "sdc": [
      "constraints/ganymede_mxu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
