// Crossbar credit view: the top's counters less the flits launched within the credit window.
module credit_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] credit_count,       // boundary register of the top's counters
  input  logic        claim,
  input  logic [1:0]  claim_vc,
  input  logic        bypass,
  input  logic [1:0]  bypass_vc,
  output logic [3:0]  credit
);

  // LAUNCH WINDOW
  // A claim enters entry 0, two edges before its beat 0 reaches the output
  // register, and a bypass enters entry 1, one edge before. Each further entry
  // is one edge older. The counter takes the debit NORTH_STAGES edges after
  // the output register and the boundary register shows it one edge later, so
  // a launch must stay in the window until then, which takes CREDIT_WINDOW
  // entries.
  localparam int WINDOW = bremen_pkg::CREDIT_WINDOW;

  logic [WINDOW-1:0][3:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window[0] <= claim ? 4'b0001 << claim_vc : 4'b0000;
      window[1] <= window[0] | (bypass ? 4'b0001 << bypass_vc : 4'b0000);
      for (int i = 2; i < WINDOW; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  // VIEW
  for (genvar v = 0; v < 4; v++) begin : g_vc
    logic [4:0] launched;

    always_comb begin
      launched = '0;
      for (int i = 0; i < WINDOW; i++) begin
        launched = launched + 5'(window[i][v]);
      end
    end

    assign credit[v] = credit_count[5*v +: 5] > launched;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  claim_has_credit: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !claim || credit[claim_vc]);
  bypass_has_credit: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !bypass || credit[bypass_vc]);
  one_launch: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !(claim && bypass));
`endif

endmodule
