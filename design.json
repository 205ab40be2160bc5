{
  "top": "fmon_top",
  "files": [
    "rtl/fmon_pkg.sv",
    "rtl/fmon_ahb_slave.sv",
    "rtl/fmon_beat_register.sv",
    "rtl/fmon_checksum.sv",
    "rtl/fmon_clock_gate.sv",
    "rtl/fmon_config_cdc.sv",
    "rtl/fmon_counters.sv",
    "rtl/fmon_decision.sv",
    "rtl/fmon_delay_line.sv",
    "rtl/fmon_egress.sv",
    "rtl/fmon_flow_compare.sv",
    "rtl/fmon_flow_oldest.sv",
    "rtl/fmon_flow_table.sv",
    "rtl/fmon_hash.sv",
    "rtl/fmon_ingress.sv",
    "rtl/fmon_parser.sv",
    "rtl/fmon_slice.sv",
    "rtl/fmon_slice_link.sv",
    "rtl/fmon_snapshot_cdc.sv",
    "rtl/fmon_sweep.sv",
    "rtl/fmon_sync.sv",
    "rtl/fmon_timestamp.sv",
    "rtl/fmon_top.sv",
    "rtl/fmon_way_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmon_top_tb",
    "files": [
      "tb/fmon_top_bench.sv",
      "tb/fmon_top_ahb.sv",
      "tb/fmon_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=ahb",
      "+test=counters",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset_snapshot",
      "+test=resets_together",
      "+test=sweep",
      "+test=reenable",
      "+test=traffic",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmon_top_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fmon_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fmon_top/config.mk",
    "sdc": [
      "constraints/fmon_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
