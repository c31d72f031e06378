// Check enable that rises once a reset has flushed the reset pipeline.
module reset_settled (
  input  logic clk,
  input  logic rst_n,
  output logic settled
);

  // From a random start rst_n and the registers behind it hold arbitrary
  // values until a reset has passed the reset pipeline, which has at most five
  // stages. Checks therefore wait until rst_n has been low for eight cycles in
  // a row.
  //
  // Instantiate this inside `ifndef SYNTHESIS, together with the assertions
  // that read it. Synthesis would remove the counter anyway, but any extra net
  // in its view reorders technology mapping and changes the netlist.
  logic [3:0] reset_cycles = '0;

  always @(posedge clk) begin
    if (reset_cycles != 4'd8) begin
      if (rst_n) begin
        reset_cycles <= '0;
      end else begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end
  end

  assign settled = reset_cycles == 4'd8;

endmodule
