{
  "top": "snipefly_tob",
  "files": [
    "build/eco800c/src/rtl/tob_pkg.sv",
    "build/eco800c/src/rtl/tob_sync.sv",
    "build/eco800c/src/rtl/tob_clock_gate.sv",
    "build/eco800c/src/rtl/tob_sram_256x128.sv",
    "build/eco800c/src/rtl/tob_sram_256x64.sv",
    "build/eco800c/src/rtl/tob_ingress_last_print.sv",
    "build/eco800c/src/rtl/tob_ingress_cancel.sv",
    "build/eco800c/src/rtl/tob_ingress_ack.sv",
    "build/eco800c/src/rtl/tob_ingress.sv",
    "build/eco800c/src/rtl/tob_ladder_compare.sv",
    "build/eco800c/src/rtl/tob_ladder_engine.sv",
    "build/eco800c/src/rtl/tob_ladder.sv",
    "build/eco800c/src/rtl/tob_store_alloc.sv",
    "build/eco800c/src/rtl/tob_store_live.sv",
    "build/eco800c/src/rtl/tob_store_bank.sv",
    "build/eco800c/src/rtl/tob_store_records.sv",
    "build/eco800c/src/rtl/tob_store_patches.sv",
    "build/eco800c/src/rtl/tob_order_store.sv",
    "build/eco800c/src/rtl/tob_release_queue.sv",
    "build/eco800c/src/rtl/tob_release_free.sv",
    "build/eco800c/src/rtl/tob_release.sv",
    "build/eco800c/src/rtl/tob_gate_fifo.sv",
    "build/eco800c/src/rtl/tob_gate.sv",
    "build/eco800c/src/rtl/tob_state_port.sv",
    "build/eco800c/src/rtl/tob_revision_bit.sv",
    "build/eco800c/src/rtl/tob_regport.sv",
    "build/eco800c/src/rtl/snipefly_tob.sv"
  ],
  "inc": [],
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
      "build/eco800c/src/tb/tob_ref_pkg.sv",
      "build/eco800c/src/tb/tob_tb.sv"
    ],
    "inc": [
      "build/eco800c/src/tb"
    ],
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
