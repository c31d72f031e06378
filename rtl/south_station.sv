// South station: PHY capture for one port, next to the PHY pins.
module south_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] phy_data,
  input  logic [3:0]   phy_valid,
  output logic [255:0] port_data,
  output logic [3:0]   port_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= phy_valid;
    end
  end

  // LANE WORDS
  // The words need no reset, since every valid is held low in reset.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_enable;
    logic        lane_clk;
    logic [63:0] word;

    assign lane_enable = phy_valid[lane] | !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= phy_data[64*lane +: 64];
    end

    assign port_data[64*lane +: 64] = word;
  end

endmodule
