{
  "top": "bsu",
  "files": [
    "rtl/bsu_pkg.sv",
    "rtl/bsu_sync.sv",
    "rtl/bsu_reset_sync.sv",
    "rtl/bsu_clock_gate.sv",
    "rtl/bsu_sram_2048x39.sv",
    "rtl/bsu_sram_256x64.sv",
    "rtl/bsu_regfile_64x64.sv",
    "rtl/bsu_lit_lane.sv",
    "rtl/bsu_lit_hist.sv",
    "rtl/bsu_code_count.sv",
    "rtl/bsu_intake.sv",
    "rtl/bsu_seg_store.sv",
    "rtl/bsu_est_lane.sv",
    "rtl/bsu_estimator.sv",
    "rtl/bsu_merge_ctrl.sv",
    "rtl/bsu_seq_buffer.sv",
    "rtl/bsu_release.sv",
    "rtl/bsu_cfg_port.sv",
    "rtl/bsu_regs.sv",
    "rtl/bsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsu_tb",
    "files": [
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/bsu_ref_pkg.sv",
      "tb/bsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=limits +seed=4",
      "+test=errors +seed=5",
      "+test=review +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=thresholds +seed=10",
      "+test=late_close_held,late_close_full,close_queue,reset_start +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bsu_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsu.mk",
    "sdc": [
      "constraints/bsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_seq_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
