{
  "top": "fec_part",
  "files": [
    "rtl/common/fec_pkg.sv",
    "rtl/common/fec_clkgate.sv",
    "rtl/common/fec_sram_data.sv",
    "rtl/common/fec_sram_syn.sv",
    "rtl/part/fec_part_fifo.sv",
    "rtl/part/fec_part_ingress.sv",
    "rtl/part/fec_col_syn.sv",
    "rtl/part/fec_row_syn.sv",
    "rtl/part/fec_syn_mem.sv",
    "rtl/part/fec_flip.sv",
    "rtl/part/fec_data_mem.sv",
    "rtl/part/fec_egress.sv",
    "rtl/part/fec_issue.sv",
    "rtl/part/fec_keyeq.sv",
    "rtl/part/fec_chien.sv",
    "rtl/part/fec_corr.sv",
    "rtl/part/fec_xi_in.sv",
    "rtl/part/fec_part_status.sv",
    "rtl/part/fec_part_cnt.sv",
    "rtl/part/fec_part_bist.sv",
    "rtl/part/fec_part.sv"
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
    "sync": true
  },
  "bench": {
    "top": "fec_tb",
    "files": [
      "rtl/common/fec_clkmux.sv",
      "rtl/common/fec_sync.sv",
      "rtl/top/fec_axil.sv",
      "rtl/top/fec_bist_ctrl.sv",
      "rtl/top/fec_clk_rst.sv",
      "rtl/top/fec_egress_join.sv",
      "rtl/top/fec_sched.sv",
      "rtl/top/fec_top.sv",
      "rtl/top/fec_top_cnt.sv",
      "rtl/top/fec_top_ingress.sv",
      "rtl/top/fec_xbar.sv",
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=clean",
      "+test=correct",
      "+test=directed",
      "+test=workload",
      "+test=saturate",
      "+test=stalls",
      "+test=axil",
      "+test=resets",
      "+test=bist",
      "+test=recover",
      "+test=latency",
      "+test=slides"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fec/window.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_part/config.mk",
    "sdc": [
      "flow/sdc/fec_part.sdc"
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
