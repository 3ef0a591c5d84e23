{
  "top": "bsu_slice",
  "files": [
    "rtl/bsu_pkg.sv",
    "rtl/bsu_slice_pkg.sv",
    "rtl/bsu_slice.sv",
    "rtl/bsu_slice_bist.sv",
    "rtl/bsu_slice_input.sv",
    "rtl/bsu_slice_output.sv",
    "rtl/bsu_slice_purge.sv",
    "rtl/bsu_slice_stage1.sv",
    "rtl/bsu_slice_stage2.sv",
    "rtl/bsu_slice_waiters.sv",
    "rtl/bsu_slice_wake_fifo.sv",
    "rtl/bsu_slice_walk.sv",
    "rtl/bsu_sram_2p.sv",
    "rtl/bsu_clock_gate.sv",
    "rtl/bsu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bsu_tb",
    "files": [
      "rtl/bsu.sv",
      "rtl/bsu_arbiter.sv",
      "rtl/bsu_clock_reset.sv",
      "rtl/bsu_egress.sv",
      "rtl/bsu_event_log.sv",
      "rtl/bsu_ingress.sv",
      "rtl/bsu_link_ctrl.sv",
      "rtl/bsu_mbist_ctrl.sv",
      "rtl/bsu_regs.sv",
      "rtl/bsu_request_grant.sv",
      "rtl/bsu_request_merge.sv",
      "rtl/bsu_request_xbar.sv",
      "rtl/bsu_return_xbar.sv",
      "tb/bsu_fault_pkg.sv",
      "model/bsu_ref_pkg.sv",
      "tb/bsu_tb_pkg.sv",
      "tb/bsu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random_targets",
      "+test=same_semaphore",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=review",
      "+test=resets",
      "+test=link",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bsu_slice.func.sdc"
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
