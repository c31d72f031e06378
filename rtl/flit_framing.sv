// Flit framing: beat index, header check, and the take and bypass decisions.
module flit_framing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // DESKEWED BEAT
  input  logic            beat_valid,
  input  logic [255:0]    beat_data,
  input  logic            beat_start,

  // REPLAY STATE
  input  logic [9:0]      expected,
  input  logic [9:0]      expected_next,    // expected + 1

  // CRC VERDICT
  input  logic            verdict_valid,
  input  logic            crc_ok,

  // BUFFER AND OUTPUT
  input  logic [3:0]      queue_full,
  input  logic [3:0][3:0] tail_slot,
  input  logic [3:0]      bypass_grant,

  output logic            bypass,
  output logic [1:0]      bypass_vc,

  // FRAMING REGISTER
  output logic            frame_valid,
  output logic [1:0]      frame_index,
  output logic [255:0]    frame_data,
  output logic            frame_forward,      // the beat goes to the output
  output logic            frame_forward_data, // and is not a fill beat
  output logic            frame_write,        // the beat goes to the buffer
  output logic            flit_take,          // beat 0 of a taken flit
  output logic            flit_forward,
  output logic [1:0]      flit_vc,
  output logic [3:0]      flit_slot,

  // FLIT AWAITING ITS VERDICT
  output logic            verdict_accept,
  output logic            verdict_reject,     // a taken flit fails
  output logic            pending_taken,
  output logic            pending_forward,
  output logic [1:0]      pending_vc,
  output logic [9:0]      pending_number,
  output logic            pending_filled,
  output logic            pending_doomed,     // started behind a taken flit that failed
  output logic            pending_full
);

  // BEAT INDEX
  // Once beat 0 is in, beats 1 to 3 follow in consecutive cycles. A missing
  // beat means that alignment was lost inside the flit, and the flit is
  // completed with fill beats so that it reaches its verdict on time.
  logic [1:0] next_index;
  logic       mid_flit;               // beats 1 to 3 are due
  logic       header;
  logic       beat;
  logic       fill;

  assign mid_flit = next_index != 2'd0;
  assign header   = beat_valid && !mid_flit;
  assign beat     = beat_valid || mid_flit;
  assign fill     = mid_flit && !beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (beat) begin
      next_index <= next_index + 2'd1;
    end
  end

  // HEADER
  logic [1:0] vc;
  logic [9:0] number;

  assign vc     = beat_data[1:0];
  assign number = beat_data[11:2];

  // CURRENT FLIT
  logic       flit_open;              // verdict not yet applied
  logic       flit_complete;          // beat 3 is in
  logic       flit_taken;
  logic       flit_doomed;
  logic       flit_filled;
  logic       flit_full;
  logic [9:0] flit_number;

  // SPECULATIVE CHECK
  // Until its verdict is applied, the previous flit is assumed to pass if it
  // was taken and is not already doomed. A header in the verdict cycle is
  // framed after the verdict, so it takes the verdict's outcome instead.
  logic previous_passing;
  logic match;
  logic take;
  logic full;

  assign previous_passing = verdict_valid ? verdict_accept : flit_taken && flit_open && !flit_doomed;
  assign match            = previous_passing ? number == expected_next : number == expected;
  assign take             = header && match && !queue_full[vc];
  assign full             = header && match && queue_full[vc];
  assign bypass           = take && bypass_grant[vc];
  assign bypass_vc        = vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_open     <= 1'b0;
      flit_complete <= 1'b0;
      flit_taken    <= 1'b0;
      flit_forward  <= 1'b0;
      flit_doomed   <= 1'b0;
      flit_filled   <= 1'b0;
      flit_full     <= 1'b0;
      flit_vc       <= '0;
      flit_slot     <= '0;
      flit_number   <= '0;
    end else if (header) begin
      flit_open     <= 1'b1;
      flit_complete <= 1'b0;
      flit_taken    <= take;
      flit_forward  <= bypass;
      flit_doomed   <= 1'b0;
      flit_filled   <= 1'b0;
      flit_full     <= full;
      flit_vc       <= vc;
      flit_slot     <= tail_slot[vc];
      flit_number   <= number;
    end else begin
      if (verdict_valid && flit_complete) begin
        flit_open <= 1'b0;
      end
      if (beat && next_index == 2'd3) begin
        flit_complete <= 1'b1;
      end
      if (verdict_reject && !flit_complete) begin
        flit_doomed <= 1'b1;
      end
      if (fill) begin
        flit_filled <= 1'b1;
      end
    end
  end

  // FRAMING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid        <= 1'b0;
      frame_index        <= '0;
      frame_forward      <= 1'b0;
      frame_forward_data <= 1'b0;
      frame_write        <= 1'b0;
      flit_take          <= 1'b0;
    end else begin
      frame_valid        <= beat;
      frame_index        <= next_index;
      frame_forward      <= header ? bypass : mid_flit && flit_forward;
      frame_forward_data <= header ? bypass : beat_valid && mid_flit && flit_forward;
      frame_write        <= header ? take && !bypass : beat_valid && mid_flit && flit_taken && !flit_forward;
      flit_take          <= take;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    frame_data <= beat_data;
  end

  // PENDING FLIT
  // The record moves on once beat 3 is in the framing register, one cycle
  // before the verdict, and the next header may already overwrite the
  // current flit's record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_taken   <= 1'b0;
      pending_forward <= 1'b0;
      pending_vc      <= '0;
      pending_number  <= '0;
      pending_filled  <= 1'b0;
      pending_doomed  <= 1'b0;
      pending_full    <= 1'b0;
    end else if (frame_valid && frame_index == 2'd3) begin
      pending_taken   <= flit_taken;
      pending_forward <= flit_forward;
      pending_vc      <= flit_vc;
      pending_number  <= flit_number;
      pending_filled  <= flit_filled;
      pending_doomed  <= flit_doomed;
      pending_full    <= flit_full;
    end
  end

  // VERDICT
  logic passes;

  assign passes         = crc_ok && !pending_filled && !pending_doomed;
  assign verdict_accept = verdict_valid && pending_taken && passes;
  assign verdict_reject = verdict_valid && pending_taken && !passes;

  // CHECKS
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  start_on_beat0: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !beat_valid || !beat_start || !mid_flit);
  verdict_after_beat3: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    verdict_valid == $past(frame_valid && frame_index == 2'd3, 2));
`endif

endmodule
