{
  "top": "fec_top",
  "files": [
    "rtl/common/fec_pkg.sv",
    "rtl/common/fec_clkgate.sv",
    "rtl/common/fec_clkmux.sv",
    "rtl/common/fec_sram_data.sv",
    "rtl/common/fec_sram_syn.sv",
    "rtl/common/fec_sync.sv",
    "rtl/part/fec_chien.sv",
    "rtl/part/fec_col_syn.sv",
    "rtl/part/fec_corr.sv",
    "rtl/part/fec_data_mem.sv",
    "rtl/part/fec_egress.sv",
    "rtl/part/fec_flip.sv",
    "rtl/part/fec_issue.sv",
    "rtl/part/fec_keyeq.sv",
    "rtl/part/fec_part.sv",
    "rtl/part/fec_part_bist.sv",
    "rtl/part/fec_part_cnt.sv",
    "rtl/part/fec_part_fifo.sv",
    "rtl/part/fec_part_ingress.sv",
    "rtl/part/fec_part_status.sv",
    "rtl/part/fec_row_syn.sv",
    "rtl/part/fec_syn_mem.sv",
    "rtl/part/fec_xi_in.sv",
    "rtl/top/fec_axil.sv",
    "rtl/top/fec_bist_ctrl.sv",
    "rtl/top/fec_clk_rst.sv",
    "rtl/top/fec_egress_join.sv",
    "rtl/top/fec_sched.sv",
    "rtl/top/fec_top.sv",
    "rtl/top/fec_top_cnt.sv",
    "rtl/top/fec_top_ingress.sv",
    "rtl/top/fec_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=clean +verilator+rand+reset+2 +verilator+seed+1",
      "+test=correct +verilator+rand+reset+2 +verilator+seed+2",
      "+test=directed +verilator+rand+reset+2 +verilator+seed+3",
      "+test=workload",
      "+test=saturate +verilator+rand+reset+2 +verilator+seed+5",
      "+test=stalls +verilator+rand+reset+2 +verilator+seed+6",
      "+test=axil +verilator+rand+reset+2 +verilator+seed+380",
      "+test=resets +powerup=core +verilator+rand+reset+2 +verilator+seed+67",
      "+test=bist +verilator+rand+reset+2 +verilator+seed+9",
      "+test=recover +verilator+rand+reset+2 +verilator+seed+10",
      "+test=latency +verilator+rand+reset+2 +verilator+seed+11",
      "+test=slides +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fec/window.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fec_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_top/config.mk",
    "sdc": [
      "flow/sdc/fec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
