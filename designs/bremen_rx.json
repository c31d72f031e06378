{
  "top": "bremen_rx",
  "files": [
    "rtl/bremen_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/bremen_rx.sv",
    "rtl/buffer_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_counter.sv",
    "rtl/credit_view.sv",
    "rtl/flit_crc.sv",
    "rtl/flit_framing.sv",
    "rtl/input_buffer.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_deskew.sv",
    "rtl/north_station.sv",
    "rtl/output_select.sv",
    "rtl/register_block.sv",
    "rtl/replay_tracker.sv",
    "rtl/reset_pipeline.sv",
    "rtl/reset_settled.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_port.sv",
    "rtl/south_station.sv",
    "rtl/sync_cell.sv",
    "rtl/transmit_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bremen_rx_bench",
    "files": [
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
    "fakeram7_64x256",
    "rx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bremen_rx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
