{
  "top": "mld",
  "files": [
    "rtl/mld_reset_sync.sv",
    "rtl/mld_clock_gate.sv",
    "rtl/mld_sram_256x128.sv",
    "rtl/mld_sram_256x64.sv",
    "rtl/mld_axi_slave.sv",
    "rtl/mld_axi_slice.sv",
    "rtl/mld_regs.sv",
    "rtl/mld_irq.sv",
    "rtl/mld_tone_in.sv",
    "rtl/mld_tone_buffer.sv",
    "rtl/mld_qr.sv",
    "rtl/mld_factor_buffer.sv",
    "rtl/mld_broadcast.sv",
    "rtl/mld_lane.sv",
    "rtl/mld_min_tree.sv",
    "rtl/mld_llr.sv",
    "rtl/mld_llr_out.sv",
    "rtl/mld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.80845,
      "target_ns": 1.80845
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mld_tb",
    "files": [
      "tb/mld_tb_pkg.sv",
      "tb/mld_tb_south.sv",
      "tb/mld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=modulations",
      "+test=channels",
      "+test=backpressure +seed=3",
      "+test=axi +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2",
      "+test=events +seed=8",
      "+test=midwrite",
      "+test=short",
      "+test=irq +seed=11",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mld_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mld_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ktone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
