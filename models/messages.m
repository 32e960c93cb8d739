-- two cores, two lines that share one set of one way, and the filter applied
-- atomically to each message; grants and snoops are unordered

const
  NUM_CORES: 2;
  NUM_LINES: 2;
  NUM_ENTRIES: 1;
  NUM_VALUES: 2;

  -- fault switches, true in the design
  HOLD_GRANTS: true;
  HOLD_SNOOPS: true;
  RETRY_PENDING: true;

type
  Core: scalarset(NUM_CORES);
  Line: scalarset(NUM_LINES);
  Entry: 0..NUM_ENTRIES-1;
  Value: 0..NUM_VALUES-1;
  Confidence: 0..3;
  Count: 0..NUM_CORES;

  CacheState: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  DirState: enum { DIR_INVALID, DIR_SHARED, DIR_SHARED_AFTER_WRITE, DIR_EXCLUSIVE,
                   DIR_MODIFIED, DIR_MIGRATORY_EXCLUSIVE };
  Opcode: enum { READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, EVICT, WRITE_BACK };
  GrantCode: enum { GNT_SHARED, GNT_EXCLUSIVE, GNT_EXCLUSIVE_MIGRATORY, GNT_ACK, GNT_RETRY };
  SnoopOpcode: enum { SNP_SHARED, SNP_INVALID, SNP_BACK_INV };
  ResponseCode: enum { RSP_NO_COPY, RSP_CLEAN, RSP_DIRTY };
  Phase: enum { IDLE, SENT, RETRIED };

  Way: record
    state: DirState;
    line: Line;
    sharer: array [Core] of boolean;
    last_accessor: Core;
    confidence: Confidence;
    migratory: boolean;
  end;

  VictimEntry: record
    valid: boolean;
    line: Line;
    due: Count;
    held: boolean;
    held_core: Core;
    held_code: GrantCode;
    held_data: boolean;
    tracked: boolean;
    tracked_line: Line;
    tracked_dirty: boolean;
  end;

  Request: record
    phase: Phase;
    opcode: Opcode;
    in_flight: boolean;
  end;

  Grant: record
    valid: boolean;
    code: GrantCode;
    has_data: boolean;
    data: Value;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    opcode: SnoopOpcode;
  end;

  Response: record
    valid: boolean;
    code: ResponseCode;
  end;

var
  way: Way;
  victim: array [Entry] of VictimEntry;
  memory: array [Line] of Value;
  latest: array [Line] of Value;
  cache: array [Core] of array [Line] of CacheState;
  data: array [Core] of array [Line] of Value;
  request: array [Core] of array [Line] of Request;
  grant: array [Core] of array [Line] of Grant;
  snoop: array [Entry] of array [Core] of Snoop;
  response: array [Entry] of array [Core] of Response;
  threshold: Confidence;

-- directory queries

function pending(l: Line): boolean;
begin
  for e: Entry do
    if victim[e].valid & victim[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function holders(): Count;
var n: Count;
begin
  n := 0;
  for c: Core do
    if way.sharer[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_way();
begin
  way.state := DIR_INVALID;
  undefine way.line;
  for c: Core do
    way.sharer[c] := false;
  end;
  undefine way.last_accessor;
  undefine way.confidence;
  undefine way.migratory;
end;

procedure free_entry(e: Entry);
begin
  undefine victim[e];
  victim[e].valid := false;
end;

procedure send_grant(c: Core; l: Line; code: GrantCode; with_data: boolean);
begin
  assert !grant[c][l].valid "two grants for one request";
  grant[c][l].valid := true;
  grant[c][l].code := code;
  grant[c][l].has_data := with_data;
  if with_data then
    grant[c][l].data := memory[l];
  else
    undefine grant[c][l].data;
  end;
end;

procedure send_snoop(e: Entry; c: Core; l: Line; opcode: SnoopOpcode);
begin
  assert !snoop[e][c].valid & !response[e][c].valid "snoop slot in use";
  snoop[e][c].valid := true;
  snoop[e][c].line := l;
  snoop[e][c].opcode := opcode;
end;

-- directory rules for a request from core c on line l

procedure lookup(c: Core; l: Line; requested: Opcode; predict: boolean);
var
  opcode: Opcode;
  hit: boolean;
  others: Count;
  owner: Core;
  e: Entry;
  free: boolean;
  snoops: boolean;
  snoop_opcode: SnoopOpcode;
  code: GrantCode;
  tracked: boolean;
begin
  opcode := requested;
  hit := way.state != DIR_INVALID & way.line = l;

  -- pending line
  if RETRY_PENDING & pending(l) then
    send_grant(c, l, GNT_RETRY, false);
    return;
  end;

  -- evict and write-back never snoop
  if opcode = EVICT | opcode = WRITE_BACK then
    if hit & way.sharer[c] then
      way.sharer[c] := false;
      if holders() = 0 then
        clear_way();
      end;
    end;
    send_grant(c, l, GNT_ACK, false);
    return;
  end;

  if opcode = CLEAN_UNIQUE & !(hit & way.sharer[c]) then
    opcode := READ_UNIQUE;
  end;

  free := false;
  e := 0;
  for i: Entry do
    if !victim[i].valid & !free then
      free := true;
      e := i;
    end;
  end;

  -- miss, with a back-invalidation of the victim
  if !hit then
    if way.state != DIR_INVALID then
      if !free then
        send_grant(c, l, GNT_RETRY, false);
        return;
      end;
      victim[e].valid := true;
      victim[e].line := way.line;
      victim[e].due := holders();
      victim[e].held := false;
      undefine victim[e].held_core;
      undefine victim[e].held_code;
      undefine victim[e].held_data;
      victim[e].tracked := false;
      undefine victim[e].tracked_line;
      victim[e].tracked_dirty := false;
      for t: Core do
        if way.sharer[t] then
          send_snoop(e, t, way.line, SNP_BACK_INV);
        end;
      end;
    end;
    clear_way();
    if opcode = READ_SHARED then
      way.state := DIR_EXCLUSIVE;
    else
      way.state := DIR_MODIFIED;
    end;
    way.line := l;
    way.sharer[c] := true;
    way.last_accessor := c;
    way.confidence := 0;
    way.migratory := false;
    send_grant(c, l, GNT_EXCLUSIVE, true);
    return;
  end;

  -- hit
  others := holders();
  if way.sharer[c] then
    others := others - 1;
  end;
  owner := c;
  for t: Core do
    if t != c & way.sharer[t] then
      owner := t;
    end;
  end;

  snoops := false;
  code := GNT_EXCLUSIVE;
  snoop_opcode := SNP_INVALID;
  tracked := false;

  if opcode = CLEAN_UNIQUE then
    if way.state = DIR_SHARED_AFTER_WRITE & way.last_accessor = c then
      if way.confidence < 3 then
        way.confidence := way.confidence + 1;
      end;
      if threshold != 0 & way.confidence >= threshold then
        way.migratory := true;
      end;
    end;
  end;

  if others = 0 then
    if opcode = READ_SHARED then
      way.state := DIR_EXCLUSIVE;
    else
      way.state := DIR_MODIFIED;
    end;
    code := GNT_EXCLUSIVE;
  elsif opcode = READ_SHARED then
    if way.state = DIR_SHARED | way.state = DIR_SHARED_AFTER_WRITE then
      code := GNT_SHARED;
    elsif way.state = DIR_EXCLUSIVE then
      snoops := true;
      snoop_opcode := SNP_SHARED;
      code := GNT_SHARED;
    elsif way.migratory & predict then
      snoops := true;
      snoop_opcode := SNP_INVALID;
      code := GNT_EXCLUSIVE_MIGRATORY;
    else
      snoops := true;
      snoop_opcode := SNP_SHARED;
      code := GNT_SHARED;
    end;
  else
    snoops := true;
    snoop_opcode := SNP_INVALID;
    code := GNT_EXCLUSIVE;
  end;

  if snoops then
    if !free then
      send_grant(c, l, GNT_RETRY, false);
      return;
    end;
    tracked := way.state = DIR_MIGRATORY_EXCLUSIVE;
    victim[e].valid := true;
    victim[e].line := l;
    victim[e].due := others;
    victim[e].tracked := tracked;
    victim[e].tracked_dirty := false;
    if tracked then
      victim[e].tracked_line := l;
    else
      undefine victim[e].tracked_line;
    end;
    for t: Core do
      if t != c & way.sharer[t] then
        send_snoop(e, t, l, snoop_opcode);
      end;
    end;
    if HOLD_GRANTS then
      victim[e].held := true;
      victim[e].held_core := c;
      victim[e].held_code := code;
      victim[e].held_data := opcode != CLEAN_UNIQUE;
    else
      victim[e].held := false;
      undefine victim[e].held_core;
      undefine victim[e].held_code;
      undefine victim[e].held_data;
    end;

    -- new directory state
    if code = GNT_SHARED then
      if way.state = DIR_EXCLUSIVE then
        way.state := DIR_SHARED;
      elsif way.state = DIR_MODIFIED | way.state = DIR_MIGRATORY_EXCLUSIVE then
        way.state := DIR_SHARED_AFTER_WRITE;
      end;
      way.sharer[c] := true;
    else
      if code = GNT_EXCLUSIVE_MIGRATORY then
        way.state := DIR_MIGRATORY_EXCLUSIVE;
      else
        way.state := DIR_MODIFIED;
      end;
      for t: Core do
        way.sharer[t] := t = c;
      end;
    end;
  else
    way.sharer[c] := true;
  end;
  way.last_accessor := c;

  if !snoops | !HOLD_GRANTS then
    send_grant(c, l, code, opcode != CLEAN_UNIQUE);
  end;
end;

-- last response of an entry

procedure complete(e: Entry);
var l: Line;
begin
  l := victim[e].line;
  if victim[e].held then
    send_grant(victim[e].held_core, l, victim[e].held_code, victim[e].held_data);
  end;

  -- promotion or demotion, only if the way still holds the line
  if victim[e].tracked & way.state != DIR_INVALID & way.line = victim[e].tracked_line then
    if victim[e].tracked_dirty then
      if way.confidence < 3 then
        way.confidence := way.confidence + 1;
      end;
      if threshold != 0 & way.confidence >= threshold then
        way.migratory := true;
      end;
    else
      if way.confidence > 0 then
        way.confidence := way.confidence - 1;
      end;
      if way.confidence < threshold then
        way.migratory := false;
      end;
    end;
  end;
  free_entry(e);
end;

startstate "reset"
begin
  clear_way();
  for e: Entry do
    free_entry(e);
    for c: Core do
      undefine snoop[e][c];
      snoop[e][c].valid := false;
      undefine response[e][c];
      response[e][c].valid := false;
    end;
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
    for c: Core do
      cache[c][l] := CACHE_I;
      undefine data[c][l];
      undefine request[c][l];
      request[c][l].phase := IDLE;
      undefine grant[c][l];
      grant[c][l].valid := false;
    end;
  end;
  threshold := 1;
end;

-- core side

ruleset c: Core; l: Line do

  rule "read shared"
    request[c][l].phase != SENT & cache[c][l] = CACHE_I
  ==>
  begin
    request[c][l].phase := SENT;
    request[c][l].opcode := READ_SHARED;
    request[c][l].in_flight := true;
  end;

  rule "read unique"
    request[c][l].phase != SENT & cache[c][l] = CACHE_I
  ==>
  begin
    request[c][l].phase := SENT;
    request[c][l].opcode := READ_UNIQUE;
    request[c][l].in_flight := true;
  end;

  rule "clean unique"
    request[c][l].phase != SENT & cache[c][l] = CACHE_S
  ==>
  begin
    request[c][l].phase := SENT;
    request[c][l].opcode := CLEAN_UNIQUE;
    request[c][l].in_flight := true;
  end;

  rule "evict"
    request[c][l].phase != SENT & (cache[c][l] = CACHE_S | cache[c][l] = CACHE_E)
  ==>
  begin
    cache[c][l] := CACHE_I;
    undefine data[c][l];
    request[c][l].phase := SENT;
    request[c][l].opcode := EVICT;
    request[c][l].in_flight := true;
  end;

  rule "write back"
    request[c][l].phase != SENT & cache[c][l] = CACHE_M
  ==>
  begin
    memory[l] := data[c][l];
    cache[c][l] := CACHE_I;
    undefine data[c][l];
    request[c][l].phase := SENT;
    request[c][l].opcode := WRITE_BACK;
    request[c][l].in_flight := true;
  end;

  rule "resend after retry"
    request[c][l].phase = RETRIED
  ==>
  begin
    request[c][l].phase := SENT;
    request[c][l].in_flight := true;
  end;

  rule "store"
    cache[c][l] = CACHE_E | cache[c][l] = CACHE_M
  ==>
  begin
    latest[l] := (latest[l] + 1) % NUM_VALUES;
    data[c][l] := latest[l];
    cache[c][l] := CACHE_M;
  end;

  rule "grant arrives"
    grant[c][l].valid
  ==>
  var code: GrantCode; opcode: Opcode;
  begin
    code := grant[c][l].code;
    opcode := request[c][l].opcode;
    assert request[c][l].phase = SENT & !request[c][l].in_flight "grant without a request";
    if code = GNT_RETRY then
      if opcode = EVICT | opcode = WRITE_BACK then
        request[c][l].phase := RETRIED;
      else
        undefine request[c][l];
        request[c][l].phase := IDLE;
      end;
    else
      switch opcode
      case READ_SHARED:
        assert code = GNT_SHARED | code = GNT_EXCLUSIVE | code = GNT_EXCLUSIVE_MIGRATORY
          "unexpected grant to ReadShared";
        assert cache[c][l] = CACHE_I "ReadShared granted to a holder";
        if code = GNT_SHARED then
          cache[c][l] := CACHE_S;
        else
          cache[c][l] := CACHE_E;
        end;
      case READ_UNIQUE:
        assert code = GNT_EXCLUSIVE "unexpected grant to ReadUnique";
        cache[c][l] := CACHE_E;
      case CLEAN_UNIQUE:
        assert code = GNT_EXCLUSIVE "unexpected grant to CleanUnique";
        assert grant[c][l].has_data | cache[c][l] = CACHE_S "upgrade granted to a core without a copy";
        cache[c][l] := CACHE_E;
      case EVICT, WRITE_BACK:
        assert code = GNT_ACK "unexpected grant to Evict or WriteBack";
      end;
      if grant[c][l].has_data then
        assert grant[c][l].data = latest[l] "reader sees a stale value";
        data[c][l] := grant[c][l].data;
      end;
      undefine request[c][l];
      request[c][l].phase := IDLE;
    end;
    undefine grant[c][l];
    grant[c][l].valid := false;
  end;

  -- predict is CTRL.MIG_EN and the core's MIG_MASK bit in the bundle of this decision, drawn
  -- afresh for every ReadShared, so every order of configuration writes against requests is covered
  ruleset predict: boolean do
    rule "request reaches the filter"
      request[c][l].phase = SENT & request[c][l].in_flight
      & (predict | request[c][l].opcode = READ_SHARED)
    ==>
    begin
      request[c][l].in_flight := false;
      lookup(c, l, request[c][l].opcode, predict);
    end;
  end;

end;

-- snoops, held while the core waits for a grant on the line

ruleset e: Entry; c: Core do

  rule "snoop arrives"
    snoop[e][c].valid
    & !(HOLD_SNOOPS & request[c][snoop[e][c].line].phase = SENT)
  ==>
  var l: Line; code: ResponseCode;
  begin
    l := snoop[e][c].line;
    code := RSP_NO_COPY;
    if cache[c][l] = CACHE_M then
      memory[l] := data[c][l];
      code := RSP_DIRTY;
    elsif cache[c][l] != CACHE_I then
      code := RSP_CLEAN;
    end;
    if snoop[e][c].opcode = SNP_SHARED & cache[c][l] != CACHE_I then
      cache[c][l] := CACHE_S;
    else
      cache[c][l] := CACHE_I;
      undefine data[c][l];
    end;
    undefine snoop[e][c];
    snoop[e][c].valid := false;
    response[e][c].valid := true;
    response[e][c].code := code;
  end;

  rule "response reaches the filter"
    response[e][c].valid
  ==>
  begin
    assert victim[e].valid & victim[e].due > 0 "response to an entry that is not live";
    if response[e][c].code = RSP_DIRTY then
      victim[e].tracked_dirty := true;
    end;
    victim[e].due := victim[e].due - 1;
    undefine response[e][c];
    response[e][c].valid := false;
    if victim[e].due = 0 then
      complete(e);
    end;
  end;

end;

-- ownership and data

invariant "single writer"
  forall l: Line do
    forall c: Core do
      (cache[c][l] = CACHE_E | cache[c][l] = CACHE_M) ->
        forall d: Core do d = c | cache[d][l] = CACHE_I end
    end
  end;

invariant "every copy holds the last written value"
  forall l: Line do
    forall c: Core do
      cache[c][l] != CACHE_I -> data[c][l] = latest[l]
    end
  end;

invariant "a clean line matches memory"
  forall l: Line do
    (forall c: Core do cache[c][l] != CACHE_M end) -> memory[l] = latest[l]
  end;

-- progress

liveness "every request can complete"
  forall c: Core do
    forall l: Line do
      request[c][l].phase = IDLE
    end
  end
  & forall e: Entry do !victim[e].valid end;
