// Replay tracker: expected number, drop state, and the ACK and NAK messages.
module replay_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_nak_timer,
  input  logic [3:0]  cfg_ack_count,
  input  logic [7:0]  cfg_ack_timer,

  // VERDICT OF THE PENDING FLIT
  input  logic        verdict_valid,
  input  logic        crc_ok,
  input  logic        verdict_accept,
  input  logic        pending_taken,
  input  logic [9:0]  pending_number,
  input  logic        pending_filled,
  input  logic        pending_doomed,
  input  logic        pending_full,

  output logic [9:0]  expected,
  output logic [9:0]  expected_next,
  output logic        dropping,

  // EVENTS
  output logic        crc_error,
  output logic        seq_error,
  output logic        duplicate,
  output logic        overflow,
  output logic        nak_sent,

  output logic        tx_ack_valid,
  output logic        tx_ack_nak,
  output logic [9:0]  tx_ack_seq
);

  // EXPECTED NUMBER
  logic [9:0] last_accepted;          // expected - 1
  logic       verdict_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected      <= '0;
      expected_next <= 10'd1;
      last_accepted <= '1;
      dropping      <= 1'b0;
    end else if (verdict_accept) begin
      expected      <= expected_next;
      expected_next <= expected_next + 10'd1;
      last_accepted <= expected;
      dropping      <= 1'b0;
    end else if (verdict_nak) begin
      dropping      <= 1'b1;
    end
  end

  // NUMBER CHECKS
  // The pending record is written a cycle before its verdict, and E last
  // changed at the verdict before, so both compares can be registered.
  logic [9:0] distance;
  logic       at_expected;
  logic       behind;                 // in the duplicate window E - 512 to E - 1

  assign distance = expected - pending_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_expected <= 1'b0;
      behind      <= 1'b0;
    end else begin
      at_expected <= distance == '0;
      behind      <= distance != '0 && distance <= 10'd512;
    end
  end

  // RECEIVER RULES
  // A flit started behind a taken flit that failed is dropped without a
  // message. A good flit numbered E that was not taken is judged as a bad one.
  logic judged;
  logic bad;

  assign judged = verdict_valid && !pending_doomed;
  assign bad    = !crc_ok || pending_filled;

  assign duplicate = judged && !bad && behind;
  assign seq_error = judged && !bad && !behind && !at_expected;
  assign crc_error = verdict_valid && bad;
  assign overflow  = verdict_valid && pending_full;

  always_comb begin
    verdict_nak = 1'b0;
    if (judged && !verdict_accept) begin
      if (bad || at_expected) begin
        verdict_nak = !dropping || at_expected;
      end else if (!behind) begin
        verdict_nak = !dropping;
      end
    end
  end

  // NAK TIMER
  // Counts down from NAK_TIMER - 1 after every NAK, so that a repeat leaves
  // NAK_TIMER cycles after the one before.
  logic [15:0] nak_remaining;
  logic        nak_due;

  assign nak_due = verdict_nak || (dropping && nak_remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_remaining <= '0;
    end else if (nak_due) begin
      nak_remaining <= cfg_nak_timer - 16'd1;
    end else if (nak_remaining != '0) begin
      nak_remaining <= nak_remaining - 16'd1;
    end
  end

  // ACK COALESCING
  // An ACK count of 0 acts as 1, and so does an ACK timer of 0.
  logic [4:0] unacked;
  logic [7:0] ack_remaining;
  logic       ack_owed;               // a duplicate is waiting for its ACK
  logic       ack_due;
  logic       ack_send;
  logic       count_reached;

  assign count_reached = unacked >= (cfg_ack_count == '0 ? 5'd1 : 5'(cfg_ack_count));
  assign ack_due       = ack_owed || duplicate || count_reached || (unacked != '0 && ack_remaining == '0);
  assign ack_send      = ack_due && !nak_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unacked       <= '0;
      ack_remaining <= '0;
      ack_owed      <= 1'b0;
    end else begin
      unacked  <= (ack_send ? 5'd0 : unacked) + 5'(verdict_accept);
      ack_owed <= (ack_owed || duplicate) && !ack_send;
      if (verdict_accept && (ack_send || unacked == '0)) begin
        ack_remaining <= cfg_ack_timer == '0 ? 8'd0 : cfg_ack_timer - 8'd1;
      end else if (ack_remaining != '0) begin
        ack_remaining <= ack_remaining - 8'd1;
      end
    end
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ack_valid <= 1'b0;
      tx_ack_nak   <= 1'b0;
      tx_ack_seq   <= '0;
    end else begin
      tx_ack_valid <= nak_due || ack_send;
      tx_ack_nak   <= nak_due;
      tx_ack_seq   <= nak_due ? expected : last_accepted;
    end
  end

  assign nak_sent = nak_due;

  // CHECKS
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  accept_at_expected: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !verdict_accept || at_expected);
  taken_passes: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !verdict_valid || !pending_taken || bad || pending_doomed || verdict_accept);
`endif

endmodule
