{
  "top": "bracer_ecc",
  "files": [
    "build/7200/src/rtl/bracer_gf_pkg.sv",
    "build/7200/src/rtl/bracer_clock_gate.sv",
    "build/7200/src/rtl/bracer_sync.sv",
    "build/7200/src/rtl/bracer_history_ram.sv",
    "build/7200/src/rtl/bracer_retry_ram.sv",
    "build/7200/src/rtl/bracer_cfg_link.sv",
    "build/7200/src/rtl/bracer_egress.sv",
    "build/7200/src/rtl/bracer_gray_count.sv",
    "build/7200/src/rtl/bracer_history.sv",
    "build/7200/src/rtl/bracer_ingress.sv",
    "build/7200/src/rtl/bracer_ingress_erasure.sv",
    "build/7200/src/rtl/bracer_lane.sv",
    "build/7200/src/rtl/bracer_lane_chien.sv",
    "build/7200/src/rtl/bracer_lane_correct.sv",
    "build/7200/src/rtl/bracer_lane_forney.sv",
    "build/7200/src/rtl/bracer_lane_keysolve.sv",
    "build/7200/src/rtl/bracer_lane_keystart.sv",
    "build/7200/src/rtl/bracer_lane_modify.sv",
    "build/7200/src/rtl/bracer_lane_partial.sv",
    "build/7200/src/rtl/bracer_log_arbiter.sv",
    "build/7200/src/rtl/bracer_log_fifo.sv",
    "build/7200/src/rtl/bracer_regs.sv",
    "build/7200/src/rtl/bracer_retry.sv",
    "build/7200/src/rtl/bracer_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
      "build/7200/src/tb/bracer_tb_pkg.sv",
      "build/7200/src/tb/bracer_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_normal +lanes=4 +period_ns=0.9",
      "+test=workload_lockstep +lanes=4 +period_ns=0.9",
      "+test=latency +lanes=4 +period_ns=0.9",
      "+test=random_errors +lanes=4 +period_ns=0.9",
      "+test=cases +lanes=4 +period_ns=0.9",
      "+test=backpressure +lanes=4 +period_ns=0.9",
      "+test=config +lanes=4 +period_ns=0.9",
      "+test=resets +lanes=4 +period_ns=0.9",
      "+test=registers,lost_entries +lanes=4 +period_ns=0.9",
      "+test=review_history +lanes=4 +period_ns=0.9",
      "+test=review_retry +lanes=4 +period_ns=0.9",
      "+test=review_timing +lanes=4 +period_ns=0.9"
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
      "flow/sdc/7200/bracer_ecc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
