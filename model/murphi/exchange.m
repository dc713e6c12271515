-- CONSTANTS

const
  SEQUENCE_IDS: 3;   -- 16-bit sequence IDs, taken modulo this
  NETWORK_SLOTS: 4;

-- TYPES

type
  SequenceId: 0..SEQUENCE_IDS-1;
  Slot: scalarset(NETWORK_SLOTS);
  Kind: enum { SYNC, FOLLOW_UP, EGRESS, DELAY_RESP };

  Message: record
    used: boolean;
    kind: Kind;
    sequence: SequenceId;
    epoch: boolean;          -- client start that numbered the Delay_Req
  end;

  -- where a stored stamp came from
  Stamp: record
    sync: SequenceId;
    delay_req: SequenceId;
    epoch: boolean;
  end;

  PhasePoint: enum { NO_ANCHOR, AT_T2, AT_T3 };

  -- drop counters that a stamp can reach
  Counter: enum { SEQ_DROPS, DUP_DROPS };

-- STATE

var
  -- master and network
  master_sequence: SequenceId;
  network: array [Slot] of Message;

  -- configuration word
  enable: boolean;
  two_step: boolean;

  -- delay and flag word, sequence word, anchor bit
  f1, f2, f3, f4: boolean;
  sync_sequence: SequenceId;
  delay_req_sequence: SequenceId;
  anchor: boolean;

  -- timestamp words
  t1, t2, t3, t4: Stamp;

  -- ghost
  epoch: boolean;
  phase_point: PhasePoint;   -- the stamp at which the phase holds
  phase_stamp: Stamp;
  result_given: boolean;     -- for the open exchange
  result_now: boolean;

-- NETWORK

procedure Free(slot: Slot);
begin
  network[slot].used := false;
  undefine network[slot].kind;
  undefine network[slot].sequence;
  undefine network[slot].epoch;
end;

-- A message that finds no free slot is lost.
procedure Send(kind: Kind; sequence: SequenceId; message_epoch: boolean);
var sent: boolean;
begin
  sent := false;
  for slot: Slot do
    if !sent & !network[slot].used then
      network[slot].used := true;
      network[slot].kind := kind;
      network[slot].sequence := sequence;
      if kind = EGRESS | kind = DELAY_RESP then
        network[slot].epoch := message_epoch;
      endif;
      sent := true;
    endif;
  endfor;
end;

-- A stamp never outlives its sequence ID, so one still in flight when
-- the ID comes round again is lost.
procedure RetireSync(sequence: SequenceId);
begin
  for slot: Slot do
    if network[slot].used & network[slot].sequence = sequence &
       (network[slot].kind = SYNC | network[slot].kind = FOLLOW_UP) then
      Free(slot);
    endif;
  endfor;
end;

-- A stamp still in flight when its Delay_Req ID comes round again is
-- removed, restart or not, which stands in for the 16-bit wrap.
procedure RetireDelayReq(sequence: SequenceId);
begin
  for slot: Slot do
    if network[slot].used & network[slot].sequence = sequence &
       (network[slot].kind = EGRESS | network[slot].kind = DELAY_RESP) then
      Free(slot);
    endif;
  endfor;
end;

-- CHECKS

function Holds(point: PhasePoint; stamp: Stamp; at: PhasePoint; anchor_stamp: Stamp): boolean;
begin
  return point = at &
         stamp.delay_req = anchor_stamp.delay_req &
         stamp.epoch = anchor_stamp.epoch;
end;

function PhaseAt(at: PhasePoint; anchor_stamp: Stamp): boolean;
begin
  return Holds(phase_point, phase_stamp, at, anchor_stamp);
end;

function OfOpenExchange(message: Message): boolean;
begin
  if !f2 then
    return false;
  endif;
  if message.kind = FOLLOW_UP then
    return message.sequence = t2.sync;
  endif;
  return message.sequence = t2.delay_req & message.epoch = t2.epoch;
end;

-- The conversion uses the phase and anchor bit as the record read them,
-- before its own update.
procedure Complete(converted_at_t3: boolean; point: PhasePoint; stamp: Stamp);
begin
  if f1 & f2 & f3 & f4 then
    assert t1.sync = t2.sync & t2.sync = sync_sequence
      "result from t1 and t2 of different Syncs";
    assert t3.delay_req = t2.delay_req & t4.delay_req = t2.delay_req &
           t3.epoch = t2.epoch & t4.epoch = t2.epoch & t2.epoch = epoch
      "result from t3 or t4 of another Delay_Req";
    assert !result_given "second result for one exchange";
    if converted_at_t3 then
      assert Holds(point, stamp, AT_T3, t3) "conversion anchored at t3 but the phase is elsewhere";
    else
      assert Holds(point, stamp, AT_T2, t2) "conversion anchored at t2 but the phase is elsewhere";
    endif;
    result_given := true;
    result_now := true;
  endif;
end;

-- CLIENT

procedure Drop(message: Message; counter: Counter);
begin
  if counter = DUP_DROPS then
    assert OfOpenExchange(message) "duplicate drop of a stamp of another exchange";
  else
    assert !OfOpenExchange(message) "sequence drop of a stamp of the open exchange";
  endif;
end;

procedure Accept(message: Message);
begin
  assert OfOpenExchange(message) "stamp of another exchange accepted";
end;

procedure ReceiveSync(sequence: SequenceId);
begin
  -- close the previous exchange
  if f2 & f3 then
    assert anchor & PhaseAt(AT_T3, t3) "phase advance does not start at the anchor";
  elsif f2 then
    -- missed interval, counted
    assert !anchor & PhaseAt(AT_T2, t2) "missed interval with the phase elsewhere";
  else
    assert phase_point = NO_ANCHOR "interval lost without a count";
  endif;

  -- open the new one
  delay_req_sequence := (delay_req_sequence + 1) % SEQUENCE_IDS;
  sync_sequence := sequence;
  t2.sync := sequence;
  t2.delay_req := delay_req_sequence;
  t2.epoch := epoch;
  if two_step then
    f1 := false;
    undefine t1;
  else
    t1.sync := sequence;
    f1 := true;
  endif;
  f2 := true;
  f3 := false;
  f4 := false;
  undefine t3;
  undefine t4;
  anchor := false;
  phase_point := AT_T2;
  phase_stamp := t2;
  result_given := false;

  -- Delay_Req descriptor, then its egress report and the master's answer
  RetireDelayReq(delay_req_sequence);
  Send(EGRESS, delay_req_sequence, epoch);
  Send(DELAY_RESP, delay_req_sequence, epoch);
end;

procedure Receive(message: Message);
var
  converted_at_t3: boolean;
  point: PhasePoint;
  stamp: Stamp;
begin
  -- disabled client: dropped and counted, nothing changes
  if !enable then
    return;
  endif;

  converted_at_t3 := anchor;
  point := phase_point;
  stamp := phase_stamp;

  switch message.kind
  case SYNC:
    ReceiveSync(message.sequence);

  -- A stamp whose ID does not match is a sequence drop, whatever its flag.
  case FOLLOW_UP:
    if !f2 | message.sequence != sync_sequence then
      Drop(message, SEQ_DROPS);
    elsif f1 then
      Drop(message, DUP_DROPS);
    elsif !f1 then
      Accept(message);
      t1.sync := message.sequence;
      f1 := true;
      Complete(converted_at_t3, point, stamp);
    else
      error "unexpected Follow_Up";
    endif;

  case EGRESS:
    if !f2 | message.sequence != delay_req_sequence then
      Drop(message, SEQ_DROPS);
    elsif f3 then
      Drop(message, DUP_DROPS);
    elsif !f3 then
      Accept(message);
      assert !anchor & PhaseAt(AT_T2, t2) "phase advance does not start at the anchor";
      t3.delay_req := message.sequence;
      t3.epoch := message.epoch;
      f3 := true;
      anchor := true;
      phase_point := AT_T3;
      phase_stamp := t3;
      Complete(converted_at_t3, point, stamp);
    else
      error "unexpected egress report";
    endif;

  case DELAY_RESP:
    if !f2 | message.sequence != delay_req_sequence then
      Drop(message, SEQ_DROPS);
    elsif f4 then
      Drop(message, DUP_DROPS);
    elsif !f4 then
      Accept(message);
      t4.delay_req := message.sequence;
      t4.epoch := message.epoch;
      f4 := true;
      Complete(converted_at_t3, point, stamp);
    else
      error "unexpected Delay_Resp";
    endif;
  endswitch;
end;

-- START

ruleset step: boolean do
  startstate "after the sweep"
    master_sequence := 0;
    for slot: Slot do
      Free(slot);
    endfor;
    enable := false;
    two_step := step;
    f1 := false;
    f2 := false;
    f3 := false;
    f4 := false;
    sync_sequence := 0;
    delay_req_sequence := 0;
    anchor := false;
    undefine t1;
    undefine t2;
    undefine t3;
    undefine t4;
    epoch := false;
    phase_point := NO_ANCHOR;
    undefine phase_stamp;
    result_given := false;
    result_now := false;
  endstartstate;
endruleset;

-- MASTER

rule "master sends a Sync"
  true
==>
begin
  result_now := false;
  master_sequence := (master_sequence + 1) % SEQUENCE_IDS;
  RetireSync(master_sequence);
  Send(SYNC, master_sequence, false);
  if two_step then
    Send(FOLLOW_UP, master_sequence, false);
  endif;
endrule;

-- DELIVERY, LOSS AND DUPLICATION

ruleset slot: Slot do
  rule "deliver"
    network[slot].used
  ==>
  var message: Message;
  begin
    result_now := false;
    message := network[slot];
    Free(slot);
    Receive(message);
  endrule;

  rule "lose"
    network[slot].used
  ==>
  begin
    result_now := false;
    Free(slot);
  endrule;

  rule "duplicate"
    network[slot].used & exists other: Slot do !network[other].used endexists
  ==>
  var copied: boolean;
  begin
    result_now := false;
    copied := false;
    for other: Slot do
      if !copied & !network[other].used then
        network[other] := network[slot];
        copied := true;
      endif;
    endfor;
  endrule;
endruleset;

-- CLIENT TABLE

rule "disable"
  enable
==>
begin
  result_now := false;
  enable := false;
endrule;

rule "enable"
  !enable
==>
begin
  result_now := false;
  enable := true;
endrule;

-- A restart gives the next record zero state but keeps the Delay_Req
-- sequence ID, and stamps from before it may still be in flight.
rule "restart"
  true
==>
begin
  result_now := false;
  enable := true;
  epoch := !epoch;
  f1 := false;
  f2 := false;
  f3 := false;
  f4 := false;
  sync_sequence := 0;
  anchor := false;
  undefine t1;
  undefine t2;
  undefine t3;
  undefine t4;
  phase_point := NO_ANCHOR;
  undefine phase_stamp;
endrule;

-- PROPERTIES

invariant "flags hold stamps"
  (f1 -> !isundefined(t1.sync)) &
  (f2 -> !isundefined(t2.delay_req)) &
  (f3 -> !isundefined(t3.delay_req)) &
  (f4 -> !isundefined(t4.delay_req));

invariant "anchor bit follows the phase"
  (anchor -> phase_point = AT_T3) & (f2 & !anchor -> phase_point = AT_T2);

liveness "an exchange can still complete"
  result_now;
