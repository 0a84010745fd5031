{
  "top": "mca_slice",
  "files": [
    "rtl/mca_pkg.sv",
    "rtl/mca_clock_gate.sv",
    "rtl/mca_credit.sv",
    "rtl/mca_credit_fifo.sv",
    "rtl/mca_grant.sv",
    "rtl/mca_out_queue.sv",
    "rtl/mca_owed.sv",
    "rtl/mca_read_path.sv",
    "rtl/mca_reset_sync.sv",
    "rtl/mca_search.sv",
    "rtl/mca_secded_dec.sv",
    "rtl/mca_seg_report.sv",
    "rtl/mca_slice.sv",
    "rtl/mca_slot_array.sv",
    "rtl/mca_store.sv",
    "rtl/mca_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mac_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mac_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mca_tb",
    "files": ["rtl/mca_broadcast.sv", "rtl/mca_config.sv", "rtl/mca_credit_input.sv", "rtl/mca_find_first.sv", "rtl/mca_free_return.sv", "rtl/mca_ingress.sv", "rtl/mca_release.sv", "rtl/mca_secded_enc.sv", "rtl/mca_slot_decode.sv", "rtl/mca_spine_column.sv", "rtl/mca_top.sv", "tb/mca_ref_pkg.sv", "tb/mca_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=latency", "+test=idle_return", "+test=order", "+test=release", "+test=reset_core", "+test=reset_mac", "+test=ecc", "+test=registers", "+test=backpressure", "+test=protocol", "+test=drop"],
    "instance": "dut.u_slice_0"
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "tb/mca_ref_pkg.sv",
  "platform": "asap7",
  "goal": {"figure": "bench_copies_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []},
  "macros": ["fakeram_256x64"],
  "flow": {"config": "flow/mca_slice/config.mk", "sdc": ["sdc/mca_slice.sdc"]}
}
