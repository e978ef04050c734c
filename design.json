{
  "top": "bracer_ecc",
  "files": [
    "rtl/bracer_gf_pkg.sv",
    "rtl/bracer_clock_gate.sv",
    "rtl/bracer_sync.sv",
    "rtl/bracer_history_ram.sv",
    "rtl/bracer_retry_ram.sv",
    "rtl/bracer_cfg_link.sv",
    "rtl/bracer_egress.sv",
    "rtl/bracer_gray_count.sv",
    "rtl/bracer_history.sv",
    "rtl/bracer_ingress.sv",
    "rtl/bracer_ingress_erasure.sv",
    "rtl/bracer_lane.sv",
    "rtl/bracer_lane_chien.sv",
    "rtl/bracer_lane_correct.sv",
    "rtl/bracer_lane_forney.sv",
    "rtl/bracer_lane_keysolve.sv",
    "rtl/bracer_lane_keystart.sv",
    "rtl/bracer_lane_modify.sv",
    "rtl/bracer_lane_partial.sv",
    "rtl/bracer_log_arbiter.sv",
    "rtl/bracer_log_fifo.sv",
    "rtl/bracer_regs.sv",
    "rtl/bracer_retry.sv",
    "rtl/bracer_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bracer_ecc_tb",
    "files": [
      "tb/bracer_tb_pkg.sv",
      "tb/bracer_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_normal",
      "+test=workload_lockstep",
      "+test=latency",
      "+test=random_errors",
      "+test=cases",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=registers",
      "+test=review_history",
      "+test=review_retry",
      "+test=review_timing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bracer_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/bracer_ecc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
