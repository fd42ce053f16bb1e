{
  "top": "qht_tile",
  "files": [
    "rtl/qht_pkg.sv",
    "rtl/qht_clock_gate.sv",
    "rtl/qht_column.sv",
    "rtl/qht_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "qht_tb",
    "files": [
      "rtl/qht_sync.sv",
      "rtl/qht_clock_mux.sv",
      "rtl/qht_reset_sync.sv",
      "rtl/macros/fakeregfile_128x64.sv",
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
      "rtl/qht_top.sv",
      "tb/qht_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=lanes",
      "+test=protocol",
      "+test=paced",
      "+test=deadline",
      "+test=credits",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_tap +verilator+rand+reset+2 +verilator+seed+11",
      "+test=bist",
      "+test=cells",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qht_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qht_tile/config.mk",
    "sdc": [
      "constraints/qht_tile/layout.sdc"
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
