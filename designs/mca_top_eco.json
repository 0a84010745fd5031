{
  "top": "mca_top",
  "files": [
    "build/eco/src/rtl/mca_pkg.sv",
    "build/eco/src/rtl/mca_broadcast.sv",
    "build/eco/src/rtl/mca_clock_gate.sv",
    "build/eco/src/rtl/mca_config.sv",
    "build/eco/src/rtl/mca_credit.sv",
    "build/eco/src/rtl/mca_credit_fifo.sv",
    "build/eco/src/rtl/mca_credit_input.sv",
    "build/eco/src/rtl/mca_find_first.sv",
    "build/eco/src/rtl/mca_free_return.sv",
    "build/eco/src/rtl/mca_grant.sv",
    "build/eco/src/rtl/mca_ingress.sv",
    "build/eco/src/rtl/mca_out_queue.sv",
    "build/eco/src/rtl/mca_read_path.sv",
    "build/eco/src/rtl/mca_release.sv",
    "build/eco/src/rtl/mca_reset_sync.sv",
    "build/eco/src/rtl/mca_search.sv",
    "build/eco/src/rtl/mca_secded_dec.sv",
    "build/eco/src/rtl/mca_secded_enc.sv",
    "build/eco/src/rtl/mca_seg_report.sv",
    "build/eco/src/rtl/mca_slice.sv",
    "build/eco/src/rtl/mca_slot_array.sv",
    "build/eco/src/rtl/mca_slot_decode.sv",
    "build/eco/src/rtl/mca_spine_column.sv",
    "build/eco/src/rtl/mca_store.sv",
    "build/eco/src/rtl/mca_sync.sv",
    "build/eco/src/rtl/mca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mac_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mca_tb",
    "files": [
      "build/eco/src/tb/mca_ref_pkg.sv",
      "build/eco/src/tb/mca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=release",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=ecc",
      "+test=drop",
      "+test=registers",
      "+test=backpressure",
      "+test=protocol"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "build/eco/src/tb/mca_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "mca_slice",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/mca_top/config.mk",
    "sdc": [
      "sdc/mca_top.sdc"
    ]
  }
}