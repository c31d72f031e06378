// Crossbar credit counter for one port and virtual channel.
module credit_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       debit,
  input  logic       restore,
  input  logic       credit_return,
  output logic [4:0] count
);

  logic [5:0] sum;

  assign sum = {1'b0, count} - {5'b0, debit} + {5'b0, restore} + {5'b0, credit_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[4:0];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  // The crossbar holds at most 31 flits a VC, so the sum never leaves 0 to 31.
  always @(posedge clk) begin
    if (rst_n && settled) begin
      no_wrap: assert (!sum[5]);
    end
  end
`endif

endmodule
