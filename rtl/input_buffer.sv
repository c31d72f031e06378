// Input buffer: one SRAM for each beat position and a flit queue for each VC.
module input_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FRAMING REGISTER
  input  logic              frame_write,      // a beat of a buffered flit
  input  logic [1:0]        frame_index,
  input  logic [255:0]      frame_data,
  input  logic              flit_take,        // beat 0 of a taken flit
  input  logic              flit_forward,
  input  logic [1:0]        flit_vc,
  input  logic [3:0]        flit_slot,

  // VERDICT
  input  logic              verdict_accept,
  input  logic              verdict_reject,
  input  logic              pending_forward,
  input  logic [1:0]        pending_vc,

  // READ CLAIM
  input  logic              claim,
  input  logic [1:0]        claim_vc,

  output logic [3:0]        queue_empty,
  output logic [3:0]        queue_ready,
  output logic [3:0]        queue_full,
  output logic [3:0][3:0]   tail_slot,
  output logic [3:0]        reading,          // SRAM k is read in this cycle
  output logic [3:0]        read_select,      // SRAM k holds the beat to send
  output logic [1:0]        read_vc,
  output logic [3:0][255:0] read_data,
  output logic [3:0]        credit_return
);

  // READ SEQUENCE
  logic [1:0]      reading_vc;
  logic [3:0]      reading_slot;
  logic [3:0][3:0] head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= '0;
      read_select <= '0;
      reading_vc  <= '0;
      read_vc     <= '0;
    end else begin
      reading     <= {reading[2:0], claim};
      read_select <= reading;
      read_vc     <= reading_vc;
      if (claim) begin
        reading_vc <= claim_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      reading_slot <= head_slot[claim_vc];
    end
  end

  // QUEUES
  // Pointers are a bit wider than the slot number, so that a full queue and an
  // empty one differ. A failed flit is always the youngest of its queue once
  // the flits started behind it have failed too, so removal steps the tail back.
  // A header in the verdict cycle is framed after the verdict, so the slot
  // check, the tail and the emptiness that it reads include the verdict's
  // release and removal.
  for (genvar v = 0; v < 4; v++) begin : g_queue
    logic [4:0] head;
    logic [4:0] ready_end;            // end of the flits that passed their verdict
    logic [4:0] tail;
    logic [4:0] held;                 // slots in use, forwarded flits awaiting a verdict included
    logic [4:0] next_tail;            // after a removal in this cycle
    logic       take;
    logic       store;
    logic       verdict;
    logic       keep;
    logic       remove;
    logic       release_slot;
    logic       read_start;
    logic       read_done;

    assign take         = flit_take && flit_vc == 2'(v);
    assign store        = take && !flit_forward;
    assign verdict      = pending_vc == 2'(v);
    assign keep         = verdict && verdict_accept && !pending_forward;
    assign remove       = verdict && verdict_reject && !pending_forward;
    assign release_slot = verdict && (verdict_reject || (verdict_accept && pending_forward));
    assign read_start   = claim && claim_vc == 2'(v);
    assign read_done    = reading[3] && reading_vc == 2'(v);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head      <= '0;
        ready_end <= '0;
        tail      <= '0;
        held      <= '0;
      end else begin
        head      <= head + 5'(read_start);
        ready_end <= ready_end + 5'(keep);
        tail      <= next_tail + 5'(store);
        held      <= held + 5'(take) - 5'(read_done) - 5'(release_slot);
      end
    end

    assign next_tail        = tail - 5'(remove);
    assign queue_empty[v]   = next_tail == head;
    assign queue_ready[v]   = ready_end != head;
    assign queue_full[v]    = held[4] && !release_slot;
    assign tail_slot[v]     = next_tail[3:0];
    assign head_slot[v]     = head[3:0];
    assign credit_return[v] = read_done || (verdict && verdict_accept && pending_forward);

`ifndef SYNTHESIS
    logic settled;

    reset_settled u_settled (
      .clk     (clk),
      .rst_n   (rst_n),
      .settled (settled)
    );

    slots_bounded: assert property (@(posedge clk) disable iff (!rst_n || !settled) held <= 5'd16);
    take_has_slot: assert property (@(posedge clk) disable iff (!rst_n || !settled) !take || !held[4]);
    queue_bounded: assert property (@(posedge clk) disable iff (!rst_n || !settled) 5'(tail - head) <= 5'd16);
`endif
  end

  // WRITE HOLD
  // A read and a write meet on one SRAM only when both streams are in step,
  // beat k on SRAM k in the same cycle, since each walks SRAM 0 to 3 in
  // consecutive cycles. The write then waits one cycle in the hold register
  // and goes to SRAM k while the read has moved on to SRAM k + 1, to SRAM 0 of
  // its next flit, or has ended, so the held write never meets a read and the
  // register empties in every cycle in which it is loaded again. The next beat
  // of the writing flit meets the read again and reuses the register, or goes
  // straight to SRAM 0 after a read has ended on SRAM 3. One register is
  // therefore always enough, and only SRAM 3 can drain while another SRAM is
  // written directly.
  logic         write_conflict;
  logic         hold_valid;
  logic [1:0]   hold_index;
  logic [5:0]   hold_address;
  logic [255:0] hold_data;
  logic         hold_clk;

  assign write_conflict = frame_write && reading[frame_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_conflict;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_conflict || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index   <= frame_index;
    hold_address <= {flit_vc, flit_slot};
    hold_data    <= frame_data;
  end

  // WRITE DATA
  // Each select has a register of its own, loaded on every edge with what
  // hold_valid and hold_index will then hold, so that its fan-out of 256
  // multiplexers starts at a flop and not behind a decode.
  logic         select_low;           // hold_valid && hold_index != 3
  logic         select_last;          // hold_valid && hold_index == 3
  logic [255:0] data_low;             // SRAMs 0 to 2
  logic [255:0] data_last;            // SRAM 3

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_low  <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_low  <= write_conflict && frame_index != 2'd3;
      select_last <= write_conflict && frame_index == 2'd3;
    end
  end

  assign data_low  = select_low ? hold_data : frame_data;
  assign data_last = select_last ? hold_data : frame_data;

  // SRAMS
  logic [3:0] drain;
  logic [3:0] direct;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic [5:0] address;

    assign drain[k]  = hold_valid && hold_index == 2'(k);
    assign direct[k] = frame_write && frame_index == 2'(k) && !reading[k];

    always_comb begin
      if (reading[k]) begin
        address = {reading_vc, reading_slot};
      end else if (drain[k]) begin
        address = hold_address;
      end else begin
        address = {flit_vc, flit_slot};
      end
    end

    buffer_sram u_sram (
      .clk        (clk),
      .enable     (reading[k] || drain[k] || direct[k]),
      .write      (drain[k] || direct[k]),
      .address    (address),
      .write_data (k == 3 ? data_last : data_low),
      .read_data  (read_data[k])
    );
  end

  // HOLD PROOF
`ifndef SYNTHESIS
  logic settled;

  reset_settled u_settled (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  drain_never_read: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !hold_valid || !reading[hold_index]);
  drain_beside_sram0: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !hold_valid || hold_index == 2'd3 || direct == '0);
  drain_last_beside_sram0: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !hold_valid || hold_index != 2'd3 || direct[3:1] == '0);
  select_low_held: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    select_low == (hold_valid && hold_index != 2'd3));
  select_last_held: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    select_last == (hold_valid && hold_index == 2'd3));
  claim_in_order: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !claim || (queue_ready[claim_vc] && reading[2:0] == '0));
`endif

endmodule
