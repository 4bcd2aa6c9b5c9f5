const
  CONNS: 2;
  TAGS: 2;
  BUFFERED: 2;            -- write-back buffer entries
  FW_LIMIT: 16;           -- cycles from a request to its SRAM access, entry not in use
  FW_IN_USE_LIMIT: 32;    -- the same for an entry in use
  STALL_LIMIT: 8;         -- cycles a beat may wait at stage 1 with no window request open
  AHEAD: 3;               -- beats in the input register and skid buffer when a request arrives
  FAULT: 0;               -- planted fault, 0 for the design
  PATTERNS: 1;            -- 1 adds the pattern detectors and their cover properties
  HEADERS: 1;             -- 0 offers data beats only, for the runs with more connections
  WINDOWS: 3;             -- window requests: 1 context, 2 tag, 3 both, 0 none
  FAILS: 1;               -- 0 leaves out the fatal errors
  WITHDRAW: 1;            -- 0 leaves out the withdrawal of a request by a div2 reset

type
  conn_t: scalarset(CONNS);
  tag_t: scalarset(TAGS);
  slot_t: 0..BUFFERED;    -- slot 0 holds the open context, the others the write-back buffer
  age_t: 0..1;            -- 1 once a newer value of the field exists elsewhere
  field_t: enum { EARLY, HEADER, DIGEST, RESIDUE, POINTER };   -- EARLY is the state and offsets
  window_t: enum { CONTEXT_WINDOW, TAG_WINDOW };

  -- Work left in a beat, named by its passes. A pass saves header bytes
  -- (HEAD), completes an H2CData header (LOOKUP), carries data (DATA) or ends
  -- the data (LAST). A pass ends where a header ends, so data after a header
  -- takes the next pass.
  work_t: enum { HEAD, LOOKUP, LOOKUP_DATA, DATA, LAST, LAST_HEAD, LAST_LOOKUP_DATA };

  copy_t: record
    age: array [field_t] of age_t;
    stopped: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    conn: conn_t;
    data: copy_t;
  end;

var
  stage1: record
    valid: boolean;
    conn: conn_t;
    work: work_t;
    tag: tag_t;
    ready: boolean;       -- SRAM data for this beat arrives in this cycle
    data: copy_t;
  end;

  stage2: record
    valid: boolean;
    conn: conn_t;
    work: work_t;
    tag: tag_t;
  end;

  stage3: record
    valid: boolean;
    conn: conn_t;
    work: work_t;
    kill: boolean;
    crc: age_t;           -- CRC state read with the context
    save_open: boolean;   -- its header bytes in the save register go to slot 0
    save_buffer: slot_t;  -- or to this buffer entry, 0 for none
    residue: age_t;       -- residue read in this cycle, defined only within a cycle
  end;

  stage4: record
    valid: boolean;
    conn: conn_t;
    work: work_t;
    kill: boolean;
    crc: age_t;           -- digest engine output
    residue: age_t;       -- residue register, read at stage 3
    late_open: boolean;   -- the connection is open in this cycle
    late_buffer: slot_t;  -- or waits in this buffer entry, 0 for none
    late_stage1: boolean; -- a beat of the connection is at stage 1
  end;

  stage5: record
    valid: boolean;
    conn: conn_t;
    crc: age_t;
    residue_valid: boolean;
    residue: age_t;
  end;

  slot: array [slot_t] of slot_entry_t;
  context_sram: array [conn_t] of copy_t;     -- context row with its header/tail rows

  lookup_first: record
    valid: boolean;
    tag: tag_t;
  end;

  lookup_second: record
    valid: boolean;
    tag: tag_t;
  end;

  lookup_third: record    -- owns the port for the progress write, whether or not the checks passed
    valid: boolean;
    tag: tag_t;
  end;

  fw: record
    pending: boolean;
    window: window_t;
    conn: conn_t;
    tag: tag_t;
    issued: boolean;
    waited: 0..FW_IN_USE_LIMIT;
    in_use: boolean;      -- a copy of the entry or a beat of its connection was ahead of the request
    extra: 0..AHEAD;      -- beats accepted before the request and not yet at stage 1
  end;
  context_block: boolean; -- fw_block of the ingress
  tag_block: boolean;     -- fw_block of the tag unit
  fence_seen: boolean;
  ahead: 0..AHEAD + 1;    -- beats ahead of the window access still to pass stage 1

  -- GHOST STATE
  in_data: array [conn_t] of boolean;         -- protocol phase after the accepted beats
  stall: 0..STALL_LIMIT;
  first_conn: conn_t;                         -- A of A A B A A
  first_step: 0..4;
  second_conn: conn_t;                        -- A of A A B B A A
  second_step: 0..5;
  first_hit: boolean;
  second_hit: boolean;

-- WORK KINDS

function first_pass(w: work_t): work_t;
begin
  switch w
  case LOOKUP, LOOKUP_DATA: return LOOKUP;
  case LAST, LAST_HEAD, LAST_LOOKUP_DATA: return LAST;
  else return w;
  end;
end;

function has_rest(w: work_t): boolean;
begin
  return w = LOOKUP_DATA | w = LAST_HEAD | w = LAST_LOOKUP_DATA;
end;

function rest(w: work_t): work_t;
begin
  switch w
  case LOOKUP_DATA: return DATA;
  case LAST_HEAD: return HEAD;
  else return LOOKUP_DATA;
  end;
end;

function reads_residue(w: work_t): boolean;
begin
  return w = DATA | w = LAST;
end;

function reads_pointer(w: work_t): boolean;
begin
  return w = DATA | w = LAST;
end;

function writes_residue(w: work_t): boolean;
begin
  return w = DATA;
end;

function writes_pointer(w: work_t): boolean;
begin
  return w = LOOKUP | w = DATA;
end;

function looks_up(w: work_t): boolean;
begin
  return w = LOOKUP | w = LOOKUP_DATA | w = LAST_LOOKUP_DATA;
end;

function allowed(w: work_t; data_phase: boolean): boolean;
begin
  if HEADERS = 0 then return w = DATA | w = LAST; end;
  if data_phase then
    return w = DATA | w = LAST | w = LAST_HEAD | w = LAST_LOOKUP_DATA;
  end;
  return w = HEAD | w = LOOKUP | w = LOOKUP_DATA;
end;

function phase_after(w: work_t): boolean;
begin
  return w = LOOKUP | w = LOOKUP_DATA | w = DATA | w = LAST_LOOKUP_DATA;
end;

-- SLOT QUERIES

function holds(k: slot_t; c: conn_t): boolean;
begin
  return slot[k].valid & slot[k].conn = c;
end;

-- buffer entry holding c, 0 when none
function buffered(c: conn_t): slot_t;
var found: slot_t;
begin
  found := 0;
  for k := 1 to BUFFERED do
    if holds(k, c) then found := k; end;
  end;
  return found;
end;

function home(c: conn_t): 0..BUFFERED + 1;
var found: 0..BUFFERED + 1;
begin
  found := BUFFERED + 1;
  for k: slot_t do
    if holds(k, c) then found := k; end;
  end;
  return found;
end;

function in_stage3(c: conn_t): boolean;
begin
  return stage3.valid & stage3.conn = c;
end;

function in_stage4(c: conn_t): boolean;
begin
  return stage4.valid & stage4.conn = c;
end;

function uses_tag(t: tag_t): boolean;
begin
  if lookup_first.valid then
    if lookup_first.tag = t then return true; end;
  end;
  if lookup_second.valid then
    if lookup_second.tag = t then return true; end;
  end;
  if lookup_third.valid then
    if lookup_third.tag = t then return true; end;
  end;
  if stage1.valid & looks_up(stage1.work) then
    if stage1.tag = t then return true; end;
  end;
  if stage2.valid & looks_up(stage2.work) then
    if stage2.tag = t then return true; end;
  end;
  return false;
end;

-- AGES
-- A production marks every other copy of the field stale. The caller then
-- marks its destinations fresh.

procedure produce(c: conn_t; f: field_t);
begin
  for k: slot_t do
    if holds(k, c) then slot[k].data.age[f] := 1; end;
  end;
  context_sram[c].age[f] := 1;
  if stage1.valid & stage1.ready then
    if stage1.conn = c then stage1.data.age[f] := 1; end;
  end;
  if f = DIGEST then
    if in_stage3(c) then stage3.crc := 1; end;
    if in_stage4(c) then stage4.crc := 1; end;
    if stage5.valid & stage5.conn = c then stage5.crc := 1; end;
  end;
  if f = RESIDUE then
    if stage5.valid & stage5.residue_valid then
      if stage5.conn = c then stage5.residue := 1; end;
    end;
    if in_stage3(c) & reads_residue(stage3.work) then stage3.residue := 1; end;
  end;
end;

procedure clear_copy(var d: copy_t);
begin
  for f: field_t do
    d.age[f] := 0;
  end;
  d.stopped := false;
end;

-- PATTERN DETECTORS
-- They follow the connections of the passes made at the parse stage in
-- consecutive cycles. A cycle with no pass starts them again.

procedure patterns_restart();
begin
  first_hit := false;
  second_hit := false;
  first_step := 0;
  second_step := 0;
  undefine first_conn;
  undefine second_conn;
end;

procedure patterns_follow(c: conn_t);
begin
  first_hit := false;
  second_hit := false;

  if first_step = 0 then
    first_step := 1;
    first_conn := c;
  elsif first_step = 1 then
    if c = first_conn then first_step := 2; else first_conn := c; end;
  elsif first_step = 2 then
    if c != first_conn then first_step := 3; end;
  elsif first_step = 3 then
    if c = first_conn then first_step := 4; else first_step := 2; first_conn := c; end;
  else
    if c = first_conn then
      first_hit := true;
      first_step := 2;
    else
      first_step := 1;
      first_conn := c;
    end;
  end;

  if second_step = 0 then
    second_step := 1;
    second_conn := c;
  elsif second_step = 1 then
    if c = second_conn then second_step := 2; else second_conn := c; end;
  elsif second_step = 2 then
    if c != second_conn then second_step := 3; end;
  elsif second_step = 3 then
    if c != second_conn then second_step := 4; else second_step := 1; end;
  elsif second_step = 4 then
    if c = second_conn then second_step := 5; else second_step := 2; second_conn := c; end;
  else
    if c = second_conn then
      second_hit := true;
      second_step := 2;
    else
      second_step := 1;
      second_conn := c;
    end;
  end;
end;

-- ONE CORE CYCLE

procedure cycle(offer: boolean; offer_conn: conn_t; offer_work: work_t; offer_tag: tag_t; fail: boolean);
var
  context_request: boolean;
  tag_request: boolean;
  context_wants: boolean;
  tag_wants: boolean;
  fence: boolean;
  ahead_now: 0..AHEAD + 1;
  hold: boolean;
  fence_clear: boolean;
  fw_urgent: boolean;
  read_clash: boolean;
  retire_want: boolean;
  drained: boolean;
  context_issue: boolean;
  tag_issue: boolean;
  flush: boolean;

  pass_made: boolean;
  pass_work: work_t;
  left: boolean;
  left_work: work_t;
  allow_tag: boolean;
  pass_more: boolean;

  open1: boolean;
  hit1: slot_t;
  needs_read: boolean;
  evicts: boolean;
  free_count: 0..BUFFERED;
  ready_list: array [slot_t] of boolean;
  pick: slot_t;
  urgent: boolean;
  any_free: boolean;
  target: slot_t;
  blocked: boolean;
  has_context: boolean;
  advance: boolean;
  waiting: boolean;
  load: boolean;
  head_needs_read: boolean;
  stage1_read: boolean;
  head_read: boolean;
  retire: slot_t;
  open_swap: boolean;
  open_load: boolean;
  bypass: boolean;
  landing: slot_t;

  late_fail: boolean;
  late_live: boolean;
  good: boolean;
  skip_residue: boolean;
  tag_users: 0..4;
  age: age_t;
  where: 0..BUFFERED + 1;
  read_from: slot_t;
  late_hit: array [slot_t] of boolean;
  evict_entry: slot_t;

  old_slot: array [slot_t] of slot_entry_t;
  old_stage3: boolean;
  kill3: boolean;
  kill4: boolean;
  old_stage3_conn: conn_t;
  old_stage4_crc: age_t;
  new_stage3_crc: age_t;
  read_data: copy_t;
begin
  -- FIRMWARE FENCE
  -- Beats accepted before the request pass first. After them the beats of
  -- the requested connection wait at stage 1 for a context access, and
  -- every beat waits for a tag access.
  context_request := fw.pending & fw.window = CONTEXT_WINDOW;
  tag_request := fw.pending & fw.window = TAG_WINDOW;
  context_wants := context_block & context_request;
  tag_wants := tag_block & tag_request;
  fence := context_block | tag_block;
  ahead_now := ahead;
  if fence & !fence_seen & fw.pending then
    ahead_now := fw.extra;
    if stage1.valid then
      ahead_now := ahead_now + 1;
      if context_request then
        if stage1.conn = fw.conn then fw.in_use := true; end;
      elsif tag_request & looks_up(stage1.work) then
        if stage1.tag = fw.tag then fw.in_use := true; end;
      end;
    end;
  end;
  hold := false;
  if fence & ahead_now = 0 then
    if tag_block then
      hold := true;
    elsif context_request & stage1.valid then
      hold := stage1.conn = fw.conn;
    end;
  end;
  fence_clear := ahead_now = 0 & !stage2.valid;
  -- The fence starts a cycle after the request, and after 8 fence cycles
  -- the access may take the port from a read.
  fw_urgent := false;
  if fence & fw.pending then fw_urgent := fw.waited >= 9; end;

  tag_issue := tag_wants & fence_clear & !lookup_first.valid & !lookup_second.valid & !lookup_third.valid;
  if FAULT = 7 then
    tag_issue := tag_wants;
  end;
  if FAULT = 22 then
    tag_issue := tag_wants & fence_clear & !lookup_first.valid & !lookup_second.valid;
  end;

  -- PARSE STAGE
  -- Header bytes of the pass at stage 3 are still in the save register, and
  -- reach the parse through the bypass while that pass's connection is open.
  -- Every pass loads the register, with an empty mask where it saves no byte.
  bypass := stage3.valid & stage3.save_open;
  pass_made := false;
  left := false;
  -- The RTL forms this hold in a flop of its own, from the parse lookup and
  -- the edge-3 register one edge earlier, which gives the same value.
  allow_tag := !lookup_first.valid & !lookup_second.valid | FAULT = 6;
  if FAULT = 23 then
    allow_tag := !lookup_first.valid;
  end;
  if stage2.valid then
    if !holds(0, stage2.conn) then error "the parse stage found no context"; end;
    if slot[0].data.age[EARLY] != 0 then error "the parse used a stale early field"; end;
    age := slot[0].data.age[HEADER];
    if bypass & FAULT != 16 then age := 0; end;
    if age != 0 then error "the parse used stale header bytes"; end;
    if !slot[0].data.stopped then
      pass_made := true;
      pass_work := first_pass(stage2.work);
      if pass_work = LOOKUP & !allow_tag then
        -- the header is held one byte short and completes in the next pass
        pass_work := HEAD;
        left := true;
        left_work := stage2.work;
      elsif has_rest(stage2.work) then
        left := true;
        left_work := rest(stage2.work);
      end;
    end;
  end;

  -- The input moves on under an early estimate that a pass completing a
  -- header always reports as leaving bytes over. This keeps two lookups two
  -- cycles apart, and the hold above makes it three.
  pass_more := left | (pass_made & pass_work = LOOKUP);
  if FAULT = 6 then
    pass_more := left;
  end;

  if PATTERNS = 1 then
    if pass_made then patterns_follow(stage2.conn); else patterns_restart(); end;
  end;

  -- DIGEST STAGE
  if stage3.valid & !stage3.kill then
    if in_stage4(stage3.conn) then
      age := stage4.crc;
      cover "the CRC state comes from the engine at stage 4" true;
    elsif stage5.valid & stage5.conn = stage3.conn then
      age := stage5.crc;
      cover "the CRC state comes from the edge-5 register" true;
    else
      age := stage3.crc;
    end;
    if FAULT = 5 then age := stage3.crc; end;
    if age != 0 then error "the digest used a stale CRC state"; end;
  end;

  -- RESIDUE READ
  -- A payload pass reads the residue at stage 3, from the buffer entry that
  -- holds its connection or else from the open context, and the register
  -- beside the merge takes it at the edge.
  if stage3.valid & reads_residue(stage3.work) then
    read_from := buffered(stage3.conn);
    if FAULT = 20 then read_from := 0; end;
    if !holds(read_from, stage3.conn) then error "the residue read found no context"; end;
    stage3.residue := slot[read_from].data.age[RESIDUE];
    cover "the residue is read from the write-back buffer" read_from != 0;
  end;

  -- LATE STAGE
  -- Where the connection lives in this cycle was worked out at the edge
  -- before, and the pointer is read there.
  late_live := stage4.valid & !stage4.kill;
  late_fail := late_live & looks_up(stage4.work) & fail;
  good := late_live & !late_fail;
  skip_residue := false;
  if stage4.valid & FAULT != 19 then skip_residue := in_stage3(stage4.conn); end;

  if late_live then
    read_from := stage4.late_buffer;
    if !holds(read_from, stage4.conn) then error "a late field found no context"; end;
    if reads_residue(stage4.work) then
      if stage5.valid & stage5.residue_valid & stage5.conn = stage4.conn & FAULT != 4 & FAULT != 19 then
        age := stage5.residue;
        cover "the residue comes from the edge-5 register" true;
      else
        age := stage4.residue;
      end;
      if age != 0 then error "the merge used a stale residue"; end;
    end;
    if reads_pointer(stage4.work) then
      if slot[read_from].data.age[POINTER] != 0 then error "the host address used a stale pointer"; end;
    end;
  end;

  -- STAGE 1 AND THE CONTEXT PORT
  open1 := stage1.valid & holds(0, stage1.conn);
  hit1 := 0;
  if stage1.valid & FAULT != 1 then hit1 := buffered(stage1.conn); end;
  needs_read := stage1.valid & !open1 & hit1 = 0;
  evicts := stage1.valid & !open1 & slot[0].valid;

  head_needs_read := false;
  if offer then
    head_needs_read := !(stage1.valid & stage1.conn = offer_conn) & !holds(0, offer_conn);
    if FAULT != 1 then
      head_needs_read := head_needs_read & buffered(offer_conn) = 0;
    end;
  end;

  free_count := 0;
  for k := 1 to BUFFERED do
    if !slot[k].valid then free_count := free_count + 1; end;
  end;

  for k := 1 to BUFFERED do
    ready_list[k] := slot[k].valid;
    if slot[k].valid then
      if in_stage3(slot[k].conn) | in_stage4(slot[k].conn) then ready_list[k] := false; end;
      if stage1.valid & stage1.conn = slot[k].conn then
        if !hold | FAULT = 9 then ready_list[k] := false; end;
      end;
    end;
  end;

  -- The requested entry is written back first, and it takes a cycle from
  -- the reads only once the request is urgent.
  retire_want := false;
  if context_wants then
    if buffered(fw.conn) != 0 then retire_want := ready_list[buffered(fw.conn)]; end;
  end;
  pick := 0;
  if retire_want then
    pick := buffered(fw.conn);
  else
    for k := BUFFERED to 1 by -1 do
      if ready_list[k] then pick := k; end;
    end;
  end;

  drained := false;
  if context_request then
    drained := ahead_now = 0 & !(stage2.valid & stage2.conn = fw.conn) & !in_stage3(fw.conn)
               & !in_stage4(fw.conn) & home(fw.conn) = BUFFERED + 1;
    if FAULT = 2 then
      drained := ahead_now = 0 & !(stage2.valid & stage2.conn = fw.conn) & !in_stage3(fw.conn)
                 & !in_stage4(fw.conn) & !holds(0, fw.conn);
    end;
  end;
  read_clash := (needs_read & !stage1.ready) | head_needs_read;
  context_issue := context_wants & drained & (fw_urgent | !read_clash);

  urgent := ((free_count = 0 & pick != 0) | (retire_want & fw_urgent)) & !context_issue;
  any_free := free_count > 0 | urgent;
  target := 0;
  for k := BUFFERED to 1 by -1 do
    if !slot[k].valid | (urgent & k = pick) then target := k; end;
  end;

  blocked := hold | (evicts & hit1 = 0 & !any_free);
  if FAULT = 13 then
    blocked := hold;
  end;
  has_context := !needs_read | stage1.ready;
  advance := stage1.valid & has_context & !blocked & !pass_more;
  load := (!stage1.valid | advance) & offer;
  waiting := stage1.valid & !advance;

  stage1_read := needs_read & !stage1.ready & !blocked & !context_issue & !urgent;
  head_read := head_needs_read & !context_issue & !stage1_read & !urgent
               & (!stage1.valid | (has_context & !blocked));

  retire := 0;
  if urgent | !(context_issue | stage1_read | head_read) then retire := pick; end;

  open_swap := advance & !open1 & hit1 != 0;
  open_load := advance & !open1 & hit1 = 0;
  flush := false;
  if context_wants then
    flush := ahead_now = 0 & !stage2.valid & holds(0, fw.conn) & any_free;
    if FAULT = 14 then
      flush := ahead_now = 0 & holds(0, fw.conn) & any_free;
    end;
  end;

  -- COVERAGE
  -- A cover that the configuration of the run cannot reach holds at once.
  cover "a beat takes its context from the write-back buffer" open_swap;
  cover "a beat reads its context at stage 1" stage1_read;
  cover "a beat reads its context ahead from the head" head_read & load;
  cover "an urgent write-back takes the port" (CONNS <= BUFFERED + 1 & (WINDOWS = 0 | WINDOWS = 2)) | (urgent & retire != 0);
  cover "a write-back fills a free port cycle" BUFFERED = 1 | (!urgent & retire != 0);
  cover "a beat waits for a free write-back entry" CONNS <= BUFFERED + 1 | (evicts & hit1 = 0 & free_count = 0);
  cover "the open context is flushed for a window access" WINDOWS = 0 | WINDOWS = 2 | flush;
  cover "a window access waits for its entry to drain" WINDOWS = 0 | WINDOWS = 2 | (context_wants & !drained);
  cover "a window access waits for beats ahead of it" WINDOWS = 0 | (fence & ahead_now != 0);
  cover "a window access waits for a cycle with no read" WINDOWS = 0 | WINDOWS = 2 | (context_wants & drained & !fw_urgent & read_clash);
  cover "an urgent window access takes the port from a read" WINDOWS = 0 | WINDOWS = 2 | (context_issue & read_clash);
  cover "the requested entry is written back first" WINDOWS = 0 | WINDOWS = 2 | (retire_want & retire != 0);
  cover "a beat of the requested connection waits at stage 1" WINDOWS = 0 | WINDOWS = 2 | (hold & context_request);
  cover "another connection passes during a context access" WINDOWS = 0 | WINDOWS = 2 | (context_wants & advance);
  cover "a context window access" WINDOWS = 0 | WINDOWS = 2 | context_issue;
  cover "a tag window access" WINDOWS = 0 | WINDOWS = 1 | HEADERS = 0 | tag_issue;
  cover "a beat takes a second pass" HEADERS = 0 | left;
  cover "a header is held one byte short behind a lookup" HEADERS = 0 | (pass_made & looks_up(stage2.work) & !allow_tag);
  cover "header bytes reach the parse stage through the bypass" bypass & stage2.valid;
  cover "header bytes land in the write-back buffer" stage3.valid & buffered(stage3.conn) != 0;
  cover "header bytes land in a context that leaves slot 0" bypass & (open_swap | open_load | flush);
  cover "header bytes land in a context that enters slot 0" stage3.valid & open_swap & hit1 = buffered(stage3.conn);
  cover "a fatal error" FAILS = 0 | HEADERS = 0 | late_fail;
  cover "a fatal error silences the pass behind it" FAILS = 0 | HEADERS = 0 | (late_fail & pass_made & stage2.conn = stage4.conn);

  -- CHECKS AT THE SRAM WRITES
  if retire != 0 then
    for f: field_t do
      if slot[retire].data.age[f] != 0 then error "a write-back undid a newer write"; end;
    end;
  end;

  -- The tag port serves the read at edge 4, the read again at edge 5 that
  -- keeps the entry on the SRAM output, the progress write at edge 6, and
  -- firmware. The RTL gives the port to the later register unchecked.
  tag_users := 0;
  if lookup_first.valid then tag_users := tag_users + 1; end;
  if lookup_second.valid then tag_users := tag_users + 1; end;
  if lookup_third.valid then tag_users := tag_users + 1; end;
  if tag_issue then tag_users := tag_users + 1; end;
  if tag_users > 1 then
    error "two tag accesses in one cycle";
  end;

  -- EDGE: HEADER BYTES LAND
  -- They go to the slot that the parse edge of the stage-3 pass chose, the
  -- open context or the buffer entry it was pushed into, before this edge's
  -- moves, and the moves carry them.
  if stage3.valid then
    if stage3.save_open then
      if !holds(0, stage3.conn) then error "header bytes landed in another connection"; end;
      slot[0].data.age[HEADER] := 0;
    end;
    landing := stage3.save_buffer;
    if landing != 0 & FAULT != 17 then
      if !holds(landing, stage3.conn) then error "header bytes landed in another connection"; end;
      slot[landing].data.age[HEADER] := 0;
    end;
  end;

  -- EDGE: EARLY WRITE AND SLOT MOVES
  if pass_made then
    produce(stage2.conn, EARLY);
    slot[0].data.age[EARLY] := 0;
    produce(stage2.conn, HEADER);
  end;

  old_slot := slot;
  if FAULT = 15 & pass_made then old_slot[0].data.age[EARLY] := 1; end;
  evict_entry := 0;
  if old_slot[0].valid then
    if open_swap then
      evict_entry := hit1;
    elsif open_load | flush then
      evict_entry := target;
    end;
  end;
  new_stage3_crc := 0;
  if pass_made then new_stage3_crc := old_slot[0].data.age[DIGEST]; end;

  if retire != 0 then
    context_sram[old_slot[retire].conn] := old_slot[retire].data;
    undefine slot[retire];
    slot[retire].valid := false;
  end;

  if open_swap then
    slot[0] := old_slot[hit1];
    if old_slot[0].valid then
      slot[hit1] := old_slot[0];
    else
      undefine slot[hit1];
      slot[hit1].valid := false;
    end;
  elsif open_load then
    if old_slot[0].valid then
      if target = 0 then error "an eviction found no free entry"; end;
      slot[target] := old_slot[0];
    end;
    slot[0].valid := true;
    slot[0].conn := stage1.conn;
    slot[0].data := stage1.data;
  elsif flush then
    slot[target] := old_slot[0];
    undefine slot[0];
    slot[0].valid := false;
  end;

  -- EDGE: LATE WRITES
  if stage4.valid then old_stage4_crc := stage4.crc; end;
  -- The target follows from where the connection lived in this cycle and
  -- from this edge's moves: the open context goes with an eviction, and a
  -- beat at stage 1 brings its connection into slot 0.
  if late_live then
    cover "a late write lands in the write-back buffer" home(stage4.conn) != 0;
    cover "a late write follows an eviction at the same edge" home(stage4.conn) != 0 & old_slot[0].valid & old_slot[0].conn = stage4.conn;
    cover "a late write follows its connection into slot 0" open_swap & stage4.late_stage1;
    if open_swap | open_load then
      late_hit[0] := stage4.late_stage1;
    else
      late_hit[0] := stage4.late_open & !flush;
    end;
    for k := 1 to BUFFERED do
      if evict_entry = k then
        late_hit[k] := stage4.late_open;
      else
        late_hit[k] := stage4.late_buffer = k & !(open_swap & hit1 = k);
      end;
    end;
    where := BUFFERED + 1;
    for k: slot_t do
      if late_hit[k] then
        if !holds(k, stage4.conn) then error "a late field found no context"; end;
        where := k;
      end;
    end;
    if FAULT = 3 then where := read_from; end;
    if where = BUFFERED + 1 then error "a late field found no context"; end;
    if !holds(where, stage4.conn) then error "a late field found no context"; end;
    slot[where].data.age[DIGEST] := old_stage4_crc;
    if good & writes_residue(stage4.work) then
      produce(stage4.conn, RESIDUE);
      if !skip_residue then slot[where].data.age[RESIDUE] := 0; end;
    end;
    if good & writes_pointer(stage4.work) then
      produce(stage4.conn, POINTER);
      if !(FAULT = 11 & skip_residue) then slot[where].data.age[POINTER] := 0; end;
    end;
    -- The residue is dead once the data ends, so every stored copy is as good as the newest.
    if stage4.work = LAST then
      for k: slot_t do
        if holds(k, stage4.conn) then slot[k].data.age[RESIDUE] := 0; end;
      end;
      context_sram[stage4.conn].age[RESIDUE] := 0;
      if in_stage3(stage4.conn) & reads_residue(stage3.work) then stage3.residue := 0; end;
    end;
    if late_fail then
      produce(stage4.conn, EARLY);
      slot[where].data.age[EARLY] := 0;
      slot[where].data.stopped := true;
    end;
  end;

  -- EDGE: STAGE REGISTERS
  -- A fatal error silences the later passes of its connection.
  kill3 := false;
  if pass_made & late_fail & FAULT != 8 then kill3 := stage2.conn = stage4.conn; end;
  kill4 := false;
  if stage3.valid then
    kill4 := stage3.kill;
    if late_fail & FAULT != 8 then kill4 := kill4 | stage3.conn = stage4.conn; end;
  end;

  old_stage3 := stage3.valid & !kill4;
  if stage3.valid then old_stage3_conn := stage3.conn; end;

  if stage4.valid then
    stage5.valid := true;
    stage5.conn := stage4.conn;
    stage5.crc := old_stage4_crc;
    stage5.residue_valid := good & writes_residue(stage4.work);
    if stage5.residue_valid then stage5.residue := 0; else undefine stage5.residue; end;
  else
    undefine stage5;
    stage5.valid := false;
  end;

  -- Where the stage-3 connection lives after this edge is worked out from
  -- the slot contents before it, as the RTL does.
  if stage3.valid then
    stage4.valid := true;
    stage4.conn := stage3.conn;
    stage4.work := stage3.work;
    stage4.kill := kill4;
    stage4.crc := 0;
    if reads_residue(stage3.work) then stage4.residue := stage3.residue; else undefine stage4.residue; end;
    if open_swap | open_load then
      stage4.late_open := stage1.conn = stage3.conn;
    else
      stage4.late_open := old_slot[0].valid & !flush & old_slot[0].conn = stage3.conn;
    end;
    stage4.late_buffer := 0;
    for k := 1 to BUFFERED do
      if evict_entry = k then
        if old_slot[0].conn = stage3.conn then stage4.late_buffer := k; end;
      elsif old_slot[k].valid & retire != k & !(open_swap & hit1 = k) then
        if old_slot[k].conn = stage3.conn then stage4.late_buffer := k; end;
      end;
    end;
    if load then
      stage4.late_stage1 := offer_conn = stage3.conn;
    else
      stage4.late_stage1 := stage1.valid & !advance & stage1.conn = stage3.conn;
    end;
    if FAULT = 21 then stage4.late_stage1 := stage1.valid & stage1.conn = stage3.conn; end;
  else
    undefine stage4;
    stage4.valid := false;
  end;

  if lookup_second.valid then
    lookup_third.valid := true;
    lookup_third.tag := lookup_second.tag;
  else
    undefine lookup_third;
    lookup_third.valid := false;
  end;
  if lookup_first.valid then
    lookup_second.valid := true;
    lookup_second.tag := lookup_first.tag;
  else
    undefine lookup_second;
    lookup_second.valid := false;
  end;
  if pass_made & looks_up(pass_work) then
    lookup_first.valid := true;
    lookup_first.tag := stage2.tag;
  else
    undefine lookup_first;
    lookup_first.valid := false;
  end;

  if pass_made then
    stage3.valid := true;
    stage3.conn := stage2.conn;
    stage3.work := pass_work;
    stage3.kill := kill3;
    stage3.crc := new_stage3_crc;
    stage3.save_open := !open_swap & !open_load & !flush;
    stage3.save_buffer := evict_entry;
    undefine stage3.residue;
    if FAULT = 18 then stage3.save_open := true; end;
  else
    undefine stage3;
    stage3.valid := false;
  end;

  -- The digest engine output of the pass that left stage 3 is newer than
  -- every stored CRC state of its connection.
  if old_stage3 then
    produce(old_stage3_conn, DIGEST);
    stage4.crc := 0;
  end;

  if advance then
    stage2.valid := true;
    stage2.conn := stage1.conn;
    stage2.work := stage1.work;
    if looks_up(stage1.work) then stage2.tag := stage1.tag; else undefine stage2.tag; end;
  elsif left then
    stage2.work := left_work;
    if !looks_up(left_work) then undefine stage2.tag; end;
  elsif stage2.valid then
    undefine stage2;
    stage2.valid := false;
  end;

  -- SRAM read data for the beat in stage 1 at the next cycle
  if stage1_read then read_data := context_sram[stage1.conn]; end;
  if head_read then read_data := context_sram[offer_conn]; end;

  if load then
    stage1.valid := true;
    stage1.conn := offer_conn;
    stage1.work := offer_work;
    if looks_up(offer_work) then stage1.tag := offer_tag; else undefine stage1.tag; end;
    stage1.ready := head_read;
    if head_read then stage1.data := read_data; else undefine stage1.data; end;
    in_data[offer_conn] := phase_after(offer_work);
  elsif advance | !stage1.valid then
    undefine stage1;
    stage1.valid := false;
  else
    stage1.ready := stage1_read;
    if stage1_read then stage1.data := read_data; else undefine stage1.data; end;
  end;

  -- EDGE: WINDOW ACCESS
  -- A window write puts the connection at a PDU start with no saved bytes,
  -- so the header/tail rows that it skips hold nothing that is read again.
  if context_issue then
    for f: field_t do
      produce(fw.conn, f);
    end;
    clear_copy(context_sram[fw.conn]);
  end;

  -- EDGE: PROGRESS
  if waiting & !fw.pending then
    if stall + 1 >= STALL_LIMIT then error "a beat waited too long at stage 1"; end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- EDGE: FIRMWARE FENCE
  ahead := 0;
  if fence & ahead_now != 0 then
    ahead := ahead_now;
    if advance then ahead := ahead_now - 1; end;
  end;
  fence_seen := fence;
  if load & fw.pending then
    if fw.extra > 0 then
      fw.extra := fw.extra - 1;
      if context_request then
        if offer_conn = fw.conn then fw.in_use := true; end;
      elsif looks_up(offer_work) then
        if offer_tag = fw.tag then fw.in_use := true; end;
      end;
    end;
  end;
  context_block := context_request & !context_issue & !fw.issued;
  if FAULT = 12 then
    tag_block := tag_block | (tag_request & !tag_issue & !fw.issued);
  else
    tag_block := tag_request & !tag_issue & !fw.issued;
  end;

  if fw.pending then
    if fw.issued then
      undefine fw;
      fw.pending := false;
    elsif context_issue | tag_issue then
      fw.issued := true;
    else
      if fw.in_use then
        if fw.waited + 1 >= FW_IN_USE_LIMIT then error "a window access to an entry in use waited too long"; end;
      else
        if fw.waited + 1 >= FW_LIMIT then error "a window access waited too long"; end;
      end;
      fw.waited := fw.waited + 1;
    end;
  end;
end;

-- RULES

startstate
begin
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
  for k: slot_t do
    undefine slot[k];
    slot[k].valid := false;
  end;
  for c: conn_t do
    clear_copy(context_sram[c]);
    in_data[c] := false;
  end;
  undefine lookup_first;
  lookup_first.valid := false;
  undefine lookup_second;
  lookup_second.valid := false;
  undefine lookup_third;
  lookup_third.valid := false;
  undefine fw;
  fw.pending := false;
  context_block := false;
  tag_block := false;
  fence_seen := false;
  ahead := 0;
  stall := 0;
  undefine first_conn;
  undefine second_conn;
  first_step := 0;
  second_step := 0;
  first_hit := false;
  second_hit := false;
end;

function can_fail(): boolean;
begin
  return FAILS = 1 & stage4.valid & !stage4.kill & looks_up(stage4.work);
end;

ruleset fail: boolean do
  rule "cycle with no beat"
    (!fail | can_fail()) & (!fw.pending | fw.extra = 0)
  ==>
  var none_conn: conn_t; none_work: work_t; none_tag: tag_t;
  begin
    undefine none_conn;
    undefine none_work;
    undefine none_tag;
    cycle(false, none_conn, none_work, none_tag, fail);
  end;
end;

ruleset c: conn_t; w: work_t; fail: boolean do
  rule "cycle with a beat"
    allowed(w, in_data[c]) & !looks_up(w) & (!fail | can_fail())
  ==>
  var none_tag: tag_t;
  begin
    undefine none_tag;
    cycle(true, c, w, none_tag, fail);
  end;
end;

ruleset c: conn_t; w: work_t; t: tag_t; fail: boolean do
  rule "cycle with a beat that completes a data header"
    allowed(w, in_data[c]) & looks_up(w) & (!fail | can_fail())
  ==>
  begin
    cycle(true, c, w, t, fail);
  end;
end;

-- The beats that the TOE already handed over, in the input register and
-- the skid buffer, are ahead of the request and arrive before any other.
ruleset c: conn_t; extra: 0..AHEAD do
  rule "context window request"
    (WINDOWS = 1 | WINDOWS = 3) & !fw.pending
  ==>
  begin
    fw.pending := true;
    fw.window := CONTEXT_WINDOW;
    fw.conn := c;
    fw.issued := false;
    fw.waited := 0;
    fw.extra := extra;
    fw.in_use := home(c) != BUFFERED + 1 | (stage1.valid & stage1.conn = c) | (stage2.valid & stage2.conn = c)
                 | in_stage3(c) | in_stage4(c);
  end;
end;

ruleset t: tag_t; extra: 0..AHEAD do
  rule "tag window request"
    WINDOWS >= 2 & !fw.pending & HEADERS = 1
  ==>
  begin
    fw.pending := true;
    fw.window := TAG_WINDOW;
    fw.tag := t;
    fw.issued := false;
    fw.waited := 0;
    fw.extra := extra;
    fw.in_use := uses_tag(t);
  end;
end;

-- A div2 reset withdraws the request that has not yet reached its SRAM.
rule "window request withdrawn"
  WITHDRAW = 1 & fw.pending & !fw.issued
==>
begin
  undefine fw;
  fw.pending := false;
  context_block := false;
  tag_block := false;
end;

-- INVARIANTS

invariant "a connection lives in at most one slot"
  forall c: conn_t do
    forall j: slot_t do
      forall k: slot_t do
        (j != k & holds(j, c)) -> !holds(k, c)
      end
    end
  end;

invariant "a stopped connection has no live pass after the stop"
  forall c: conn_t do
    (home(c) != BUFFERED + 1 & stage4.valid & !stage4.kill & stage4.conn = c)
      -> !slot[home(c)].data.stopped
  end;

-- Without the detectors both covers hold at once.
cover "A A B A A at the parse stage"
  PATTERNS = 0 | first_hit;

cover "A A B B A A at the parse stage"
  PATTERNS = 0 | second_hit;
