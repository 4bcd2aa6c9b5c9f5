const
  CONNS: 2;
  TAGS: 2;
  UNITS: 1;               -- buffer length of a tag, in data units of one H2CData each
  PAGES: 1;               -- free-page queue depth
  DMA_DEPTH: 1;
  EVENT_DEPTH: 2;
  FAULT: 0;               -- planted fault, 0 for the specified behaviour

type
  conn_t: scalarset(CONNS);
  tag_t: scalarset(TAGS);
  state_t: enum { CLOSED, EXPECT_ICREQ, RUNNING, STOPPED };
  kind_t: enum { ICREQ, TERMREQ, CAPSULE, CAPSULE_DATA, H2CDATA, UNKNOWN };
  step_t: enum { BOUNDARY, HEADER, BODY, TAIL };
  unit_t: 0..UNITS - 1;
  progress_t: 0..UNITS;
  status_t: 0..8;
  code_t: 1..6;
  event_count_t: 0..2;

  -- Host writes wait on the DMA port, and an event waits for every write
  -- queued before it.
  write_t: record
    conn: conn_t;
  end;

  event_t: record
    conn: conn_t;
    code: code_t;
    complete: boolean;    -- H2CData: progress reached the length
    tag: tag_t;
    behind: 0..DMA_DEPTH; -- host writes that must be accepted first
  end;

  pdu_t: record
    step: step_t;
    kind: kind_t;
    drop: boolean;        -- the rest of the PDU is dropped
    deferred: boolean;    -- an error decided from the first bytes, raised at the header end
    tag: tag_t;
    unit: unit_t;
    complete: boolean;
    expected: event_count_t;
    pushed: event_count_t;
  end;

var
  -- BLOCK
  state: array [conn_t] of state_t;
  digests: array [conn_t] of boolean;        -- header and data digests, enabled together
  pdu: array [conn_t] of pdu_t;

  tag: array [tag_t] of record
    valid: boolean;
    owner: conn_t;
    progress: progress_t;
  end;

  pages: 0..PAGES;
  writes: array [0..DMA_DEPTH - 1] of write_t;
  write_count: 0..DMA_DEPTH;
  events: array [0..EVENT_DEPTH - 1] of event_t;
  event_count: 0..EVENT_DEPTH;

  -- FIRMWARE VIEW AND GHOST STATE
  icreq_seen: array [conn_t] of boolean;      -- ICReq events have left, the ICResp is due
  awaiting: array [conn_t] of boolean;        -- the host waits for the ICResp
  stop_seen: array [conn_t] of boolean;
  buffer: array [tag_t] of record           -- buffer of the latest arming
    released: boolean;
    written: array [unit_t] of boolean;
  end;
  complete_seen: array [tag_t] of boolean;

-- SPECIFIED OUTCOME
-- The status of a PDU from the checks in their specified order.

function early_status(c: conn_t; k: kind_t; fields_bad: boolean): status_t;
begin
  if k = UNKNOWN then return 4; end;
  if k = ICREQ & state[c] != EXPECT_ICREQ then return 5; end;
  if k != ICREQ & state[c] != RUNNING then return 5; end;
  if fields_bad then return 3; end;
  return 0;
end;

function digested(c: conn_t; k: kind_t): boolean;
begin
  return digests[c] & (k = CAPSULE | k = CAPSULE_DATA | k = H2CDATA);
end;

function has_data(k: kind_t): boolean;
begin
  return k = CAPSULE_DATA | k = H2CDATA;
end;

function last_step(k: kind_t): step_t;
begin
  if has_data(k) | k = TERMREQ then return TAIL; end;
  return HEADER;
end;

function tag_status(c: conn_t; t: tag_t; offset: unit_t): status_t;
begin
  if !tag[t].valid then return 6; end;
  if tag[t].owner != c & FAULT != 5 then return 6; end;
  if offset != tag[t].progress then return 7; end;
  if tag[t].progress + 1 > UNITS then return 7; end;
  return 0;
end;

-- an invalidated tag last armed for c
function retired(t: tag_t; c: conn_t): boolean;
begin
  if tag[t].valid | isundefined(tag[t].owner) then return false; end;
  return tag[t].owner = c;
end;

-- Firmware reuses the buffer of an invalidated tag. No PDU acted on with
-- the old entry may still write into it.
procedure release(t: tag_t);
begin
  for c: conn_t do
    if pdu[c].step = BODY & !pdu[c].drop & pdu[c].kind = H2CDATA then
      if pdu[c].tag = t then error "a buffer was released while a PDU can still write into it"; end;
    end;
  end;
  buffer[t].released := true;
end;

-- EVENTS AND WRITES

procedure push_event(c: conn_t; code: code_t);
var e: event_t;
begin
  if event_count = EVENT_DEPTH then error "event queue overflow"; end;
  if pdu[c].pushed = pdu[c].expected then error "a PDU gave more events than specified"; end;
  e.conn := c;
  e.code := code;
  e.complete := false;
  undefine e.tag;
  if code = 5 then
    e.complete := pdu[c].complete;
    e.tag := pdu[c].tag;
  end;
  e.behind := write_count;
  if FAULT = 4 then e.behind := 0; end;
  if FAULT = 3 & code = 6 & event_count > 0 then
    for i := EVENT_DEPTH - 1 to 1 by -1 do
      if i <= event_count then events[i] := events[i - 1]; end;
    end;
    events[0] := e;
  else
    events[event_count] := e;
  end;
  event_count := event_count + 1;
  pdu[c].pushed := pdu[c].pushed + 1;
end;

-- The SQE goes out on the capsule port.
procedure send_capsule(header_bad: boolean);
begin
  if header_bad then error "a capsule left before its header digest passed"; end;
end;

procedure fail(c: conn_t);
begin
  push_event(c, 6);
  state[c] := STOPPED;
  pdu[c].drop := FAULT != 10;
  pdu[c].deferred := false;
end;

-- The host has sent the last byte of the PDU.
procedure finish(c: conn_t);
begin
  if pdu[c].pushed != pdu[c].expected then error "a PDU ended without its events"; end;
  undefine pdu[c];
  pdu[c].step := BOUNDARY;
end;

-- HOST MESSAGES
-- A connection is offered any PDU, wanted or not, except while the host
-- waits for its ICResp.

ruleset c: conn_t; k: kind_t; fields_bad: boolean; raise_now: boolean do
  rule "first bytes of a PDU"
    pdu[c].step = BOUNDARY & !awaiting[c] & !(k = UNKNOWN & fields_bad) & event_count < EVENT_DEPTH
    & state[c] != CLOSED
  ==>
  var status: status_t;
  begin
    pdu[c].step := HEADER;
    pdu[c].kind := k;
    pdu[c].drop := state[c] = STOPPED;
    pdu[c].deferred := false;
    pdu[c].complete := false;
    pdu[c].pushed := 0;

    status := early_status(c, k, fields_bad);
    if pdu[c].drop then
      pdu[c].expected := 0;
    elsif status = 0 & k = ICREQ then
      pdu[c].expected := 2;
    else
      pdu[c].expected := 1;
    end;

    cover "a PDU of a stopped connection is dropped" pdu[c].drop;
    cover "an unknown PDU type" !pdu[c].drop & status = 4;
    cover "a PDU that the state does not expect" !pdu[c].drop & status = 5;
    cover "a length or flag error" !pdu[c].drop & status = 3;
    if !pdu[c].drop & status != 0 then
      cover "an error raised at the first bytes" raise_now;
      cover "an error raised at the header end" !raise_now;
      if raise_now then fail(c); else pdu[c].deferred := true; end;
    end;
  end;
end;

ruleset c: conn_t; header_bad: boolean; t: tag_t; offset: unit_t; too_long: boolean do
  rule "header end"
    pdu[c].step = HEADER & (event_count <= EVENT_DEPTH - 2 | (FAULT = 11 & event_count < EVENT_DEPTH))
    & (FAULT != 13 | event_count + 3 <= EVENT_DEPTH)
    & (!header_bad | digested(c, pdu[c].kind))
    & (pdu[c].kind = H2CDATA | offset = 0)
    & (!too_long | pdu[c].kind = CAPSULE_DATA)
    & (pages > 0 | pdu[c].kind != CAPSULE_DATA | pdu[c].drop | pdu[c].deferred | header_bad | too_long)
  ==>
  var status: status_t; k: kind_t;
  begin
    k := pdu[c].kind;
    if !pdu[c].drop then
      if FAULT = 2 & (k = CAPSULE | k = CAPSULE_DATA) & !pdu[c].deferred then
        send_capsule(header_bad);
      end;

      -- checks at the header end, in their order
      status := 0;
      if header_bad then
        status := 2;
      elsif k = H2CDATA then
        status := tag_status(c, t, offset);
      elsif too_long then
        status := 8;
      end;

      cover "a header digest mismatch" !pdu[c].deferred & status = 2;
      cover "a tag of another connection" !pdu[c].deferred & status = 6 & tag[t].valid;
      cover "an H2CData outside the tag's progress" !pdu[c].deferred & status = 7;
      cover "in-capsule data over 4096 bytes" !pdu[c].deferred & status = 8;
      if pdu[c].deferred | status != 0 then
        fail(c);
      else
        switch k
        case ICREQ:
          push_event(c, 1);
          if FAULT != 9 then push_event(c, 2); end;
          state[c] := RUNNING;
          awaiting[c] := true;
        case CAPSULE:
          if FAULT != 2 then send_capsule(header_bad); end;
          push_event(c, 4);
        case CAPSULE_DATA:
          if FAULT != 2 then send_capsule(header_bad); end;
          pages := pages - 1;
        case H2CDATA:
          pdu[c].tag := t;
          pdu[c].unit := offset;
          if FAULT != 6 then tag[t].progress := tag[t].progress + 1; end;
          pdu[c].complete := tag[t].progress = UNITS;
          cover "an H2CData completes its transfer" pdu[c].complete;
        else
        end;
      end;
    end;

    if last_step(k) = HEADER then
      finish(c);
    elsif has_data(k) then
      pdu[c].step := BODY;
    else
      pdu[c].step := TAIL;
    end;
  end;
end;

ruleset c: conn_t do
  rule "data"
    pdu[c].step = BODY & (pdu[c].drop | write_count < DMA_DEPTH)
  ==>
  begin
    if !pdu[c].drop | (FAULT = 7 & pdu[c].expected > 0) then
      if state[c] = STOPPED then error "a host write after a fatal error"; end;
      if pdu[c].kind = H2CDATA then
        if buffer[pdu[c].tag].written[pdu[c].unit] then error "a buffer unit written twice"; end;
        if tag[pdu[c].tag].owner != c then error "a host write into another connection's buffer"; end;
        buffer[pdu[c].tag].written[pdu[c].unit] := true;
      end;
      writes[write_count].conn := c;
      write_count := write_count + 1;
    end;
    pdu[c].step := TAIL;
  end;
end;

ruleset c: conn_t; data_bad: boolean do
  rule "PDU end"
    pdu[c].step = TAIL & event_count < EVENT_DEPTH & (!data_bad | (digests[c] & has_data(pdu[c].kind)))
  ==>
  begin
    if !pdu[c].drop then
      cover "a data digest mismatch" data_bad;
      switch pdu[c].kind
      case TERMREQ:
        push_event(c, 3);
        if FAULT = 8 then push_event(c, 6); end;
        state[c] := STOPPED;
      case CAPSULE_DATA:
        push_event(c, 4);
      case H2CDATA:
        push_event(c, 5);
      else
      end;
    end;
    finish(c);
  end;
end;

-- PORTS

rule "line accepted"
  write_count > 0
==>
begin
  cover "an event waits for a host write" event_count > 0 & events[0].behind > 0;
  for i := 0 to DMA_DEPTH - 1 do
    if i + 1 < DMA_DEPTH then writes[i] := writes[i + 1]; end;
  end;
  undefine writes[DMA_DEPTH - 1];
  write_count := write_count - 1;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count then
      if events[i].behind > 0 & FAULT != 12 then events[i].behind := events[i].behind - 1; end;
    end;
  end;
end;

rule "event accepted"
  event_count > 0 & events[0].behind = 0
==>
var e: event_t; c: conn_t;
begin
  e := events[0];
  c := e.conn;
  if stop_seen[c] then error "an event left after the stop event of its connection"; end;

  -- A queued write of the connection belongs to this event's PDU, because
  -- the next header end of the connection waits for an empty event queue.
  for i := 0 to DMA_DEPTH - 1 do
    if i < write_count then
      if writes[i].conn = c then error "an event left before its data"; end;
    end;
  end;

  if e.code = 2 then icreq_seen[c] := true; end;
  if e.code = 5 & e.complete then complete_seen[e.tag] := true; end;
  if e.code = 3 | e.code = 6 then
    stop_seen[c] := true;
    for t: tag_t do
      if retired(t, c) then release(t); end;
    end;
  end;

  for i := 0 to EVENT_DEPTH - 1 do
    if i + 1 < EVENT_DEPTH then events[i] := events[i + 1]; end;
  end;
  undefine events[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

-- FIRMWARE

-- A new TCP connection reuses a closed or stopped context, and its stream
-- starts at a PDU boundary.
ruleset c: conn_t do
  rule "open connection"
    (state[c] = CLOSED | (state[c] = STOPPED & stop_seen[c])) & !awaiting[c]
  ==>
  begin
    cover "a stopped connection is opened again" state[c] = STOPPED;
    state[c] := EXPECT_ICREQ;
    digests[c] := false;
    undefine pdu[c];
    pdu[c].step := BOUNDARY;
    stop_seen[c] := false;
    icreq_seen[c] := false;
  end;
end;

ruleset c: conn_t; enable: boolean do
  rule "answer ICReq and set the digests"
    awaiting[c] & icreq_seen[c]
  ==>
  begin
    digests[c] := enable;
    awaiting[c] := false;
    icreq_seen[c] := false;
  end;
end;

ruleset t: tag_t; c: conn_t do
  rule "arm tag"
    !tag[t].valid & buffer[t].released & state[c] != CLOSED
  ==>
  begin
    tag[t].valid := true;
    tag[t].owner := c;
    tag[t].progress := 0;
    buffer[t].released := false;
    for u: unit_t do
      buffer[t].written[u] := false;
    end;
    complete_seen[t] := false;
  end;
end;

-- The buffer is free again once no PDU acted on with the old entry can still write.
ruleset t: tag_t do
  rule "invalidate tag"
    tag[t].valid
  ==>
  begin
    cover "a tag invalidated while a PDU still writes with it"
      exists c: conn_t do pdu[c].step = BODY & !pdu[c].drop & pdu[c].kind = H2CDATA & pdu[c].tag = t end;
    tag[t].valid := false;
    if complete_seen[t] | stop_seen[tag[t].owner] | FAULT = 1 then release(t); end;
  end;
end;

rule "push page"
  pages < PAGES
==>
begin
  cover "a capsule with data waits for a page"
    exists c: conn_t do pdu[c].step = HEADER & pdu[c].kind = CAPSULE_DATA & !pdu[c].drop & !pdu[c].deferred end;
  pages := pages + 1;
end;

-- START

startstate
begin
  for c: conn_t do
    state[c] := CLOSED;
    digests[c] := false;
    undefine pdu[c];
    pdu[c].step := BOUNDARY;
    icreq_seen[c] := false;
    awaiting[c] := false;
    stop_seen[c] := false;
  end;
  for t: tag_t do
    tag[t].valid := false;
    undefine tag[t].owner;
    tag[t].progress := 0;
    buffer[t].released := true;
    for u: unit_t do
      buffer[t].written[u] := false;
    end;
    complete_seen[t] := false;
  end;
  pages := 0;
  undefine writes;
  write_count := 0;
  undefine events;
  event_count := 0;
end;

-- INVARIANTS

invariant "a stopped connection has no PDU acted on"
  forall c: conn_t do
    state[c] = STOPPED -> (pdu[c].step = BOUNDARY | pdu[c].drop)
  end;

liveness "every connection can return to a PDU boundary with the ports empty"
  write_count = 0 & event_count = 0
  & forall c: conn_t do pdu[c].step = BOUNDARY end;
