{
  "top": "mpe_top",
  "files": [
    "rtl/mpe_top.v",
    "rtl/mpe_ingress.v",
    "rtl/mpe_sequencer.v",
    "rtl/mpe_apb_slave.v",
    "rtl/mpe_drain.v",
    "rtl/mpe_reset_sync.v",
    "rtl/mpe_sync_bit.v",
    "rtl/mpe_partition.v",
    "rtl/mpe_codebook.v",
    "rtl/mpe_codebook_ram.v",
    "rtl/mpe_acc_ram.v",
    "rtl/mpe_drain_reader.v",
    "rtl/mpe_lane*.v",
    "rtl/mpe_clock_gate.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mpe_tb",
    "files": ["tb/mpe_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases/*.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke_and_formats",
      "+test=specials",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=load_then_acc",
      "+test=drain_order",
      "+test=unwritten",
      "+test=core_reset",
      "+test=core_reset_short",
      "+test=apb_reset",
      "+test=apb_only_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpe_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "mpe_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/mpe_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
