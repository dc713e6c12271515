-- CONSTANTS

const
  LAST: 14;       -- stages S0 to S14
  RECORDS: 3;     -- records in the pipeline at once
  OTHERS: 1;      -- of which records of another client

-- TYPES

type
  Stage: 0..LAST;
  Generation: 0..3;

  -- Only CLIENT has words in the model. A record of OTHER carries
  -- undefined fields, so taking anything from it for CLIENT is an error.
  Client: enum { CLIENT, OTHER };

  -- FLAGS stands for the flags of u_sv2, FILTER for its filtered delay,
  -- SEQUENCE for u_sv3, PHASE for phase, anchor and integrator in u_sv0
  -- and u_sv1
  Field: enum { FLAGS, SEQUENCE, FILTER, PHASE };

  -- STAMP: a Follow_Up, egress report or Delay_Resp that does not complete.
  -- DROPPED: a record that changes nothing but still writes back.
  Kind: enum { DROPPED, STAMP, SYNC, COMPLETION };

  -- Ghost count of restarts, relative to the latest (0), so that two
  -- starts with the same generation stay apart. It stops at 3, which is
  -- older than any record in flight.
  Epoch: 0..3;

  -- A copy of a field is kept only as current or stale within its epoch,
  -- or as the zero that a restart puts in its place, so no value enters the
  -- state. Copies are replaced, never repaired, so this is all the checks
  -- need.
  Copy: record
    stale: boolean;
    zero: boolean;
    generation: Generation;  -- as the pipeline sees it
    origin: Epoch;           -- ghost: epoch of the record that wrote it
  end;

  Entry: record
    valid: boolean;
    client: Client;
    kind: Kind;
    request: boolean;        -- restart request as read and snooped
    restart: boolean;        -- consumes a request at S3
    renewed: boolean;        -- a request was set at its S3 edge
    generation: Generation;  -- from S3
    epoch: Epoch;            -- ghost, from S3
    field: array [Field] of Copy;
  end;

  Pipe: array [Stage] of Entry;

-- STATE

var
  pipe: Pipe;

  -- u_cfg restart request, and the ghost of a request not yet consumed
  request: boolean;
  owed: boolean;

  -- servo, delay and sequence words
  ram: array [Field] of boolean;   -- stale
  ram_generation: boolean;     -- u_sv2 bit 31
  ram_origin: Epoch;           -- ghost, u_sv0 to u_sv2
  sequence_origin: Epoch;      -- ghost, u_sv3

  -- ghost: a field has been updated in this epoch
  touched: array [Epoch] of array [Field] of boolean;

-- STAGES OF EACH FIELD

function UpdateStage(field: Field): Stage;
begin
  switch field
  case FLAGS, SEQUENCE:
    return 3;
  case FILTER:
    return 11;
  else
    return 13;
  endswitch;
end;

function WriteStage(field: Field): Stage;
begin
  if field = SEQUENCE then
    return 4;
  endif;
  return LAST;
end;

function Updates(kind: Kind; field: Field): boolean;
begin
  switch kind
  case DROPPED:
    return false;
  case STAMP:
    return field = FLAGS;
  case SYNC:
    return field != FILTER;
  else
    return field != SEQUENCE;
  endswitch;
end;

function Ours(entry: Entry): boolean;
begin
  return entry.valid & entry.client = CLIENT;
end;

-- port B writes the client's word holding this field in this cycle
function Written(old: Pipe; field: Field): boolean;
begin
  return Ours(old[WriteStage(field)]);
end;

function Count(client: Client): 0..LAST+1;
var count: 0..LAST+1;
begin
  count := 0;
  for stage := 0 to LAST - 1 do
    if pipe[stage].valid & pipe[stage].client = client then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function InFlight(): boolean;
begin
  return exists stage: Stage do Ours(pipe[stage]) endexists;
end;

function InFlightOf(epoch: Epoch): boolean;
begin
  return exists stage: Stage do
    stage > 3 & Ours(pipe[stage]) & pipe[stage].epoch = epoch
  endexists;
end;

-- the record in S4 clears the request through port B at this edge
function Clearing(): boolean;
begin
  return Ours(pipe[4]) & pipe[4].restart & !pipe[4].renewed;
end;

function Bit(value: boolean): Generation;
begin
  if value then
    return 1;
  endif;
  return 0;
end;

procedure Idle(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

-- every other copy of the field is now stale
procedure Age(epoch: Epoch; field: Field; updater: Stage);
begin
  for stage: Stage do
    if stage != updater & Ours(pipe[stage]) &
       !isundefined(pipe[stage].field[field].origin) then
      if pipe[stage].field[field].origin = epoch then
        pipe[stage].field[field].stale := true;
      endif;
    endif;
  endfor;
  if field = SEQUENCE then
    if sequence_origin = epoch then
      ram[field] := true;
    endif;
  elsif ram_origin = epoch then
    ram[field] := true;
  endif;
end;

function Shifted(epoch: Epoch): Epoch;
begin
  if epoch = 3 then
    return 3;
  endif;
  return epoch + 1;
end;

-- a restart moves every ghost epoch one back
procedure Restarted();
begin
  for stage: Stage do
    if Ours(pipe[stage]) then
      if !isundefined(pipe[stage].epoch) then
        pipe[stage].epoch := Shifted(pipe[stage].epoch);
      endif;
      for field: Field do
        if !isundefined(pipe[stage].field[field].origin) then
          pipe[stage].field[field].origin := Shifted(pipe[stage].field[field].origin);
        endif;
      endfor;
    endif;
  endfor;
  ram_origin := Shifted(ram_origin);
  sequence_origin := Shifted(sequence_origin);
  for field: Field do
    for epoch := 3 to 1 by -1 do
      if isundefined(touched[epoch - 1][field]) then
        undefine touched[epoch][field];
      else
        touched[epoch][field] := touched[epoch - 1][field];
      endif;
    endfor;
    touched[0][field] := false;
  endfor;
end;

-- the record uses zero for a zero copy or one of another generation
function Current(copy: Copy; reader: Entry; field: Field): boolean;
begin
  if !copy.zero & copy.generation = reader.generation then
    return copy.origin = reader.epoch & !copy.stale;
  endif;
  return !touched[reader.epoch][field];
end;

function Zero(generation: Generation): Copy;
var copy: Copy;
begin
  undefine copy;
  copy.stale := false;
  copy.zero := true;
  copy.generation := generation;
  return copy;
end;

-- Only the parity of a generation is stored and only equality is compared
-- in flight, so a state whose generations all differ by two from another's
-- behaves the same. The oldest record in flight is kept at 0 or 1.
procedure Normalize();
var oldest: Stage;
begin
  oldest := 0;
  for stage := 4 to LAST do
    if Ours(pipe[stage]) then
      oldest := stage;
    endif;
  endfor;
  if oldest > 0 then
    if pipe[oldest].generation >= 2 then
      for stage := 4 to LAST do
        if Ours(pipe[stage]) then
          pipe[stage].generation := (pipe[stage].generation + 2) % 4;
          for field: Field do
            if !isundefined(pipe[stage].field[field].generation) then
              pipe[stage].field[field].generation := (pipe[stage].field[field].generation + 2) % 4;
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endif;
end;

-- CLOCK EDGE

procedure Clock(input: Entry; write: boolean);
var
  old: Pipe;
  clearing: boolean;
  decided: boolean;
  restart: boolean;
  generation: Generation;
  found: boolean;
  stale: boolean;
  copy: Copy;
  update: Stage;
  aged: array [Field] of boolean;
begin
  old := pipe;
  clearing := Clearing();

  -- Restart decision at S3: the request as snooped, unless the record one
  -- ahead clears it at this edge. The ghost still holds what it held when
  -- the record left S2, since the older records have all decided.
  decided := Ours(old[3]);
  if decided then
    restart := old[3].request & !clearing;
    assert !owed | restart "restart lost";
    assert owed | !restart "restart taken twice";
    if restart then
      owed := false;
      Restarted();
      old := pipe;
    endif;

    -- generation of the nearest older record that writes state
    found := false;
    generation := Bit(ram_generation);
    for stage := 4 to LAST do
      if !found & old[stage].valid & old[stage].client = CLIENT then
        generation := old[stage].generation;
        found := true;
      endif;
    endfor;
    if restart then
      generation := (generation + 1) % 4;
    endif;

    -- the servo words as read predate a restart still in S4 to S13
    stale := restart;
    for stage := 4 to LAST - 1 do
      if Ours(old[stage]) & old[stage].restart then
        stale := true;
      endif;
    endfor;
  endif;

  -- port B of u_cfg: a set by software or the clear, never both
  if write then
    request := true;
    owed := true;
  elsif clearing then
    request := false;
  endif;

  -- shift
  for stage := LAST to 1 by -1 do
    pipe[stage] := old[stage - 1];
  endfor;
  pipe[0] := input;

  if decided then
    pipe[4].restart := restart;
    pipe[4].renewed := write;
    pipe[4].generation := generation;
    pipe[4].epoch := 0;
  endif;

  -- read of u_cfg and the servo words, addressed by S0; a port B write on
  -- the same edge reaches the record through the write-through data
  if Ours(old[0]) then
    pipe[1].request := request;
    for field: Field do
      pipe[1].field[field].stale := ram[field];
      pipe[1].field[field].zero := false;
      if field = SEQUENCE then
        undefine pipe[1].field[field].generation;
        pipe[1].field[field].origin := sequence_origin;
      else
        pipe[1].field[field].generation := Bit(ram_generation);
        pipe[1].field[field].origin := ram_origin;
      endif;
      if Written(old, field) then
        undefine pipe[1].field[field];
      endif;
    endfor;
  endif;

  -- the request takes the port B writes of the two edges after the read
  for stage := 1 to 2 do
    if Ours(old[stage]) then
      if write then
        pipe[stage + 1].request := true;
      elsif clearing then
        pipe[stage + 1].request := false;
      endif;
    endif;
  endfor;

  -- snoop port B from S0 to S(U-1)
  for stage := 0 to LAST - 1 do
    if Ours(old[stage]) then
      for field: Field do
        if stage < UpdateStage(field) & Written(old, field) then
          pipe[stage + 1].field[field] := old[WriteStage(field)].field[field];
        endif;
      endfor;
    endif;
  endfor;

  -- at S3 the servo words as read become the record's own, or zero
  if decided then
    for field: Field do
      if field = FILTER | field = PHASE then
        if stale then
          pipe[4].field[field] := Zero(generation);
        elsif !isundefined(pipe[4].field[field].stale) then
          pipe[4].field[field].generation := generation;
        endif;
      endif;
    endfor;
  endif;

  -- conversion snapshot as the record leaves S6
  if Ours(old[6]) then
    assert Current(pipe[7].field[PHASE], old[6], PHASE)
      "conversion snapshot misses an update written 8 or more cycles earlier";
  endif;

  -- update at S(U) from the nearest older record in S(U+1) to S(V)
  for field: Field do
    aged[field] := false;
    update := UpdateStage(field);
    if Ours(old[update]) then
      copy := old[update].field[field];
      found := false;
      for stage := update + 1 to WriteStage(field) do
        if !found & old[stage].valid & old[stage].client = CLIENT then
          copy := old[stage].field[field];
          found := true;
        endif;
      endfor;
      if update = 3 then
        -- the flags and the sequence word are always current at S3; a
        -- restart zeroes them but keeps the Delay_Req ID
        assert !copy.stale & copy.origin = (restart ? 1 : 0)
          "update does not see exactly the older updates of its client";
      else
        assert Current(copy, pipe[update + 1], field)
          "update does not see exactly the older updates of its client";
      endif;
      pipe[update + 1].field[field].stale := false;
      pipe[update + 1].field[field].zero := false;
      pipe[update + 1].field[field].generation := pipe[update + 1].generation;
      pipe[update + 1].field[field].origin := pipe[update + 1].epoch;
      if Updates(old[update].kind, field) then
        touched[pipe[update + 1].epoch][field] := true;
        aged[field] := true;
      endif;
    endif;
  endfor;

  -- write through port B: u_sv3 from S4, u_sv0 to u_sv2 from S14
  if Ours(old[4]) then
    ram[SEQUENCE] := old[4].field[SEQUENCE].stale;
    sequence_origin := old[4].field[SEQUENCE].origin;
  endif;
  if Ours(old[LAST]) then
    for field: Field do
      if field != SEQUENCE then
        assert old[LAST].field[field].generation = old[LAST].generation
          "write-back of a field of another generation";
        ram[field] := old[LAST].field[field].stale;
      endif;
    endfor;
    ram_generation := old[LAST].generation % 2 = 1;
    ram_origin := old[LAST].epoch;
  endif;

  -- every other copy of an updated field is now stale
  for field: Field do
    if aged[field] then
      update := UpdateStage(field);
      Age(pipe[update + 1].epoch, field, update + 1);
    endif;
  endfor;

  -- idle fields; before S3 a copy's generation is never used
  for stage := 1 to 3 do
    if Ours(pipe[stage]) then
      for field: Field do
        undefine pipe[stage].field[field].generation;
      endfor;
    endif;
  endfor;
  for stage := 4 to LAST do
    if Ours(pipe[stage]) then
      undefine pipe[stage].request;
    endif;
  endfor;
  for stage := 5 to LAST do
    if Ours(pipe[stage]) then
      undefine pipe[stage].field[SEQUENCE];
      undefine pipe[stage].renewed;
    endif;
  endfor;
  if Ours(pipe[LAST]) then
    undefine pipe[LAST].restart;
  endif;
  -- Past an update stage only the updates still to come tell kinds apart.
  if Ours(pipe[4]) & pipe[4].kind = STAMP then
    pipe[4].kind := DROPPED;
  endif;
  if Ours(pipe[12]) & pipe[12].kind = COMPLETION then
    pipe[12].kind := SYNC;
  endif;
  if Ours(pipe[LAST]) then
    undefine pipe[LAST].kind;
  endif;
  for epoch := 1 to 3 do
    if !InFlightOf(epoch) then
      undefine touched[epoch];
    endif;
  endfor;
  Normalize();
end;

-- START

startstate "after the sweep"
  for stage: Stage do
    Idle(pipe[stage]);
  endfor;
  request := false;
  owed := false;
  ram_generation := false;
  ram_origin := 0;
  sequence_origin := 0;
  for field: Field do
    ram[field] := false;
    touched[0][field] := false;
  endfor;
  for epoch := 1 to 3 do
    undefine touched[epoch];
  endfor;
endstartstate;

-- INPUT, ONE EDGE A RULE

-- Software may request a restart at any edge at which the clear does not
-- hold port B. A request while one is owed and no record of the client is
-- in S0 to S3 changes nothing, so it is left out.
function Writable(): boolean;
begin
  return !Clearing() &
         (!owed | exists stage: Stage do stage < 4 & Ours(pipe[stage]) endexists);
end;

ruleset write: boolean do
  rule "no record"
    !write | Writable()
  ==>
  var input: Entry;
  begin
    Idle(input);
    Clock(input, write);
  endrule;

  rule "record of another client"
    Count(CLIENT) + Count(OTHER) < RECORDS & Count(OTHER) < OTHERS &
    (!write | Writable())
  ==>
  var input: Entry;
  begin
    Idle(input);
    input.valid := true;
    input.client := OTHER;
    Clock(input, write);
  endrule;

  ruleset kind: Kind do
    rule "record"
      Count(CLIENT) + Count(OTHER) < RECORDS & (!write | Writable())
    ==>
    var input: Entry;
    begin
      Idle(input);
      input.valid := true;
      input.client := CLIENT;
      input.kind := kind;
      Clock(input, write);
    endrule;
  endruleset;
endruleset;

-- PROPERTIES

-- With no record of the client in flight, its words hold every update and
-- the request bit shows whether a restart is owed.
invariant "servo words hold every update"
  InFlight() |
  forall field: Field do
    !ram[field] & ram_origin = 0 & (field != SEQUENCE | sequence_origin = 0)
  endforall;

invariant "request bit shows an owed restart"
  InFlight() | request = owed;
