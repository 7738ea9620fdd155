{
  "top": "rx_port",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/lane_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/tlp_align.sv",
    "rtl/align_buf.sv",
    "rtl/lcrc_check.sv",
    "rtl/seq_check.sv",
    "rtl/ack_nak.sv",
    "rtl/tlp_decode.sv",
    "rtl/ct_ctrl.sv",
    "rtl/aer.sv",
    "rtl/port_regs.sv",
    "rtl/rx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_strip_tb",
    "files": [
      "rtl/sram_256x256.sv",
      "rtl/buf_ctrl.sv",
      "rtl/egress_stage.sv",
      "rtl/apb_bridge.sv",
      "rtl/reg_chain.sv",
      "rtl/top_regs.sv",
      "rtl/err_agg.sv",
      "rtl/rx_strip.sv",
      "tb/phy_driver.sv",
      "tb/egress_monitor.sv",
      "tb/apb_master.sv",
      "tb/rx_strip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic",
      "tests/cases/dll",
      "tests/cases/errors",
      "tests/cases/rxreset",
      "tests/cases/resets",
      "tests/cases/apb",
      "tests/cases/workload",
      "tests/cases/egress"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=dll",
      "+test=errors",
      "+test=rxreset",
      "+test=resets",
      "+test=apb",
      "+test=workload",
      "+test=egress"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/rx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rx_port.tcl",
    "sdc": [
      "constraints/rx_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express Base Specification",
      "AER Design and Verification in PCIe Switches, PCI-SIG Developers Conference 2007"
    ]
  }
}
