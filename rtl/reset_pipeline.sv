// Core reset synchronizer and the pipelines that release every core register on one edge.
module reset_pipeline
  import bremen_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       sync_rst_n,
  output logic [3:0] partition_rst_n,
  output logic       south_rst_n,
  output logic [3:0] north_rst_n,
  output logic       transmit_rst_n,
  output logic       register_rst_n
);

  localparam int PARTITION_DEPTH = RESET_STAGES - 1;
  localparam int TOP_DEPTH       = RESET_STAGES;
  localparam int TOP_CHAINS      = 7;

  reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_rst_n)
  );

  // PARTITION CHAINS
  // The partition's boundary register is the last stage, so these chains are
  // one stage short. Each partition has its own chain, since the four sit far
  // apart. Keep stops synthesis from merging the copies.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [PARTITION_DEPTH-1:0] stage;

    (* keep *) always_ff @(posedge clk) begin
      stage[0] <= sync_rst_n;
      for (int k = 1; k < PARTITION_DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign partition_rst_n[p] = stage[PARTITION_DEPTH-1];
  end

  // TOP CHAINS
  // Separate chains for the south station, each port's north station (the
  // largest reset fanout), the transmit station and the register block.
  logic [TOP_CHAINS-1:0] top_rst_n;

  for (genvar c = 0; c < TOP_CHAINS; c++) begin : g_top
    logic [TOP_DEPTH-1:0] stage;

    (* keep *) always_ff @(posedge clk) begin
      stage[0] <= sync_rst_n;
      for (int k = 1; k < TOP_DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign top_rst_n[c] = stage[TOP_DEPTH-1];
  end

  assign south_rst_n    = top_rst_n[0];
  assign north_rst_n    = top_rst_n[4:1];
  assign transmit_rst_n = top_rst_n[5];
  assign register_rst_n = top_rst_n[6];

endmodule
