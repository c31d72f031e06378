package reference_model_pkg;

  import flit_model::*;
  import crossbar_model_pkg::*;

  // COUNTERS
  typedef enum int {
    COUNT_ACCEPTED,
    COUNT_CRC_ERRORS,
    COUNT_SEQ_ERRORS,
    COUNT_DUPLICATES,
    COUNT_NAKS,
    COUNT_CANCELS,
    COUNT_OVERFLOWS,
    COUNT_LOCK_LOSSES
  } counter_t;

  localparam int COUNTERS = 8;

  // VERDICTS
  typedef enum int {
    VERDICT_ACCEPT,
    VERDICT_DUPLICATE,
    VERDICT_NAK,                           // sets the drop state
    VERDICT_NAK_REPEAT,
    VERDICT_SILENT
  } verdict_t;

  typedef enum int {
    LANE_SEARCH,
    LANE_CANDIDATE,
    LANE_LOCKED
  } lane_state_t;

  typedef struct {
    flit_t data;
    int    t0;                             // partner slot of beat 0, before skew
    int    t3;
    bit    filled;
    int    loss_word;                      // word at which alignment was lost
  } framed_t;

  typedef struct {
    verdict_t   kind;
    logic [9:0] nak_seq;
    bit         accept;
    logic [9:0] next_expected;
    bit         next_dropping;
    int         taken;                     // 0, 1, or 2 when it may go either way
    bit         failed;                    // a taken flit that was not accepted
    bit         doomed;                    // started behind a taken flit that failed
    int         low  [COUNTERS];
    int         high [COUNTERS];
  } outcome_t;

  typedef struct {
    int         time_ref;                  // latest lane's beat 3 on the south pins
    verdict_t   kind;
    logic [9:0] seq;
  } timeline_event_t;

  typedef enum int {
    MESSAGE_NAK,
    MESSAGE_ACK_COUNT,
    MESSAGE_ACK_DUPLICATE,
    MESSAGE_ACK_TIMER
  } message_kind_t;

  typedef struct {
    int            time_ref;
    message_kind_t kind;
    bit            nak;
    logic [9:0]    seq;
    logic [9:0]    other_seq;              // also allowed for an optional NAK
    bit            optional;
    int            delay;                  // cycles lost to a NAK in the same cycle
  } message_t;

  typedef struct {
    flit_t data;
    int    vc;
    int    t0_ref;
    int    verdict_ref;
    bit    filled;
    int    loss_word;
  } expected_t;

  typedef struct {
    int  tf;                               // decision time, latest lane's beat 0
    int  verdict_ref;
    bit  known;
    bit  maybe;                            // taken or not, the model cannot tell
    bit  passed;
    int  delivered;                        // last beat at the north pins, or -1
  } occupant_t;

  // Shared by the four ports: one pipeline, one set of latencies.
  int message_latency [4] = '{-1, -1, -1, -1};
  int bypass_latency  = -1;
  bit measuring       = 1'b0;             // workload window open
  int window_worst    = 0;

  localparam int MESSAGE_LATENCY_MIN = 7;
  localparam int MESSAGE_LATENCY_MAX = 16;
  localparam int DECIDE_DELAY        = 6;
  localparam int VERDICT_SEEN        = 8;  // from a flit's verdict_ref to the first occupancy time that sees its verdict
  localparam int MATCH_PATIENCE      = 48;
  localparam int PROGRESS_LIMIT      = 64;

  int trace_port = -1;                     // +trace=PORT prints the model's view of one port

  class port_model;
    int            port;
    crossbar_model crossbar;

    // SETTINGS
    int marker_period = 1024;
    int nak_timer     = 256;
    int ack_count     = 4;
    int ack_timer     = 32;
    int skew_max      = 0;
    bit enabled       = 1'b1;
    bit skew_beyond   = 1'b0;              // lanes too far apart to align

    // LANES AND FRAMING
    lane_state_t lane_state [LANES];
    int          lane_count [LANES];
    bit          aligned;
    bit          in_flit;
    int          word_index;
    framed_t     building;
    int          last_flit_end;
    framed_t     framed [$];
    flit_t       whole_flit;
    int          lane_skew [LANES];
    int          search_from [LANES];      // first slot that the lane searches after a loss
    logic [255:0] recent_data [8];         // the last eight slots, indexed by slot modulo 8
    logic [3:0]  recent_valid [8];

    // RECEIVER STATE
    logic [9:0] expected;
    bit         dropping;
    logic [9:0] expected_before_previous;
    bit         dropping_before_previous;
    bit         have_previous;
    int         previous_t0;
    int         previous_taken;
    bit         previous_failed;
    bit         previous_doomed;

    // TIMELINE OF MESSAGES
    timeline_event_t events [$];
    message_t        predicted [$];
    int              timeline_time;
    logic [9:0]      timeline_expected;
    bit              timeline_dropping;
    int              acks_pending;
    int              first_accept_time;
    int              last_nak_time;
    int              last_nak_pin;

    // DATA
    expected_t  expected_flits [VCS][$];
    expected_t  failed_flits [$];
    arrival_t   delivered [VCS][$];
    int         delivered_time [VCS][$];
    arrival_t   cancelled [$];
    int         cancelled_time [$];
    occupant_t  occupants [VCS][$];
    int         credit_times [VCS][$];

    // TOTALS
    int accepted_total [VCS];
    int credits_total  [VCS];
    int credit_allowed [VCS];              // accepted flits whose credit may be out
    int credit_owed    [VCS];              // delivered flits whose credit must be out
    int accept_times   [VCS][$];
    int release_times  [VCS][$];
    int retired        [VCS];
    int retired_failed [VCS];
    int recent_t0 [$];
    int delivered_total;
    int low  [COUNTERS];
    int high [COUNTERS];
    int naks_observed;
    int cancels_observed;
    int phase_hits [BEATS];                // buffered flits read against each arrival phase
    int worst_wait [VCS];                  // cycles a flit waited with crossbar room
    int last_vc_delivery [VCS];

    function new(int port_index, crossbar_model ingress);
      port     = port_index;
      crossbar = ingress;
      reset(0);
    endfunction

    function void reset(int cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_state[lane]  = LANE_SEARCH;
        lane_count[lane]  = 0;
        search_from[lane] = 0;
      end
      aligned       = 1'b0;
      in_flit       = 1'b0;
      word_index    = 0;
      last_flit_end = -1000;
      framed.delete();
      expected                 = 10'd0;
      dropping                 = 1'b0;
      expected_before_previous = 10'd0;
      dropping_before_previous = 1'b0;
      have_previous            = 1'b0;
      previous_t0              = -1000;
      previous_taken           = 0;
      previous_failed          = 1'b0;
      previous_doomed          = 1'b0;
      events.delete();
      predicted.delete();
      timeline_time     = cycle;
      timeline_expected = 10'd0;
      timeline_dropping = 1'b0;
      acks_pending      = 0;
      first_accept_time = 0;
      last_nak_time     = -100000;
      last_nak_pin      = -100000;
      failed_flits.delete();
      cancelled.delete();
      cancelled_time.delete();
      for (int vc = 0; vc < VCS; vc++) begin
        expected_flits[vc].delete();
        delivered[vc].delete();
        delivered_time[vc].delete();
        occupants[vc].delete();
        credit_times[vc].delete();
        accepted_total[vc] = 0;
        credits_total[vc]  = 0;
        credit_allowed[vc] = 0;
        credit_owed[vc]    = 0;
        accept_times[vc].delete();
        release_times[vc].delete();
        retired[vc]        = 0;
        retired_failed[vc] = 0;
      end
      clear_counters();
      delivered_total  = 0;
      naks_observed    = 0;
      cancels_observed = 0;
      for (int index = 0; index < BEATS; index++) begin
        phase_hits[index] = 0;
      end
      for (int vc = 0; vc < VCS; vc++) begin
        worst_wait[vc]       = 0;
        last_vc_delivery[vc] = -1000;
      end
      recent_t0.delete();
      whole_flit = '0;
    endfunction

    function void clear_counters();
      for (int index = 0; index < COUNTERS; index++) begin
        low[index]  = 0;
        high[index] = 0;
      end
    endfunction

    function void count(int index, int low_step, int high_step);
      low[index]  += low_step;
      high[index] += high_step;
    endfunction

    // LANE LOCK
    function void lose_alignment(int cycle, int word, int lane_lost);
      // Just before a marker it is open whether the lanes, back to
      // searching, still see that marker.
      if (lane_state[lane_lost] == LANE_LOCKED && marker_period - lane_count[lane_lost] < 4) begin
        bench_error($sformatf("port %0d: bench scenario loses lock %0d words before a marker", port,
                              marker_period - lane_count[lane_lost]));
      end
      // A fault before the port is aligned is no loss of alignment.
      if (aligned) begin
        count(COUNT_LOCK_LOSSES, 1, 1);
      end
      // Each lane searches again from the second cycle after the faulty word
      // reached the input register, counted in its own arrival time (the
      // bremen-rx specification, Alignment markers). A lane two or more cycles
      // behind the faulty lane therefore searches its own copy of this slot and
      // can take this marker as a candidate, and a lane ahead skips the slots
      // that it saw meanwhile.
      for (int lane = 0; lane < LANES; lane++) begin
        lane_state[lane]  = LANE_SEARCH;
        lane_count[lane]  = 0;
        search_from[lane] = cycle + lane_skew[lane_lost] + 2 - lane_skew[lane];
        for (int past = search_from[lane]; past <= cycle; past++) begin
          void'(lane_word(lane, recent_valid[past % 8][lane], recent_data[past % 8][64*lane +: 64]));
        end
      end
      if (in_flit) begin
        // The framing stage runs up to two words behind the lanes, so only a
        // loss at word 3 of the latest lane is sure to find beat 0 framed.
        if (word != 3 || lane_skew[lane_lost] != skew_max) begin
          bench_error($sformatf("port %0d: bench scenario loses lock at word %0d of a flit", port, word));
        end
        building.filled    = 1'b1;
        building.loss_word = word;
        building.data      = whole_flit;
        building.t3        = building.t0 + BEATS - 1;
        framed.push_back(building);
        in_flit = 1'b0;
      end else if (aligned && cycle - last_flit_end < 4 + skew_max) begin
        bench_error($sformatf("port %0d: bench scenario loses lock %0d cycles after a flit", port, cycle - last_flit_end));
      end
      aligned = 1'b0;
    endfunction

    // One word on one lane; returns 1 when a locked lane finds a fault
    function bit lane_word(int lane, bit valid, logic [63:0] word);
      if (!valid) begin
        return lane_state[lane] == LANE_LOCKED && lane_count[lane] % 4 != 0;
      end
      case (lane_state[lane])
        LANE_SEARCH: begin
          if (word == MARKER) begin
            lane_state[lane] = LANE_CANDIDATE;
            lane_count[lane] = 0;
          end
        end
        LANE_CANDIDATE: begin
          if (lane_count[lane] == marker_period) begin
            lane_state[lane] = (word == MARKER) ? LANE_LOCKED : LANE_SEARCH;
            lane_count[lane] = 0;
          end else begin
            lane_count[lane]++;
          end
        end
        default: begin
          if (lane_count[lane] == marker_period) begin
            lane_count[lane] = 0;
            return word != MARKER;
          end
          lane_count[lane]++;
        end
      endcase
      return 1'b0;
    endfunction

    function void take_slot(slot_t slot, int cycle);
      bit          loss;
      bit          at_marker;
      bit          all_locked;
      bit          was_aligned;
      int          lane_lost;
      loss        = 1'b0;
      lane_lost   = 0;
      was_aligned = aligned;
      at_marker   = aligned && lane_count[0] == marker_period;
      recent_data[cycle % 8]  = slot.data;
      recent_valid[cycle % 8] = slot.valid;

      if (!enabled || skew_beyond) begin
        // Clearing the enable is a loss of alignment like any other.
        if (aligned) begin
          count(COUNT_LOCK_LOSSES, 1, 1);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          lane_state[lane] = LANE_SEARCH;
          lane_count[lane] = 0;
        end
        aligned = 1'b0;
        return;
      end

      // The earliest lane to see a fault in this slot is the one that loses lock
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle < search_from[lane]) begin
          continue;
        end
        if (lane_word(lane, slot.valid[lane], slot.data[64*lane +: 64])) begin
          if (!loss || lane_skew[lane] < lane_skew[lane_lost]) begin
            lane_lost = lane;
          end
          loss = 1'b1;
        end
      end

      if (loss) begin
        lose_alignment(cycle, slot.word, lane_lost);
        return;
      end

      // Framing of beats on the aligned port
      if (was_aligned && !at_marker && slot.valid == 4'hF) begin
        if (!in_flit) begin
          if (slot.word != 0) begin
            bench_error($sformatf("port %0d: bench framing slipped at cycle %0d", port, cycle));
          end
          in_flit          = 1'b1;
          word_index       = 0;
          whole_flit       = slot.whole;
          recent_t0.push_back(cycle + skew_max);
          if (recent_t0.size() > 8) begin
            void'(recent_t0.pop_front());
          end
          building.data    = '0;
          building.t0      = cycle;
          building.filled  = 1'b0;
          building.loss_word = BEATS;
        end
        building.data[256*word_index +: 256] = slot.data;
        word_index++;
        if (word_index == BEATS) begin
          building.t3   = cycle;
          last_flit_end = cycle;
          framed.push_back(building);
          in_flit = 1'b0;
        end
      end

      all_locked = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] != LANE_LOCKED) begin
          all_locked = 1'b0;
        end
      end
      if (all_locked && !aligned) begin
        aligned = 1'b1;
      end
    endfunction

    // SLOT OCCUPANCY
    // Bounds on the VC's taken flits still holding a slot at time T, from
    // the verdicts and from what the pins have shown by then. A passing
    // flit may have freed its slot only if some flit of its VC has begun
    // to leave, forwarded or read. No flit frees its slot before its
    // verdict, and a decision at beat 0 sees a verdict only when its beat 0
    // reaches the south pins three or more cycles after that flit's beat 3,
    // which is T = verdict_ref + VERDICT_SEEN. A beat 0 two cycles after it
    // is framed in the verdict cycle and still finds the slot held. A failed
    // flit frees its slot exactly at its verdict.
    function void occupancy(int vc, int when, output int least, output int most);
      int taken_count;
      int maybe_count;
      int failed_possible;
      int passed_possible;
      int structure_freed;
      int failed_sure;
      int credits_by;
      int firsts_by;
      int surely_freed;
      taken_count     = retired[vc];
      maybe_count     = 0;
      failed_possible = retired_failed[vc];
      passed_possible = retired[vc] - retired_failed[vc];
      structure_freed = retired[vc];
      failed_sure     = retired_failed[vc];
      foreach (occupants[vc][index]) begin
        occupant_t entry;
        entry = occupants[vc][index];
        if (entry.tf >= when) begin
          continue;
        end
        if (entry.maybe) begin
          maybe_count++;
          continue;
        end
        taken_count++;
        if (entry.verdict_ref + VERDICT_SEEN <= when) begin
          if (entry.passed) begin
            passed_possible++;
          end else begin
            failed_possible++;
          end
        end
        if (!entry.passed && entry.verdict_ref + VERDICT_SEEN <= when) begin
          structure_freed++;
          failed_sure++;
        end else if (entry.passed && entry.delivered >= 0 && entry.delivered <= when) begin
          structure_freed++;
        end
      end
      firsts_by = crossbar.first_count(vc, when + 1);
      if (passed_possible > firsts_by) begin
        passed_possible = firsts_by;
      end
      credits_by = credits_total[vc];
      foreach (credit_times[vc][index]) begin
        if (credit_times[vc][index] > when) begin
          credits_by--;
        end
      end
      surely_freed = structure_freed;
      if (credits_by + failed_sure > surely_freed) begin
        surely_freed = credits_by + failed_sure;
      end
      most  = maybe_count + taken_count - surely_freed;
      least = taken_count - failed_possible - passed_possible;
    endfunction

    function void trim_occupants(int now);
      for (int vc = 0; vc < VCS; vc++) begin
        while (occupants[vc].size() > 0 && occupants[vc][0].verdict_ref + 400 < now &&
               (occupants[vc][0].maybe || !occupants[vc][0].passed || occupants[vc][0].delivered >= 0)) begin
          if (!occupants[vc][0].maybe) begin
            retired[vc]++;
            if (!occupants[vc][0].passed) begin
              retired_failed[vc]++;
            end
          end
          void'(occupants[vc].pop_front());
        end
        while (credit_times[vc].size() > 0 && credit_times[vc][0] + 400 < now) begin
          void'(credit_times[vc].pop_front());
        end
        while (accept_times[vc].size() > 0 && accept_times[vc][0] + 6 <= now) begin
          void'(accept_times[vc].pop_front());
          credit_allowed[vc]++;
        end
        while (release_times[vc].size() > 0 && release_times[vc][0] + 24 <= now) begin
          void'(release_times[vc].pop_front());
          credit_owed[vc]++;
        end
        if (credits_total[vc] < credit_owed[vc]) begin
          bench_error($sformatf("port %0d: VC %0d flit left the crossbar pins 24 cycles ago and its link credit is missing",
                                port, vc));
          credit_owed[vc] = credits_total[vc];
        end
      end
    endfunction

    // RECEIVER RULES
    function outcome_t decide(framed_t flit, bit pending, int previous_taken_now, int taken_now);
      outcome_t   result;
      logic [9:0] seq;
      bit         crc_good;
      bit         bad;
      int         distance;
      bit         duplicate;
      seq      = flit_seq(flit.data);
      crc_good = flit_crc_good(flit.data) && !flit.filled;
      bad      = !crc_good;
      distance = seq_distance(seq, expected);
      duplicate = crc_good && distance >= 1 && distance <= DUP_WINDOW;
      for (int index = 0; index < COUNTERS; index++) begin
        result.low[index]  = 0;
        result.high[index] = 0;
      end
      result.taken         = taken_now;
      result.doomed        = 1'b0;
      result.accept        = 1'b0;
      result.nak_seq       = expected;
      result.next_expected = expected;
      result.next_dropping = dropping;
      result.kind          = VERDICT_SILENT;

      if (pending && previous_taken_now == 1 && previous_failed) begin
        result.kind   = VERDICT_SILENT;
        result.doomed = 1'b1;
        result.high[COUNT_CRC_ERRORS] = bad ? 1 : 0;
        result.high[COUNT_DUPLICATES] = duplicate ? 1 : 0;
        result.high[COUNT_SEQ_ERRORS] = (crc_good && !duplicate && seq != expected) ? 1 : 0;
      end else if (taken_now == 1 && crc_good) begin
        result.kind          = VERDICT_ACCEPT;
        result.accept        = 1'b1;
        result.next_expected = seq_add(expected, 1);
        result.next_dropping = 1'b0;
        result.low[COUNT_ACCEPTED]  = 1;
        result.high[COUNT_ACCEPTED] = 1;
      end else if (bad || (seq == expected && taken_now == 0)) begin
        if (bad) begin
          result.low[COUNT_CRC_ERRORS]  = 1;
          result.high[COUNT_CRC_ERRORS] = 1;
        end else begin
          result.high[COUNT_CRC_ERRORS] = 1;
        end
        if (!dropping) begin
          result.kind          = VERDICT_NAK;
          result.next_dropping = 1'b1;
        end else if (seq == expected) begin
          result.kind = VERDICT_NAK_REPEAT;
        end else begin
          result.kind = VERDICT_SILENT;
        end
      end else if (duplicate) begin
        result.kind = VERDICT_DUPLICATE;
        result.low[COUNT_DUPLICATES]  = 1;
        result.high[COUNT_DUPLICATES] = 1;
      end else if (!dropping) begin
        result.kind          = VERDICT_NAK;
        result.next_dropping = 1'b1;
        result.low[COUNT_SEQ_ERRORS]  = 1;
        result.high[COUNT_SEQ_ERRORS] = 1;
      end else begin
        result.kind = VERDICT_SILENT;
        result.low[COUNT_SEQ_ERRORS]  = 1;
        result.high[COUNT_SEQ_ERRORS] = 1;
      end
      result.failed = (taken_now == 1) && !result.accept;
      return result;
    endfunction

    function void judge(framed_t flit);
      outcome_t   result;
      outcome_t   option;
      bit         first_option;
      int         gap;
      bit         pending_choices [2];
      int         pending_count;
      logic [9:0] speculative;
      logic [9:0] seq;
      int         vc;
      int         least;
      int         most;
      int         slot_state;              // 0 free, 1 full, 2 either
      bit         any_taken;
      bit         any_untaken;
      bit         all_match;
      occupant_t  entry;
      expected_t  record;
      timeline_event_t event_record;

      seq = flit_seq(flit.data);
      vc  = int'(flit_vc(flit.data));
      gap = have_previous ? flit.t0 - previous_t0 : 1000;
      // Decisions at beat 0 read registered state only, so a beat 0 in the
      // cycle of the verdict before it still counts as started while that
      // flit awaited its verdict.
      pending_count = 0;
      if (gap <= 5) begin
        pending_choices[pending_count++] = 1'b1;
      end else begin
        pending_choices[pending_count++] = 1'b0;
      end

      occupancy(vc, flit.t0 + skew_max + 5, least, most);
      if (most < LINK_CREDITS) begin
        slot_state = 0;
      end else if (least >= LINK_CREDITS) begin
        slot_state = 1;
      end else begin
        slot_state = 2;
      end

      first_option = 1'b1;
      all_match    = 1'b1;
      any_taken    = 1'b0;
      any_untaken  = 1'b0;
      for (int choice = 0; choice < pending_count; choice++) begin
        for (int previous = 0; previous < 2; previous++) begin
          if (pending_choices[choice] && previous_taken != 2 && previous != previous_taken) begin
            continue;
          end
          if (!pending_choices[choice] && previous == 1) begin
            continue;
          end
          if (pending_choices[choice]) begin
            // The flit judged before this one has already moved E, so the
            // speculative number is rebuilt from the state ahead of it. A
            // pending flit already marked for dropping counts for nothing.
            speculative = seq_add(expected_before_previous, (previous == 1 && !previous_doomed) ? 1 : 0);
          end else begin
            speculative = expected;
          end
          for (int taken = 0; taken < 2; taken++) begin
            if (taken == 1 && (seq != speculative || slot_state == 1)) begin
              continue;
            end
            if (taken == 0 && seq == speculative && slot_state == 0) begin
              continue;
            end
            if (seq != speculative) begin
              all_match = 1'b0;
            end
            option = decide(flit, pending_choices[choice], previous, taken);
            if (taken == 1) begin
              any_taken = 1'b1;
            end else begin
              any_untaken = 1'b1;
            end
            if (first_option) begin
              result       = option;
              first_option = 1'b0;
            end else begin
              if (option.kind != result.kind || option.nak_seq != result.nak_seq ||
                  option.next_expected != result.next_expected || option.next_dropping != result.next_dropping) begin
                bench_error($sformatf("port %0d: bench scenario leaves the verdict of seq %0d open (%s or %s)",
                                      port, seq, option.kind.name(), result.kind.name()));
              end
              for (int index = 0; index < COUNTERS; index++) begin
                if (option.low[index] < result.low[index]) begin
                  result.low[index] = option.low[index];
                end
                if (option.high[index] > result.high[index]) begin
                  result.high[index] = option.high[index];
                end
              end
              result.failed = result.failed | option.failed;
              result.doomed = result.doomed | option.doomed;
            end
          end
        end
      end
      if (first_option) begin
        bench_error($sformatf("port %0d: bench model found no outcome for seq %0d", port, seq));
        return;
      end
      result.taken = (any_taken && any_untaken) ? 2 : (any_taken ? 1 : 0);

      // Overflow: a flit with the expected number that found its VC full.
      // Whether a flit with another number counts is left open.
      if (slot_state != 0) begin
        count(COUNT_OVERFLOWS, (slot_state == 1 && all_match) ? 1 : 0, 1);
      end
      for (int index = 0; index < COUNTERS; index++) begin
        count(index, result.low[index], result.high[index]);
      end

      // Slot bookkeeping
      if (result.taken != 0) begin
        entry.tf          = flit.t0 + skew_max;
        entry.verdict_ref = flit.t3 + skew_max;
        entry.known       = 1'b1;
        entry.maybe       = result.taken == 2;
        entry.passed      = result.accept;
        entry.delivered   = -1;
        occupants[vc].push_back(entry);
      end

      record.data        = flit.data;
      record.vc          = vc;
      record.t0_ref      = flit.t0 + skew_max;
      record.verdict_ref = flit.t3 + skew_max;
      record.filled      = flit.filled;
      record.loss_word   = flit.loss_word;
      if (result.accept) begin
        expected_flits[vc].push_back(record);
        accepted_total[vc]++;
        accept_times[vc].push_back(record.verdict_ref);
      end else if (result.taken != 0) begin
        failed_flits.push_back(record);
      end

      if (port == trace_port) begin
        $display("TRACE port %0d: flit seq %0d vc %0d t0 %0d crc %0d filled %0d gap %0d slot %0d taken %0d -> %s E %0d D %0d",
                 port, seq, vc, flit.t0, flit_crc_good(flit.data), flit.filled, gap, slot_state, result.taken,
                 result.kind.name(), result.next_expected, result.next_dropping);
      end
      event_record.time_ref = flit.t3 + skew_max;
      event_record.kind     = result.kind;
      event_record.seq      = result.nak_seq;
      events.push_back(event_record);

      expected_before_previous = expected;
      dropping_before_previous = dropping;
      expected        = result.next_expected;
      dropping        = result.next_dropping;
      have_previous   = 1'b1;
      previous_t0     = flit.t0;
      previous_taken  = result.taken;
      previous_failed = result.failed;
      previous_doomed = result.doomed;
    endfunction

    function void judge_ready(int now);
      while (framed.size() > 0 && framed[0].t0 + skew_max + DECIDE_DELAY <= now) begin
        judge(framed.pop_front());
      end
    endfunction

    // MESSAGE TIMELINE
    // Replays the verdicts, the coalescing rule and both timers cycle by
    // cycle, in the time of the latest lane at the south pins. Each kind of
    // message then reaches the pins after a latency of its own, taken from
    // its first appearance in the run; the specification fixes none of them,
    // only that one message leaves in a cycle and a NAK goes first.
    function void push_message(message_kind_t kind, logic [9:0] seq, logic [9:0] other_seq, bit optional);
      message_t entry;
      if (port == trace_port) begin
        $display("TRACE port %0d: %s %s at %0d%s", port, kind.name(), message_name(kind == MESSAGE_NAK, seq),
                 timeline_time, optional ? " optional" : "");
      end
      entry.time_ref  = timeline_time;
      entry.kind      = kind;
      entry.nak       = kind == MESSAGE_NAK;
      entry.seq       = seq;
      entry.other_seq = other_seq;
      entry.optional  = optional;
      entry.delay     = 0;
      predicted.push_back(entry);
    endfunction

    function void advance_timeline(int up_to);
      bit            nak_due;
      bit            ack_due;
      message_kind_t ack_kind;
      bit            dropping_before;
      logic [9:0]    expected_before;
      bit            timer_due;
      while (timeline_time < up_to) begin
        timeline_time++;
        nak_due         = 1'b0;
        ack_due         = 1'b0;
        ack_kind        = MESSAGE_ACK_TIMER;
        dropping_before = timeline_dropping;
        expected_before = timeline_expected;
        timer_due       = acks_pending > 0 && first_accept_time + ack_timer == timeline_time;
        while (events.size() > 0 && events[0].time_ref <= timeline_time) begin
          timeline_event_t entry;
          entry = events.pop_front();
          if (entry.time_ref < timeline_time) begin
            bench_error($sformatf("port %0d: bench timeline fell behind a verdict", port));
          end
          case (entry.kind)
            VERDICT_ACCEPT: begin
              timeline_expected = seq_add(timeline_expected, 1);
              timeline_dropping = 1'b0;
              acks_pending++;
              if (acks_pending == 1) begin
                first_accept_time = timeline_time;
              end
              if (acks_pending >= ((ack_count == 0) ? 1 : ack_count) && !timer_due) begin
                ack_due  = 1'b1;
                ack_kind = MESSAGE_ACK_COUNT;
              end
            end
            VERDICT_DUPLICATE: begin
              ack_due  = 1'b1;
              ack_kind = MESSAGE_ACK_DUPLICATE;
            end
            VERDICT_NAK: begin
              timeline_dropping = 1'b1;
              nak_due = 1'b1;
              if (entry.seq != timeline_expected) begin
                bench_error($sformatf("port %0d: bench timeline disagrees on E", port));
              end
            end
            VERDICT_NAK_REPEAT: begin
              nak_due = 1'b1;
            end
            default: begin
            end
          endcase
        end
        if (last_nak_time + nak_timer == timeline_time) begin
          if (timeline_dropping) begin
            nak_due = 1'b1;
          end else if (dropping_before && !nak_due) begin
            // The resend's verdict clears D in the cycle the timer expires.
            // Whether the timer still sees D is left to the design.
            push_message(MESSAGE_NAK, expected_before, timeline_expected, 1'b1);
          end
        end
        if (timer_due && !ack_due) begin
          ack_due = 1'b1;
        end
        if (nak_due) begin
          push_message(MESSAGE_NAK, timeline_expected, timeline_expected, 1'b0);
          last_nak_time = timeline_time;
        end
        if (ack_due) begin
          // A timer that expires with an accept in the same cycle may carry
          // the number before it; that flit then waits for the next ACK.
          push_message(ack_kind, seq_add(timeline_expected, -1),
                       (ack_kind == MESSAGE_ACK_TIMER) ? seq_add(expected_before, -1) : seq_add(timeline_expected, -1),
                       1'b0);
          acks_pending = 0;
        end
      end
    endfunction

    // The design's timer ACK took the number before the accept of its own
    // cycle, so that flit still waits for an ACK.
    function void take_older_number(message_t entry);
      if (acks_pending == 0) begin
        first_accept_time = entry.time_ref;
      end
      acks_pending++;
      if (acks_pending >= ((ack_count == 0) ? 1 : ack_count)) begin
        predicted.push_back('{time_ref: entry.time_ref, kind: MESSAGE_ACK_COUNT, nak: 1'b0, seq: entry.seq,
                              other_seq: entry.seq, optional: 1'b0, delay: 0});
        acks_pending = 0;
      end
    endfunction

    function string message_name(bit nak, logic [9:0] seq);
      return $sformatf("%s(%0d)", nak ? "NAK" : "ACK", seq);
    endfunction

    function int pin_time(message_t entry);
      if (message_latency[entry.kind] < 0) begin
        return -1;
      end
      return entry.time_ref + message_latency[entry.kind] + entry.delay;
    endfunction

    function void check_messages(int now, bit valid, bit nak, logic [9:0] seq);
      int       due [$];
      int       nak_index;
      int       ack_index;
      int       index;
      bit       consumed;
      bit       nak_sent;
      bit       due_now;
      message_t entry;
      if (valid && port == trace_port) begin
        $display("TRACE port %0d: pins %s in cycle %0d", port, message_name(nak, seq), now);
      end
      if (valid) begin
        if (nak) begin
          naks_observed++;
        end else begin
        end
      end
      advance_timeline(now - MESSAGE_LATENCY_MIN);

      // Messages overdue
      index = 0;
      while (index < predicted.size()) begin
        entry = predicted[index];
        if (!entry.nak && pin_time(entry) == now - 1 && last_nak_pin == now - 1) begin
          // Its latency was learnt after the NAK that held it back.
          predicted[index].delay++;
          index++;
        end else if ((pin_time(entry) >= 0 && pin_time(entry) < now) ||
                     (pin_time(entry) < 0 && entry.time_ref + MESSAGE_LATENCY_MAX < now)) begin
          if (!entry.optional) begin
            bench_error($sformatf("port %0d: %s never sent (due in cycle %0d)", port,
                                  message_name(entry.nak, entry.seq), pin_time(entry)));
          end
          predicted.delete(index);
        end else begin
          index++;
        end
      end

      // A kind seen for the first time sets its latency.
      if (valid) begin
        due_now = 1'b0;
        foreach (predicted[position]) begin
          if (pin_time(predicted[position]) == now && predicted[position].nak == nak) begin
            due_now = 1'b1;
          end
        end
        if (!due_now) begin
          foreach (predicted[position]) begin
            entry = predicted[position];
            if (pin_time(entry) < 0 && entry.nak == nak && (entry.seq == seq || entry.other_seq == seq) &&
                entry.time_ref + MESSAGE_LATENCY_MIN <= now) begin
              message_latency[entry.kind] = now - entry.time_ref;
              $display("NOTE port %0d: %s latency is %0d cycles after the flit's last word at the south pins",
                       port, entry.kind.name(), message_latency[entry.kind]);
              break;
            end
          end
        end
        if (nak) begin
          last_nak_pin = now;
        end
      end

      // Messages due now; a NAK goes first and an ACK waits a cycle
      nak_index = -1;
      ack_index = -1;
      foreach (predicted[position]) begin
        if (pin_time(predicted[position]) != now) begin
          continue;
        end
        if (predicted[position].nak) begin
          if (nak_index < 0 || (predicted[nak_index].optional && !predicted[position].optional)) begin
            nak_index = position;
          end
        end else begin
          ack_index = position;
        end
      end
      consumed = 1'b0;
      nak_sent = 1'b0;
      if (nak_index >= 0) begin
        entry = predicted[nak_index];
        if (valid && nak && (seq == entry.seq || seq == entry.other_seq)) begin
          consumed = 1'b1;
          nak_sent = 1'b1;
        end else if (!entry.optional) begin
          bench_error($sformatf("port %0d: %s due in cycle %0d, pins show %s", port, message_name(1'b1, entry.seq),
                                now, valid ? message_name(nak, seq) : "nothing"));
          consumed = valid;
          nak_sent = 1'b1;
        end
      end
      if (ack_index >= 0) begin
        entry = predicted[ack_index];
        if (!nak_sent) begin
          if (valid && !nak && seq != entry.seq && seq == entry.other_seq) begin
            take_older_number(entry);
          end else if (!valid || nak || seq != entry.seq) begin
            bench_error($sformatf("port %0d: %s due in cycle %0d, pins show %s", port, message_name(1'b0, entry.seq),
                                  now, valid ? message_name(nak, seq) : "nothing"));
          end
          consumed = valid;
        end
      end
      // Every NAK due now was one message, and so was every ACK unless a
      // NAK held it back.
      index = 0;
      while (index < predicted.size()) begin
        if (pin_time(predicted[index]) == now && (predicted[index].nak || !nak_sent)) begin
          predicted.delete(index);
        end else begin
          if (pin_time(predicted[index]) == now) begin
            predicted[index].delay++;
          end
          index++;
        end
      end
      if (!valid || consumed) begin
        return;
      end

      bench_error($sformatf("port %0d: %s in cycle %0d with none due", port, message_name(nak, seq), now));
    endfunction

    // LINK CREDITS
    // A credit follows its flit's passing verdict and comes soon after the
    // flit has left.
    function void check_credits(int now, logic [3:0] credit);
      for (int vc = 0; vc < VCS; vc++) begin
        if (credit[vc]) begin
          credits_total[vc]++;
          credit_times[vc].push_back(now);
          if (credits_total[vc] > credit_allowed[vc]) begin
            bench_error($sformatf("port %0d: link credit of VC %0d in cycle %0d with no accepted flit to free",
                                  port, vc, now));
          end
        end
      end
    endfunction

    // DATA AT THE CROSSBAR
    function void take_arrival(arrival_t arrival, int now);
      if (arrival.cancelled) begin
        cancelled.push_back(arrival);
        cancelled_time.push_back(now);
        cancels_observed++;
      end else begin
        delivered[arrival.vc].push_back(arrival);
        delivered_time[arrival.vc].push_back(now);
      end
    endfunction

    function void note_latency(expected_t record, arrival_t arrival);
      int latency;
      latency = arrival.first_time - record.t0_ref;
      if (measuring && latency > window_worst) begin
        window_worst = latency;
      end
      // A flit read from the buffer leaves after its verdict, so an early
      // first beat marks a bypass.
      if (arrival.first_time < record.verdict_ref + 6) begin
        if (bypass_latency < 0) begin
          bypass_latency = latency;
          $display("NOTE port %0d: bypass latency is %0d cycles", port, latency);
          if (latency > 11) begin
            bench_error($sformatf("port %0d: bypass latency %0d beyond the specification's 11", port, latency));
          end
        end else if (latency != bypass_latency) begin
          bench_error($sformatf("port %0d: bypass latency %0d in cycle %0d, earlier %0d", port, latency,
                                arrival.first_time, bypass_latency));
        end
      end else begin
        note_phase(arrival.first_time);
      end
    endfunction

    // Phase of a buffered flit's read against the flit arriving at the same
    // time, which sets the SRAM on which a read and a write meet.
    function void note_phase(int first_time);
      int read_time;
      read_time = first_time - ((bypass_latency > 0) ? bypass_latency : 7);
      for (int index = recent_t0.size() - 1; index >= 0; index--) begin
        if (recent_t0[index] <= read_time) begin
          if (read_time - recent_t0[index] < BEATS) begin
            phase_hits[read_time - recent_t0[index]]++;
          end
          break;
        end
      end
    endfunction

    function void match_data(int now);
      expected_t record;
      arrival_t  arrival;
      bit        found;
      for (int vc = 0; vc < VCS; vc++) begin
        while (delivered[vc].size() > 0 && expected_flits[vc].size() > 0) begin
          arrival = delivered[vc].pop_front();
          void'(delivered_time[vc].pop_front());
          record  = expected_flits[vc].pop_front();
          delivered_total++;
          if (arrival.data != record.data) begin
            bench_error($sformatf("port %0d: VC %0d flit seq %0d arrived in cycle %0d with wrong data (seq field %0d)",
                                  port, vc, flit_seq(record.data), arrival.first_time, flit_seq(arrival.data)));
          end
          note_latency(record, arrival);
          release_times[vc].push_back(now);
          last_vc_delivery[vc] = arrival.first_time;
          foreach (occupants[vc][index]) begin
            if (occupants[vc][index].passed && occupants[vc][index].delivered < 0 && !occupants[vc][index].maybe) begin
              occupants[vc][index].delivered = arrival.last_time;
              break;
            end
          end
        end
        if (delivered[vc].size() > 0 && delivered_time[vc][0] + MATCH_PATIENCE < now) begin
          arrival = delivered[vc].pop_front();
          void'(delivered_time[vc].pop_front());
          bench_error($sformatf("port %0d: VC %0d flit (seq field %0d) delivered in cycle %0d was never accepted",
                                port, vc, flit_seq(arrival.data), arrival.first_time));
        end
      end

      while (cancelled.size() > 0) begin
        arrival = cancelled[0];
        found   = 1'b0;
        foreach (failed_flits[index]) begin
          if (same_failed(failed_flits[index], arrival)) begin
            found = 1'b1;
            note_cancel(failed_flits[index], arrival);
            for (int drop = 0; drop <= index; drop++) begin
              void'(failed_flits.pop_front());
            end
            break;
          end
        end
        if (found) begin
          void'(cancelled.pop_front());
          void'(cancelled_time.pop_front());
        end else if (cancelled_time[0] + MATCH_PATIENCE < now) begin
          bench_error($sformatf("port %0d: cancelled flit (seq field %0d, cycle %0d) was not a failed flit",
                                port, flit_seq(arrival.data), arrival.first_time));
          void'(cancelled.pop_front());
          void'(cancelled_time.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function bit same_failed(expected_t record, arrival_t arrival);
      if (record.vc != arrival.vc || flit_beat(record.data, 0) != flit_beat(arrival.data, 0)) begin
        return 1'b0;
      end
      if (!record.filled) begin
        return record.data == arrival.data;
      end
      return 1'b1;
    endfunction

    function void note_cancel(expected_t record, arrival_t arrival);
      logic [255:0] wanted;
      if (record.filled) begin
        // The beat before the faulty word is still delivered and the port
        // fills the rest of the flit with zeros.
        for (int beat = 1; beat < BEATS; beat++) begin
          wanted = (beat < record.loss_word) ? flit_beat(record.data, beat) : '0;
          if (flit_beat(arrival.data, beat) != wanted) begin
            bench_error($sformatf("port %0d: filled flit beat %0d in cycle %0d is not %s", port, beat,
                                  arrival.first_time + beat, beat < record.loss_word ? "its data" : "zeros"));
          end
        end
      end
    endfunction

    // PROGRESS
    // An accepted flit must leave once its VC has room at the crossbar; the
    // clock restarts at every flit of the VC that leaves.
    function void check_progress(int now, crossbar_model crossbar);
      int since;
      for (int vc = 0; vc < VCS; vc++) begin
        if (expected_flits[vc].size() == 0 || crossbar.room_since[vc] < 0) begin
          continue;
        end
        since = crossbar.room_since[vc];
        if (last_vc_delivery[vc] > since) begin
          since = last_vc_delivery[vc];
        end
        if (expected_flits[vc][0].verdict_ref + 8 > since) begin
          since = expected_flits[vc][0].verdict_ref + 8;
        end
        if (now - since > worst_wait[vc]) begin
          worst_wait[vc] = now - since;
        end
        if (since + PROGRESS_LIMIT < now) begin
          bench_error($sformatf("port %0d: VC %0d flit seq %0d waits in cycle %0d with crossbar room since cycle %0d",
                                port, vc, flit_seq(expected_flits[vc][0].data), now, crossbar.room_since[vc]));
          crossbar.room_since[vc] = now;
        end
      end
    endfunction

    // QUIET POINT
    function bit settled();
      if (framed.size() > 0 || in_flit || events.size() > 0 || predicted.size() > 0 || acks_pending > 0) begin
        return 1'b0;
      end
      for (int vc = 0; vc < VCS; vc++) begin
        if (expected_flits[vc].size() > 0 || delivered[vc].size() > 0) begin
          return 1'b0;
        end
      end
      return cancelled.size() == 0;
    endfunction

    function void check_settled(string where);
      for (int vc = 0; vc < VCS; vc++) begin
        if (expected_flits[vc].size() > 0) begin
          bench_error($sformatf("port %0d: %s: %0d accepted flits of VC %0d never reached the crossbar (first seq %0d)",
                                port, where, expected_flits[vc].size(), vc, flit_seq(expected_flits[vc][0].data)));
        end
        if (credits_total[vc] != accepted_total[vc]) begin
          bench_error($sformatf("port %0d: %s: VC %0d returned %0d link credits for %0d accepted flits",
                                port, where, vc, credits_total[vc], accepted_total[vc]));
        end
      end
      if (predicted.size() > 0 || events.size() > 0 || acks_pending > 0) begin
        bench_error($sformatf("port %0d: %s: %0d messages still due", port, where, predicted.size() + events.size()));
      end
      if (cancelled.size() > 0) begin
        bench_error($sformatf("port %0d: %s: cancelled flits left unmatched", port, where));
      end
    endfunction

    function bit counter_matches(int index, int value);
      int least;
      int most;
      least = low[index];
      most  = high[index];
      if (index == COUNT_NAKS) begin
        least = naks_observed;
        most  = naks_observed;
      end else if (index == COUNT_CANCELS) begin
        least = cancels_observed;
        most  = cancels_observed;
      end
      if (least > 16'hFFFF) begin
        least = 16'hFFFF;
      end
      if (most > 16'hFFFF) begin
        most = 16'hFFFF;
      end
      return value >= least && value <= most;
    endfunction
  endclass

endpackage
