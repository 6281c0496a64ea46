{
  "top": "almach_csw",
  "files": [
    "rtl/csw_sync.sv",
    "rtl/csw_reset_sync.sv",
    "rtl/csw_clock_gate.sv",
    "rtl/csw_sram_cell.sv",
    "rtl/csw_sram_pointer.sv",
    "rtl/csw_frame.sv",
    "rtl/csw_ingress.sv",
    "rtl/csw_row_write.sv",
    "rtl/csw_column.sv",
    "rtl/csw_queue.sv",
    "rtl/csw_stop_gate.sv",
    "rtl/csw_arbiter.sv",
    "rtl/csw_egress.sv",
    "rtl/csw_ring.sv",
    "rtl/almach_csw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "almach_csw_tb",
    "files": ["tb/almach_csw_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=weights",
      "+test=stop",
      "+test=memfull",
      "+test=framing",
      "+test=ring",
      "+test=reset",
      "+test=ring_reset",
      "+test=column",
      "+test=stream",
      "+test=model_check"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csw_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/almach_csw_func.sdc"]},
  "goal": {"figure": "bench_port_mcells_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Terabit Shared-Memory Switch Architecture"]}
}
