{
  "top": "dse_filter",
  "files": [
    "rtl/dse_pkg.sv",
    "rtl/common/dse_clock_gate.sv",
    "rtl/common/dse_reset_sync.sv",
    "rtl/common/dse_sram_128x64.sv",
    "rtl/filter/dse_filter_eval.sv",
    "rtl/filter/dse_filter_lane.sv",
    "rtl/filter/dse_filter_regs.sv",
    "rtl/filter/dse_filter_term.sv",
    "rtl/filter/dse_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dse_top_tb",
    "files": [
      "rtl/lane/dse_lane_copy_address.sv",
      "rtl/lane/dse_lane_copy_select.sv",
      "rtl/lane/dse_lane_fifo.sv",
      "rtl/lane/dse_lane_output.sv",
      "rtl/lane/dse_lane_parser.sv",
      "rtl/lane/dse_lane_plan.sv",
      "rtl/lane/dse_lane.sv",
      "rtl/top/dse_top_axi.sv",
      "rtl/top/dse_top_context.sv",
      "rtl/top/dse_top_input.sv",
      "rtl/top/dse_top_link.sv",
      "rtl/top/dse_top_output.sv",
      "rtl/top/dse_top_regs.sv",
      "rtl/top/dse_top.sv",
      "tb/dse_top_tb.sv"
    ],
    "instance": "dut.u_filter",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=index16",
      "+test=offsets",
      "+test=rows",
      "+test=drop",
      "+test=malformed",
      "+test=stall",
      "+test=random",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dse_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dse_filter.mk",
    "sdc": [
      "constraints/dse_filter_func.sdc"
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
