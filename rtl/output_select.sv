// Output selection between bypassed beats and buffer reads, and the crossbar output register.
module output_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FRAMING REGISTER
  input  logic              frame_forward,
  input  logic              frame_forward_data,
  input  logic [1:0]        frame_index,
  input  logic [255:0]      frame_data,
  input  logic [1:0]        flit_vc,

  // BUFFER
  input  logic [3:0]        queue_empty,
  input  logic [3:0]        queue_ready,
  input  logic [3:0]        reading,
  input  logic [3:0]        read_select,
  input  logic [1:0]        read_vc,
  input  logic [3:0][255:0] read_data,

  input  logic [3:0]        credit,
  input  logic              cancel,

  output logic              claim,
  output logic [1:0]        claim_vc,
  output logic [3:0]        bypass_grant,

  output logic [255:0]      xbar_data,
  output logic              xbar_valid,
  output logic              xbar_first,
  output logic              xbar_last,
  output logic [1:0]        xbar_vc,
  output logic              xbar_cancel
);

  // READ CLAIM
  // A claim made now reads SRAM 0 in the next cycle and puts beat 0 in the
  // output register a cycle later, so the output must be free from then on:
  // an earlier read must be past SRAM 2 and a forwarded flit past beat 1.
  logic [3:0] claimable;
  logic       claim_free;
  logic [1:0] turn;

  assign claimable  = queue_ready & credit;
  assign claim_free = reading[2:0] == '0 && !(frame_forward && !frame_index[1]);
  assign claim      = claim_free && claimable != '0;

  always_comb begin
    claim_vc = turn;
    for (int step = 3; step >= 0; step--) begin
      if (claimable[2'(turn + 2'(step))]) begin
        claim_vc = 2'(turn + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (claim) begin
      turn <= claim_vc + 2'd1;
    end
  end

  // BYPASS GRANT
  // A bypassed beat 0 reaches the output register in the next cycle, after
  // the last beat of any read under way.
  assign bypass_grant = reading == '0 && !claim ? queue_empty & credit : '0;

  // OUTPUT REGISTER
  logic         next_valid;
  logic [255:0] next_data;
  logic         data_clk;

  assign next_valid = frame_forward || read_select != '0;

  always_comb begin
    next_data = frame_forward_data ? frame_data : '0;
    for (int k = 0; k < 4; k++) begin
      next_data = next_data | (read_select[k] ? read_data[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid  <= 1'b0;
      xbar_first  <= 1'b0;
      xbar_last   <= 1'b0;
      xbar_vc     <= '0;
      xbar_cancel <= 1'b0;
    end else begin
      xbar_valid  <= next_valid;
      xbar_first  <= frame_forward ? frame_index == 2'd0 : read_select[0];
      xbar_last   <= frame_forward ? frame_index == 2'd3 : read_select[3];
      xbar_vc     <= frame_forward ? flit_vc : read_vc;
      xbar_cancel <= cancel;
    end
  end

  // The selects are reset, so the data register clears in reset without a
  // reset of its own.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (next_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    xbar_data <= next_data;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  one_source: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !(frame_forward && read_select != '0));
  cancel_after_last: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !cancel || $past(xbar_last));
`endif

endmodule
