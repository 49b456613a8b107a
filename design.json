{
  "top": "pfb",
  "files": [
    "build/rtl_eco/pfb_sync.sv",
    "build/rtl_eco/pfb_clock_gate.sv",
    "build/rtl_eco/pfb_sram_64x256.sv",
    "build/rtl_eco/pfb_sram_256x64.sv",
    "build/rtl_eco/pfb_intake.sv",
    "build/rtl_eco/pfb_ring.sv",
    "build/rtl_eco/pfb_slots.sv",
    "build/rtl_eco/pfb_window.sv",
    "build/rtl_eco/pfb_bank_timers.sv",
    "build/rtl_eco/pfb_req_port.sv",
    "build/rtl_eco/pfb_return.sv",
    "build/rtl_eco/pfb_buffer.sv",
    "build/rtl_eco/pfb_exit.sv",
    "build/rtl_eco/pfb_reg_cdc.sv",
    "build/rtl_eco/pfb_regs.sv",
    "build/rtl_eco/pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pfb_tb",
    "files": [
      "tb/pfb_tb_pkg.sv",
      "tb/pfb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refresh480",
      "+test=refresh256",
      "+test=latency",
      "+test=returns",
      "+test=guard",
      "+test=timing +seed=2",
      "+test=core_reset +seed=3",
      "+test=registers +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=spread +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_fetch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
