{
  "top": "mpe_top",
  "files": [
    "build/mpe_top_rev1/rtl/mpe_top.v",
    "build/mpe_top_rev1/rtl/mpe_ingress.v",
    "build/mpe_top_rev1/rtl/mpe_sequencer.v",
    "build/mpe_top_rev1/rtl/mpe_apb_slave.v",
    "build/mpe_top_rev1/rtl/mpe_drain.v",
    "build/mpe_top_rev1/rtl/mpe_reset_sync.v",
    "build/mpe_top_rev1/rtl/mpe_sync_bit.v",
    "build/mpe_top_rev1/rtl/mpe_partition.v",
    "build/mpe_top_rev1/rtl/mpe_codebook.v",
    "build/mpe_top_rev1/rtl/mpe_codebook_ram.v",
    "build/mpe_top_rev1/rtl/mpe_acc_ram.v",
    "build/mpe_top_rev1/rtl/mpe_drain_reader.v",
    "build/mpe_top_rev1/rtl/mpe_lane*.v",
    "build/mpe_top_rev1/rtl/mpe_clock_gate.v"
  ],
  "inc": [
    "build/mpe_top_rev1/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpe_tb",
    "files": [
      "tb/mpe_tb.sv"
    ],
    "inc": [
      "build/mpe_top_rev1/rtl",
      "tb"
    ],
    "data": [
      "tests/cases/*.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=1",
      "+test=smoke_and_formats +revision=1",
      "+test=specials +revision=1",
      "+test=backpressure +seed=1 +revision=1",
      "+test=backpressure +seed=2 +revision=1",
      "+test=load_then_acc +revision=1",
      "+test=drain_order +revision=1",
      "+test=unwritten +revision=1",
      "+test=core_reset +revision=1",
      "+test=core_reset_short +revision=1",
      "+test=apb_reset +revision=1",
      "+test=apb_only_reset +revision=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "mpe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mpe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}