-- Receive pipeline of rx_port cycle by cycle, from the decode stage to the crossbar ingress.

const
  VC_COUNT: 2;
  SLOTS: 2;                       -- input buffer slots a VC
  SEQ_SPACE: 4;
  DUPLICATE_WINDOW: 2;
  XBAR_DEPTH: 1;                  -- crossbar room a VC
  CREDIT_WINDOW: 4;               -- launch decision to the counter and back, in cycles
  ACCEPTED_DEPTH: 3;
  STALL_LIMIT: 8;                 -- idle cycles allowed while work remains after the inputs stop
  RETURN_CHOICES: 3;              -- one bit a VC

  -- RULE CHOICES
  -- The values below are the specification's rules. Changing any of them
  -- gives a rule that the model must reject.
  COUNT_AT_CLAIM: false;          -- a buffered flit enters the credit window at its claim, not its SRAM read
  SLOT_CHECK: true;               -- beat 0 takes a flit only if its VC has a free slot
  SPECULATE: true;                -- the expected number at beat 0 assumes the pending flit passes
  CANCEL_RESTORES: true;          -- a cancel gives the crossbar credit back

type
  vc_t: 0..VC_COUNT-1;
  seq_t: 0..SEQ_SPACE-1;
  beat_t: 0..3;
  slot_index_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  history_index_t: 0..CREDIT_WINDOW-2;
  credit_t: 0..XBAR_DEPTH;
  view_t: -4..XBAR_DEPTH;
  accepted_index_t: 0..ACCEPTED_DEPTH-1;

  flit_t: record
    vc: vc_t;
    seq: seq_t;                   -- header number
    taken: boolean;               -- matched the speculative number and found a slot
    forwarded: boolean;
    killed: boolean;              -- an earlier taken flit failed while this one had started
    good: boolean;                -- CRC, known from beat 3 on
  end;

  entry_state_t: enum { AWAITING, READY, READING };

  entry_t: record
    seq: seq_t;
    state: entry_state_t;
  end;

  beat_record_t: record
    valid: boolean;
    vc: vc_t;
    beat: beat_t;
    seq: seq_t;                   -- beat 0 only
  end;

  cancel_t: record
    valid: boolean;
    vc: vc_t;
  end;

  final_t: record
    valid: boolean;
    vc: vc_t;
    seq: seq_t;
    wait: 0..1;
  end;

var
  -- ARRIVAL AND VERDICT
  arriving: boolean;
  arrival: flit_t;
  arrival_beat: beat_t;           -- beat due at the decode stage this cycle
  pending: boolean;
  verdict: flit_t;                -- flit after its beat 3, awaiting its verdict
  verdict_wait: 0..1;

  -- REPLAY TRACKER
  expected: seq_t;
  dropping: boolean;

  -- INPUT BUFFER
  queue: array[vc_t] of array[slot_index_t] of entry_t;
  queue_count: array[vc_t] of slot_count_t;
  reading: boolean;
  read_vc: vc_t;
  read_beat: beat_t;              -- beat read this cycle, 0 right after the claim
  read_seq: seq_t;
  round_robin: vc_t;

  -- OUTPUT REGISTER AND NORTH STATION
  output: beat_record_t;
  output_cancel: cancel_t;
  station: beat_record_t;
  station_cancel: cancel_t;

  -- CREDITS
  counter: array[vc_t] of credit_t;
  counter_seen: array[vc_t] of credit_t;
  history: array[history_index_t] of cancel_t;

  -- CROSSBAR INGRESS
  open_flit: beat_record_t;       -- flit whose beats are arriving, next beat expected
  final: final_t;                 -- complete flit within its cancel window
  delivered: array[vc_t] of credit_t;

  -- Accepted flits not yet delivered, per VC in order. Not in hardware.
  accepted: array[vc_t] of array[accepted_index_t] of seq_t;
  accepted_count: array[vc_t] of 0..ACCEPTED_DEPTH;

  -- Once the link goes quiet and the crossbar returns every credit at once,
  -- the pipeline must move something at least every STALL_LIMIT cycles.
  stopped: boolean;
  stall: 0..STALL_LIMIT;

-- HELPERS

function seq_distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_SPACE - first) % SEQ_SPACE;
end;

function launches(v: vc_t): 0..CREDIT_WINDOW;
var
  count: 0..CREDIT_WINDOW;
begin
  count := 0;
  for i: history_index_t do
    if history[i].valid & history[i].vc = v then
      count := count + 1;
    end;
  end;
  if !COUNT_AT_CLAIM & reading & read_beat = 0 & read_vc = v then
    count := count + 1;
  end;
  return count;
end;

function credit_view(v: vc_t): view_t;
begin
  return counter_seen[v] - launches(v);
end;

-- Room the counter will show once every launch already made is debited.
function free_credits(v: vc_t): view_t;
var
  count: view_t;
begin
  count := counter[v];
  if output.valid & output.beat = 0 & output.vc = v then
    count := count - 1;
  end;
  if station.valid & station.beat = 0 & station.vc = v then
    count := count - 1;
  end;
  if reading & read_beat = 0 & read_vc = v then
    count := count - 1;
  end;
  return count;
end;

function slots_used(v: vc_t): slot_count_t;
var
  count: 0..SLOTS+2;
begin
  count := queue_count[v];
  if arriving & arrival.forwarded & arrival.vc = v then
    count := count + 1;
  end;
  if pending & verdict.forwarded & verdict.vc = v then
    count := count + 1;
  end;
  return count;
end;

function occupancy(v: vc_t): 0..XBAR_DEPTH+2;
var
  count: 0..XBAR_DEPTH+2;
begin
  count := delivered[v];
  if open_flit.valid & open_flit.vc = v then
    count := count + 1;
  end;
  if final.valid & final.vc = v then
    count := count + 1;
  end;
  return count;
end;

function returns(returned: 0..RETURN_CHOICES; v: vc_t): boolean;
var
  value: 0..RETURN_CHOICES;
begin
  value := returned;
  for i: vc_t do
    if i < v then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function ready_head(v: vc_t): boolean;
begin
  return queue_count[v] > 0 & queue[v][0].state = READY;
end;

procedure remove_entry(v: vc_t; position: slot_index_t);
begin
  for i: slot_index_t do
    if i >= position & i + 1 < queue_count[v] then
      queue[v][i] := queue[v][i + 1];
    end;
  end;
  undefine queue[v][queue_count[v] - 1];
  queue_count[v] := queue_count[v] - 1;
end;

procedure remove_awaiting(v: vc_t);
var
  found: boolean;
  position: slot_index_t;
begin
  found := false;
  for i: slot_index_t do
    if !found & i < queue_count[v] & queue[v][i].state = AWAITING then
      found := true;
      position := i;
    end;
  end;
  assert found "failed buffered flit not in its queue";
  remove_entry(v, position);
end;

procedure mark_ready(v: vc_t; seq: seq_t);
var
  found: boolean;
begin
  found := false;
  for i: slot_index_t do
    if !found & i < queue_count[v] & queue[v][i].state = AWAITING then
      assert queue[v][i].seq = seq "verdict applied to another flit";
      queue[v][i].state := READY;
      found := true;
    end;
  end;
  assert found "passed buffered flit not in its queue";
end;

procedure push_accepted(v: vc_t; seq: seq_t);
begin
  accepted[v][accepted_count[v]] := seq;
  accepted_count[v] := accepted_count[v] + 1;
end;

procedure pop_accepted(v: vc_t; seq: seq_t);
begin
  assert accepted_count[v] > 0 "crossbar received a flit that was never accepted";
  assert accepted[v][0] = seq "crossbar received a flit out of order";
  for i: accepted_index_t do
    if i + 1 < accepted_count[v] then
      accepted[v][i] := accepted[v][i + 1];
    end;
  end;
  undefine accepted[v][accepted_count[v] - 1];
  accepted_count[v] := accepted_count[v] - 1;
end;

procedure clear_beat(var beat: beat_record_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_cancel(var pulse: cancel_t);
begin
  undefine pulse;
  pulse.valid := false;
end;

function quiet(): boolean;
begin
  return !arriving & !pending & !reading &
         !output.valid & !output_cancel.valid & !station.valid & !station_cancel.valid &
         !open_flit.valid & !final.valid &
         forall v: vc_t do
           queue_count[v] = 0 & delivered[v] = 0 & accepted_count[v] = 0 & counter[v] = XBAR_DEPTH
         end;
end;

-- INITIAL STATE

-- The crossbar has announced its room, so the counters start full.
startstate "reset"
begin
  arriving := false;
  undefine arrival;
  undefine arrival_beat;
  pending := false;
  undefine verdict;
  undefine verdict_wait;
  expected := 0;
  dropping := false;
  undefine queue;
  reading := false;
  undefine read_vc;
  undefine read_beat;
  undefine read_seq;
  round_robin := 0;
  stopped := false;
  stall := 0;
  clear_beat(output);
  clear_cancel(output_cancel);
  clear_beat(station);
  clear_cancel(station_cancel);
  for i: history_index_t do
    clear_cancel(history[i]);
  end;
  clear_beat(open_flit);
  undefine final;
  final.valid := false;
  undefine accepted;
  for v: vc_t do
    queue_count[v] := 0;
    counter[v] := XBAR_DEPTH;
    counter_seen[v] := XBAR_DEPTH;
    delivered[v] := 0;
    accepted_count[v] := 0;
  end;
end;

-- ONE CLOCK CYCLE

-- start is 0 for no new flit, else it names the new flit's VC and header
-- number. good is the CRC of a flit whose beat 3 is at the decode stage.
-- returned has bit v set when the crossbar returns a credit of VC v.
ruleset start: 0..VC_COUNT*SEQ_SPACE; good: boolean; returned: 0..RETURN_CHOICES do
  rule "cycle"
    (start = 0 | !arriving) &
    (good | (arriving & arrival_beat = 3)) &
    forall v: vc_t do
      !returns(returned, v) | delivered[v] > 0
    end &
    (!stopped | (start = 0 & forall v: vc_t do returns(returned, v) = (delivered[v] > 0) end))
  ==>
  var
    beat0: boolean;
    new_flit: flit_t;
    speculative: seq_t;
    claim: boolean;
    claim_vc: vc_t;
    bypass: boolean;
    launch: cancel_t;
    next_output: beat_record_t;
    next_cancel: cancel_t;
    killing: boolean;
    passed: boolean;
    behind: seq_t;
    debit: array[vc_t] of 0..1;
    restore: array[vc_t] of 0..1;
    progress: boolean;
  begin
    clear_beat(next_output);
    clear_cancel(next_cancel);
    clear_cancel(launch);
    killing := false;
    beat0 := start != 0;

    -- Decisions read registers only, so they use the state before this
    -- cycle's verdict.

    -- SEQUENCE CHECK AT BEAT 0
    if beat0 then
      speculative := expected;
      if SPECULATE & pending & verdict.taken & !verdict.killed then
        speculative := (expected + 1) % SEQ_SPACE;
      end;
      new_flit.vc := (start - 1) / SEQ_SPACE;
      new_flit.seq := (start - 1) % SEQ_SPACE;
      new_flit.taken := new_flit.seq = speculative & (!SLOT_CHECK | slots_used(new_flit.vc) < SLOTS);
      new_flit.forwarded := false;
      new_flit.killed := false;
      undefine new_flit.good;
    end;

    -- BUFFER CLAIM
    claim := false;
    if (!reading | read_beat = 3) &
       (!arriving | !arrival.forwarded | arrival_beat = 3) then
      for offset := 0 to VC_COUNT - 1 do
        if !claim &
           ready_head((round_robin + offset) % VC_COUNT) &
           credit_view((round_robin + offset) % VC_COUNT) > 0 then
          claim := true;
          claim_vc := (round_robin + offset) % VC_COUNT;
        end;
      end;
    end;

    -- BYPASS
    bypass := false;
    if beat0 then
      if new_flit.taken &
         queue_count[new_flit.vc] = 0 &
         credit_view(new_flit.vc) > 0 &
         !reading &
         !claim then
        bypass := true;
        new_flit.forwarded := true;
        assert !launch.valid "two launches in one cycle";
        launch.valid := true;
        launch.vc := new_flit.vc;
      end;
    end;

    -- SRAM READ
    if reading then
      next_output.valid := true;
      next_output.vc := read_vc;
      next_output.beat := read_beat;
      if read_beat = 0 then
        next_output.seq := read_seq;
        undefine read_seq;
      end;
      if read_beat = 0 & !COUNT_AT_CLAIM then
        launch.valid := true;
        launch.vc := read_vc;
      end;
      if read_beat = 3 then
        assert queue[read_vc][0].state = READING "read flit left its slot";
        remove_entry(read_vc, 0);
        reading := false;
        undefine read_vc;
        undefine read_beat;
      else
        read_beat := read_beat + 1;
      end;
    end;

    if claim then
      assert queue[claim_vc][0].state = READY "claimed flit is not ready";
      queue[claim_vc][0].state := READING;
      reading := true;
      read_vc := claim_vc;
      read_beat := 0;
      read_seq := queue[claim_vc][0].seq;
      round_robin := (claim_vc + 1) % VC_COUNT;
      if COUNT_AT_CLAIM then
        launch.valid := true;
        launch.vc := claim_vc;
      end;
    end;

    -- FORWARDED BEATS
    if arriving & arrival.forwarded then
      assert !next_output.valid "output taken by two flits";
      next_output.valid := true;
      next_output.vc := arrival.vc;
      next_output.beat := arrival_beat;
    end;
    if bypass then
      assert !next_output.valid "bypass onto a busy output";
      next_output.valid := true;
      next_output.vc := new_flit.vc;
      next_output.beat := 0;
      next_output.seq := new_flit.seq;
    end;

    progress := claim | next_output.valid | returned != 0 | (final.valid & final.wait = 0);

    -- VERDICT
    if pending & verdict_wait = 0 then
      progress := true;
      passed := false;
      if verdict.killed then
        -- dropped without a message
      elsif verdict.taken & verdict.good then
        assert verdict.seq = expected "speculatively taken flit is not the expected one";
        passed := true;
        expected := (expected + 1) % SEQ_SPACE;
        dropping := false;
        push_accepted(verdict.vc, verdict.seq);
        if !verdict.forwarded then
          mark_ready(verdict.vc, verdict.seq);
        end;
      elsif !verdict.good | verdict.seq = expected then
        -- bad CRC, or the expected number with no slot
        if !dropping | verdict.seq = expected then
          dropping := true;
        end;
      else
        behind := seq_distance(verdict.seq, expected);
        if behind >= 1 & behind <= DUPLICATE_WINDOW then
          -- duplicate, ACK sent again
        elsif !dropping then
          dropping := true;
        end;
      end;

      if verdict.taken & !passed then
        killing := true;
        if verdict.forwarded then
          next_cancel.valid := true;
          next_cancel.vc := verdict.vc;
        else
          remove_awaiting(verdict.vc);
        end;
      end;
      pending := false;
      undefine verdict;
      undefine verdict_wait;
    elsif pending then
      verdict_wait := 0;
    end;

    -- BUFFER WRITE AND ARRIVAL
    if beat0 then
      if killing then
        new_flit.killed := true;
      end;
      if new_flit.taken & !new_flit.forwarded then
        assert queue_count[new_flit.vc] < SLOTS "write into a full VC";
        queue[new_flit.vc][queue_count[new_flit.vc]].seq := new_flit.seq;
        queue[new_flit.vc][queue_count[new_flit.vc]].state := AWAITING;
        queue_count[new_flit.vc] := queue_count[new_flit.vc] + 1;
      end;
      arriving := true;
      arrival := new_flit;
      arrival_beat := 1;
    elsif arriving then
      if killing then
        arrival.killed := true;
      end;
      if arrival_beat = 3 then
        assert !pending "two flits await a verdict";
        pending := true;
        verdict := arrival;
        verdict.good := good;
        verdict_wait := 1;
        arriving := false;
        undefine arrival;
        undefine arrival_beat;
      else
        arrival_beat := arrival_beat + 1;
      end;
    end;

    -- CROSSBAR INGRESS
    for v: vc_t do
      debit[v] := 0;
      restore[v] := 0;
    end;

    if final.valid & final.wait = 0 then
      if station_cancel.valid then
        assert station_cancel.vc = final.vc "cancel names another VC";
        assert accepted_count[final.vc] = 0 | accepted[final.vc][0] != final.seq "accepted flit cancelled";
      else
        pop_accepted(final.vc, final.seq);
        delivered[final.vc] := delivered[final.vc] + 1;
      end;
      undefine final;
      final.valid := false;
    elsif final.valid then
      assert !station_cancel.valid "cancel comes early";
      final.wait := 0;
    else
      assert !station_cancel.valid "cancel names no flit";
    end;
    if station_cancel.valid & CANCEL_RESTORES then
      restore[station_cancel.vc] := 1;
    end;

    if station.valid then
      if station.beat = 0 then
        assert !open_flit.valid "flit starts inside another";
        assert occupancy(station.vc) < XBAR_DEPTH "crossbar receives a flit beyond its room";
        debit[station.vc] := 1;
        open_flit := station;
        open_flit.beat := 1;
      else
        assert open_flit.valid & open_flit.beat = station.beat &
               open_flit.vc = station.vc "beats of two flits interleaved";
        if station.beat = 3 then
          final.valid := true;
          final.vc := station.vc;
          final.seq := open_flit.seq;
          final.wait := 1;
          clear_beat(open_flit);
        else
          open_flit.beat := open_flit.beat + 1;
        end;
      end;
    end;

    for v: vc_t do
      if returns(returned, v) then
        delivered[v] := delivered[v] - 1;
      end;
    end;

    -- CREDIT COUNTERS
    for v: vc_t do
      counter_seen[v] := counter[v];
      counter[v] := counter[v] - debit[v] + restore[v];
      if returns(returned, v) then
        counter[v] := counter[v] + 1;
      end;
    end;

    for i := CREDIT_WINDOW - 2 to 1 by -1 do
      history[i] := history[i - 1];
    end;
    history[0] := launch;

    -- PIPELINE REGISTERS
    station := output;
    station_cancel := output_cancel;
    output := next_output;
    output_cancel := next_cancel;

    if stopped then
      if progress | quiet() then
        stall := 0;
      elsif stall < STALL_LIMIT then
        stall := stall + 1;
      end;
    end;
  end;
end;

-- Stopping between flits loses nothing, because the cycles up to that point
-- can be run with the same inputs before the stop.
rule "inputs stop"
  !stopped &
  !arriving &
  !pending
==>
begin
  stopped := true;
end;

-- PROPERTIES

invariant "credit view within the free credits"
  forall v: vc_t do
    credit_view(v) <= free_credits(v)
  end;

invariant "slots never overfilled"
  forall v: vc_t do
    slots_used(v) <= SLOTS
  end;

invariant "pipeline never stalls with work left"
  stall < STALL_LIMIT;

cover "pipeline drains after the inputs stop"
  stopped & quiet();
