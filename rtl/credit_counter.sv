// Crossbar credit counter for one port and virtual channel.
module credit_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       debit,
  input  logic       restore,
  input  logic       credit_return,
  output logic [4:0] count
);

  // NEXT COUNT
  // Debit and restore come from the partition's pins late in the cycle, so
  // the three candidate counts are formed from the counter and the registered
  // return alone, and debit and restore only select among them.
  logic [4:0] base;
  logic [4:0] fewer;
  logic [4:0] more;
  logic [4:0] next_count;

  assign base  = count + 5'(credit_return);
  assign fewer = base - 5'd1;
  assign more  = base + 5'd1;

  credit_select u_select (
    .debit      (debit),
    .restore    (restore),
    .base       (base),
    .fewer      (fewer),
    .more       (more),
    .next_count (next_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic [5:0] sum;
  logic       settled;

  assign sum = {1'b0, count} - {5'b0, debit} + {5'b0, restore} + {5'b0, credit_return};

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  // The crossbar holds at most 31 flits a VC, so the sum never leaves 0 to 31.
  always @(posedge clk) begin
    if (rst_n && settled) begin
      no_wrap: assert (!sum[5]);
      late_select: assert (next_count == sum[4:0]);
    end
  end
`endif

endmodule

// Final select of the credit counter. Synthesis maps it apart from the
// adders (flow/synth.tcl), since ABC, which sees every input arrive at once,
// otherwise folds debit and restore back into the adder ahead of it.
module credit_select (
  input  logic       debit,
  input  logic       restore,
  input  logic [4:0] base,
  input  logic [4:0] fewer,
  input  logic [4:0] more,
  output logic [4:0] next_count
);

  assign next_count = debit == restore ? base : debit ? fewer : more;

endmodule
