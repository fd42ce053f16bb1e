{
  "top": "qht_top",
  "files": [
    "rtl/qht_pkg.sv",
    "rtl/qht_clock_gate.sv",
    "rtl/qht_column.sv",
    "rtl/qht_tile.sv",
    "rtl/qht_sync.sv",
    "rtl/qht_clock_mux.sv",
    "rtl/qht_reset_sync.sv",
    "rtl/qht_sram_128x64.sv",
    "rtl/qht_link_rx.sv",
    "rtl/qht_config.sv",
    "rtl/qht_lane_prep.sv",
    "rtl/qht_stub_store.sv",
    "rtl/qht_readout.sv",
    "rtl/qht_fetch.sv",
    "rtl/qht_out_stream.sv",
    "rtl/qht_status.sv",
    "rtl/qht_version_bit.sv",
    "rtl/qht_tap.sv",
    "rtl/qht_mbist.sv",
    "rtl/qht_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qht_tb",
    "files": [
      "tb/qht_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=lanes",
      "+test=protocol",
      "+test=paced",
      "+test=deadline",
      "+test=credits +stall_both_from=1801 +stall_both_to=2481",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_tap +verilator+rand+reset+2 +verilator+seed+11",
      "+test=bist",
      "+test=cells",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qht_model.py",
  "macros": [
    "fakeregfile_128x64",
    "qht_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qht_top/config.mk",
    "sdc": [
      "constraints/qht_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
