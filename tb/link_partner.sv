package link_partner_pkg;

  import flit_model::*;

  typedef enum int {
    FAULT_PAYLOAD,                         // flip a payload bit, CRC as sent
    FAULT_CRC,                             // flip a bit of the CRC field
    FAULT_SEQ,                             // flip a sequence-number bit, CRC as sent
    FAULT_VC,                              // flip a VC bit, CRC as sent
    FAULT_SEQ_RESEALED,                    // wrong number with a good CRC
    FAULT_DROP_FLIT,                       // the flit never reaches the wire
    FAULT_STOP_LANE,                       // one lane's valid low inside the flit
    FAULT_STOP_LANE_SEALED,                // the same, on a flit that passes its CRC once filled
    FAULT_MARKER_PAYLOAD,                  // a payload word equal to the marker, CRC good
    FAULT_OVERSEND                         // a new flit sent without a link credit
  } fault_kind_t;

  // Streams of flits outside the sequence, for the counter limits
  typedef enum int {
    FLOOD_NONE,
    FLOOD_DUPLICATE,                       // the last new flit again and again
    FLOOD_CRC,                             // the last new flit with a CRC bit flipped
    FLOOD_SEQUENCE                         // a good flit numbered 256 ahead before every new flit
  } flood_t;

  typedef struct {
    fault_kind_t kind;
    int          seq;                      // true number to hit, or -1 for the next flit
    int          transmission;             // 0 for any copy, 1 for the first, 2 for replays
    int          vc;                       // VC to hit, or -1 for any
    int          beat;
    int          lane;
    int          bit_index;
    int          length;
  } fault_t;

  class link_partner;
    int           port;
    random_source source;

    // SETTINGS
    int marker_period  = 1024;
    int skew [LANES];                      // fixed delay of each lane in cycles
    int replay_timeout = 700;              // cycles without ACK or NAK before a replay
    int turnaround     = 3;                // idle slots ahead of every replay
    int max_unacked    = 512;
    int flit_gap       = 0;                // idle slots after every new flit
    int resend_gap     = -1;               // idle slots before an early clean copy of a faulted new flit

    // TRAFFIC
    bit training       = 1'b0;             // flits that the receiver must never frame
    bit sending        = 1'b0;             // new flits allowed
    bit hold           = 1'b1;             // no word at all, markers included
    int new_budget     = -1;               // new flits still allowed, -1 for no limit
    int vc_pattern [$];                    // cycled for new flits; empty gives random VCs
    int pattern_index  = 0;
    bit [3:0] vc_mask  = 4'hF;

    flood_t flood       = FLOOD_NONE;
    bit     ignore_naks = 1'b0;

    // FAULTS
    fault_t faults [$];
    int     drop_acks          = 0;        // ACKs to lose on the way back
    int     drop_naks          = 0;
    int     blackout_until     = -1;       // every ACK lost up to this cycle
    bit [3:0] wrong_marker_lanes = 4'h0;   // lanes whose next marker is wrong
    int     quiet_before_wrong = 12;
    bit     wrong_quiet_done   = 1'b0;

    // STATE
    int         credits [VCS];
    logic [9:0] next_seq;
    flit_t      unacked [$];
    bit         replaying;
    int         replay_index;
    int         idle_pending;
    int         words_since_marker;
    int         timer;
    int         flit_count;

    flit_t      current;
    int         current_word;
    bit         current_active;
    bit         current_replay;
    logic [9:0] current_true_seq;
    int         stop_lane;
    int         stop_from;
    int         stop_length;
    bit         current_dropped;
    flit_t      last_new;
    bit         ahead_sent;
    flit_t      early_copies [$];

    logic [255:0] history_data  [8];
    logic [3:0]   history_valid [8];
    int           history_head;

    // Messages seen, for the tests
    int replays_started;

    function new(int port_index, longint seed);
      port   = port_index;
      source = new(seed * 7919 + port_index * 104729 + 1);
      replays_started  = 0;
      current          = '0;
      current_replay   = 1'b0;
      current_true_seq = 10'd0;
      stop_from        = 0;
      stop_length      = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        skew[lane] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int vc = 0; vc < VCS; vc++) begin
        credits[vc] = LINK_CREDITS;
      end
      next_seq           = 10'd0;
      unacked.delete();
      replaying          = 1'b0;
      replay_index       = 0;
      idle_pending       = 0;
      words_since_marker = marker_period;
      timer              = 0;
      current_active     = 1'b0;
      current_word       = 0;
      current_dropped    = 1'b0;
      stop_lane          = -1;
      faults.delete();
      drop_acks          = 0;
      drop_naks          = 0;
      blackout_until     = -1;
      wrong_marker_lanes = 4'h0;
      wrong_quiet_done   = 1'b0;
      hold               = 1'b1;
      sending            = 1'b0;
      training           = 1'b0;
      new_budget         = -1;
      pattern_index      = 0;
      flit_count         = 0;
      flood              = FLOOD_NONE;
      ignore_naks        = 1'b0;
      last_new           = '0;
      ahead_sent         = 1'b0;
      resend_gap         = -1;
      early_copies.delete();
      for (int index = 0; index < 8; index++) begin
        history_data[index]  = '0;
        history_valid[index] = '0;
      end
      history_head = 0;
    endfunction

    function int max_skew();
      int largest;
      largest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (skew[lane] > largest) begin
          largest = skew[lane];
        end
      end
      return largest;
    endfunction

    function bit quiet();
      return unacked.size() == 0 && !current_active && !replaying;
    endfunction

    function bit credits_home();
      for (int vc = 0; vc < VCS; vc++) begin
        if (credits[vc] != LINK_CREDITS) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // MESSAGES FROM THE RECEIVER
    function void release_acknowledged(logic [9:0] seq);
      int released;
      released = 0;
      while (unacked.size() > 0 && seq_distance(flit_seq(unacked[0]), seq) < DUP_WINDOW) begin
        void'(unacked.pop_front());
        released++;
      end
      if (replaying) begin
        replay_index = (replay_index > released) ? replay_index - released : 0;
        if (replay_index >= unacked.size()) begin
          replaying = 1'b0;
        end
      end
    endfunction

    function void start_replay();
      if (unacked.size() == 0) begin
        replaying = 1'b0;
        return;
      end
      replaying    = 1'b1;
      replay_index = 0;
      idle_pending = turnaround;
      timer        = 0;
      replays_started++;
    endfunction

    function void receive(int cycle, bit ack_valid, bit ack_nak, logic [9:0] ack_seq, logic [3:0] credit);
      for (int vc = 0; vc < VCS; vc++) begin
        if (credit[vc]) begin
          credits[vc]++;
          if (credits[vc] > LINK_CREDITS) begin
            bench_error($sformatf("port %0d: link credit of VC %0d returned beyond the 16 spent", port, vc));
          end
        end
      end
      if (!ack_valid) begin
        return;
      end
      if (ack_nak) begin
        if (ignore_naks) begin
          return;
        end
        if (drop_naks > 0) begin
          drop_naks--;
          return;
        end
        release_acknowledged(seq_add(ack_seq, -1));
        start_replay();
      end else begin
        if (drop_acks > 0 || cycle <= blackout_until) begin
          if (drop_acks > 0) begin
            drop_acks--;
          end
          return;
        end
        release_acknowledged(ack_seq);
        timer = 0;
      end
    endfunction

    // FLIT CHOICE
    function int choose_vc(bit oversend);
      int vc;
      if (vc_pattern.size() > 0) begin
        vc = vc_pattern[pattern_index % vc_pattern.size()];
        if (credits[vc] > 0 || oversend) begin
          return vc;
        end
        return -1;
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        vc = source.below(VCS);
        if (vc_mask[vc] && (credits[vc] > 0 || oversend)) begin
          return vc;
        end
      end
      for (vc = 0; vc < VCS; vc++) begin
        if (vc_mask[vc] && (credits[vc] > 0 || oversend)) begin
          return vc;
        end
      end
      return -1;
    endfunction

    function int find_fault(logic [9:0] seq, bit replay);
      for (int index = 0; index < faults.size(); index++) begin
        if (faults[index].seq >= 0 && faults[index].seq != int'(seq)) begin
          continue;
        end
        if (faults[index].transmission == 1 && replay) begin
          continue;
        end
        if (faults[index].transmission == 2 && !replay) begin
          continue;
        end
        if (faults[index].kind == FAULT_OVERSEND) begin
          continue;
        end
        if (faults[index].vc >= 0 && faults[index].vc != int'(flit_vc(current))) begin
          continue;
        end
        // A lane stopped just before a marker would leave open whether the
        // lanes see that marker, so the stop waits for a flit further away.
        if (faults[index].kind inside {FAULT_STOP_LANE, FAULT_STOP_LANE_SEALED} &&
            marker_period - words_since_marker < 4 * BEATS) begin
          continue;
        end
        return index;
      end
      return -1;
    endfunction

    function bit oversend_pending();
      foreach (faults[index]) begin
        if (faults[index].kind == FAULT_OVERSEND) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void clear_oversend();
      foreach (faults[index]) begin
        if (faults[index].kind == FAULT_OVERSEND) begin
          faults.delete(index);
          return;
        end
      end
    endfunction

    function void apply_fault(fault_t fault);
      int position;
      case (fault.kind)
        FAULT_PAYLOAD: begin
          position = 256 * fault.beat + fault.bit_index;
          current[position] = ~current[position];
        end
        FAULT_CRC: begin
          current[992 + fault.bit_index] = ~current[992 + fault.bit_index];
        end
        FAULT_SEQ: begin
          current[2 + fault.bit_index] = ~current[2 + fault.bit_index];
        end
        FAULT_VC: begin
          current[fault.bit_index] = ~current[fault.bit_index];
        end
        FAULT_SEQ_RESEALED: begin
          current[11:2] = current[11:2] ^ 10'(fault.bit_index);
          current       = seal_flit(current);
        end
        FAULT_DROP_FLIT: begin
          current_dropped = 1'b1;
        end
        FAULT_STOP_LANE: begin
          stop_lane   = fault.lane;
          stop_from   = fault.beat;
          stop_length = fault.length;
        end
        FAULT_STOP_LANE_SEALED: begin
          stop_lane   = fault.lane;
          stop_from   = fault.beat;
          stop_length = fault.length;
          if (!seal_against_fill(current)) begin
            bench_error($sformatf("port %0d: no payload makes a filled flit pass its CRC", port));
          end
        end
        FAULT_MARKER_PAYLOAD: begin
          current[256*fault.beat + 64*fault.lane +: 64] = MARKER;
          current = seal_flit(current);
        end
        default: begin
        end
      endcase
    endfunction

    function bit start_flit();
      fault_t fault;
      int     fault_index;
      int     vc;
      bit     oversend;
      flit_t  clean;
      stop_lane       = -1;
      current_dropped = 1'b0;
      if (early_copies.size() > 0) begin
        // A resend ahead of the NAK, as after a timer replay. It spends no
        // credit, and the replay window already holds the flit.
        current          = early_copies.pop_front();
        current_replay   = 1'b1;
        current_true_seq = flit_seq(current);
      end else if (replaying && replay_index < unacked.size()) begin
        current          = unacked[replay_index];
        current_replay   = 1'b1;
        current_true_seq = flit_seq(current);
        replay_index++;
        if (replay_index >= unacked.size()) begin
          replaying = 1'b0;
        end
      end else if (training) begin
        current          = make_flit(source, 2'd0, 10'd0);
        current_replay   = 1'b0;
        current_true_seq = 10'd0;
      end else if (flood != FLOOD_NONE && sending && (flood != FLOOD_SEQUENCE || !ahead_sent)) begin
        // Flood copies carry no credit and are never kept for replay.
        current = last_new;
        case (flood)
          FLOOD_CRC: begin
            current[992] = ~current[992];
          end
          FLOOD_SEQUENCE: begin
            current[11:2] = seq_add(next_seq, 256);
            current       = seal_flit(current);
            ahead_sent    = 1'b1;
          end
          default: begin
          end
        endcase
        current_replay   = 1'b1;
        current_true_seq = flit_seq(current);
      end else begin
        replaying = 1'b0;
        if (!sending || new_budget == 0 || unacked.size() >= max_unacked) begin
          return 1'b0;
        end
        oversend = oversend_pending();
        vc = choose_vc(oversend);
        if (vc < 0) begin
          return 1'b0;
        end
        if (oversend && credits[vc] > 0) begin
          oversend = 1'b0;
        end
        if (oversend) begin
          clear_oversend();
        end
        credits[vc]--;
        pattern_index++;
        if (new_budget > 0) begin
          new_budget--;
        end
        current          = make_flit(source, 2'(vc), next_seq);
        current_replay   = 1'b0;
        current_true_seq = next_seq;
        next_seq         = seq_add(next_seq, 1);
        if (unacked.size() == 0) begin
          timer = 0;
        end
        unacked.push_back(current);
        last_new   = current;
        ahead_sent = 1'b0;
        if (flit_gap > 0) begin
          idle_pending = flit_gap;
        end
      end
      clean       = current;
      fault_index = find_fault(current_true_seq, current_replay);
      if (fault_index >= 0 && !training) begin
        fault = faults[fault_index];
        faults.delete(fault_index);
        apply_fault(fault);
        if (resend_gap >= 0 && !current_replay) begin
          early_copies.push_back(clean);
          idle_pending = resend_gap;
        end
      end
      current_active = 1'b1;
      current_word   = 0;
      flit_count++;
      return 1'b1;
    endfunction

    // ONE CYCLE
    // Returns the slot before skew and leaves the lane outputs in history.
    function slot_t step(int cycle);
      slot_t slot;
      slot.kind     = SLOT_IDLE;
      slot.word     = 0;
      slot.data     = '0;
      slot.valid    = 4'h0;
      slot.whole    = '0;

      if (unacked.size() > 0 && !replaying) begin
        timer++;
        if (timer >= replay_timeout) begin
          start_replay();
        end
      end

      if (!current_active && !hold) begin
        if (words_since_marker >= marker_period) begin
          // A wrong marker follows a quiet gap, so that no flit is still in
          // the receiver's pipeline when the lane drops its lock.
          if (wrong_marker_lanes != 0 && !wrong_quiet_done) begin
            idle_pending     = quiet_before_wrong;
            wrong_quiet_done = 1'b1;
          end
          if (idle_pending > 0) begin
            idle_pending--;
          end else begin
            slot.kind  = SLOT_MARKER;
            slot.valid = 4'hF;
            for (int lane = 0; lane < LANES; lane++) begin
              slot.data[64*lane +: 64] = wrong_marker_lanes[lane] ? ~MARKER : MARKER;
            end
            wrong_marker_lanes = 4'h0;
            wrong_quiet_done   = 1'b0;
            words_since_marker = 0;
          end
        end else if (idle_pending > 0) begin
          idle_pending--;
        end else begin
          void'(start_flit());
        end
      end

      if (current_active && slot.kind == SLOT_IDLE) begin
        slot.kind     = SLOT_DATA;
        slot.word     = current_word;
        slot.data     = flit_beat(current, current_word);
        slot.valid    = current_dropped ? 4'h0 : 4'hF;
        slot.whole    = current;
        if (stop_lane >= 0 && current_word >= stop_from && current_word < stop_from + stop_length) begin
          slot.valid[stop_lane] = 1'b0;
        end
        if (current_dropped) begin
          slot.kind = SLOT_IDLE;
        end else begin
          words_since_marker++;
        end
        current_word++;
        if (current_word == BEATS) begin
          current_active = 1'b0;
        end
      end

      history_head = (history_head + 1) % 8;
      history_data[history_head]  = slot.data;
      history_valid[history_head] = slot.valid;
      return slot;
    endfunction

    // Lane outputs after skew, for the pins.
    function void lanes(output logic [255:0] data, output logic [3:0] valid);
      int index;
      for (int lane = 0; lane < LANES; lane++) begin
        index = (history_head + 8 - skew[lane]) % 8;
        data[64*lane +: 64] = history_data[index][64*lane +: 64];
        valid[lane]         = history_valid[index][lane];
      end
    endfunction

    function void add_fault(fault_kind_t kind, int seq = -1, int transmission = 0, int beat = 1,
                            int lane = 0, int bit_index = 5, int length = 1, int vc = -1);
      fault_t fault;
      fault.vc           = vc;
      fault.kind         = kind;
      fault.seq          = seq;
      fault.transmission = transmission;
      fault.beat         = beat;
      fault.lane         = lane;
      fault.bit_index    = bit_index;
      fault.length       = length;
      faults.push_back(fault);
    endfunction
  endclass

endpackage
