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
  input  logic [58:0]       chunk_addr,
  input  logic [1:0][4:0]   chunk_first,
  input  logic [1:0][4:0]   chunk_last,
  input  logic [1:0][255:0] chunk_data,
  input  logic [7:0]        chunk_conn,
  input  logic              chunk_close,
  output logic              staging_room,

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
  logic [56:0] next_host;
  logic [1:0]  first_quarter;
  logic [6:0]  first_start;
  logic [6:0]  first_end;
  logic [6:0]  second_start;
  logic [6:0]  second_end;

  assign first_valid = chunk_valid[0];
  assign second_valid = chunk_valid[1];
  assign first_host = chunk_addr[58:2];
  assign next_host = first_host + 57'd1;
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
  // Every entry compares its own host line, so the join decision does not
  // wait for the connection match to select an entry.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] continues;
  logic               hit;
  logic [5:0]         hit_line;

  always_comb begin
    hit_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_conn[i] == chunk_conn;
      continues[i] = entry_host[i] == first_host && entry_next[i] == first_start;
      hit_line = hit_line | (entry_line[i] & {6{match[i]}});
    end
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
  logic [1:0][5:0] spare_line;
  logic            first_joins;
  logic            first_opens;
  logic            second_opens;
  logic [5:0]      first_line;
  logic [5:0]      second_line;
  logic [1:0]      allocated;

  assign first_joins = |(match & continues);
  assign first_opens = first_valid && !first_joins;
  assign second_opens = second_valid && first_quarter == 2'd3;
  assign first_line = first_joins ? hit_line : spare_line[0];
  assign second_line = !second_opens ? first_line : (first_opens ? spare_line[1] : spare_line[0]);
  assign allocated = {1'b0, first_opens} + {1'b0, second_opens};

  // CLOSING
  logic       final_closes;
  logic [6:0] final_end;
  logic [5:0] final_line;
  logic       keeps_entry;
  logic       drops_entry;
  logic       evicts;
  logic       close_prior;
  logic       close_first;
  logic       close_second;
  logic [5:0] prior_line;
  logic [1:0] closed_count;

  assign final_end = second_valid ? second_end : first_end;
  assign final_line = second_valid ? second_line : first_line;
  assign final_closes = first_valid && (final_end == 7'd127 || chunk_close);
  assign keeps_entry = first_valid && !final_closes;
  assign drops_entry = hit && (final_closes || (!first_valid && chunk_close));
  assign evicts = keeps_entry && !hit && table_full;
  assign close_prior = (hit && (first_valid ? !first_joins : chunk_close)) || evicts;
  assign close_first = first_valid && (second_opens || final_closes);
  assign close_second = second_opens && final_closes;
  assign prior_line = hit ? hit_line : oldest_line;
  assign closed_count = {1'b0, close_prior} + {1'b0, close_first} + {1'b0, close_second};

  // TABLE UPDATE
  logic [ENTRIES-1:0] slot;
  logic               renews;

  assign slot = hit ? match : (table_full ? oldest : vacant);
  assign renews = keeps_entry && (first_opens || second_opens);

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
      host <= second_opens ? next_host : first_host;
      line <= final_line;
      next <= final_end + 7'd1;
    end

    assign entry_conn[i] = conn;
    assign entry_host[i] = host;
    assign entry_line[i] = line;
    assign entry_next[i] = next;
  end

  // A renewed entry becomes the youngest.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i && renews && slot[i])
          entry_before[pair(i, j)] <= 1'b0;
        else if (j > i && renews && slot[j])
          entry_before[pair(i, j)] <= 1'b1;
      end
    end
  end

  // LINE RECORDS
  // A line opened by chunk 1 keeps chunk 0's host line and a flag that adds
  // one on the way out, so every record loads its host from one bus.
  logic [LINES-1:0][56:0] record_host;
  logic [LINES-1:0]       record_next;
  logic [LINES-1:0][6:0]  record_first;
  logic [LINES-1:0][6:0]  record_last;
  logic [6:0]             first_record_last;

  assign first_record_last = (second_valid && !second_opens) ? second_end : first_end;

  // Line decodes come from registers or early lookups, and the join
  // decision only selects among them.
  logic [LINES-1:0] hit_decoded;
  logic [LINES-1:0] first_spare_decoded;
  logic [LINES-1:0] second_spare_decoded;
  logic [LINES-1:0] first_here;
  logic [LINES-1:0] second_here;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      hit_decoded[line] = hit_line == 6'(line);
      first_spare_decoded[line] = spare_line[0] == 6'(line);
      second_spare_decoded[line] = spare_line[1] == 6'(line);
    end
  end

  assign first_here = {LINES{first_valid}} & (first_joins ? hit_decoded : first_spare_decoded);
  assign second_here = {LINES{second_opens}} & (first_opens ? second_spare_decoded : first_spare_decoded);

  for (genvar line = 0; line < LINES; line++) begin : g_record
    logic        open_clock;
    logic        last_clock;
    logic [56:0] host;
    logic        next;
    logic [6:0]  first;
    logic [6:0]  last;

    rxe_clock_gate u_open_gate (
      .clk         (clk),
      .enable      ((first_opens && first_spare_decoded[line]) || second_here[line]),
      .test_enable (scan_en),
      .gated_clk   (open_clock)
    );

    always_ff @(posedge open_clock) begin
      host <= first_host;
      next <= second_here[line];
      first <= second_here[line] ? second_start : first_start;
    end

    rxe_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (first_here[line] || second_here[line]),
      .test_enable (scan_en),
      .gated_clk   (last_clock)
    );

    always_ff @(posedge last_clock) begin
      last <= second_here[line] ? second_end : first_record_last;
    end

    assign record_host[line] = host;
    assign record_next[line] = next;
    assign record_first[line] = first;
    assign record_last[line] = last;
  end

  // LINE QUEUE
  // Closed lines in closing order. Lines from head to load wait for the DMA
  // port to accept them, lines from load to tail wait to be read.
  logic [LINES-1:0][5:0] queue_line;
  logic [6:0]            queue_head;
  logic [6:0]            queue_load;
  logic [6:0]            queue_tail;
  logic [2:0][LINES-1:0] at_tail;          // tail, tail + 1, tail + 2
  logic [LINES-1:0]      write_prior;
  logic [LINES-1:0]      write_first;
  logic [LINES-1:0]      write_second;

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      at_tail[0][k] = queue_tail[5:0] == 6'(k);
      at_tail[1][k] = queue_tail[5:0] + 6'd1 == 6'(k);
      at_tail[2][k] = queue_tail[5:0] + 6'd2 == 6'(k);
    end
  end

  assign write_prior = {LINES{close_prior}} & at_tail[0];
  assign write_first = {LINES{close_first}} & (close_prior ? at_tail[1] : at_tail[0]);
  assign write_second = {LINES{close_second}} & (close_prior ? at_tail[2] : at_tail[1]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINES; k++) begin
      if (write_prior[k])
        queue_line[k] <= prior_line;
      else if (write_first[k])
        queue_line[k] <= first_line;
      else if (write_second[k])
        queue_line[k] <= second_line;
    end
  end

  // LINE READ
  // The read is made in the core cycle before the one that ends on a div4
  // edge. It is skipped when a bank buffer could overflow or still holds a
  // chunk of the line.
  logic       read_ready;
  logic [5:0] read_line;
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

  always_ff @(posedge clk) begin
    if (read_now)
      offer_line <= read_line;
  end

  // DMA PORT
  logic       load;
  logic       loaded;
  logic       accepted;
  logic       address_clock;
  logic [6:0] offer_first;
  logic [6:0] offer_last;

  assign load = (!dma_valid || dma_ready) && offer_valid && !div4_rst;
  assign offer_first = record_first[offer_line];
  assign offer_last = record_last[offer_line];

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
  // is still a transfer, and the core must count it.
  always_ff @(posedge div4_clk) begin
    accepted <= dma_valid && dma_ready;
  end

  rxe_clock_gate u_address_gate (
    .clk         (div4_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    dma_addr[63:7] <= record_host[offer_line] + {56'd0, record_next[offer_line]};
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
      .chunk_valid     (chunk_valid),
      .chunk_quarter   (first_quarter),
      .chunk_line      ({second_line, first_line}),
      .chunk_data      (chunk_data),
      .read            (read_now || read_repeat),
      .read_line       (read_line),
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
      queue_tail <= queue_tail + {5'd0, closed_count};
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
  // starts at a flop. A line closed at this edge is taken from the close
  // itself, to be readable in the next cycle.
  logic [LINES-1:0] at_load;
  logic [5:0]       read_line_next;

  always_comb begin
    for (int k = 0; k < LINES; k++)
      at_load[k] = load_next[5:0] == 6'(k);
  end

  always_comb begin
    read_line_next = queue_line[load_next[5:0]];
    if (|(write_prior & at_load))
      read_line_next = prior_line;
    if (|(write_first & at_load))
      read_line_next = first_line;
    if (|(write_second & at_load))
      read_line_next = second_line;
  end

  always_ff @(posedge clk) begin
    read_line <= read_line_next;
  end

  always_ff @(posedge clk) begin
    if (advance)
      sent_line <= offer_line;
  end

  // FREE LINES
  // Two spare lines are kept ready so that the chunk path never searches the
  // free map.
  logic [LINES-1:0] free_map;
  logic [1:0]       spare_count;
  logic [LINES-1:0] free_lowest;
  logic [LINES-1:0] free_rest;
  logic [LINES-1:0] free_second;
  logic [5:0]       lowest_line;
  logic [5:0]       second_free_line;
  logic [LINES-1:0] released;
  logic [LINES-1:0] taken;
  logic [1:0]       kept_count;
  logic [1:0][5:0]  spare_next;
  logic [1:0]       spare_count_next;
  logic [6:0]       free_count;
  logic [6:0]       free_count_next;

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

  assign kept_count = spare_count - allocated;

  always_comb begin
    spare_next = spare_line;
    taken = '0;
    spare_count_next = kept_count;
    case (kept_count)
      2'd2: begin
        spare_next = spare_line;
      end
      2'd1: begin
        spare_next[0] = allocated == 2'd0 ? spare_line[0] : spare_line[1];
        spare_next[1] = lowest_line;
        if (|free_map) begin
          taken = free_lowest;
          spare_count_next = 2'd2;
        end
      end
      default: begin
        spare_next[0] = lowest_line;
        spare_next[1] = second_free_line;
        taken = free_lowest | free_second;
        spare_count_next = {|free_rest, !(|free_rest) && |free_map};
      end
    endcase
  end

  always_comb begin
    released = '0;
    released[sent_line] = release_line;
  end

  assign free_count_next = free_count - {5'd0, allocated} + {6'd0, release_line};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {{(LINES - 2){1'b1}}, 2'b00};
      spare_line <= {6'd1, 6'd0};
      spare_count <= 2'd2;
      free_count <= 7'(LINES);
      staging_room <= 1'b0;
    end else begin
      free_map <= (free_map & ~taken) | released;
      spare_line <= spare_next;
      spare_count <= spare_count_next;
      free_count <= free_count_next;
      staging_room <= free_count_next >= 7'(ROOM_LINES);
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_closed <= '0;
      lines_accepted <= '0;
    end else begin
      lines_closed <= lines_closed + {6'd0, closed_count};
      lines_accepted <= lines_accepted + {7'd0, release_line};
    end
  end

  // CHECKS
  // The load pointer moves only in the cycle after a div4 edge, so the
  // repeated read finds the line of the first one.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (allocated <= spare_count);
      assert (!read_repeat || read_line == offer_line);
    end
  end

endmodule
