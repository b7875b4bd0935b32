{
  "top": "snipefly_tob",
  "files": [
    "rtl/tob_pkg.sv",
    "rtl/tob_sync.sv",
    "rtl/tob_clock_gate.sv",
    "rtl/tob_sram_256x128.sv",
    "rtl/tob_sram_256x64.sv",
    "rtl/tob_ingress_last_print.sv",
    "rtl/tob_ingress_cancel.sv",
    "rtl/tob_ingress_ack.sv",
    "rtl/tob_ingress.sv",
    "rtl/tob_ladder_compare.sv",
    "rtl/tob_ladder_engine.sv",
    "rtl/tob_ladder.sv",
    "rtl/tob_store_alloc.sv",
    "rtl/tob_store_live.sv",
    "rtl/tob_store_bank.sv",
    "rtl/tob_store_records.sv",
    "rtl/tob_store_patches.sv",
    "rtl/tob_order_store.sv",
    "rtl/tob_release_queue.sv",
    "rtl/tob_release_free.sv",
    "rtl/tob_release.sv",
    "rtl/tob_gate_fifo.sv",
    "rtl/tob_gate.sv",
    "rtl/tob_state_port.sv",
    "rtl/tob_revision_bit.sv",
    "rtl/tob_regport.sv",
    "rtl/snipefly_tob.sv"
  ],
  "inc": [],
  "defines": {
    "TOB_LEVELS": "16"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tob_tb",
    "files": [
      "tb/tob_ref_pkg.sv",
      "tb/tob_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "TOB_LEVELS": "16"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=7",
      "+test=workload +seed=13",
      "+test=basic",
      "+test=ladder",
      "+test=spacing",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall",
      "+test=regs",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_both +seed=5",
      "+test=store +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
