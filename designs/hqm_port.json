{
  "top": "hqm_port",
  "files": [
    "rtl/hqm_pkg.sv",
    "rtl/hqm_clock_gate.sv",
    "rtl/hqm_sram_hdr.sv",
    "rtl/hqm_sram_desc.sv",
    "rtl/hqm_hdr_bank.sv",
    "rtl/hqm_first_free.sv",
    "rtl/hqm_freelist.sv",
    "rtl/hqm_admit.sv",
    "rtl/hqm_qtable.sv",
    "rtl/hqm_deq.sv",
    "rtl/hqm_bank_ctrl.sv",
    "rtl/hqm_port_in.sv",
    "rtl/hqm_port_out.sv",
    "rtl/hqm_port_regs.sv",
    "rtl/hqm_port.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hqm_tb",
    "files": [
      "rtl/hqm_reset.sv",
      "rtl/hqm_ingress.sv",
      "rtl/hqm_xbar_alloc.sv",
      "rtl/hqm_xbar_tap.sv",
      "rtl/hqm_xbar.sv",
      "rtl/hqm_regbus_stage.sv",
      "rtl/hqm_top_regs.sv",
      "rtl/hqm_regbus.sv",
      "rtl/hqm_axi_slave.sv",
      "rtl/hqm.sv",
      "tb/hqm_tb_pkg.sv",
      "tb/hqm_tb.sv"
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
      "+test=murphi"
    ],
    "instance": "dut.u_port0"
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hqm_port.func.sdc"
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
