-- Context pipeline of the ingress, cycle by cycle, at two connections and two tags.

const
  CONNS: 2;
  TAGS: 2;
  LAST_STAGE: 5;          -- last stage that holds context state
  WB_SLOTS: 3;
  WB_THROTTLE: 2;         -- entries at which toe_ready falls
  WB_HOLD: 2;             -- advancing edges from entering the write-back buffer to the earliest SRAM write
  FW_FORCE: 8;
  FW_LIMIT: 16;
  AGE_MAX: 1;

type
  conn_t: scalarset(CONNS);
  tag_t: scalarset(TAGS);
  stage_t: 0..LAST_STAGE;
  slot_t: 0..WB_SLOTS - 1;
  age_t: 0..AGE_MAX;      -- productions since this copy was the newest value
  field_t: enum { EARLY, DIGEST, LATE, HEADTAIL };
  entry_t: array [field_t] of age_t;
  fw_kind_t: enum { CTX_WRITE, TAG_WRITE };

  beat_t: record
    valid: boolean;
    conn: conn_t;
    first: boolean;       -- read the SRAM at edge 1
    header: boolean;      -- H2CData header in this beat
    tag: tag_t;
    tag_copy: age_t;      -- tag entry read at edge 4
    tag_done: boolean;    -- progress written during a stall
    ctx: entry_t;
  end;

  wb_entry_t: record
    conn: conn_t;
    held: 0..WB_HOLD;
    ctx: entry_t;
  end;

var
  pipe: array [stage_t] of beat_t;
  wb: array [slot_t] of wb_entry_t;
  wb_count: 0..WB_SLOTS;
  ctx_sram: array [conn_t] of entry_t;   -- context row with its header/tail rows
  tag_sram: array [tag_t] of age_t;
  ready: boolean;
  fw: record
    pending: boolean;
    kind: fw_kind_t;
    conn: conn_t;
    tag: tag_t;
    waited: 0..FW_LIMIT - 1;
  end;

-- STAGE QUERIES

function same(k: stage_t; c: conn_t): boolean;
begin
  return pipe[k].valid & pipe[k].conn = c;
end;

function holds_copy(k: stage_t): boolean;
begin
  return pipe[k].valid & (k >= 2 | (k = 1 & pipe[1].first));
end;

function in_flight(c: conn_t): boolean;
begin
  for k := 1 to LAST_STAGE do
    if same(k, c) then return true; end;
  end;
  for i: slot_t do
    if i < wb_count then
      if wb[i].conn = c then return true; end;
    end;
  end;
  return false;
end;

function wb_newest(c: conn_t): 0..WB_SLOTS;   -- WB_SLOTS when none
var found: 0..WB_SLOTS;
begin
  found := WB_SLOTS;
  for i: slot_t do
    if i < wb_count then
      if wb[i].conn = c then found := i; end;
    end;
  end;
  return found;
end;

function push_due(): boolean;
begin
  return pipe[5].valid & !same(4, pipe[5].conn);
end;

function tag_write_due(): boolean;
begin
  return pipe[4].valid & pipe[4].header & !pipe[4].tag_done;
end;

-- A read is saved when the header ahead writes the same tag at the same edge.
function tag_read_due(): boolean;
begin
  if !(pipe[3].valid & pipe[3].header) then return false; end;
  if tag_write_due() then
    if pipe[4].tag = pipe[3].tag then return false; end;
  end;
  return true;
end;

function fw_forced(): boolean;
begin
  return fw.pending & fw.waited >= FW_FORCE;
end;

function fw_ctx_clear(): boolean;
begin
  return fw.pending & fw.kind != TAG_WRITE & !in_flight(fw.conn);
end;

function fw_tag_clear(): boolean;
begin
  if !(fw.pending & fw.kind = TAG_WRITE) then return false; end;
  if tag_write_due() then
    if pipe[4].tag = fw.tag then return false; end;
  end;
  return true;
end;

-- STALLS
-- A stall holds the whole pipeline and the write-back buffer for one edge. No
-- stall looks at the input register, so toe_ready can be a flop loaded from the
-- next state.

function stalled(): boolean;
begin
  return (tag_write_due() & tag_read_due())
       | (fw_forced() & fw_tag_clear() & (tag_write_due() | tag_read_due()));
end;

function input_ready(): boolean;
begin
  return !(stalled() | fw_forced() | wb_count >= WB_THROTTLE | (fw.pending & fw.kind = CTX_WRITE));
end;

-- AGES

procedure bump(var a: age_t);
begin
  if a < AGE_MAX then a := a + 1; end;
end;

procedure produce(c: conn_t; f: field_t);
begin
  for k: stage_t do
    if holds_copy(k) then
      if pipe[k].conn = c then bump(pipe[k].ctx[f]); end;
    end;
  end;
  for i: slot_t do
    if i < wb_count then
      if wb[i].conn = c then bump(wb[i].ctx[f]); end;
    end;
  end;
  bump(ctx_sram[c][f]);
end;

procedure produce_tag(t: tag_t);
begin
  if pipe[4].valid & pipe[4].header then
    if pipe[4].tag = t & !pipe[4].tag_done then bump(pipe[4].tag_copy); end;
  end;
  bump(tag_sram[t]);
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- ONE CORE CYCLE

procedure cycle(offer: boolean; oc: conn_t; oh: boolean; ot: tag_t);
var
  stall: boolean;
  first0: boolean;
  read_now: boolean;
  fw_ctx_now: boolean;
  wb_now: boolean;
  tw_now: boolean;
  tr_now: boolean;
  ft_now: boolean;
  push: boolean;
  src: 0..WB_SLOTS;
  age: age_t;
  forwarded: age_t;
  capture: entry_t;
  found: boolean;
  next: array [stage_t] of beat_t;
  pushed: wb_entry_t;
begin
  stall := stalled();
  if stall & ready & offer then error "beat accepted during a stall"; end;

  -- context port: read, forced firmware, write-back, firmware
  first0 := false;
  if pipe[0].valid then first0 := !same(1, pipe[0].conn); end;
  read_now := !stall & pipe[0].valid & first0;
  wb_now := false;
  if !stall & wb_count > 0 then
    wb_now := wb[0].held + 1 >= WB_HOLD;
  end;
  fw_ctx_now := !read_now & fw_ctx_clear() & (fw_forced() | !wb_now);
  wb_now := wb_now & !read_now & !fw_ctx_now;

  -- tag port
  tw_now := tag_write_due() & !(stall & fw_forced() & fw_tag_clear());
  tr_now := !stall & tag_read_due();
  ft_now := fw_tag_clear() & !tw_now & !tr_now;
  if tw_now & tr_now then error "two tag accesses in one edge"; end;
  if tw_now then forwarded := pipe[4].tag_copy; end;

  -- DATA CHECKS AT EACH CONSUMER
  if !stall & pipe[2].valid then
    if pipe[2].ctx[EARLY] != 0 then error "parse used a stale early field"; end;
  end;

  if !stall & pipe[3].valid then
    if same(4, pipe[3].conn) then age := pipe[4].ctx[DIGEST];
    elsif same(5, pipe[3].conn) then age := pipe[5].ctx[DIGEST];
    else
      src := wb_newest(pipe[3].conn);
      if src < WB_SLOTS then age := wb[src].ctx[DIGEST]; else age := pipe[3].ctx[DIGEST]; end;
    end;
    if age != 0 then error "digest update used a stale digest state"; end;
  end;

  if !stall & pipe[4].valid then
    src := wb_newest(pipe[4].conn);
    for f: field_t do
      if f = LATE | f = HEADTAIL then
        if same(5, pipe[4].conn) then age := pipe[5].ctx[f];
        elsif src < WB_SLOTS then age := wb[src].ctx[f];
        else age := pipe[4].ctx[f];
        end;
        if age != 0 then error "merge used a stale residue or header/tail"; end;
      end;
    end;
  end;

  if tr_now then
    if tag_sram[pipe[3].tag] != 0 then error "tag check used a stale progress"; end;
  end;

  -- a read drains like a write, so every write also checks what a read would return
  if fw_ctx_now then
    for f: field_t do
      if f != HEADTAIL & ctx_sram[fw.conn][f] != 0 then error "firmware read a stale context"; end;
    end;
  end;

  -- OWNERSHIP AND ORDER AT EACH SRAM WRITE
  if fw_ctx_now then
    for k := 1 to LAST_STAGE do
      if holds_copy(k) & pipe[k].conn = fw.conn then error "firmware access while the pipeline holds the entry"; end;
    end;
    if wb_newest(fw.conn) < WB_SLOTS then error "firmware access while a write-back is queued"; end;
  end;

  if wb_now then
    for f: field_t do
      if wb[0].ctx[f] > ctx_sram[wb[0].conn][f] then error "write-back overwrote a newer context"; end;
    end;
  end;

  if tw_now then
    if pipe[4].tag_copy != 0 then error "progress write overwrote a newer tag entry"; end;
  end;

  if ft_now & pipe[4].valid & pipe[4].header then
    if pipe[4].tag = fw.tag & !pipe[4].tag_done then error "firmware tag write while a header holds the entry"; end;
  end;

  -- PRODUCTIONS
  if !stall & pipe[2].valid then produce(pipe[2].conn, EARLY); end;
  if !stall & pipe[3].valid then produce(pipe[3].conn, DIGEST); end;
  if !stall & pipe[4].valid then
    produce(pipe[4].conn, LATE);
    produce(pipe[4].conn, HEADTAIL);
  end;
  if fw_ctx_now then
    for f: field_t do
      if f != HEADTAIL then produce(fw.conn, f); end;
    end;
  end;
  if tw_now then produce_tag(pipe[4].tag); end;
  if ft_now then produce_tag(fw.tag); end;

  -- NEXT STAGES (from the aged state, before any SRAM or buffer update)
  for k: stage_t do
    clear_beat(next[k]);
  end;

  push := !stall & push_due();
  if push then
    pushed.conn := pipe[5].conn;
    pushed.held := 0;
    pushed.ctx := pipe[5].ctx;
  end;

  if !stall then
    if pipe[4].valid then
      next[5].valid := true;
      next[5].conn := pipe[4].conn;
      next[5].ctx := pipe[4].ctx;
      next[5].ctx[LATE] := 0;
      next[5].ctx[HEADTAIL] := 0;
      next[5].header := false;
    end;

    if pipe[3].valid then
      next[4].valid := true;
      next[4].conn := pipe[3].conn;
      next[4].ctx := pipe[3].ctx;
      next[4].ctx[DIGEST] := 0;
      next[4].header := pipe[3].header;
      if pipe[3].header then
        next[4].tag := pipe[3].tag;
        next[4].tag_done := false;
        if tr_now then next[4].tag_copy := tag_sram[pipe[3].tag]; else next[4].tag_copy := forwarded; end;
      end;
    end;

    if pipe[2].valid then
      next[3].valid := true;
      next[3].conn := pipe[2].conn;
      next[3].ctx := pipe[2].ctx;
      next[3].ctx[EARLY] := 0;
      next[3].header := pipe[2].header;
      if pipe[2].header then next[3].tag := pipe[2].tag; end;
    end;

    -- edge-2 register: newest in-flight copy, else the SRAM data
    if pipe[1].valid then
      found := true;
      if same(2, pipe[1].conn) then
        capture := pipe[2].ctx;
        capture[EARLY] := 0;
      elsif same(3, pipe[1].conn) then capture := pipe[3].ctx;
      elsif same(4, pipe[1].conn) then capture := pipe[4].ctx;
      elsif same(5, pipe[1].conn) then capture := pipe[5].ctx;
      else
        src := wb_newest(pipe[1].conn);
        if src < WB_SLOTS then capture := wb[src].ctx;
        elsif pipe[1].first then capture := pipe[1].ctx;
        else found := false;
        end;
      end;
      if !found then error "beat of an open run found no context"; end;
      next[2].valid := true;
      next[2].conn := pipe[1].conn;
      next[2].ctx := capture;
      next[2].header := pipe[1].header;
      if pipe[1].header then next[2].tag := pipe[1].tag; end;
    end;

    if pipe[0].valid then
      next[1].valid := true;
      next[1].conn := pipe[0].conn;
      next[1].first := first0;
      if first0 then next[1].ctx := ctx_sram[pipe[0].conn]; end;
      next[1].header := pipe[0].header;
      if pipe[0].header then next[1].tag := pipe[0].tag; end;
    end;

    if ready & offer then
      next[0].valid := true;
      next[0].conn := oc;
      next[0].header := oh;
      if oh then next[0].tag := ot; end;
    end;
  end;

  -- SRAM WRITES
  if tw_now then
    tag_sram[pipe[4].tag] := 0;
    if stall then
      pipe[4].tag_done := true;
      undefine pipe[4].tag_copy;
    end;
  end;
  if ft_now then tag_sram[fw.tag] := 0; end;

  if fw_ctx_now then
    for f: field_t do
      if f != HEADTAIL then ctx_sram[fw.conn][f] := 0; end;
    end;
  end;

  if wb_now then
    ctx_sram[wb[0].conn] := wb[0].ctx;
    for i := 0 to WB_SLOTS - 2 do
      wb[i] := wb[i + 1];
    end;
    undefine wb[WB_SLOTS - 1];
    wb_count := wb_count - 1;
  end;

  if !stall then
    for i: slot_t do
      if i < wb_count then
        if wb[i].held < WB_HOLD then wb[i].held := wb[i].held + 1; end;
      end;
    end;
  end;

  if push then
    if wb_count = WB_SLOTS then error "write-back buffer overflow"; end;
    wb[wb_count] := pushed;
    wb_count := wb_count + 1;
  end;

  if !stall then
    pipe := next;
  end;

  -- FIRMWARE REQUEST
  if fw_ctx_now | ft_now then
    undefine fw;
    fw.pending := false;
  elsif fw.pending then
    if fw.waited + 1 >= FW_LIMIT then error "firmware request waited 16 cycles"; end;
    fw.waited := fw.waited + 1;
  end;

  ready := input_ready();
end;

-- RULES

startstate
begin
  for k: stage_t do
    clear_beat(pipe[k]);
  end;
  undefine wb;
  wb_count := 0;
  for c: conn_t do
    for f: field_t do
      ctx_sram[c][f] := 0;
    end;
  end;
  for t: tag_t do
    tag_sram[t] := 0;
  end;
  undefine fw;
  fw.pending := false;
  ready := true;
end;

rule "idle cycle"
  true
==>
var none_conn: conn_t; none_tag: tag_t;
begin
  undefine none_conn;
  undefine none_tag;
  cycle(false, none_conn, false, none_tag);
end;

ruleset c: conn_t do
  rule "beat"
    true
  ==>
  var none_tag: tag_t;
  begin
    undefine none_tag;
    cycle(true, c, false, none_tag);
  end;
end;

ruleset c: conn_t; t: tag_t do
  rule "beat with a data header"
    true
  ==>
  begin
    cycle(true, c, true, t);
  end;
end;

ruleset c: conn_t do
  rule "firmware context write"
    !fw.pending
  ==>
  begin
    fw.pending := true;
    fw.kind := CTX_WRITE;
    fw.conn := c;
    fw.waited := 0;
  end;
end;

ruleset t: tag_t do
  rule "firmware tag write"
    !fw.pending
  ==>
  begin
    fw.pending := true;
    fw.kind := TAG_WRITE;
    fw.tag := t;
    fw.waited := 0;
  end;
end;

-- no deadlock: from every state the pipeline can drain to idle
liveness "pipeline drains"
  wb_count = 0 & !fw.pending & forall k: stage_t do !pipe[k].valid end;
