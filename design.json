{
  "top": "buxton_iqe",
  "files": [
    "rtl/iqe_sram_256x128.sv",
    "rtl/iqe_sram_256x34.sv",
    "rtl/iqe_sram_256x64.sv",
    "rtl/iqe_sram_128x64.sv",
    "rtl/iqe_sram_64x256.sv",
    "rtl/iqe_clock_gate.sv",
    "rtl/iqe_reset_sync.sv",
    "rtl/iqe_clk_div.sv",
    "rtl/iqe_first_set.sv",
    "rtl/iqe_reset_ctl.sv",
    "rtl/iqe_regs.sv",
    "rtl/iqe_fetch.sv",
    "rtl/iqe_decode.sv",
    "rtl/iqe_ctx_cache.sv",
    "rtl/iqe_pasid_cache.sv",
    "rtl/iqe_lookup_port.sv",
    "rtl/iqe_iotlb_inv.sv",
    "rtl/iqe_scoreboard.sv",
    "rtl/iqe_ats_issue.sv",
    "rtl/iqe_wait.sv",
    "rtl/iqe_prq.sv",
    "rtl/iqe_fault.sv",
    "rtl/iqe_event.sv",
    "rtl/iqe_axi_wr.sv",
    "rtl/buxton_iqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buxton_iqe_tb",
    "files": [
      "tb/iqe_tb_pkg.sv",
      "tb/iqe_tb_axi_memory.sv",
      "tb/iqe_tb_iotlb_slices.sv",
      "tb/iqe_tb_lite_master.sv",
      "tb/iqe_tb_lite_phase.sv",
      "tb/iqe_tb_lookup.sv",
      "tb/iqe_tb_root_ports.sv",
      "tb/buxton_iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=directed",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=joint_reset",
      "+test=errors",
      "+test=overflow",
      "+test=timeout",
      "+test=late_completion",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqe_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_devtlb_cycles_per_inv",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
