{
  "top": "hirta_mtm",
  "files": [
    "rtl/hirta_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/table_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_cdc.sv",
    "rtl/table_loader.sv",
    "rtl/run_control.sv",
    "rtl/track_ingest.sv",
    "rtl/track_bank.sv",
    "rtl/xbar_request.sv",
    "rtl/xbar_return.sv",
    "rtl/stub_ingest.sv",
    "rtl/match_engine.sv",
    "rtl/match_arbiter.sv",
    "rtl/cand_output.sv",
    "rtl/hirta_mtm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hirta_mtm_tb",
    "files": [
      "tb/hirta_mtm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=tables +seed=3",
      "+test=limits +seed=4",
      "+test=framing +seed=5",
      "+test=refill +seed=6",
      "+test=run_stop +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hirta_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/hirta_mtm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
