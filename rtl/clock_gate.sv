// Latch-based clock gate, mapped to the kit's integrated clock gate in synthesis.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
