-- SIZES
const
  SEQUENCES: 4;                 -- modulus of the sequence number
  WINDOW: 2;                    -- sequence numbers that can be in flight at once
  SESSIONS: 8;                  -- more than the messages and registers can hold
  RESETS: 1;                    -- control-domain resets or reboots after power-up
  DUPLICATES: 2;                -- copies the network makes in a run
  CORE_UPDATES: 1;
  REQUEST_SLOTS: 3;
  RESPONSE_SLOTS: 2;

type
  Sequence: 0..SEQUENCES-1;
  Session: 0..SESSIONS-1;
  Operation: enum { READ, WRITE, SYNC };
  Status: enum { OK, BAD_SESSION };

  -- session is carried by reads and writes only
  Request: record
    operation: Operation;
    sequence: Sequence;
    session: Session;
  end;

  -- OK carries the operation, and the session for a sync or the data
  -- otherwise. BAD_SESSION carries only the sequence number.
  Response: record
    status: Status;
    operation: Operation;
    sequence: Sequence;
    data: Sequence;
    session: Session;
  end;

  RequestSlot: scalarset(REQUEST_SLOTS);
  ResponseSlot: scalarset(RESPONSE_SLOTS);

var
  -- host
  host_sequence: Sequence;
  host_operation: Operation;
  host_session: Session;                -- defined once a sync has answered

  -- board
  session: Session;                     -- defined from a sync to the next reset
  last: Sequence;                       -- defined from a sync to the next reset
  stored: Response;                     -- defined from a sync to the next reset
  register: Sequence;                   -- last write, or a count the core advances
  clock: Session;                       -- station time, the session the next sync draws

  -- network, an empty slot is undefined
  requests: array [RequestSlot] of Request;
  responses: array [ResponseSlot] of Response;

  -- ghosts
  applied: array [Sequence] of 0..2;    -- writes applied, per sequence number in the window
  executed: boolean;                    -- the host's request has run
  executed_data: Sequence;              -- defined once a read or write has run

  duplicates: 0..DUPLICATES;
  resets: 0..RESETS;
  core_updates: 0..CORE_UPDATES;

-- SERIAL-NUMBER ORDER
function Newer(a: Sequence; b: Sequence): boolean;
begin
  return (a + SEQUENCES - b) % SEQUENCES != 0 &
         2 * ((a + SEQUENCES - b) % SEQUENCES) < SEQUENCES;
end;

function Age(s: Sequence): Sequence;
begin
  return (host_sequence + SEQUENCES - s) % SEQUENCES;
end;

function ExecutesSync(q: Request): boolean;
begin
  if q.operation != SYNC then
    return false;
  end;
  if isundefined(last) then
    return true;
  end;
  return q.sequence != last | stored.operation != SYNC;
end;

procedure Respond(r: Response);
begin
  for j: ResponseSlot do
    if isundefined(responses[j].status) then
      responses[j] := r;
      return;
    end;
  end;
  -- a full network drops the response
end;

-- BOARD EXECUTES A REQUEST
-- A sync may execute more than once, since a copy that arrives after a reset
-- or after a newer request executes again. It ends the host's session and
-- applies nothing.
procedure Execute(q: Request; fresh: Session);
var
  r: Response;
  current: boolean;
begin
  current := q.sequence = host_sequence & q.operation = host_operation;
  assert current | q.operation = SYNC
    "board executed a read or write the host has finished with";
  if q.operation = WRITE then
    applied[q.sequence] := applied[q.sequence] + 1;
    assert applied[q.sequence] = 1 "write applied twice";
    register := q.sequence;
  end;

  undefine r;
  r.status := OK;
  r.operation := q.operation;
  r.sequence := q.sequence;
  if q.operation = SYNC then
    session := fresh;
    r.session := fresh;
  else
    r.data := register;
  end;
  last := q.sequence;
  stored := r;

  if current then
    assert !executed | q.operation = SYNC "request executed twice";
    executed := true;
    if q.operation != SYNC then
      executed_data := r.data;
    end;
  end;
  Respond(r);
end;

procedure Refuse(q: Request);
var
  r: Response;
begin
  undefine r;
  r.status := BAD_SESSION;
  r.sequence := q.sequence;
  Respond(r);
end;

-- HOST MOVES TO ITS NEXT REQUEST
-- Messages older than the window leave the network. This is the bound on
-- packet lifetime that the serial-number rule relies on.
procedure Advance(operation: Operation);
begin
  host_sequence := (host_sequence + 1) % SEQUENCES;
  host_operation := operation;
  executed := false;
  undefine executed_data;
  for s: Sequence do
    if Age(s) = 0 then
      applied[s] := 0;
    elsif Age(s) >= WINDOW then
      undefine applied[s];
    end;
  end;
  for i: RequestSlot do
    if !isundefined(requests[i].sequence) then
      if Age(requests[i].sequence) >= WINDOW then
        undefine requests[i];
      end;
    end;
  end;
  for j: ResponseSlot do
    if !isundefined(responses[j].sequence) then
      if Age(responses[j].sequence) >= WINDOW then
        undefine responses[j];
      end;
    end;
  end;
end;

-- HOST
rule "host sends its request"
  exists i: RequestSlot do isundefined(requests[i].sequence) end
==>
var
  q: Request;
begin
  undefine q;
  q.operation := host_operation;
  q.sequence := host_sequence;
  if host_operation != SYNC then
    q.session := host_session;
  end;
  for i: RequestSlot do
    if isundefined(requests[i].sequence) then
      requests[i] := q;
      return;
    end;
  end;
end;

-- the host's next request after OK is a read or a write
ruleset j: ResponseSlot; next: Operation do
  rule "host receives a response"
    !isundefined(responses[j].sequence) & next != SYNC &
    (next = READ | (responses[j].status = OK & responses[j].sequence = host_sequence))
  ==>
  var
    r: Response;
  begin
    r := responses[j];
    undefine responses[j];
    if r.sequence = host_sequence then
      switch r.status
      case OK:
        assert r.operation = host_operation "response to another operation";
        assert executed "host accepted a response that no execution produced";
        if r.operation != SYNC then
          assert r.data = executed_data "response data differs from its execution";
        end;
        if r.operation = SYNC then
          host_session := r.session;
        end;
        Advance(next);
      case BAD_SESSION:
        -- the outcome of the refused request's earlier copies is unknown
        Advance(SYNC);
      end;
    end;
  end;
end;

-- BOARD
ruleset i: RequestSlot do
  rule "board receives a request"
    !isundefined(requests[i].sequence)
  ==>
  var
    q: Request;
    fresh: Session;
  begin
    q := requests[i];
    undefine requests[i];
    undefine fresh;
    if ExecutesSync(q) then
      -- A sync draws the station time, and no two draws take the same tick.
      fresh := clock;
      clock := (clock + 1) % SESSIONS;
      Execute(q, fresh);
    elsif q.operation = SYNC then
      Respond(stored);
    elsif isundefined(session) then
      Refuse(q);
    elsif q.session != session then
      Refuse(q);
    elsif q.sequence = last then
      Respond(stored);
    elsif Newer(q.sequence, last) then
      Execute(q, fresh);
    end;
  end;
end;

-- A reboot clears the same state as a control-domain reset, and the station
-- time runs on through both.
rule "control-domain reset or reboot"
  resets > 0
==>
begin
  resets := resets - 1;
  undefine session;
  undefine last;
  undefine stored;
end;

-- The core side can change the register between two requests, as it does a
-- status counter, so a read replayed from the register would differ.
rule "core updates the register"
  core_updates > 0
==>
begin
  core_updates := core_updates - 1;
  register := (register + 1) % SEQUENCES;
end;

-- NETWORK
ruleset i: RequestSlot do
  rule "lose a request"
    !isundefined(requests[i].sequence)
  ==>
  begin
    undefine requests[i];
  end;

  rule "duplicate a request"
    !isundefined(requests[i].sequence) & duplicates > 0 &
    exists n: RequestSlot do isundefined(requests[n].sequence) end
  ==>
  begin
    duplicates := duplicates - 1;
    for n: RequestSlot do
      if isundefined(requests[n].sequence) then
        requests[n] := requests[i];
        return;
      end;
    end;
  end;
end;

ruleset j: ResponseSlot do
  rule "lose a response"
    !isundefined(responses[j].sequence)
  ==>
  begin
    undefine responses[j];
  end;

  rule "duplicate a response"
    !isundefined(responses[j].sequence) & duplicates > 0 &
    exists n: ResponseSlot do isundefined(responses[n].sequence) end
  ==>
  begin
    duplicates := duplicates - 1;
    for n: ResponseSlot do
      if isundefined(responses[n].sequence) then
        responses[n] := responses[j];
        return;
      end;
    end;
  end;
end;

-- POWER-UP
startstate
begin
  host_sequence := 0;
  host_operation := SYNC;
  undefine host_session;
  undefine session;
  undefine last;
  undefine stored;
  register := 0;
  clock := 0;
  undefine requests;
  undefine responses;
  undefine applied;
  applied[0] := 0;
  executed := false;
  undefine executed_data;
  duplicates := DUPLICATES;
  resets := RESETS;
  core_updates := CORE_UPDATES;
end;

-- PROPERTIES
liveness "host keeps advancing" host_sequence = 0;
liveness "a read or write is executed" host_operation != SYNC & executed;

cover "old request arrives after a newer one"
  !isundefined(last) & exists i: RequestSlot do
    !isundefined(requests[i].sequence) & requests[i].operation != SYNC &
    requests[i].sequence != last & !Newer(requests[i].sequence, last)
  end;
cover "request of an ended session arrives"
  !isundefined(session) & exists i: RequestSlot do
    !isundefined(requests[i].sequence) & requests[i].operation != SYNC &
    requests[i].session != session
  end;
cover "stale sync ends the host's session"
  !isundefined(session) & !isundefined(host_session) & host_operation != SYNC &
  session != host_session;
cover "write pending across a reset"
  isundefined(session) & host_operation = WRITE & executed;
