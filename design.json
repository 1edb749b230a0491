{
  "top": "crimper_bpp",
  "files": [
    "rtl/bpp_sync.sv",
    "rtl/bpp_reset_sync.sv",
    "rtl/bpp_clock_gate.sv",
    "rtl/bpp_sram.sv",
    "rtl/bpp_cdc_fifo.sv",
    "rtl/bpp_cdc_flush.sv",
    "rtl/bpp_fabric_in.sv",
    "rtl/bpp_fabric_out.sv",
    "rtl/bpp_sincos_rom.sv",
    "rtl/bpp_sincos.sv",
    "rtl/bpp_booth_encode.sv",
    "rtl/bpp_booth_rows.sv",
    "rtl/bpp_square_rows.sv",
    "rtl/bpp_csa_tree.sv",
    "rtl/bpp_lane.sv",
    "rtl/bpp_reduce.sv",
    "rtl/bpp_solver_multiplier.sv",
    "rtl/bpp_solver_divider.sv",
    "rtl/bpp_newton.sv",
    "rtl/bpp_packet.sv",
    "rtl/bpp_capture.sv",
    "rtl/bpp_sequencer.sv",
    "rtl/bpp_report.sv",
    "rtl/crimper_bpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crimper_bpp_tb",
    "files": [
      "tb/crimper_bpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=short_reset",
      "+test=report_stall",
      "+test=refload",
      "+test=fullscale",
      "+test=fifo_full",
      "+test=message_order",
      "+test=message_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpp_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
