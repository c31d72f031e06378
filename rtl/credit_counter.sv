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
  // From a random start rst_n and count hold arbitrary values until a reset
  // has passed the reset pipeline (at most five stages of random values), so
  // the check waits until rst_n has been low for eight cycles in a row.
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

  // The crossbar holds at most 31 flits a VC, so the sum never leaves 0 to 31.
  always @(posedge clk) begin
    if (rst_n && reset_cycles == 4'd8) begin
      no_wrap: assert (!sum[5]);
    end
  end

endmodule
