{
  "top": "hqm",
  "files": [
    "build/c0/rtl/hqm_pkg.sv",
    "build/c0/rtl/hqm_clock_gate.sv",
    "build/c0/rtl/hqm_sram_hdr.sv",
    "build/c0/rtl/hqm_sram_desc.sv",
    "build/c0/rtl/hqm_hdr_bank.sv",
    "build/c0/rtl/hqm_first_free.sv",
    "build/c0/rtl/hqm_freelist.sv",
    "build/c0/rtl/hqm_admit.sv",
    "build/c0/rtl/hqm_qtable.sv",
    "build/c0/rtl/hqm_deq.sv",
    "build/c0/rtl/hqm_bank_ctrl.sv",
    "build/c0/rtl/hqm_port_in.sv",
    "build/c0/rtl/hqm_port_out.sv",
    "build/c0/rtl/hqm_port_regs.sv",
    "build/c0/rtl/hqm_port.sv",
    "build/c0/rtl/hqm_reset.sv",
    "build/c0/rtl/hqm_ingress.sv",
    "build/c0/rtl/hqm_xbar_alloc.sv",
    "build/c0/rtl/hqm_xbar_tap.sv",
    "build/c0/rtl/hqm_xbar.sv",
    "build/c0/rtl/hqm_regbus_stage.sv",
    "build/c0/rtl/hqm_top_regs.sv",
    "build/c0/rtl/hqm_regbus.sv",
    "build/c0/rtl/hqm_axi_slave.sv",
    "build/c0/rtl/hqm.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hqm_tb",
    "files": [
      "build/c0/tb/hqm_tb_pkg.sv",
      "build/c0/tb/hqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=priority +seed=1",
      "+test=priority +seed=2",
      "+test=admission",
      "+test=fill",
      "+test=conflict",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=random +seed=3",
      "+test=murphi",
      "+test=conflict_bound"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "hqm_port"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hqm.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/hqm_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_egress_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
