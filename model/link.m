-- Replay and link-credit protocol between one transmitter and one receiver.

const
  VC_COUNT: 1;
  SLOTS: 2;                       -- input buffer slots a VC, also the link credits a VC
  SEQ_SPACE: 8;
  WINDOW: 4;                      -- unacknowledged flits at most
  DUPLICATE_WINDOW: 4;            -- numbers E - 4 to E - 1 are duplicates
  TAG_SPACE: 16;
  FORWARD_DEPTH: 2;
  REVERSE_DEPTH: 2;
  COUNT_MAX: 6;

  -- RULE CHOICES
  -- The values below are the specification's rules. Setting any of the first
  -- three to true gives a rule that the model must reject.
  REPLAY_SPENDS: false;           -- every transmission spends a link credit
  NAK_RESTORES: false;            -- a NAK gives back the credits of the flits it names
  SILENT_DUPLICATE: false;        -- a duplicate is dropped without an ACK
  REPLAY_TIMER: true;             -- false leaves NAKs as the only cause of a replay

type
  vc_t: 0..VC_COUNT-1;
  seq_t: 0..SEQ_SPACE-1;
  tag_t: 0..TAG_SPACE-1;
  count_t: 0..COUNT_MAX;
  forward_index_t: 0..FORWARD_DEPTH-1;
  reverse_index_t: 0..REVERSE_DEPTH-1;

  -- The tag is the flit's position in the transmitted stream, two laps of the
  -- sequence space, so that an aliased number cannot pass the data check.
  flit_t: record
    bad: boolean;                 -- CRC fails, only at the receiver
    header: seq_t;                -- number as received
    vc: vc_t;                     -- undefined when bad
    tag: tag_t;                   -- undefined when bad
  end;

  message_t: record
    nak: boolean;
    number: seq_t;
  end;

var
  -- TRANSMITTER
  tx_base: tag_t;                 -- oldest unacknowledged flit
  tx_next: tag_t;                 -- next new flit
  tx_resend: tag_t;               -- next flit to transmit
  tx_vc: array[seq_t] of vc_t;    -- VC of every unacknowledged flit
  tx_credits: array[vc_t] of count_t;

  -- LINKS
  forward: array[forward_index_t] of flit_t;
  forward_count: 0..FORWARD_DEPTH;
  reverse: array[reverse_index_t] of message_t;
  reverse_count: 0..REVERSE_DEPTH;
  returning: array[vc_t] of count_t;

  -- RECEIVER
  rx_expected: seq_t;
  rx_dropping: boolean;
  rx_ack_due: boolean;
  rx_held: array[vc_t] of count_t;
  rx_accepted: tag_t;             -- tag of the next flit to accept, not in hardware

  -- Faults stop for good at some point, after which the link must recover
  -- on its own.
  faults_enabled: boolean;

-- HELPERS

function tag_distance(first: tag_t; last: tag_t): tag_t;
begin
  return (last + TAG_SPACE - first) % TAG_SPACE;
end;

function seq_distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_SPACE - first) % SEQ_SPACE;
end;

function in_flight(v: vc_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for offset := 0 to WINDOW - 1 do
    if offset < tag_distance(rx_accepted, tx_next) then
      if tx_vc[(rx_accepted + offset) % SEQ_SPACE] = v then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure send_message(nak: boolean; number: seq_t);
begin
  reverse[reverse_count].nak := nak;
  reverse[reverse_count].number := number;
  reverse_count := reverse_count + 1;
end;

procedure send_flit(tag: tag_t);
begin
  forward[forward_count].bad := false;
  forward[forward_count].header := tag % SEQ_SPACE;
  forward[forward_count].vc := tx_vc[tag % SEQ_SPACE];
  forward[forward_count].tag := tag;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  for i := 0 to FORWARD_DEPTH - 2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure remove_reverse(position: reverse_index_t);
begin
  for i := 0 to REVERSE_DEPTH - 2 do
    if i >= position then
      reverse[i] := reverse[i + 1];
    end;
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

-- Everything before number is acknowledged.
procedure release_before(number: seq_t);
var
  advance: tag_t;
  resend_offset: tag_t;
begin
  advance := seq_distance(tx_base % SEQ_SPACE, number);
  assert advance <= tag_distance(tx_base, tx_next) "ACK or NAK names a number that was never sent";
  resend_offset := tag_distance(tx_base, tx_resend);
  for offset := 0 to WINDOW - 1 do
    if offset < advance then
      undefine tx_vc[(tx_base + offset) % SEQ_SPACE];
    end;
  end;
  tx_base := (tx_base + advance) % TAG_SPACE;
  if resend_offset < advance then
    tx_resend := tx_base;
  end;
end;

procedure nak_restore();
var
  last: tag_t;
begin
  if REPLAY_SPENDS then
    last := tx_resend;
  else
    last := tx_next;
  end;
  for offset := 0 to WINDOW - 1 do
    if offset < tag_distance(tx_base, last) then
      tx_credits[tx_vc[(tx_base + offset) % SEQ_SPACE]] := tx_credits[tx_vc[(tx_base + offset) % SEQ_SPACE]] + 1;
    end;
  end;
end;

-- RECEIVER VERDICT

procedure judge(flit: flit_t);
var
  behind: seq_t;
begin
  if !flit.bad then
    behind := seq_distance(flit.header, rx_expected);
  end;

  if !flit.bad & flit.header = rx_expected then
    -- A flit numbered E was sent once with a credit, and its copies spend
    -- none, so its slot must still be free.
    assert rx_held[flit.vc] < SLOTS "a flit sent with a link credit found its VC full";
    assert flit.tag = rx_accepted "accepted flit is not the next one sent";
    rx_held[flit.vc] := rx_held[flit.vc] + 1;
    rx_expected := (rx_expected + 1) % SEQ_SPACE;
    rx_accepted := (rx_accepted + 1) % TAG_SPACE;
    rx_dropping := false;
    rx_ack_due := true;

  elsif flit.bad & !rx_dropping then
    send_message(true, rx_expected);
    rx_dropping := true;

  elsif flit.bad & flit.header = rx_expected then
    send_message(true, rx_expected);

  elsif flit.bad then
    -- dropped while dropping

  elsif behind >= 1 & behind <= DUPLICATE_WINDOW then
    if !SILENT_DUPLICATE then
      send_message(false, (rx_expected + SEQ_SPACE - 1) % SEQ_SPACE);
    end;

  elsif !rx_dropping then
    send_message(true, rx_expected);
    rx_dropping := true;

  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  tx_base := 0;
  tx_next := 0;
  tx_resend := 0;
  undefine tx_vc;
  for v: vc_t do
    tx_credits[v] := SLOTS;
    returning[v] := 0;
    rx_held[v] := 0;
  end;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  rx_expected := 0;
  rx_dropping := false;
  rx_ack_due := false;
  rx_accepted := 0;
  faults_enabled := true;
end;

-- TRANSMITTER RULES

ruleset v: vc_t do
  rule "send new flit"
    tx_resend = tx_next &
    tag_distance(tx_base, tx_next) < WINDOW &
    tx_credits[v] > 0 &
    forward_count < FORWARD_DEPTH
  ==>
  begin
    tx_vc[tx_next % SEQ_SPACE] := v;
    tx_credits[v] := tx_credits[v] - 1;
    send_flit(tx_next);
    tx_next := (tx_next + 1) % TAG_SPACE;
    tx_resend := tx_next;
  end;
end;

rule "resend flit"
  tx_resend != tx_next &
  forward_count < FORWARD_DEPTH &
  (!REPLAY_SPENDS | tx_credits[tx_vc[tx_resend % SEQ_SPACE]] > 0)
==>
begin
  if REPLAY_SPENDS then
    tx_credits[tx_vc[tx_resend % SEQ_SPACE]] := tx_credits[tx_vc[tx_resend % SEQ_SPACE]] - 1;
  end;
  send_flit(tx_resend);
  tx_resend := (tx_resend + 1) % TAG_SPACE;
end;

-- The replay timer can expire at any time while flits are unacknowledged and
-- no ACK or NAK is on its way, which covers every timer setting.
rule "replay timer expires"
  REPLAY_TIMER &
  tx_base != tx_next &
  reverse_count = 0
==>
begin
  tx_resend := tx_base;
end;

rule "receive ACK or NAK"
  reverse_count > 0
==>
var
  message: message_t;
begin
  message := reverse[0];
  remove_reverse(0);
  if message.nak then
    release_before(message.number);
    if NAK_RESTORES then
      nak_restore();
    end;
    tx_resend := tx_base;
  else
    release_before((message.number + 1) % SEQ_SPACE);
  end;
end;

ruleset v: vc_t do
  rule "receive link credit"
    returning[v] > 0
  ==>
  begin
    returning[v] := returning[v] - 1;
    tx_credits[v] := tx_credits[v] + 1;
  end;
end;

-- LINK FAULTS

ruleset i: reverse_index_t do
  rule "lose ACK or NAK"
    faults_enabled &
    i < reverse_count
  ==>
  begin
    remove_reverse(i);
  end;
end;

rule "faults stop"
  faults_enabled
==>
begin
  faults_enabled := false;
end;

-- RECEIVER RULES

-- A corrupted flit still arrives, with a bad CRC. Its header can read as any
-- number, and the receiver only asks whether that number is E.
ruleset corrupted: boolean; reads_expected: boolean do
  rule "receive flit"
    forward_count > 0 &
    reverse_count < REVERSE_DEPTH &
    (corrupted | !reads_expected) &
    (faults_enabled | !corrupted)
  ==>
  var
    flit: flit_t;
  begin
    flit := forward[0];
    pop_forward();
    if corrupted then
      flit.bad := true;
      if reads_expected then
        flit.header := rx_expected;
      else
        flit.header := (rx_expected + 1) % SEQ_SPACE;
      end;
      undefine flit.vc;
      undefine flit.tag;
    end;
    judge(flit);
  end;
end;

rule "send coalesced ACK"
  rx_ack_due &
  reverse_count < REVERSE_DEPTH
==>
begin
  send_message(false, (rx_expected + SEQ_SPACE - 1) % SEQ_SPACE);
  rx_ack_due := false;
end;

rule "NAK timer expires"
  rx_dropping &
  reverse_count < REVERSE_DEPTH
==>
begin
  send_message(true, rx_expected);
end;

ruleset v: vc_t do
  rule "free slot"
    rx_held[v] > 0
  ==>
  begin
    rx_held[v] := rx_held[v] - 1;
    returning[v] := returning[v] + 1;
  end;
end;

-- PROPERTIES

invariant "receiver number follows accepted flits"
  rx_expected = rx_accepted % SEQ_SPACE;

invariant "receiver never ahead of transmitter"
  tag_distance(tx_base, rx_accepted) <= tag_distance(tx_base, tx_next);

-- Every link credit of a VC is at the transmitter, on its way back, in a
-- slot, or with a flit that was sent and not yet accepted.
invariant "link credits conserved"
  REPLAY_SPENDS | NAK_RESTORES |
  forall v: vc_t do
    tx_credits[v] + returning[v] + rx_held[v] + in_flight(v) = SLOTS
  end;

-- The same count once the link is quiet, for every accounting rule.
invariant "link credits conserved when quiet"
  tx_base != tx_next | forward_count != 0 |
  forall v: vc_t do
    tx_credits[v] + returning[v] + rx_held[v] = SLOTS
  end;

invariant "resend point inside the window"
  tag_distance(tx_base, tx_resend) <= tag_distance(tx_base, tx_next);

invariant "slots never overfilled"
  forall v: vc_t do
    rx_held[v] <= SLOTS
  end;

-- Second review, case a: a copy of an accepted flit is on the link.
cover "replay of an accepted flit"
  exists i: forward_index_t do
    i < forward_count &
    !forward[i].bad &
    tag_distance(forward[i].tag, rx_accepted) >= 1 &
    tag_distance(forward[i].tag, rx_accepted) <= WINDOW
  end;

-- Second review, case b: a NAK is on its way for a flit already accepted.
cover "NAK behind an accepted resend"
  exists i: reverse_index_t do
    i < reverse_count &
    reverse[i].nak &
    reverse[i].number != rx_expected
  end;

liveness "every sent flit is accepted and acknowledged"
  tx_base = tx_next;

liveness "every link credit comes home"
  forall v: vc_t do
    tx_credits[v] = SLOTS
  end;
