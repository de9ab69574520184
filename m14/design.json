{
  "top": "frp",
  "files": [
    "build/m14/src/rtl/frp.sv",
    "build/m14/src/rtl/frp_clocking.sv",
    "build/m14/src/rtl/frp_clock_gate.sv",
    "build/m14/src/rtl/frp_sram_256x64.sv",
    "build/m14/src/rtl/frp_sram_256x34.sv",
    "build/m14/src/rtl/frp_sram_256x256.sv",
    "build/m14/src/rtl/frp_sram_64x64_1r1w.sv",
    "build/m14/src/rtl/frp_retire_queue.sv",
    "build/m14/src/rtl/frp_capture.sv",
    "build/m14/src/rtl/frp_fp_store.sv",
    "build/m14/src/rtl/frp_replay.sv",
    "build/m14/src/rtl/frp_replay_buffer.sv",
    "build/m14/src/rtl/frp_btb.sv",
    "build/m14/src/rtl/frp_btb_update.sv",
    "build/m14/src/rtl/frp_lookup.sv",
    "build/m14/src/rtl/frp_snoop.sv",
    "build/m14/src/rtl/frp_axi_regs.sv",
    "build/m14/src/rtl/frp_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "frp_tb",
    "files": [
      "build/m14/src/tb/frp_tb_pkg.sv",
      "build/m14/src/tb/frp_tb.sv"
    ],
    "inc": [
      "build/m14/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_joint",
      "+test=snoop",
      "+test=epoch",
      "+test=contention",
      "+test=review",
      "+test=workload",
      "+test=threshold",
      "+test=rebuild",
      "+test=random_rebuild +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/m14/src/model/frp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
