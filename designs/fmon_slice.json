{
  "top": "fmon_slice",
  "files": [
    "rtl/fmon_pkg.sv",
    "rtl/fmon_clock_gate.sv",
    "rtl/fmon_beat_register.sv",
    "rtl/fmon_ingress.sv",
    "rtl/fmon_delay_line.sv",
    "rtl/fmon_parser.sv",
    "rtl/fmon_hash.sv",
    "rtl/fmon_checksum.sv",
    "rtl/fmon_way_ram.sv",
    "rtl/fmon_flow_compare.sv",
    "rtl/fmon_flow_oldest.sv",
    "rtl/fmon_flow_table.sv",
    "rtl/fmon_decision.sv",
    "rtl/fmon_egress.sv",
    "rtl/fmon_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fmon_slice_tb",
    "files": ["tb/fmon_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=headers",
      "+test=churn",
      "+test=aging",
      "+test=credit",
      "+test=checksum",
      "+test=reset",
      "+test=r1",
      "+test=gap",
      "+test=alias",
      "+test=clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmon_slice_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fmon_slice/config.mk", "sdc": ["constraints/fmon_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
