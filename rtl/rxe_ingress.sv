// Input register, context and header/tail SRAMs, bypass and write-back buffer.
module rxe_ingress (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           toe_valid,
  output logic           toe_ready,
  input  logic [7:0]     toe_conn,
  input  logic [5:0]     toe_bytes,
  input  logic [255:0]   toe_data,

  input  logic           room,               // staging, event and capsule room together
  input  logic [4:0]     page_count,
  input  logic [2:0]     page_claims,        // pages claimed and not yet taken, before this pass

  output logic           beat_valid,         // beat at the parse stage
  output logic [7:0]     beat_conn,
  output logic           beat_conn_stays,    // the parse stage holds beat_conn after this edge
  output logic [5:0]     beat_bytes,
  output logic [5:0]     beat_start,
  output logic [31:0]    beat_start_lane,    // one-hot beat_start[4:0]
  output logic [5:0]     beat_available,     // beat_bytes - beat_start
  output logic [3:0][31:0] beat_lane_type,   // lanes holding type 0x00, 0x02, 0x04, 0x06
  output logic [255:0]   beat_data,
  output logic [255:0]   beat_parse_data,    // copy of beat_data that feeds only the parse slices

  output logic [1:0]     context_state,      // context of beat_conn
  output logic           context_header_digest,
  output logic           context_data_digest,
  output logic [15:0]    context_offset,
  output logic [4:0]     context_lane,
  output logic [4:0]     context_residue_first,
  output logic [31:0]    context_crc,
  output logic [575:0]   context_header,

  input  logic           pass_used,          // early fields of this pass are written at edge 3
  input  logic           pass_more,          // the pass may leave bytes of the beat over
  input  logic [5:0]     pass_end,
  input  logic [31:0]    pass_end_lane,      // one-hot pass_end[4:0]
  input  logic [5:0]     pass_available,     // beat_bytes - pass_end
  input  logic           pass_done,          // the pass ends the beat
  input  logic           pass_claim,
  input  logic [1:0]     next_state,
  input  logic [15:0]    next_offset,
  input  logic [4:0]     next_lane,
  input  logic [4:0]     next_residue_first,
  input  logic [255:0]   next_header,        // header byte q in lane q mod 32
  input  logic [71:0]    next_header_write,

  input  logic           late_valid,         // late fields of the edge-4 pass, written at edge 5
  input  logic [31:0]    late_crc,
  input  logic           late_residue_write,
  input  logic [255:0]   late_residue,
  input  logic           late_chunk_write,
  input  logic [58:0]    late_chunk,
  input  logic           late_complete_write,
  input  logic           late_complete,
  input  logic           late_stop,

  output logic [255:0]   read_residue,       // late fields of the edge-4 pass
  output logic [58:0]    read_chunk,
  output logic           read_complete,

  input  logic           stage3_valid,       // passes whose late fields are still due
  input  logic           stage3_write,
  input  logic [7:0]     stage3_conn,
  input  logic           stage4_valid,
  input  logic [7:0]     stage4_conn,

  input  logic           fw_ctx_req,
  input  logic           fw_ctx_write,
  input  logic [7:0]     fw_ctx_index,
  input  logic [127:0]   fw_ctx_wdata,
  output logic           fw_ctx_done,
  output logic [127:0]   fw_ctx_rdata,
  output logic           flush_request,      // the connection's open line must close before the answer
  input  logic           flush_closing,
  input  logic           flush_done,

  input  logic           tag_fw_block,       // a tag access waits for the beats ahead of it
  input  logic           tag_fw_block_next,
  output logic           fence_clear,        // those beats have left the parse stage

  output logic           sweep_busy,
  output logic           sweep_active,
  output logic [7:0]     sweep_index
);

  localparam int BUFFERED = 2;               // write-back buffer entries
  localparam int SLOTS = BUFFERED + 1;       // slot 0 is the open context of the parse stage

  // SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  // The sweep flag sets at the first edge of a core reset, so it stands for
  // the reset as well and the status bit does not wait for the reset tree.
  assign sweep_busy = sweep_active;

  // INPUT REGISTER AT THE PINS
  // Captured every cycle with no logic in front, so acceptance is formed
  // after the flops from a delayed copy of toe_ready.
  logic         pin_valid;
  logic [7:0]   pin_conn;
  logic [5:0]   pin_bytes;
  logic [255:0] pin_data;
  logic         ready_delayed;
  logic         accepted;

  always_ff @(posedge clk) begin
    pin_valid <= toe_valid;
    pin_conn <= toe_conn;
    pin_bytes <= toe_bytes;
    pin_data <= toe_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_delayed <= 1'b0;
    else
      ready_delayed <= toe_ready;
  end

  assign accepted = pin_valid && ready_delayed;

  // BEAT STORE
  // Every accepted beat is written at once into the next of four entries,
  // and the skid buffer and stages 1 and 2 carry only its index, so no wide
  // register along the strip waits for the stage moves. Beats leave the
  // store in order and at most four are held, from acceptance to the end of
  // their parse, so the next entry is always free or freed at that edge.
  localparam int STORE = 4;

  logic [1:0]              store_next;         // entry of the next accepted beat
  logic [STORE-1:0][255:0] store_data;

  always_ff @(posedge clk) begin
    if (rst)
      store_next <= 2'd0;
    else if (accepted)
      store_next <= store_next + 2'd1;
  end

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic entry_clock;

    rxe_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (accepted && store_next == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      store_data[e] <= pin_data;
    end
  end

  // SKID BUFFER
  logic [1:0]         skid_count;
  logic               skid_head;          // entry holding the older beat
  logic [1:0][7:0]    skid_conn;
  logic [1:0][5:0]    skid_bytes;
  logic [1:0][1:0]    skid_index;

  logic         head_valid;
  logic [7:0]   head_conn;
  logic [5:0]   head_bytes;
  logic [1:0]   head_index;

  assign head_valid = skid_count != 2'd0 || accepted;
  assign head_conn = skid_count != 2'd0 ? skid_conn[skid_head] : pin_conn;
  assign head_bytes = skid_count != 2'd0 ? skid_bytes[skid_head] : pin_bytes;
  assign head_index = skid_count != 2'd0 ? skid_index[skid_head] : store_next;

  // CONTEXT SLOTS
  // Slot 0 holds the context of the connection at the parse stage, the others
  // hold contexts waiting for a free SRAM cycle. Every connection lives in at
  // most one slot, and every write to its context goes to that slot.
  // A context stays in one physical register from its load to its write-back,
  // and the slots move only the register numbers, so the late switch decision
  // selects no context data.
  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0][7:0]     slot_conn;
  logic [SLOTS-1:0][1:0]     slot_register;      // physical register of the slot's context

  logic [SLOTS-1:0][1:0]     held_state;
  logic [SLOTS-1:0]          held_header_digest;
  logic [SLOTS-1:0]          held_data_digest;
  logic [SLOTS-1:0][15:0]    held_offset;
  logic [SLOTS-1:0][4:0]     held_lane;
  logic [SLOTS-1:0][4:0]     held_residue_first;
  logic [SLOTS-1:0][31:0]    held_crc;
  logic [SLOTS-1:0]          held_complete;
  logic [SLOTS-1:0][58:0]    held_chunk;
  logic [SLOTS-1:0][575:0]   held_header;

  logic [1:0]                open_register;      // register of slot 0

  assign open_register = slot_register[0];

  // Slot 0's register, one-hot, in copies for the CRC, the other fields, the
  // parse writes and every 64 header bits
  localparam int CRC_SELECT = 0;
  localparam int FIELD_SELECT = 1;
  localparam int WRITE_SELECT = 2;
  localparam int HEADER_SELECT = 3;
  localparam int OPEN_COPIES = HEADER_SELECT + 9;

  logic [OPEN_COPIES-1:0][SLOTS-1:0] open_select;

  // STAGE 1 AND 2 REGISTERS
  logic         stage1_valid;
  logic [7:0]   stage1_conn;
  logic [1:0][7:0] stage1_conn_copy;  // for the context SRAM's write-data select, a copy a half
  logic [5:0]   stage1_bytes;
  logic [1:0]   stage1_index;
  logic         stage1_ready;        // SRAM data for stage 1 arrives this cycle

  logic         stage2_valid;
  logic [7:0]   stage2_conn;
  logic [5:0]   stage2_bytes;
  logic [5:0]   stage2_start;
  logic [1:0]   stage2_index;
  logic [255:0] stage2_parse_data;
  logic         stage2_claimed;

  // REQUESTED CONNECTION
  // Stage 1, the parse stage, stages 3 and 4 and every slot carry a flag that
  // is set when they hold the connection of the context request. Each flag is
  // compared one edge ahead, from the value its register takes, so the fence,
  // drain and flush that steer the slot moves start at flops. The index
  // changes only at the edge that raises the request, one edge before
  // fw_block can rise, so every flag that an access uses matches its index.
  logic             stage1_requested;
  logic             stage2_requested;
  logic             stage3_requested;
  logic             stage4_requested;
  logic [SLOTS-1:0] slot_requested;

  // LOOKUP
  logic [BUFFERED-1:0] stage1_buffer_hit;      // registered, see STAGE-1 LOOKUP
  logic [BUFFERED-1:0] fw_buffer_hit;
  logic [BUFFERED-1:0] buffer_free;
  logic [BUFFERED-1:0] usable;             // free now or written back at this edge
  logic [BUFFERED-1:0] retire_pick;
  logic [BUFFERED-1:0] retire_ready;
  logic [BUFFERED-1:0] stage3_buffer;          // the stage-3 connection waits in this entry
  logic [BUFFERED-1:0] late_buffer;            // the edge-4 connection waits in this entry
  // Copies of late_buffer, one for the write data of each SRAM half or SRAM
  // that takes a write-back (see WRITE-BACK SOURCE).
  localparam int RETIRE_COPIES = 7;            // context halves 0 and 1, header SRAMs 0 to 4
  logic [RETIRE_COPIES-1:0][BUFFERED-1:0] late_buffer_copy;
  logic                retire_urgent;
  logic [BUFFERED-1:0] first_free;
  logic                stage1_open;            // registered, see STAGE-1 LOOKUP
  logic                stage1_buffered;
  logic                stage1_needs_read;
  logic                head_needs_read;
  logic                any_free;
  logic                stage1_evicts;
  logic                stage1_blocked;
  logic                stage1_has_context;
  logic                stage2_last;            // early: the pass at the parse stage ends the beat
  logic                stage2_done;
  logic                stage1_advance;
  logic                stage1_free;
  logic                stage1_load;
  logic                skid_pop;
  logic                pin_to_stage1;
  logic                pin_to_skid;
  logic [1:0]          skid_count_next;

  always_comb begin
    for (int j = 0; j < BUFFERED; j++) begin
      fw_buffer_hit[j] = slot_valid[j + 1] && slot_requested[j + 1];
      buffer_free[j] = !slot_valid[j + 1];
    end
  end

  assign usable = buffer_free | (retire_urgent ? retire_pick : '0);
  assign first_free = usable & ~(usable - BUFFERED'(1));
  assign any_free = |usable;
  assign stage1_buffered = |stage1_buffer_hit;
  assign stage1_needs_read = stage1_valid && !stage1_open && !stage1_buffered;
  // The head lookup is made for the pin beat and both skid entries at once,
  // and the skid state only picks one, because it feeds the SRAM port.
  logic [2:0][7:0] candidate_conn;       // skid entries 0 and 1, pin
  logic [2:0]      candidate_needs_read;

  assign candidate_conn = {pin_conn, skid_conn[1], skid_conn[0]};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      candidate_needs_read[c] = !(stage1_valid && stage1_conn == candidate_conn[c])
                                && !(slot_valid[0] && slot_conn[0] == candidate_conn[c]);
      for (int j = 0; j < BUFFERED; j++)
        candidate_needs_read[c] = candidate_needs_read[c] && !(slot_valid[j + 1] && slot_conn[j + 1] == candidate_conn[c]);
    end
  end

  assign head_needs_read = skid_count != 2'd0 ? candidate_needs_read[skid_head] : candidate_needs_read[2];

  // FIRMWARE FENCE
  // Beats accepted before a window request reaches the core are parsed
  // first, so the access lands between them and the beats after it. Later
  // beats wait at stage 1: those of the requested connection for a context
  // access, and every beat for a tag access, because any header may name the
  // tag. Other connections keep flowing during a context access.
  logic       fw_block;
  logic       fence;
  logic       fence_seen;
  logic [2:0] fence_ahead;
  logic [2:0] ahead;
  logic       ahead_none;
  logic       fw_hold;
  logic [3:0] fw_wait;
  logic       fw_urgent;

  assign fence = fw_block || tag_fw_block;
  assign ahead = (fence && !fence_seen) ? {2'b0, accepted} + {1'b0, skid_count} + {2'b0, stage1_valid} : fence_ahead;
  // The zero test skips the count, because it steers the SRAM address.
  assign ahead_none = (fence && !fence_seen) ? !accepted && skid_count == 2'd0 && !stage1_valid : fence_ahead == 3'd0;
  // The hold matters only while stage 1 holds a beat, which in the first
  // fence cycle counts as a beat ahead, so the hold skips that cycle and
  // never waits for the input register. It is registered from the values
  // that its terms take, because it steers the SRAM port and the write-back.
  logic       fw_block_next;
  logic       fence_next;
  logic [2:0] fence_ahead_next;
  logic       stage1_requested_next;

  assign fw_urgent = fw_wait[3];
  assign fence_clear = ahead_none && !stage2_valid;

  // CONTEXT ACCESS
  // The entry is drained when no copy is in flight: the beats ahead have
  // passed stage 1, the parse and late stages hold none of it, and the open
  // context and write-back buffer have let it go.
  logic fw_issue;
  logic fw_issued;
  logic fw_drained;
  logic fw_flush;
  logic fw_read_clash;
  logic fw_retire_want;

  assign fw_drained = ahead_none
                      && !(stage2_valid && stage2_requested)
                      && !(stage3_valid && stage3_requested)
                      && !(stage4_valid && stage4_requested)
                      && !(slot_valid[0] && slot_requested[0])
                      && !(|fw_buffer_hit);
  assign fw_read_clash = (stage1_needs_read && !stage1_ready) || (head_valid && head_needs_read);
  assign fw_issue = fw_block && fw_ctx_req && fw_drained && !sweep_active && (fw_urgent || !fw_read_clash);

  // The same choice for the context SRAM's write-data select, one a half,
  // each from its own copy of stage1_conn. In route-10 the stage-1
  // connection reached the 128 write-data muxes through the one read-clash
  // test that also steers the port, and led the global route's failing
  // paths into that SRAM (101 endpoints, -123.3 ps on placement parasitics).
  logic [1:0] fw_issue_wdata;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] needs_read;
      logic       clash;
      for (int c = 0; c < 3; c++) begin
        needs_read[c] = !(stage1_valid && stage1_conn_copy[h] == candidate_conn[c])
                        && !(slot_valid[0] && slot_conn[0] == candidate_conn[c]);
        for (int j = 0; j < BUFFERED; j++)
          needs_read[c] = needs_read[c] && !(slot_valid[j + 1] && slot_conn[j + 1] == candidate_conn[c]);
      end
      clash = (stage1_needs_read && !stage1_ready)
              || (head_valid && (skid_count != 2'd0 ? needs_read[skid_head] : needs_read[2]));
      fw_issue_wdata[h] = fw_block && fw_ctx_req && fw_drained && !sweep_active && (fw_urgent || !clash);
    end
  end
  assign fw_flush = fw_block && fw_ctx_req && ahead_none && !stage2_valid && slot_valid[0] && slot_requested[0] && any_free;
  assign fw_retire_want = fw_block && fw_ctx_req && |(fw_buffer_hit & retire_ready);

  assign fw_block_next = fw_ctx_req && !sweep_active && !fw_issue && !fw_issued && !flush_request;
  assign fence_next = fw_block_next || tag_fw_block_next;
  assign fence_ahead_next = ahead - {2'b0, !ahead_none && stage1_advance};

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_block <= 1'b0;
      fw_issued <= 1'b0;
      fence_seen <= 1'b0;
      fence_ahead <= 3'd0;
      fw_hold <= 1'b0;
      fw_wait <= 4'd0;
    end else begin
      fw_block <= fw_block_next;
      fw_issued <= fw_issue;
      fence_seen <= fence;
      fence_ahead <= fence_ahead_next;
      fw_hold <= fence_next && fence && fence_ahead_next == 3'd0 && (tag_fw_block_next || stage1_requested_next);
      if (!fence)
        fw_wait <= 4'd0;
      else if (!fw_urgent)
        fw_wait <= fw_wait + 4'd1;
    end
  end

  // CONTEXT WRITE FLUSH
  // A context write is answered after the staging unit has closed the
  // connection's open line and the DMA port has accepted every line up to
  // it. Stage 1 waits until the line closes, so no chunk written after the
  // access reaches that line. A flush whose request was withdrawn by a div2
  // reset still runs, but answers nothing.
  logic flush_hold;
  logic flush_answers;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
      flush_hold <= 1'b0;
      flush_answers <= 1'b0;
    end else begin
      if (fw_issue && fw_ctx_write)
        flush_request <= 1'b1;
      else if (flush_done)
        flush_request <= 1'b0;
      flush_hold <= (fw_issue && fw_ctx_write) || (flush_hold && !flush_closing);
      flush_answers <= (fw_issue && fw_ctx_write) || (flush_answers && fw_ctx_req);
    end
  end

  assign fw_ctx_done = fw_ctx_req && ((fw_issued && !fw_ctx_write) || (flush_done && flush_answers));

  // STAGE MOVES
  assign stage1_evicts = stage1_valid && !stage1_open && slot_valid[0];
  assign stage1_blocked = fw_hold || flush_hold || (stage1_evicts && !stage1_buffered && !any_free);
  assign stage1_has_context = !stage1_needs_read || stage1_ready;
  assign stage2_last = !stage2_valid || !pass_more;
  assign stage2_done = !stage2_valid || pass_done;
  assign stage1_advance = stage1_valid && stage1_has_context && !stage1_blocked && stage2_last;
  assign stage1_free = !stage1_valid || stage1_advance;
  assign stage1_load = stage1_free && head_valid;
  assign skid_pop = stage1_load && skid_count != 2'd0;
  assign pin_to_stage1 = stage1_load && skid_count == 2'd0;
  assign pin_to_skid = accepted && !pin_to_stage1;
  assign skid_count_next = skid_count - {1'b0, skid_pop} + {1'b0, pin_to_skid};

  // SRAM PORT
  // Order: sweep, firmware, write-back when no buffer entry is free, stage-1
  // read, speculative read for the beat about to enter stage 1, other
  // write-backs. An entry written back in a cycle can take the next eviction
  // at the same edge, which lets runs of two beats stream. A firmware access
  // and the write-back it waits for take a cycle from the reads only after
  // the request has waited 8 cycles.
  logic                stage1_read;
  logic                head_read;
  logic [BUFFERED-1:0] retire;
  logic                retire_any;

  always_comb begin
    for (int j = 0; j < BUFFERED; j++) begin
      retire_ready[j] = slot_valid[j + 1]
                        && !(stage3_valid && stage3_buffer[j])
                        && !(stage4_valid && late_buffer[j])
                        && !(stage1_valid && stage1_buffer_hit[j] && !fw_hold);
    end
    if (fw_retire_want)
      retire_pick = fw_buffer_hit & retire_ready;
    else
      retire_pick = retire_ready & ~(retire_ready - BUFFERED'(1));
  end

  logic retire_forced;

  assign retire_forced = (!(|buffer_free) && |retire_ready) || (fw_retire_want && fw_urgent);
  assign retire_urgent = retire_forced && !sweep_active && !fw_issue;
  assign stage1_read = stage1_needs_read && !stage1_ready && !stage1_blocked && !sweep_active && !fw_issue && !retire_urgent;
  assign head_read = head_valid && head_needs_read && !sweep_active && !fw_issue && !stage1_read && !retire_urgent
                     && (!stage1_valid || (stage1_has_context && !stage1_blocked));

  always_comb begin
    if (retire_urgent || !(sweep_active || fw_issue || stage1_read || head_read))
      retire = retire_pick;
    else
      retire = '0;
  end

  assign retire_any = |retire;

  // The port controls below are the same choice written flat: the head beat
  // wants the port unless a higher claim takes it, and a write-back takes
  // whatever cycle is left.
  logic         head_wants;
  logic         idle_retire;
  logic [7:0]   retire_conn;
  logic         ram_ce;
  logic         ram_we;
  logic         tail_we;
  logic [7:0]   ram_addr;
  logic [7:0]   tail_addr;
  logic         tail_read;
  logic [127:0] ram_context_wdata;
  logic [639:0] ram_tail_wdata;      // header/tail row k is bytes 16k to 16k+15
  logic [127:0] ram_context_rdata;
  logic [639:0] ram_tail_rdata;
  logic [127:0] retire_context;
  logic [SLOTS-1:0][127:0] retire_source;
  logic [639:0] retire_header;      // the header SRAMs' write-back data, from the copies

  assign head_wants = head_valid && head_needs_read && (!stage1_valid || (stage1_has_context && !stage1_blocked));
  assign idle_retire = !fw_issue && !stage1_read && !head_wants && |retire_pick;
  assign tail_read = stage1_needs_read && !stage1_ready && !stage1_blocked && !retire_forced;

  // WRITE-BACK SOURCE
  // One select bit picks the entry for the addresses, and copies of it pick
  // it for the write data of the six SRAMs. It is used only with a non-zero
  // pick, and then names the same entry. The firmware request can change the pick only when both entries
  // are ready, so the select skips fw_retire_want and starts near the flops.
  logic retire_second;

  assign retire_second = retire_ready[1] && (!retire_ready[0] || (fw_block && fw_ctx_req && fw_buffer_hit[1]));

  logic [1:0] retire_register;

  assign retire_conn = retire_second ? slot_conn[2] : slot_conn[1];
  assign retire_register = retire_second ? slot_register[2] : slot_register[1];

  // The write data takes the same select from copies, one for each context
  // SRAM half and each header SRAM, each from its own copy of late_buffer.
  // In route-10 one late_buffer flop drove the write-data muxes of all six
  // SRAMs through a buffer chain that ended in 42 loads, and led the
  // extracted setup paths (-76.5 ps at the slow corner after the SLVT swap).
  logic [RETIRE_COPIES-1:0][1:0] retire_register_copy;

  always_comb begin
    for (int c = 0; c < RETIRE_COPIES; c++) begin
      logic [BUFFERED-1:0] ready;
      for (int j = 0; j < BUFFERED; j++)
        ready[j] = slot_valid[j + 1]
                   && !(stage3_valid && stage3_buffer[j])
                   && !(stage4_valid && late_buffer_copy[c][j])
                   && !(stage1_valid && stage1_buffer_hit[j] && !fw_hold);
      retire_register_copy[c] = (ready[1] && (!ready[0] || (fw_block && fw_ctx_req && fw_buffer_hit[1])))
                                ? slot_register[2] : slot_register[1];
    end
  end

  always_comb begin
    for (int h = 0; h < 5; h++) begin
      logic [639:0] header;
      header = {64'b0, held_header[retire_register_copy[h + 2]]};
      retire_header[h * 128 +: 128] = header[h * 128 +: 128];
    end
  end

  always_comb begin
    for (int r = 0; r < SLOTS; r++)
      retire_source[r] = {6'b0, held_chunk[r], held_complete[r], held_crc[r],
                          held_residue_first[r], held_lane[r], held_offset[r],
                          held_data_digest[r], held_header_digest[r], held_state[r]};
  end

  assign retire_context = {retire_source[retire_register_copy[1]][127:64], retire_source[retire_register_copy[0]][63:0]};

  always_comb begin
    ram_ce = sweep_active || fw_issue || stage1_read || head_wants || |retire_pick;
    ram_we = sweep_active || (fw_issue && fw_ctx_write) || retire_urgent || idle_retire;
    if (sweep_active)
      ram_addr = sweep_index;
    else if (fw_issue)
      ram_addr = fw_ctx_index;
    else if (stage1_read)
      ram_addr = stage1_conn;
    else if (retire_urgent || !head_wants)
      ram_addr = retire_conn;
    else
      ram_addr = head_conn;
    // The header/tail SRAMs sit out firmware cycles, so their address and
    // write enable skip the firmware choice and have drivers of their own.
    tail_we = sweep_active || retire_forced || (!tail_read && !head_wants && |retire_pick);
    if (sweep_active)
      tail_addr = sweep_index;
    else if (tail_read)
      tail_addr = stage1_conn;
    else if (retire_forced || !head_wants)
      tail_addr = retire_conn;
    else
      tail_addr = head_conn;
    for (int h = 0; h < 2; h++) begin
      if (sweep_active)
        ram_context_wdata[h * 64 +: 64] = 64'b0;
      else if (fw_issue_wdata[h])
        ram_context_wdata[h * 64 +: 64] = fw_ctx_wdata[h * 64 +: 64];
      else
        ram_context_wdata[h * 64 +: 64] = retire_context[h * 64 +: 64];
    end
    ram_tail_wdata = sweep_active ? 640'b0 : retire_header;
  end

  rxe_sram_256x128 u_ctx_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_context_wdata),
    .rdata (ram_context_rdata)
  );

  // The header/tail SRAMs skip firmware cycles, so a window write leaves the
  // saved bytes as they are.
  rxe_sram_256x128 u_hdr_ram0 (
    .clk   (clk),
    .ce    (ram_ce && !fw_issue),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (ram_tail_wdata[0 +: 128]),
    .rdata (ram_tail_rdata[0 +: 128])
  );

  rxe_sram_256x128 u_hdr_ram1 (
    .clk   (clk),
    .ce    (ram_ce && !fw_issue),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (ram_tail_wdata[128 +: 128]),
    .rdata (ram_tail_rdata[128 +: 128])
  );

  rxe_sram_256x128 u_hdr_ram2 (
    .clk   (clk),
    .ce    (ram_ce && !fw_issue),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (ram_tail_wdata[256 +: 128]),
    .rdata (ram_tail_rdata[256 +: 128])
  );

  rxe_sram_256x128 u_hdr_ram3 (
    .clk   (clk),
    .ce    (ram_ce && !fw_issue),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (ram_tail_wdata[384 +: 128]),
    .rdata (ram_tail_rdata[384 +: 128])
  );

  rxe_sram_256x128 u_hdr_ram4 (
    .clk   (clk),
    .ce    (ram_ce && !fw_issue),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (ram_tail_wdata[512 +: 128]),
    .rdata (ram_tail_rdata[512 +: 128])
  );

  assign fw_ctx_rdata = ram_context_rdata;

  // STAGE 1
  logic stage1_ready_next;

  always_comb begin
    if (fw_issue && fw_ctx_write)
      stage1_ready_next = 1'b0;
    else if (stage1_load)
      stage1_ready_next = head_read;
    else
      stage1_ready_next = stage1_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_ready <= 1'b0;
    end else begin
      if (stage1_load)
        stage1_valid <= 1'b1;
      else if (stage1_advance)
        stage1_valid <= 1'b0;
      stage1_ready <= stage1_ready_next;
    end
  end

  // The load comes late from the parse, so it drives a clock gate and not
  // the selects of these flops.
  logic stage1_clock;

  rxe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_conn <= head_conn;
    stage1_bytes <= head_bytes;
    stage1_index <= head_index;
  end

  for (genvar h = 0; h < 2; h++) begin : g_stage1_conn
    for (genvar b = 0; b < 8; b++) begin : g_bit
      (* keep *)
      always_ff @(posedge stage1_clock) begin
        stage1_conn_copy[h][b] <= head_conn[b];
      end
    end
  end

  // SKID
  logic skid_write;                       // entry taking the pin beat

  assign skid_write = skid_head ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_head <= !skid_head;
    end
  end

  // An entry takes every accepted beat it is next in line for. A beat that
  // goes straight to stage 1 so lands in a free entry, which keeps the
  // enable off the stage moves.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accepted && skid_write == 1'(e)) begin
        skid_conn[e] <= pin_conn;
        skid_bytes[e] <= pin_bytes;
        skid_index[e] <= store_next;
      end
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_claimed <= 1'b0;
    end else if (stage1_advance) begin
      stage2_valid <= 1'b1;
      stage2_claimed <= 1'b0;
    end else if (stage2_done) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_claimed <= stage2_claimed || pass_claim;
    end
  end

  // The start lane also goes one-hot, and the bytes left in the beat are
  // kept beside it, so the parse does not decode or subtract them first.
  // The start is chosen by the early estimate alone. A pass that may leave
  // bytes over keeps stage 1 back, so its beat either takes another pass
  // from pass_end or leaves the parse stage empty. Otherwise only a beat
  // entering from stage 1 can be parsed next.
  logic [31:0] stage2_start_lane;
  logic [5:0]  stage2_available;

  always_ff @(posedge clk) begin
    if (stage2_last) begin
      stage2_start <= 6'd0;
      stage2_start_lane <= 32'd1;
      stage2_available <= stage1_bytes;
    end else begin
      stage2_start <= pass_end;
      stage2_start_lane <= pass_end_lane;
      stage2_available <= pass_available;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_advance) begin
      stage2_conn <= stage1_conn;
      stage2_bytes <= stage1_bytes;
      stage2_index <= stage1_index;
    end
  end

  // The parse stage and the open context form a one-cycle loop at the west
  // end of the datapath, while the later stages take the beat from the store
  // along the lanes. The parse has its own copy of the beat, so that it can
  // sit beside the slices and the loop does not cross the strip. The copy
  // loads whenever the early estimate ends the pass, because the parse stage
  // then takes the stage-1 beat or is left empty. That enable comes late from
  // the parse, so it goes to eight clock gates of four lanes each and not to
  // the selects of every flop.
  logic [255:0]     stage1_data;
  logic [3:0][31:0] stage1_lane_type;
  logic [3:0][31:0] stage2_lane_type;

  assign stage1_data = store_data[stage1_index];

  // Type byte of every lane, for a PDU that starts there
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      for (int t = 0; t < 4; t++)
        stage1_lane_type[t][lane] = stage1_data[8*lane +: 8] == 8'(2 * t);
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_parse_copy
    logic parse_clock;

    rxe_clock_gate u_parse_gate (
      .clk         (clk),
      .enable      (stage1_valid && stage2_last),
      .test_enable (scan_en),
      .gated_clk   (parse_clock)
    );

    always_ff @(posedge parse_clock) begin
      stage2_parse_data[32*g +: 32] <= stage1_data[32*g +: 32];
      for (int t = 0; t < 4; t++)
        stage2_lane_type[t][4*g +: 4] <= stage1_lane_type[t][4*g +: 4];
    end
  end

  assign beat_valid = stage2_valid;
  assign beat_conn = stage2_conn;
  assign beat_conn_stays = !stage1_advance || stage1_conn == stage2_conn;
  assign beat_bytes = stage2_bytes;
  assign beat_start = stage2_start;
  assign beat_start_lane = stage2_start_lane;
  assign beat_available = stage2_available;
  assign beat_lane_type = stage2_lane_type;
  assign beat_data = store_data[stage2_index];
  assign beat_parse_data = stage2_parse_data;

  always_comb begin
    context_state = '0;
    context_header_digest = 1'b0;
    context_data_digest = 1'b0;
    context_offset = '0;
    context_lane = '0;
    context_residue_first = '0;
    context_crc = '0;
    for (int r = 0; r < SLOTS; r++) begin
      context_state = context_state | ({2{open_select[FIELD_SELECT][r]}} & held_state[r]);
      context_header_digest = context_header_digest | (open_select[FIELD_SELECT][r] & held_header_digest[r]);
      context_data_digest = context_data_digest | (open_select[FIELD_SELECT][r] & held_data_digest[r]);
      context_offset = context_offset | ({16{open_select[FIELD_SELECT][r]}} & held_offset[r]);
      context_lane = context_lane | ({5{open_select[FIELD_SELECT][r]}} & held_lane[r]);
      context_residue_first = context_residue_first | ({5{open_select[FIELD_SELECT][r]}} & held_residue_first[r]);
      context_crc = context_crc | ({32{open_select[CRC_SELECT][r]}} & held_crc[r]);
    end
  end

  // SLOT MOVES
  // A new connection at the parse stage pushes the open context into a free
  // buffer entry, or swaps with the entry that already holds the new one.
  // Only the valid flag, connection, requested flag and register number of a
  // slot move. They are formed twice, for a cycle that keeps the open context
  // and for one that switches it, because the advance decision comes late
  // from the parse, and it picks one of the two at the flops.
  logic                open_switch;
  logic                parse_write;
  logic [BUFFERED-1:0] switch_target;
  logic [BUFFERED-1:0] flush_target;

  assign open_switch = stage1_advance && !stage1_open;
  assign parse_write = stage2_valid && pass_used;
  assign switch_target = !slot_valid[0] ? '0 : (stage1_buffered ? stage1_buffer_hit : first_free);
  assign flush_target = fw_flush ? first_free : '0;

  // Entry taking the open context, for a cycle that keeps it and for one that switches it
  logic [1:0][BUFFERED-1:0] evict_target;

  assign evict_target[0] = flush_target;
  assign evict_target[1] = switch_target;

  // SRAM LOAD
  // A context read for stage 1 goes into the register that slot 0 takes if
  // the beat advances: its own while slot 0 is empty, else that of the entry
  // which takes the open context. That register holds no live context, so it
  // is loaded whenever the read data arrives, and the switch decision does
  // not reach it. With every register live the beat cannot advance.
  logic       register_load;
  logic [1:0] load_register;

  always_comb begin
    load_register = slot_register[0];
    if (slot_valid[0]) begin
      for (int j = 0; j < BUFFERED; j++) begin
        if (first_free[j])
          load_register = slot_register[j + 1];
      end
    end
  end

  assign register_load = stage1_ready && (!slot_valid[0] || any_free);

  // HEADER SAVE
  // The header bytes of a pass reach its connection one edge later, from a
  // register, in the physical register of the context, and the next pass of
  // the same connection sees them through a bypass. The byte rotation and the
  // write mask so end at this register instead of running through the slot
  // moves. The pass is at stage 3 meanwhile, which keeps its context from
  // being written back or drained for firmware until the bytes have landed.
  logic [71:0]         open_mask;          // bytes landing in the open context
  logic [71:0]         save_mask;
  logic [SLOTS-1:0]    save_register;      // register of the saving context
  logic [255:0]        save_data;
  logic                save_clock;

  // Whether the saving context is still open is settled at the parse edge,
  // so slot 0's bypass, which the parse stage reads, has a select per byte
  // straight from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_mask <= '0;
      save_register <= '0;
    end else begin
      open_mask <= (parse_write && !open_switch && !fw_flush) ? next_header_write : '0;
      save_register <= parse_write ? open_select[WRITE_SELECT] : '0;
    end
  end

  always_ff @(posedge clk) begin
    save_mask <= parse_write ? next_header_write : '0;
  end

  rxe_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (parse_write),
    .test_enable (scan_en),
    .gated_clk   (save_clock)
  );

  always_ff @(posedge save_clock) begin
    save_data <= next_header;
  end

  logic [575:0] open_header;

  always_comb begin
    open_header = '0;
    for (int q = 0; q < 72; q++) begin
      for (int r = 0; r < SLOTS; r++)
        open_header[8*q +: 8] = open_header[8*q +: 8] | ({8{open_select[HEADER_SELECT + q / 8][r]}} & held_header[r][8*q +: 8]);
      context_header[8*q +: 8] = open_mask[q] ? save_data[8*(q % 32) +: 8] : open_header[8*q +: 8];
    end
  end

  // Next slot contents: index 0 keeps the open context, index 1 switches it.
  // Slot 0 and the entry that takes its context trade register numbers.
  logic [1:0][SLOTS-1:0]      move_valid;
  logic [1:0][SLOTS-1:0][7:0] move_conn;
  logic [1:0][SLOTS-1:0][1:0] move_register;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      // slot 0
      move_valid[m][0] = slot_valid[0] && !fw_flush;
      move_conn[m][0] = slot_conn[0];
      move_register[m][0] = slot_register[0];
      if (m == 1 && !stage1_buffered) begin
        move_valid[m][0] = 1'b1;
        move_conn[m][0] = stage1_conn;
        move_register[m][0] = load_register;
      end else if (m == 1) begin
        for (int j = 0; j < BUFFERED; j++) begin
          if (stage1_buffer_hit[j]) begin
            move_valid[m][0] = 1'b1;
            move_conn[m][0] = slot_conn[j + 1];
            move_register[m][0] = slot_register[j + 1];
          end
        end
      end else begin
        for (int j = 0; j < BUFFERED; j++) begin
          if (flush_target[j])
            move_register[m][0] = slot_register[j + 1];
        end
      end

      // write-back buffer
      for (int j = 0; j < BUFFERED; j++) begin
        move_valid[m][j + 1] = slot_valid[j + 1] && !retire[j];
        move_conn[m][j + 1] = slot_conn[j + 1];
        move_register[m][j + 1] = slot_register[j + 1];
        if (evict_target[m][j]) begin
          move_valid[m][j + 1] = 1'b1;
          move_conn[m][j + 1] = slot_conn[0];
          move_register[m][j + 1] = slot_register[0];
        end else if (m == 1 && stage1_buffered && stage1_buffer_hit[j]) begin
          move_valid[m][j + 1] = 1'b0;
          move_register[m][j + 1] = slot_register[0];
        end
      end
    end
  end

  // STAGE-1 LOOKUP
  // Whether the stage-1 connection is open or waits in a buffer entry is
  // registered one edge ahead, from the values that the slots and stage 1
  // take, so the SRAM port choice and the slot moves start at flops. The
  // flags hold only while stage 1 holds a beat, which every use requires.
  logic                     open_head;          // slot 0 holds the head beat's connection
  logic                     open_stays;         // slot 0 holds the stage-1 connection
  logic                     stage1_head;        // stage 1 holds the head beat's connection
  logic [BUFFERED-1:0]      buffer_head;
  logic [BUFFERED-1:0]      buffer_stays;
  logic [1:0]               open_next;          // per move case
  logic [1:0][BUFFERED-1:0] hit_next;

  always_comb begin
    open_head = slot_conn[0] == head_conn;
    open_stays = slot_conn[0] == stage1_conn;
    stage1_head = stage1_conn == head_conn;
    for (int j = 0; j < BUFFERED; j++) begin
      buffer_head[j] = slot_conn[j + 1] == head_conn;
      buffer_stays[j] = slot_conn[j + 1] == stage1_conn;
    end
    for (int m = 0; m < 2; m++) begin
      if (m == 1)
        open_next[m] = !stage1_load || stage1_head;
      else
        open_next[m] = move_valid[m][0] && (stage1_load ? open_head : open_stays);
      for (int j = 0; j < BUFFERED; j++) begin
        if (evict_target[m][j])
          hit_next[m][j] = stage1_load ? open_head : open_stays;
        else
          hit_next[m][j] = move_valid[m][j + 1] && (stage1_load ? buffer_head[j] : buffer_stays[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_open <= open_next[open_switch];
    stage1_buffer_hit <= hit_next[open_switch];
  end

  // The same for the connection that the parse stage hands to stage 3, so
  // the write-back choice starts at flops. Stage 4 uses late_buffer.
  logic [1:0][BUFFERED-1:0] stage3_buffer_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < BUFFERED; j++) begin
        if (evict_target[m][j])
          stage3_buffer_next[m][j] = slot_conn[0] == stage2_conn;
        else
          stage3_buffer_next[m][j] = move_valid[m][j + 1] && slot_conn[j + 1] == stage2_conn;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_buffer <= stage3_buffer_next[open_switch];
  end

  // REQUESTED FLAGS
  // The compares are made on the registers as they are, and the flags follow
  // the same moves as the connection numbers. Stage 3 takes the parse
  // stage's connection at every edge, and stage 4 that of stage 3.
  logic                  stage1_match;
  logic [SLOTS-1:0]      slot_match;
  logic [1:0][SLOTS-1:0] move_requested;

  assign stage1_match = stage1_conn == fw_ctx_index;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      slot_match[k] = slot_conn[k] == fw_ctx_index;
    for (int m = 0; m < 2; m++) begin
      move_requested[m][0] = slot_match[0];
      if (m == 1 && !stage1_buffered) begin
        move_requested[m][0] = stage1_match;
      end else if (m == 1) begin
        for (int j = 0; j < BUFFERED; j++) begin
          if (stage1_buffer_hit[j])
            move_requested[m][0] = slot_match[j + 1];
        end
      end
      for (int j = 0; j < BUFFERED; j++)
        move_requested[m][j + 1] = evict_target[m][j] ? slot_match[0] : slot_match[j + 1];
    end
  end

  assign stage1_requested_next = stage1_load ? head_conn == fw_ctx_index : stage1_match;

  always_ff @(posedge clk) begin
    stage1_requested <= stage1_requested_next;
    stage2_requested <= stage1_advance ? stage1_match : stage2_conn == fw_ctx_index;
    stage3_requested <= stage2_conn == fw_ctx_index;
    stage4_requested <= stage3_conn == fw_ctx_index;
    slot_requested <= open_switch ? move_requested[1] : move_requested[0];
  end

  // LATE WRITES
  // The edge-4 pass writes its connection wherever that context lives, so a
  // late field follows the context. The entry of the edge-4 connection is
  // never written back in the same cycle. Where the connection lives is
  // worked out one cycle ahead, from the next slot contents and the stage-3
  // connection, so the wide late writes start at flops.
  logic                    late_held;          // the edge-4 connection is in a slot
  logic                    late_open;          // the edge-4 connection is open
  logic [1:0]              late_open_next;
  logic [1:0][BUFFERED-1:0] late_buffer_next;

  always_comb begin
    late_open_next[0] = slot_valid[0] && !fw_flush && slot_conn[0] == stage3_conn;
    late_open_next[1] = stage1_conn == stage3_conn;
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < BUFFERED; j++) begin
        if (evict_target[m][j])
          late_buffer_next[m][j] = slot_conn[0] == stage3_conn;
        else
          late_buffer_next[m][j] = slot_valid[j + 1] && !retire[j] && !(m == 1 && stage1_buffered && stage1_buffer_hit[j])
                                   && slot_conn[j + 1] == stage3_conn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_open <= 1'b0;
      late_buffer <= '0;
    end else begin
      late_open <= late_open_next[open_switch];
      late_buffer <= late_buffer_next[open_switch];
    end
  end

  for (genvar c = 0; c < RETIRE_COPIES; c++) begin : g_late_buffer
    for (genvar j = 0; j < BUFFERED; j++) begin : g_bit
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          late_buffer_copy[c][j] <= 1'b0;
        else
          late_buffer_copy[c][j] <= late_buffer_next[open_switch][j];
      end
    end
  end

  // The context keeps its register through the moves, so the target is that
  // register. The context of the edge-4 pass is held in a slot until its late
  // fields land, so it never arrives from the SRAMs at this edge.
  // Its register number is registered one-hot beside the flags (slot 0's
  // when no entry holds the connection), in copies for the late read, the
  // field writes and each half of the residue write.
  localparam int LATE_READ = 0;
  localparam int LATE_FIELDS = 1;
  localparam int LATE_RESIDUE = 2;
  localparam int LATE_COPIES = LATE_RESIDUE + 2;

  logic [LATE_COPIES-1:0][SLOTS-1:0] late_select;
  logic [1:0][SLOTS-1:0]             late_select_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [1:0] number;
      number = move_register[m][0];
      for (int j = 0; j < BUFFERED; j++) begin
        if (late_buffer_next[m][j])
          number = move_register[m][j + 1];
      end
      for (int r = 0; r < SLOTS; r++)
        late_select_next[m][r] = number == 2'(r);
    end
  end

  for (genvar c = 0; c < LATE_COPIES; c++) begin : g_late_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        late_select[c] <= SLOTS'(1);
      else
        late_select[c] <= late_select_next[open_switch];
    end
  end

  assign late_held = late_valid && (late_open || |late_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_register <= {2'd2, 2'd1, 2'd0};
    end else begin
      slot_valid <= open_switch ? move_valid[1] : move_valid[0];
      slot_register <= open_switch ? move_register[1] : move_register[0];
    end
  end

  always_ff @(posedge clk) begin
    slot_conn <= open_switch ? move_conn[1] : move_conn[0];
  end

  // The open context is read every cycle, and one decoded register number
  // would drive some 1,900 read selects on the parse loop. Each copy of the
  // one-hot number selects at most 64 bits, so the reads start at flops.
  logic [SLOTS-1:0] open_select_next;

  always_comb begin
    for (int r = 0; r < SLOTS; r++)
      open_select_next[r] = (open_switch ? move_register[1][0] : move_register[0][0]) == 2'(r);
  end

  for (genvar c = 0; c < OPEN_COPIES; c++) begin : g_open_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        open_select[c] <= SLOTS'(1);
      else
        open_select[c] <= open_select_next;
    end
  end

  // REGISTER WRITES
  // In order: the SRAM load of a free register, the parse result into the
  // open context, then the late fields.
  logic residue_write;

  assign residue_write = late_held && late_residue_write;

  always_ff @(posedge clk) begin
    for (int r = 0; r < SLOTS; r++) begin
      if (register_load && load_register == 2'(r))
        {held_chunk[r], held_complete[r], held_crc[r], held_residue_first[r], held_lane[r],
         held_offset[r], held_data_digest[r], held_header_digest[r], held_state[r]} <= ram_context_rdata[121:0];
      if (parse_write && open_select[WRITE_SELECT][r]) begin
        held_state[r] <= next_state;
        held_offset[r] <= next_offset;
        held_lane[r] <= next_lane;
        held_residue_first[r] <= next_residue_first;
      end
      if (late_held && late_select[LATE_FIELDS][r]) begin
        held_crc[r] <= late_crc;
        if (late_stop)
          held_state[r] <= 2'd3;
        if (late_complete_write)
          held_complete[r] <= late_complete;
        if (late_chunk_write)
          held_chunk[r] <= late_chunk;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SLOTS; r++) begin
      for (int q = 0; q < 72; q++) begin
        if (save_register[r] && save_mask[q])
          held_header[r][8*q +: 8] <= save_data[8*(q % 32) +: 8];
      end
      if (register_load && load_register == 2'(r))
        held_header[r] <= ram_tail_rdata[575:0];
      if (residue_write && late_select[LATE_RESIDUE][r])
        held_header[r][383:256] <= late_residue[127:0];
      if (residue_write && late_select[LATE_RESIDUE + 1][r])
        held_header[r][511:384] <= late_residue[255:128];
    end
  end

  // LATE READ
  always_comb begin
    read_chunk = '0;
    read_complete = 1'b0;
    for (int r = 0; r < SLOTS; r++) begin
      read_chunk = read_chunk | ({59{late_select[LATE_READ][r]}} & held_chunk[r]);
      read_complete = read_complete | (late_select[LATE_READ][r] & held_complete[r]);
    end
  end

  // RESIDUE READ
  // The residue is read while the pass is at stage 3 and registered at the
  // merge, so the residue loop crosses the strip once per cycle. It cannot
  // change before stage 4: the pass ahead skips its residue write when this
  // one is of the same connection, and a payload pass saves no header bytes.
  logic [255:0] residue_value;
  logic         residue_clock;

  logic [1:0]   residue_register;

  always_comb begin
    residue_register = open_register;
    for (int j = 0; j < BUFFERED; j++) begin
      if (slot_valid[j + 1] && slot_conn[j + 1] == stage3_conn)
        residue_register = slot_register[j + 1];
    end
  end

  assign residue_value = held_header[residue_register][511:256];

  rxe_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (stage3_write),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    read_residue <= residue_value;
  end

  // INPUT READY
  // Registered one cycle ahead: the beat that may arrive while this value is
  // out and the one behind it must both find room in the skid buffer, and
  // every beat not yet parsed may still claim a free page.
  // The parse stage settles stage1_advance, pass_more and pass_claim last, so
  // the ready is worked out for each of their values and they pick one.
  // pass_more is formed from the open context whether or not stage 2 holds a
  // beat, and it counts only with one, so it picks only then. After reset the
  // open context is unknown until its first load, and the mapped netlist
  // carried that unknown through the pick into toe_ready.
  logic [7:0] ready_case;              // index {advance, more, claim}

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic       advance;
      logic       more;
      logic       claim;
      logic       load;
      logic [1:0] skid_next;
      logic       stays;
      logic       may_claim;
      logic [2:0] unparsed;
      logic [3:0] needed;
      advance = c[2];
      more = c[1];
      claim = c[0];
      load = (!stage1_valid || advance) && head_valid;
      skid_next = skid_count - {1'b0, load && skid_count != 2'd0} + {1'b0, accepted && !(load && skid_count == 2'd0)};
      stays = stage1_valid && !advance || load;
      may_claim = advance || (stage2_valid && more && !stage2_claimed && !claim);
      unparsed = {2'b0, toe_ready} + {1'b0, skid_next} + {2'b0, stays} + {2'b0, may_claim};
      needed = {1'b0, unparsed} + {1'b0, page_claims} + {3'b0, claim};
      ready_case[c] = {1'b0, needed} < page_count && {1'b0, skid_next} + {2'b0, toe_ready} <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      toe_ready <= 1'b0;
    else
      toe_ready <= !sweep_active && room && ready_case[{stage1_advance, pass_more && stage2_valid, pass_claim}];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!stage2_valid || slot_valid[0]);
      assert (!late_open || slot_valid[0]);
      assert (!late_valid || late_open || |late_buffer);
      for (int c = 0; c < RETIRE_COPIES; c++) begin
        assert (late_buffer_copy[c] == late_buffer);
        assert (retire_register_copy[c] == retire_register);
      end
      assert (fw_issue_wdata == {2{fw_issue}});
      for (int j = 0; j < BUFFERED; j++) begin
        assert (!stage3_valid || stage3_buffer[j] == (slot_valid[j + 1] && slot_conn[j + 1] == stage3_conn));
        assert (late_buffer[j] == (slot_valid[j + 1] && slot_conn[j + 1] == stage4_conn));
      end
    end
    if (!rst && stage1_valid) begin
      assert (stage1_open == (slot_valid[0] && slot_conn[0] == stage1_conn));
      assert (stage1_conn_copy == {2{stage1_conn}});
      assert (fw_hold == (fence && ahead_none && (tag_fw_block || stage1_requested)));
      for (int j = 0; j < BUFFERED; j++)
        assert (stage1_buffer_hit[j] == (slot_valid[j + 1] && slot_conn[j + 1] == stage1_conn));
    end
  end

endmodule
