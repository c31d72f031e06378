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
    "rtl/reset_settled.sv",
    "rtl/rx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bremen_rx_bench",
    "files": [
      "rtl/apb_bridge.sv",
      "rtl/bremen_rx.sv",
      "rtl/credit_counter.sv",
      "rtl/north_station.sv",
      "rtl/register_block.sv",
      "rtl/reset_pipeline.sv",
      "rtl/reset_sync.sv",
      "rtl/south_station.sv",
      "rtl/sync_cell.sv",
      "rtl/transmit_station.sv",
      "tb/flit_model.sv",
      "tb/crossbar_model.sv",
      "tb/reference_model.sv",
      "tb/link_partner.sv",
      "tb/apb_master.sv",
      "tb/bremen_rx_tb.sv",
      "tb/bremen_rx_bench.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "bench.dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=errors +seed=3",
      "+test=credits +seed=1",
      "+test=lanes +seed=1",
      "+test=resets +seed=1",
      "+test=sweep",
      "+test=registers",
      "+test=verdicts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rx_port_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
