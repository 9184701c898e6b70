{
  "top": "pfr_top",
  "files": [
    "rtl/pfr_sync.sv",
    "rtl/pfr_reset_sync.sv",
    "rtl/pfr_clock_gate.sv",
    "rtl/pfr_sram_256x128.sv",
    "rtl/pfr_sram_256x64.sv",
    "rtl/pfr_sram_256x32.sv",
    "rtl/pfr_sram_64x28.sv",
    "rtl/pfr_ring_crossing.sv",
    "rtl/pfr_ring.sv",
    "rtl/pfr_parity_bank.sv",
    "rtl/pfr_parity.sv",
    "rtl/pfr_ingress.sv",
    "rtl/pfr_descriptor.sv",
    "rtl/pfr_status.sv",
    "rtl/pfr_walker.sv",
    "rtl/pfr_retire.sv",
    "rtl/pfr_window.sv",
    "rtl/pfr_egress.sv",
    "rtl/pfr_registers.sv",
    "rtl/pfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfr_tb",
    "files": [
      "tb/pfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/recovery.hex",
      "tests/cases/errors.hex",
      "tests/cases/window.hex",
      "tests/cases/ring.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/ring_reset.hex",
      "tests/cases/abandon.hex",
      "tests/cases/relocation.hex",
      "tests/cases/stripe.hex",
      "tests/cases/order.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=recovery",
      "+test=errors",
      "+test=window",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=abandon",
      "+test=relocation",
      "+test=stripe",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pfr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
