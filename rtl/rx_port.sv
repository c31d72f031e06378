// Link receive port, the hardened partition placed once for each link.
module rx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] phy_data,
  input  logic [3:0]   phy_valid,
  output logic [255:0] xbar_data,
  output logic         xbar_valid,
  output logic         xbar_first,
  output logic         xbar_last,
  output logic [1:0]   xbar_vc,
  output logic         xbar_cancel,
  input  logic [19:0]  xbar_credit_count,
  output logic         tx_ack_valid,
  output logic         tx_ack_nak,
  output logic [9:0]   tx_ack_seq,
  output logic [3:0]   tx_credit,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_marker_period,
  input  logic [15:0]  cfg_nak_timer,
  input  logic [3:0]   cfg_ack_count,
  input  logic [7:0]   cfg_ack_timer,
  output logic [3:0]   sts_lane_lock,
  output logic         sts_aligned,
  output logic         sts_dropping,
  output logic         sts_accept,
  output logic         sts_crc_error,
  output logic         sts_seq_error,
  output logic         sts_duplicate,
  output logic         sts_nak,
  output logic         sts_cancel,
  output logic         sts_overflow,
  output logic         sts_lock_loss,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // RESET
  // Last stage of the top's reset pipeline.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BOUNDARY INPUTS
  logic [255:0] in_data;
  logic [3:0]   in_valid;
  logic [19:0]  credit_count;
  logic         enable;
  logic [15:0]  marker_period;
  logic [15:0]  nak_timer;
  logic [3:0]   ack_count;
  logic [7:0]   ack_timer;

  always_ff @(posedge clk) begin
    in_data <= phy_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= '0;
      credit_count  <= '0;
      enable        <= 1'b0;
      marker_period <= '0;
      nak_timer     <= '0;
      ack_count     <= '0;
      ack_timer     <= '0;
    end else begin
      in_valid      <= phy_valid;
      credit_count  <= xbar_credit_count;
      enable        <= cfg_enable;
      marker_period <= cfg_marker_period;
      nak_timer     <= cfg_nak_timer;
      ack_count     <= cfg_ack_count;
      ack_timer     <= cfg_ack_timer;
    end
  end

  // DESKEW
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_start;
  logic         aligned;
  logic         lost;
  logic [3:0]   lane_lock;

  lane_deskew u_deskew (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cfg_enable        (enable),
    .cfg_marker_period (marker_period),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_start        (beat_start),
    .aligned           (aligned),
    .lost              (lost),
    .lane_lock         (lane_lock)
  );

  // FRAMING
  logic [9:0]      expected;
  logic [9:0]      expected_next;
  logic            verdict_valid;
  logic            crc_ok;
  logic [3:0]      queue_full;
  logic [3:0]      queue_empty;
  logic [3:0]      queue_ready;
  logic [3:0][3:0] tail_slot;
  logic [3:0]      bypass_grant;
  logic            bypass;
  logic [1:0]      bypass_vc;
  logic            frame_valid;
  logic [1:0]      frame_index;
  logic [255:0]    frame_data;
  logic            frame_forward;
  logic            frame_forward_data;
  logic            frame_write;
  logic            flit_take;
  logic            flit_forward;
  logic [1:0]      flit_vc;
  logic [3:0]      flit_slot;
  logic            verdict_accept;
  logic            verdict_reject;
  logic            pending_taken;
  logic            pending_forward;
  logic [1:0]      pending_vc;
  logic [9:0]      pending_number;
  logic            pending_filled;
  logic            pending_doomed;
  logic            pending_full;

  flit_framing u_framing (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_start         (beat_start),
    .expected           (expected),
    .expected_next      (expected_next),
    .verdict_valid      (verdict_valid),
    .crc_ok             (crc_ok),
    .queue_full         (queue_full),
    .tail_slot          (tail_slot),
    .bypass_grant       (bypass_grant),
    .bypass             (bypass),
    .bypass_vc          (bypass_vc),
    .frame_valid        (frame_valid),
    .frame_index        (frame_index),
    .frame_data         (frame_data),
    .frame_forward      (frame_forward),
    .frame_forward_data (frame_forward_data),
    .frame_write        (frame_write),
    .flit_take          (flit_take),
    .flit_forward       (flit_forward),
    .flit_vc            (flit_vc),
    .flit_slot          (flit_slot),
    .verdict_accept     (verdict_accept),
    .verdict_reject     (verdict_reject),
    .pending_taken      (pending_taken),
    .pending_forward    (pending_forward),
    .pending_vc         (pending_vc),
    .pending_number     (pending_number),
    .pending_filled     (pending_filled),
    .pending_doomed     (pending_doomed),
    .pending_full       (pending_full)
  );

  // CRC
  flit_crc u_crc (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (frame_valid),
    .beat_index    (frame_index),
    .beat_data     (frame_data),
    .verdict_valid (verdict_valid),
    .crc_ok        (crc_ok)
  );

  // REPLAY TRACKER
  logic dropping;
  logic crc_error;
  logic seq_error;
  logic duplicate;
  logic nak_sent;
  logic overflow;

  replay_tracker u_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_nak_timer   (nak_timer),
    .cfg_ack_count   (ack_count),
    .cfg_ack_timer   (ack_timer),
    .verdict_valid   (verdict_valid),
    .crc_ok          (crc_ok),
    .verdict_accept  (verdict_accept),
    .pending_taken   (pending_taken),
    .pending_number  (pending_number),
    .pending_filled  (pending_filled),
    .pending_doomed  (pending_doomed),
    .pending_full    (pending_full),
    .expected        (expected),
    .expected_next   (expected_next),
    .dropping        (dropping),
    .crc_error       (crc_error),
    .seq_error       (seq_error),
    .duplicate       (duplicate),
    .overflow        (overflow),
    .nak_sent        (nak_sent),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_nak      (tx_ack_nak),
    .tx_ack_seq      (tx_ack_seq)
  );

  // INPUT BUFFER
  logic                claim;
  logic [1:0]          claim_vc;
  logic [3:0]          reading;
  logic [3:0]          read_select;
  logic [1:0]          read_vc;
  logic [3:0][255:0]   read_data;
  logic [3:0]          credit_return;

  input_buffer u_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .frame_write     (frame_write),
    .frame_index     (frame_index),
    .frame_data      (frame_data),
    .flit_take       (flit_take),
    .flit_forward    (flit_forward),
    .flit_vc         (flit_vc),
    .flit_slot       (flit_slot),
    .verdict_accept  (verdict_accept),
    .verdict_reject  (verdict_reject),
    .pending_forward (pending_forward),
    .pending_vc      (pending_vc),
    .claim           (claim),
    .claim_vc        (claim_vc),
    .queue_empty     (queue_empty),
    .queue_ready     (queue_ready),
    .queue_full      (queue_full),
    .tail_slot       (tail_slot),
    .reading         (reading),
    .read_select     (read_select),
    .read_vc         (read_vc),
    .read_data       (read_data),
    .credit_return   (credit_return)
  );

  // CREDIT VIEW
  logic [3:0] credit;

  credit_view u_view (
    .clk          (clk),
    .rst_n        (reset_n),
    .credit_count (credit_count),
    .claim        (claim),
    .claim_vc     (claim_vc),
    .bypass       (bypass),
    .bypass_vc    (bypass_vc),
    .credit       (credit)
  );

  // OUTPUT
  logic cancel;

  assign cancel = verdict_reject && pending_forward;

  output_select u_output (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .frame_forward      (frame_forward),
    .frame_forward_data (frame_forward_data),
    .frame_index        (frame_index),
    .frame_data         (frame_data),
    .flit_vc            (flit_vc),
    .queue_empty        (queue_empty),
    .queue_ready        (queue_ready),
    .reading            (reading),
    .read_select        (read_select),
    .read_vc            (read_vc),
    .read_data          (read_data),
    .credit             (credit),
    .cancel             (cancel),
    .claim              (claim),
    .claim_vc           (claim_vc),
    .bypass_grant       (bypass_grant),
    .xbar_data          (xbar_data),
    .xbar_valid         (xbar_valid),
    .xbar_first         (xbar_first),
    .xbar_last          (xbar_last),
    .xbar_vc            (xbar_vc),
    .xbar_cancel        (xbar_cancel)
  );

  // BOUNDARY OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_credit     <= '0;
      sts_lane_lock <= '0;
      sts_aligned   <= 1'b0;
      sts_dropping  <= 1'b0;
      sts_accept    <= 1'b0;
      sts_crc_error <= 1'b0;
      sts_seq_error <= 1'b0;
      sts_duplicate <= 1'b0;
      sts_nak       <= 1'b0;
      sts_cancel    <= 1'b0;
      sts_overflow  <= 1'b0;
      sts_lock_loss <= 1'b0;
    end else begin
      tx_credit     <= credit_return;
      sts_lane_lock <= lane_lock;
      sts_aligned   <= aligned;
      sts_dropping  <= dropping;
      sts_accept    <= verdict_accept;
      sts_crc_error <= crc_error;
      sts_seq_error <= seq_error;
      sts_duplicate <= duplicate;
      sts_nak       <= nak_sent;
      sts_cancel    <= cancel;
      sts_overflow  <= overflow;
      sts_lock_loss <= lost;
    end
  end

  // SCAN
  // The flow stitches both chains, and scan_mode is not needed inside.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_mode};
  assign scan_out    = '0;

endmodule
