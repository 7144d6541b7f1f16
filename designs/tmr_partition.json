{
  "top": "tmr_partition",
  "files": [
    "rtl/tmr_pkg.sv",
    "rtl/tmr_clock_gate.sv",
    "rtl/tmr_sync.sv",
    "rtl/tmr_reset_sync.sv",
    "rtl/tmr_sram_64x64.sv",
    "rtl/tmr_sweep.sv",
    "rtl/tmr_compare.sv",
    "rtl/tmr_hit_extract.sv",
    "rtl/tmr_write_merge.sv",
    "rtl/tmr_expiry_fifo.sv",
    "rtl/tmr_partition.sv"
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
      "rtl/tmr_class_clock.sv",
      "rtl/tmr_rearm_front.sv",
      "rtl/tmr_expiry_merge.sv",
      "rtl/tmr_apb_bridge.sv",
      "rtl/tmr_regs.sv",
      "rtl/tmr_rxbus_pipe.sv",
      "rtl/tmr_scan_lockup.sv",
      "rtl/tmr_store.sv",
      "tb/tmr_store_tb.sv"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=workload +seed=2",
      "+test=backpressure +seed=3",
      "+test=apb +seed=4",
      "+test=rxbus +seed=5",
      "+test=resets +seed=6",
      "+test=collide +seed=7",
      "+test=one_partition+spread +seed=8",
      "+test=ratemax +seed=9 +cycles=140000",
      "+test=hog+held_runs +seed=10",
      "+test=fairness +seed=11 +conns=32768 +cycles=70000",
      "+test=race +seed=12"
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
