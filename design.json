{
  "top": "bise",
  "files": [
    "rtl/bise_secded_pkg.sv",
    "rtl/bise.sv",
    "rtl/bise_bi.sv",
    "rtl/bise_bic.sv",
    "rtl/bise_clkrst.sv",
    "rtl/bise_clock_gate.sv",
    "rtl/bise_clock_mux.sv",
    "rtl/bise_conflict_table.sv",
    "rtl/bise_counters.sv",
    "rtl/bise_drain.sv",
    "rtl/bise_hold_queue.sv",
    "rtl/bise_log.sv",
    "rtl/bise_metal_rev.sv",
    "rtl/bise_out_queue.sv",
    "rtl/bise_ram_256x128.sv",
    "rtl/bise_ram_256x64.sv",
    "rtl/bise_regfile_32x46.sv",
    "rtl/bise_regfile_64x64.sv",
    "rtl/bise_regs.sv",
    "rtl/bise_regs_core.sv",
    "rtl/bise_req_path.sv",
    "rtl/bise_reset_sync.sv",
    "rtl/bise_secded_decode.sv",
    "rtl/bise_secded_encode.sv",
    "rtl/bise_skid.sv",
    "rtl/bise_sync.sv",
    "rtl/bise_tracker.sv",
    "rtl/bise_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_scan",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bise_tb",
    "files": [
      "tb/bise_tb_pkg.sv",
      "tb/bise_model.sv",
      "tb/bise_tb_clocks.sv",
      "tb/bise_tb_link.sv",
      "tb/bise_tb_home.sv",
      "tb/bise_tb_snoop.sv",
      "tb/bise_tb_drain.sv",
      "tb/bise_tb_mgmt.sv",
      "tb/bise_tb_banks.sv",
      "tb/bise_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=reset_min +seed=1",
      "+test=clock_ratio +seed=1",
      "+test=full +seed=1",
      "+test=release +seed=1",
      "+test=birsp_errors +seed=1",
      "+test=drain_reset +seed=1",
      "+test=ecc +seed=1",
      "+test=review_cases +seed=1",
      "+test=walk_race +seed=1",
      "+test=registers +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bise_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bise_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bisnp_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}