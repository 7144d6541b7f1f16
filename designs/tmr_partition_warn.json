{
  "top": "tmr_partition",
  "files": [
    "build/warn/src/rtl/tmr_pkg.sv",
    "build/warn/src/rtl/tmr_clock_gate.sv",
    "build/warn/src/rtl/tmr_sync.sv",
    "build/warn/src/rtl/tmr_reset_sync.sv",
    "build/warn/src/rtl/tmr_sram_64x64.sv",
    "build/warn/src/rtl/tmr_sweep.sv",
    "build/warn/src/rtl/tmr_compare.sv",
    "build/warn/src/rtl/tmr_hit_extract.sv",
    "build/warn/src/rtl/tmr_write_merge.sv",
    "build/warn/src/rtl/tmr_expiry_fifo.sv",
    "build/warn/src/rtl/tmr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmr_store_tb",
    "files": [
      "build/warn/src/rtl/tmr_class_clock.sv",
      "build/warn/src/rtl/tmr_rearm_front.sv",
      "build/warn/src/rtl/tmr_expiry_merge.sv",
      "build/warn/src/rtl/tmr_apb_bridge.sv",
      "build/warn/src/rtl/tmr_regs.sv",
      "build/warn/src/rtl/tmr_rxbus_pipe.sv",
      "build/warn/src/rtl/tmr_scan_lockup.sv",
      "build/warn/src/rtl/tmr_store.sv",
      "build/warn/src/tb/tmr_store_tb.sv"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=directed+apb +seed=1",
      "+test=workload +seed=2 +warnings=1",
      "+test=backpressure+rxbus +seed=3",
      "+test=resets+one_partition +seed=6",
      "+test=collide+hog+held_runs +seed=7",
      "+test=ratemax+race +seed=9 +cycles=140000 +warnings=1",
      "+test=fairness+workload +seed=11 +conns=32768 +cycles=70000",
      "+test=warn_once+warn_room +seed=13",
      "+test=warn_rearm+warn_rotation +seed=14",
      "+test=warn_backpressure +seed=15",
      "+test=warn_window +seed=16",
      "+test=warn_resets+spread +seed=17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmr_partition/config.mk",
    "sdc": [
      "flow/tmr_partition/func.sdc"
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
