{
  "top": "pfb",
  "files": [
    "rtl/pfb_sync.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_sram_64x256.sv",
    "rtl/pfb_sram_256x64.sv",
    "rtl/pfb_intake.sv",
    "rtl/pfb_ring.sv",
    "rtl/pfb_slots.sv",
    "rtl/pfb_window.sv",
    "rtl/pfb_bank_timers.sv",
    "rtl/pfb_req_port.sv",
    "rtl/pfb_return.sv",
    "rtl/pfb_buffer.sv",
    "rtl/pfb_exit.sv",
    "rtl/pfb_reg_cdc.sv",
    "rtl/pfb_regs.sv",
    "rtl/pfb.sv"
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
