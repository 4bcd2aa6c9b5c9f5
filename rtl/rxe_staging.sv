// Staging lines, open-line table, line queue and the div4 DMA port.
module rxe_staging (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              div4_clk,
  input  logic              div4_rst,
  input  logic              div4_edge_next,
  input  logic              div4_edge_soon,

  input  logic [1:0]        chunk_valid,
  input  logic [1:0][3:0]   chunk_banks,
  input  logic [3:0][3:0]   chunk_first_groups,  // chunk_banks[0][bank], one copy per 64-bit group
  input  logic [58:0]       chunk_addr,
  input  logic [56:0]       chunk_next_host,
  input  logic [1:0][4:0]   chunk_first,
  input  logic [1:0][4:0]   chunk_last,
  input  logic [1:0][255:0] chunk_data,
  input  logic [7:0]        chunk_conn,
  input  logic              chunk_close,
  input  logic              chunk_line_end,
  input  logic              chunk_update,
  input  logic [58:0]       chunk_addr_update,
  input  logic [7:0]        chunk_conn_update,
  input  logic [4:0]        chunk_first_update,
  output logic              staging_room,

  input  logic              flush_request,    // a context write waits for its connection's open line
  input  logic [7:0]        flush_conn,
  output logic              flush_closing,    // the open line closes in this cycle
  output logic              flush_done,

  output logic [7:0]        lines_closed,
  output logic [7:0]        lines_accepted,

  output logic              dma_valid,
  input  logic              dma_ready,
  output logic [63:0]       dma_addr,
  output logic [127:0]      dma_be,
  output logic [1023:0]     dma_data
);

  localparam int LINES = 64;
  localparam int ENTRIES = 16;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int ROOM_LINES = 32;                 // free lines that admit a beat

  // CHUNK FIELDS
  logic        first_valid;
  logic        second_valid;
  logic [56:0] first_host;
  logic [1:0]  first_quarter;
  logic [6:0]  first_start;
  logic [6:0]  first_end;
  logic [6:0]  second_start;
  logic [6:0]  second_end;

  assign first_valid = chunk_valid[0];
  assign second_valid = chunk_valid[1];
  assign first_host = chunk_addr[58:2];
  assign first_quarter = chunk_addr[1:0];
  assign first_start = {first_quarter, chunk_first[0]};
  assign first_end = {first_quarter, chunk_last[0]};
  assign second_start = {first_quarter + 2'd1, chunk_first[1]};
  assign second_end = {first_quarter + 2'd1, chunk_last[1]};

  // OPEN-LINE TABLE
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][7:0]  entry_conn;
  logic [ENTRIES-1:0][56:0] entry_host;
  logic [ENTRIES-1:0][5:0]  entry_line;
  logic [ENTRIES-1:0][6:0]  entry_next;     // byte after the last one written
  logic [PAIRS-1:0]         entry_before;   // for i < j, entry i opened its line first

  function automatic int pair(input int low, input int high);
    pair = low * (2 * ENTRIES - low - 1) / 2 + high - low - 1;
  endfunction

  // LOOKUP
  // The table is compared with the next chunk a cycle ahead, against its
  // contents after this edge's update, so the join decision and every
  // choice that waits for it start at flops.
  logic [ENTRIES-1:0] match;          // the entry is the chunk connection's open line
  logic [ENTRIES-1:0] continues;      // the chunk continues the entry's byte range
  logic               hit;
  logic [5:0]         hit_line;

  always_comb begin
    hit_line = '0;
    for (int i = 0; i < ENTRIES; i++)
      hit_line = hit_line | (entry_line[i] & {6{match[i]}});
  end

  assign hit = |match;

  // OLDEST AND FREE ENTRIES
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] vacant;
  logic [5:0]         oldest_line;
  logic               table_full;

  always_comb begin
    oldest_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i)
          oldest[i] = oldest[i] && (!entry_valid[j] || !entry_before[pair(j, i)]);
        else if (j > i)
          oldest[i] = oldest[i] && (!entry_valid[j] || entry_before[pair(i, j)]);
      end
      oldest_line = oldest_line | (entry_line[i] & {6{oldest[i]}});
    end
  end

  assign vacant = ~entry_valid & (entry_valid + ENTRIES'(1));
  assign table_full = &entry_valid;

  // LINE CHOICE
  // A chunk joins the connection's open line only when it continues the
  // line's byte range. Chunk 1 always continues chunk 0, and it needs a line
  // of its own only when chunk 0 ends quarter 3.
  // The join waits for the wide address compare, so every value that depends
  // on it is formed for both outcomes (index 1 for a join), and the join only
  // picks one of them at the flops.
  logic [1:0][5:0] spare_line;
  logic            first_joins;
  logic            second_opens;
  logic [1:0]      first_opens;
  logic [1:0][5:0] first_line;
  logic [1:0][5:0] second_line;
  logic [1:0][1:0] allocated;

  assign first_joins = first_valid && |(match & continues);
  assign second_opens = chunk_banks[1][0];    // chunk 1 lands in bank 0 after quarter 3

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      first_opens[j] = first_valid && j == 0;
      first_line[j] = j == 1 ? hit_line : spare_line[0];
      second_line[j] = !second_opens ? first_line[j] : (first_opens[j] ? spare_line[1] : spare_line[0]);
      allocated[j] = {1'b0, first_opens[j]} + {1'b0, second_opens};
    end
  end

  // CLOSING
  logic            final_closes;
  logic            close_request;     // a chunk or a context write closes the open line
  logic [6:0]      final_end;
  logic [1:0][5:0] final_line;
  logic            keeps_entry;
  logic            drops_entry;
  logic            evicts;
  logic [1:0]      close_prior;
  logic            close_first;
  logic            close_second;
  logic [5:0]      prior_line;
  logic [1:0][1:0] closed_count;

  assign final_end = second_valid ? second_end : first_end;
  assign final_closes = chunk_line_end;
  assign close_request = chunk_close || flush_closing;
  assign keeps_entry = first_valid && !final_closes;
  assign drops_entry = hit && (final_closes || (!first_valid && close_request));
  assign evicts = keeps_entry && !hit && table_full;
  assign close_first = first_valid && (second_opens || final_closes);
  assign close_second = second_opens && final_closes;
  assign prior_line = hit ? hit_line : oldest_line;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      final_line[j] = second_valid ? second_line[j] : first_line[j];
      close_prior[j] = (hit && (first_valid ? j == 0 : close_request)) || evicts;
      closed_count[j] = {1'b0, close_prior[j]} + {1'b0, close_first} + {1'b0, close_second};
    end
  end

  // TABLE UPDATE
  logic [ENTRIES-1:0] slot;
  logic [1:0]         renews;

  assign slot = hit ? match : (table_full ? oldest : vacant);
  assign renews[0] = keeps_entry && (first_opens[0] || second_opens);
  assign renews[1] = keeps_entry && (first_opens[1] || second_opens);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst)
        entry_valid[i] <= 1'b0;
      else if (keeps_entry && slot[i])
        entry_valid[i] <= 1'b1;
      else if (drops_entry && match[i])
        entry_valid[i] <= 1'b0;
    end
  end

  // A kept entry always holds chunk 0's host line, because chunk 1 comes
  // only with the flush at the PDU's end, which closes the line. So the
  // table and its lookup never wait for the next-line adder.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [7:0]  conn;
    logic [56:0] host;
    logic [5:0]  line;
    logic [6:0]  next;

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (keeps_entry && slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      conn <= chunk_conn;
      host <= first_host;
      line <= final_line[first_joins];
      next <= final_end + 7'd1;
    end

    assign entry_conn[i] = conn;
    assign entry_host[i] = host;
    assign entry_line[i] = line;
    assign entry_next[i] = next;
  end

  // NEXT LOOKUP
  // The compares are made against the chunk that the pipe offers. When the
  // chunk registers hold, an entry that is not renewed keeps its result, so
  // the late update flag only picks one of the two.
  logic [56:0]        lookup_host;
  logic [6:0]         lookup_start;
  logic               renewed_continues;   // an entry renewed at this edge continues into the next chunk
  logic               renewed_self;        // the same, when the chunk registers hold
  logic [ENTRIES-1:0] match_next;
  logic [ENTRIES-1:0] continues_next;
  logic               flush_start;         // a context write takes the lookup
  logic [ENTRIES-1:0] flush_match;

  assign lookup_host = chunk_addr_update[58:2];
  assign lookup_start = {chunk_addr_update[1:0], chunk_first_update};
  assign renewed_continues = first_host == lookup_host && final_end + 7'd1 == lookup_start;
  assign renewed_self = final_end + 7'd1 == first_start;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (keeps_entry && slot[i]) begin
        match_next[i] = !chunk_update || chunk_conn == chunk_conn_update;
        continues_next[i] = chunk_update ? renewed_continues : renewed_self;
      end else if (chunk_update) begin
        match_next[i] = entry_valid[i] && !(drops_entry && match[i]) && entry_conn[i] == chunk_conn_update;
        continues_next[i] = entry_host[i] == lookup_host && entry_next[i] == lookup_start;
      end else begin
        match_next[i] = match[i] && !drops_entry;
        continues_next[i] = continues[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      match <= '0;
    else if (flush_start)
      match <= flush_match;
    else
      match <= match_next;
    continues <= continues_next;
  end

  // A renewed entry becomes the youngest.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i && renews[first_joins] && slot[i])
          entry_before[pair(i, j)] <= 1'b0;
        else if (j > i && renews[first_joins] && slot[j])
          entry_before[pair(i, j)] <= 1'b1;
      end
    end
  end

  // LINE RECORDS
  // A line opened by chunk 1 takes the next host line from a copy of its own,
  // so no adder follows the record mux on the way to the DMA port.
  logic [LINES-1:0][56:0] record_host;
  logic [LINES-1:0][6:0]  record_first;
  logic [LINES-1:0][6:0]  record_last;
  logic [6:0]             first_record_last;

  assign first_record_last = (second_valid && !second_opens) ? second_end : first_end;

  // Line decodes come from registers or early lookups, and the join
  // decision only selects among them.
  logic [LINES-1:0]      hit_decoded;
  logic [LINES-1:0]      first_spare_decoded;
  logic [LINES-1:0]      second_spare_decoded;
  logic [1:0][LINES-1:0] first_here;
  logic [1:0][LINES-1:0] second_here;
  logic [1:0][LINES-1:0] opens_here;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      hit_decoded[line] = hit_line == 6'(line);
      first_spare_decoded[line] = spare_line[0] == 6'(line);
      second_spare_decoded[line] = spare_line[1] == 6'(line);
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      first_here[j] = {LINES{first_valid}} & (j == 1 ? hit_decoded : first_spare_decoded);
      second_here[j] = {LINES{second_opens}} & (first_opens[j] ? second_spare_decoded : first_spare_decoded);
      opens_here[j] = ({LINES{first_opens[j]}} & first_spare_decoded) | second_here[j];
    end
  end

  // OPENING COPIES
  // The host line and first byte reach a record one cycle after its line
  // opens, from copies, because chunk_addr must reach the table compare
  // early and cannot also drive every record. A line read in that cycle
  // takes the copies instead.
  logic [LINES-1:0] opened;              // records that load the copies at this edge
  logic [LINES-1:0] opened_second;       // opened by chunk 1, one host line on
  logic [56:0]      opened_host;
  logic [56:0]      opened_second_host;
  logic [6:0]       opened_first_start;
  logic [6:0]       opened_second_start;
  logic             copy_clock;

  always_ff @(posedge clk) begin
    if (rst)
      opened <= '0;
    else
      opened <= opens_here[first_joins];
    opened_second <= second_here[first_joins];
  end

  rxe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    opened_host <= first_host;
    opened_second_host <= chunk_next_host;
    opened_first_start <= first_start;
    opened_second_start <= second_start;
  end

  // The last byte has no clock gate, because the join decision reaches its
  // enable too late for one and it holds only seven flops.
  for (genvar line = 0; line < LINES; line++) begin : g_record
    logic        open_clock;
    logic [56:0] host;
    logic [6:0]  first;
    logic [6:0]  last;

    rxe_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (opened[line]),
      .test_enable (scan_en),
      .gated_clk   (open_clock)
    );

    always_ff @(posedge open_clock) begin
      host <= opened_second[line] ? opened_second_host : opened_host;
      first <= opened_second[line] ? opened_second_start : opened_first_start;
    end

    always_ff @(posedge clk) begin
      if (first_here[first_joins][line] || second_here[first_joins][line])
        last <= second_here[first_joins][line] ? second_end : first_record_last;
    end

    assign record_host[line] = host;
    assign record_first[line] = first;
    assign record_last[line] = last;
  end

  // LINE QUEUE
  // Closed lines in closing order. Lines from head to load wait for the DMA
  // port to accept them, lines from load to tail wait to be read.
  // The lines closed at an edge land in the queue one cycle later, from a
  // landing register, so the close decision drives a few flops and not every
  // queue entry. The tail moves at once.
  logic [LINES-1:0][5:0] queue_line;
  logic [6:0]            queue_head;
  logic [6:0]            queue_load;
  logic [6:0]            queue_tail;
  logic [1:0][2:0][5:0]  closing_line;     // lines closed at this edge, in queue order
  logic [1:0]            landing_count;
  logic [2:0][5:0]       landing_line;
  logic [5:0]            landing_tail;     // queue place of the first landing line
  logic [2:0][LINES-1:0] lands_at;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      closing_line[j][0] = close_prior[j] ? prior_line : first_line[j];
      closing_line[j][1] = close_prior[j] ? first_line[j] : second_line[j];
      closing_line[j][2] = second_line[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      landing_count <= 2'd0;
    else
      landing_count <= closed_count[first_joins];
    landing_line <= closing_line[first_joins];
    landing_tail <= queue_tail[5:0];
  end

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      lands_at[0][k] = landing_count != 2'd0 && landing_tail == 6'(k);
      lands_at[1][k] = landing_count[1] && landing_tail + 6'd1 == 6'(k);
      lands_at[2][k] = landing_count == 2'd3 && landing_tail + 6'd2 == 6'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINES; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (lands_at[i][k])
          queue_line[k] <= landing_line[i];
      end
    end
  end

  // LINE READ
  // The read is made in the core cycle before the one that ends on a div4
  // edge. It is skipped when a bank buffer could overflow or still holds a
  // chunk of the line.
  logic       read_ready;
  logic [5:0] read_line;
  logic [3:0][5:0] bank_read_line;    // a copy per bank
  logic       read_now;
  logic       read_repeat;
  logic [3:0] bank_conflict;
  logic [3:0] bank_hazard;
  logic       offer_valid;
  logic [5:0] offer_line;
  logic       offer_taken;

  assign read_ready = queue_load != queue_tail;
  assign read_now = div4_edge_soon && !div4_rst && read_ready && !(|bank_conflict) && !(|bank_hazard);

  // The offer is held across the div4 edge and the banks repeat the read at
  // it, because div4_clk rises from a divider flop and, without delays,
  // captures what the core launches at that same edge. A core reset clears
  // the offer only after that edge.
  assign read_repeat = offer_valid && div4_edge_next;

  always_ff @(posedge clk) begin
    if (read_repeat)
      offer_valid <= 1'b1;
    else if (rst)
      offer_valid <= 1'b0;
    else
      offer_valid <= read_now;
  end

  always_ff @(posedge clk) begin
    if (rst)
      offer_taken <= 1'b0;
    else
      offer_taken <= offer_valid;
  end

  // The line record is copied with the offer, so the div4 registers load
  // straight from core flops and the record mux stays in the core cycle.
  logic [56:0] offer_host;
  logic [6:0]  offer_first;
  logic [6:0]  offer_last;

  always_ff @(posedge clk) begin
    if (read_now) begin
      offer_line <= read_line;
      offer_last <= record_last[read_line];
      if (!opened[read_line]) begin
        offer_host <= record_host[read_line];
        offer_first <= record_first[read_line];
      end else if (!opened_second[read_line]) begin
        offer_host <= opened_host;
        offer_first <= opened_first_start;
      end else begin
        offer_host <= opened_second_host;
        offer_first <= opened_second_start;
      end
    end
  end

  // DMA PORT
  logic       load;
  logic       loaded;
  logic       accepted;
  logic       address_clock;

  assign load = (!dma_valid || dma_ready) && offer_valid && !div4_rst;

  always_ff @(posedge div4_clk) begin
    if (div4_rst) begin
      dma_valid <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (!dma_valid || dma_ready)
        dma_valid <= offer_valid;
      loaded <= load;
    end
  end

  // No reset: an acceptance at the edge where the reset clears dma_valid
  // is still a transfer, and the core must count it. The free-line count
  // has its own copy, because it sits away from the output band. Both are
  // kept processes, because synthesis merges identical flops.
  logic accepted_count;

  (* keep *)
  always_ff @(posedge div4_clk) begin
    accepted <= dma_valid && dma_ready;
  end

  (* keep *)
  always_ff @(posedge div4_clk) begin
    accepted_count <= dma_valid && dma_ready;
  end

  rxe_clock_gate u_address_gate (
    .clk         (div4_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    dma_addr[63:7] <= offer_host;
  end

  assign dma_addr[6:0] = 7'd0;

  // BANKS
  for (genvar q = 0; q < 4; q++) begin : g_bank
    rxe_staging_bank #(
      .QUARTER (2'(q))
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .div4_clk        (div4_clk),
      .chunk_take      ({chunk_banks[1][q], chunk_banks[0][q]}),
      .take_first_groups (chunk_first_groups[q]),
      .chunk_line      ({second_line[first_joins], first_line[first_joins]}),
      .chunk_data      (chunk_data),
      .read            (read_now || read_repeat),
      .read_line       (bank_read_line[q]),
      .buffer_conflict (bank_conflict[q]),
      .buffer_hazard   (bank_hazard[q]),
      .load            (load),
      .line_first      (offer_first),
      .line_last       (offer_last),
      .dma_data        (dma_data[256*q +: 256]),
      .dma_be          (dma_be[32*q +: 32])
    );
  end

  // ACCEPTANCE IN THE CORE
  // The core looks at the div4 port flags in the cycle after each div4 edge.
  // A div4 reset that cleared the output register sends the oldest
  // unaccepted line again.
  logic       after_edge;
  logic       reset_seen;
  logic       sent;          // the output register holds a line loaded since the core reset
  logic [5:0] sent_line;
  logic       release_line;
  logic       release_count;   // the same for the free-line count
  logic       rewind;
  logic       advance;
  logic [6:0] head_next;
  logic [6:0] load_next;

  always_ff @(posedge clk) begin
    if (rst)
      after_edge <= 1'b0;
    else
      after_edge <= div4_edge_next;
  end

  always_ff @(posedge clk) begin
    reset_seen <= div4_rst;
  end

  assign release_line = after_edge && accepted && sent;
  assign release_count = after_edge && accepted_count && sent;
  assign rewind = after_edge && reset_seen;
  assign advance = after_edge && loaded && offer_taken && !rewind;
  assign head_next = queue_head + {6'd0, release_line};
  assign load_next = rewind ? head_next : queue_load + {6'd0, advance};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_load <= '0;
      queue_tail <= '0;
      sent <= 1'b0;
    end else begin
      queue_head <= head_next;
      queue_tail <= queue_tail + {5'd0, closed_count[first_joins]};
      queue_load <= load_next;
      if (rewind)
        sent <= 1'b0;
      else if (advance)
        sent <= 1'b1;
      else if (after_edge && accepted)
        sent <= 1'b0;
    end
  end

  // The line at the load pointer is held in a register, so the read path
  // starts at a flop. It follows the load pointer one cycle late, to keep the
  // div4 port flags off the queue mux. The pointer moves only in the first
  // cycle after a div4 edge and the next read comes two cycles later at the
  // earliest, so every read finds the line at the moved pointer.
  // A close lands on the load pointer only when the queue is empty, because
  // no more than 64 lines exist. The first line closed at this edge is then
  // taken from the close itself, to be readable in the next cycle, and one
  // closed at the edge before from the landing register.
  logic            queue_empty;
  logic            load_landing;
  logic [1:0][5:0] read_line_next;

  assign queue_empty = !read_ready;
  assign load_landing = landing_count != 2'd0 && queue_load[5:0] == landing_tail;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (queue_empty && close_prior[j])
        read_line_next[j] = prior_line;
      else if (queue_empty && close_first)
        read_line_next[j] = first_line[j];
      else if (load_landing)
        read_line_next[j] = landing_line[0];
      else
        read_line_next[j] = queue_line[queue_load[5:0]];
    end
  end

  // Each bank has its own copy for its hazard compare and SRAM address, away
  // from the wide record muxes. All copies are kept processes, because
  // synthesis merges identical flops.
  (* keep *)
  always_ff @(posedge clk) begin
    read_line <= read_line_next[first_joins];
  end

  for (genvar q = 0; q < 4; q++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      bank_read_line[q] <= read_line_next[first_joins];
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      sent_line <= offer_line;
  end

  // FREE LINES
  // Two spare lines are kept ready so that the chunk path never searches the
  // free map.
  logic [LINES-1:0]      free_map;
  logic [1:0]            spare_count;
  logic [LINES-1:0]      free_lowest;
  logic [LINES-1:0]      free_rest;
  logic [LINES-1:0]      free_second;
  logic [5:0]            lowest_line;
  logic [5:0]            second_free_line;
  logic [LINES-1:0]      released;
  logic [1:0][LINES-1:0] taken;
  logic [1:0][1:0]       kept_count;
  logic [1:0][1:0][5:0]  spare_next;
  logic [1:0][1:0]       spare_count_next;
  logic [6:0]            free_count;
  logic [1:0][6:0]       free_count_kept;
  logic [1:0][6:0]       free_count_next;
  logic [3:0]            room_after;       // room with k - 1 more lines taken than released

  assign free_lowest = free_map & (~free_map + LINES'(1));
  assign free_rest = free_map & ~free_lowest;
  assign free_second = free_rest & (~free_rest + LINES'(1));

  always_comb begin
    lowest_line = '0;
    second_free_line = '0;
    for (int k = 0; k < LINES; k++) begin
      lowest_line = lowest_line | (6'(k) & {6{free_lowest[k]}});
      second_free_line = second_free_line | (6'(k) & {6{free_second[k]}});
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      kept_count[j] = spare_count - allocated[j];
      spare_next[j] = spare_line;
      taken[j] = '0;
      spare_count_next[j] = kept_count[j];
      case (kept_count[j])
        2'd2: begin
          spare_next[j] = spare_line;
        end
        2'd1: begin
          spare_next[j][0] = allocated[j] == 2'd0 ? spare_line[0] : spare_line[1];
          spare_next[j][1] = lowest_line;
          if (|free_map) begin
            taken[j] = free_lowest;
            spare_count_next[j] = 2'd2;
          end
        end
        default: begin
          spare_next[j][0] = lowest_line;
          spare_next[j][1] = second_free_line;
          taken[j] = free_lowest | free_second;
          spare_count_next[j] = {|free_rest, !(|free_rest) && |free_map};
        end
      endcase
      free_count_kept[j] = free_count - {5'd0, allocated[j]};
      free_count_next[j] = release_count ? free_count_kept[j] + 7'd1 : free_count_kept[j];
    end
  end

  // The room flag is decided for every count of taken and released lines
  // from the register alone, so the late release only picks the result.
  always_comb begin
    for (int k = 0; k < 4; k++)
      room_after[k] = free_count >= 7'(ROOM_LINES - 1 + k);
  end

  always_comb begin
    released = '0;
    released[sent_line] = release_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {{(LINES - 2){1'b1}}, 2'b00};
      spare_line <= {6'd1, 6'd0};
      spare_count <= 2'd2;
      free_count <= 7'(LINES);
      staging_room <= 1'b0;
    end else begin
      free_map <= (free_map & ~taken[first_joins]) | released;
      spare_line <= spare_next[first_joins];
      spare_count <= spare_count_next[first_joins];
      free_count <= free_count_next[first_joins];
      staging_room <= release_count ? room_after[allocated[first_joins]] : room_after[allocated[first_joins] + 2'd1];
    end
  end

  // CONTEXT WRITE FLUSH
  // A context write closes its connection's open line in a cycle with no
  // chunk, so the line goes through the close path of an empty closing
  // chunk. The lookup takes the flush compare at the edge before, which
  // follows a cycle without a chunk, so the table is the same at both
  // edges. The write is answered once every line closed up to the flush has
  // been accepted, and no byte of a cut PDU reaches the host after that.
  logic               flush_waiting;
  logic [6:0]         flush_target;

  assign flush_start = flush_request && !flush_closing && !flush_waiting && !flush_done
                       && !chunk_update && !(|chunk_valid) && !chunk_close;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      flush_match[i] = entry_valid[i] && entry_conn[i] == flush_conn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_closing <= 1'b0;
      flush_waiting <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_closing <= flush_start;
      if (flush_closing)
        flush_waiting <= 1'b1;
      else if (flush_waiting && queue_head == flush_target)
        flush_waiting <= 1'b0;
      flush_done <= flush_waiting && queue_head == flush_target;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_closing)
      flush_target <= queue_tail + {5'd0, closed_count[0]};
  end

  // EVENT COUNTERS
  // The closed count adds the lines that landed in the queue, one cycle
  // after their close, so it starts at a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_closed <= '0;
      lines_accepted <= '0;
    end else begin
      lines_closed <= lines_closed + {6'd0, landing_count};
      lines_accepted <= lines_accepted + {7'd0, release_line};
    end
  end

  // CHECKS
  // The load pointer moves only in the cycle after a div4 edge, so the
  // repeated read finds the line of the first one.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (allocated[first_joins] <= spare_count);
      assert (!second_valid || chunk_close);
      assert (!flush_closing || !(|chunk_valid) && !chunk_close);
      assert (!read_repeat || read_line == offer_line);
      assert (!lands_at[1][queue_load[5:0]] && !lands_at[2][queue_load[5:0]]);
    end
  end

endmodule
