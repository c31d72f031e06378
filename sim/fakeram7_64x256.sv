// Behavioural model of the 64-word by 256-bit SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  // Read data is valid only in the cycle after an enabled read, so an idle
  // cycle makes it unknown, as the macro's own view states.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
