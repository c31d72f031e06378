{
  "top": "rx_port",
  "files": [
    "rtl/bremen_pkg.sv",
    "rtl/buffer_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_view.sv",
    "rtl/flit_crc.sv",
    "rtl/flit_framing.sv",
    "rtl/input_buffer.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_deskew.sv",
    "rtl/output_select.sv",
    "rtl/replay_tracker.sv",
    "rtl/rx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bremen_rx_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sync_cell.sv",
      "tb/bremen_rx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rx_port_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
