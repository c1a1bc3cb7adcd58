{
  "top": "mee_slice",
  "files": [
    "rtl/mee_gf_digit_multiplier.sv",
    "rtl/mee_miss_tracker.sv",
    "rtl/mee_pending_writes.sv",
    "rtl/mee_regfile_64x64.sv",
    "rtl/mee_slice.sv",
    "rtl/mee_sram_128x64.sv",
    "rtl/mee_sram_256x128.sv",
    "rtl/mee_sram_64x256.sv",
    "rtl/mee_tag_engine.sv",
    "rtl/mee_tag_index_fifo.sv",
    "rtl/mee_tag_issue_select.sv",
    "rtl/mee_tag_mapper.sv",
    "rtl/mee_tag_request_queue.sv",
    "rtl/mee_tag_waiters.sv",
    "rtl/mee_tweak.sv",
    "rtl/mee_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mee_tb",
    "files": [
      "rtl/mee_ahb_regs.sv",
      "rtl/mee_command_link.sv",
      "rtl/mee_core_regs.sv",
      "rtl/mee_key_loader.sv",
      "rtl/mee_policy_steer.sv",
      "rtl/mee_reset_stage.sv",
      "rtl/mee_reset_sync.sv",
      "rtl/mee_reset_tree.sv",
      "rtl/mee_return_landing.sv",
      "rtl/mee_return_spine.sv",
      "rtl/mee_spine_lane.sv",
      "rtl/mee_sram_256x32.sv",
      "rtl/mee_status_link.sv",
      "rtl/mee_sync2.sv",
      "rtl/mee_top.sv",
      "tb/mee_tb_model.sv",
      "tb/mee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=flush",
      "+test=hold",
      "+test=workload",
      "+test=held_pair,held_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gf128.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mee_slice/config.mk",
    "sdc": [
      "flow/mee_slice/mee_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}