{
  "top": "frp",
  "files": [
    "rtl/frp.sv",
    "rtl/frp_clocking.sv",
    "rtl/frp_clock_gate.sv",
    "rtl/frp_sram_256x64.sv",
    "rtl/frp_sram_256x34.sv",
    "rtl/frp_sram_64x256.sv",
    "rtl/frp_sram_64x64_1r1w.sv",
    "rtl/frp_retire_queue.sv",
    "rtl/frp_capture.sv",
    "rtl/frp_fp_store.sv",
    "rtl/frp_replay.sv",
    "rtl/frp_replay_buffer.sv",
    "rtl/frp_btb.sv",
    "rtl/frp_btb_update.sv",
    "rtl/frp_lookup.sv",
    "rtl/frp_snoop.sv",
    "rtl/frp_axi_regs.sv",
    "rtl/frp_counters.sv"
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
      "tb/frp_tb_pkg.sv",
      "tb/frp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_joint",
      "+test=snoop",
      "+test=epoch",
      "+test=contention",
      "+test=review",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256",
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
