{
  "top": "tynset_chip",
  "files": [
    "rtl/tynset_pkg.sv",
    "rtl/tynset_sync.sv",
    "rtl/tynset_reset_sync.sv",
    "rtl/tynset_clock_gate.sv",
    "rtl/tynset_mult.sv",
    "rtl/tynset_serial_mult.sv",
    "rtl/tynset_coef_ram.sv",
    "rtl/tynset_hist_ram.sv",
    "rtl/tynset_mbist.sv",
    "rtl/tynset_echo_lane.sv",
    "rtl/tynset_echo.sv",
    "rtl/tynset_impulse.sv",
    "rtl/tynset_ffe.sv",
    "rtl/tynset_afe_port.sv",
    "rtl/tynset_side.sv",
    "rtl/tynset_dec_queue.sv",
    "rtl/tynset_framer_port.sv",
    "rtl/tynset_ring_shift.sv",
    "rtl/tynset_ring_regs.sv",
    "rtl/tynset_ring.sv",
    "rtl/tynset_settings.sv",
    "rtl/tynset_status.sv",
    "rtl/tynset_snapshot.sv",
    "rtl/tynset_core.sv",
    "rtl/tynset_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_afe",
      "period_ns": 60.38,
      "target_ns": 60.38
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tynset_tb",
    "files": [
      "tb/tynset_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=echo",
      "+test=impulse",
      "+test=train",
      "+test=settings",
      "+test=bist",
      "+test=early",
      "+test=reset",
      "+test=regs",
      "+test=idle",
      "+test=framer",
      "+test=deact"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tynset_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/tynset_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
