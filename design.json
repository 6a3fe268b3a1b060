{
  "top": "erg",
  "files": [
    "rtl/erg_pkg.sv",
    "rtl/erg.sv",
    "rtl/erg_ain.sv",
    "rtl/erg_apb.sv",
    "rtl/erg_atan.sv",
    "rtl/erg_bist_collar.sv",
    "rtl/erg_clock_gate.sv",
    "rtl/erg_delay.sv",
    "rtl/erg_engine.sv",
    "rtl/erg_fade.sv",
    "rtl/erg_feed_acc.sv",
    "rtl/erg_fetch.sv",
    "rtl/erg_interp.sv",
    "rtl/erg_isqrt.sv",
    "rtl/erg_isu.sv",
    "rtl/erg_isu_seq.sv",
    "rtl/erg_mbist.sv",
    "rtl/erg_mix.sv",
    "rtl/erg_mul.sv",
    "rtl/erg_pan.sv",
    "rtl/erg_part.sv",
    "rtl/erg_recip.sv",
    "rtl/erg_reset_sync.sv",
    "rtl/erg_slot_delay.sv",
    "rtl/erg_sram.sv",
    "rtl/erg_sync.sv",
    "rtl/erg_tap.sv",
    "rtl/erg_upd_queue.sv",
    "rtl/erg_upd_sender.sv",
    "rtl/erg_wall.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erg_tb",
    "files": [
      "tb/erg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=render",
      "+test=stall",
      "+test=apb",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_reset",
      "+test=resets",
      "+test=reset_sweep",
      "+test=fetch_presetn",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/erg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "erg_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/erg.cfg.tcl",
    "sdc": [
      "constraints/func/erg.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
