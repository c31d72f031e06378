// Latch-based integrated clock gate, the function of the kit's ICG cells.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
