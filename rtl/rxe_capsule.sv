// Capsule buffer, free-page queue and the capsule port.
module rxe_capsule (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_all,
  input  logic          scan_en,

  input  logic          sqe_valid,
  input  logic [511:0]  sqe_data,
  input  logic [7:0]    sqe_conn,
  input  logic          sqe_has_data,
  output logic          sqe_ready,      // the pipe may pass an SQE this cycle
  output logic [63:12]  page_head,
  output logic [4:0]    page_count,
  output logic          capsule_room,

  input  logic          page_push,
  input  logic [63:12]  page_push_addr,

  output logic          cap_valid,
  input  logic          cap_ready,
  output logic [63:0]   cap_data,
  output logic          cap_last,
  output logic [7:0]    cap_conn
);

  localparam int SLOTS = 32;
  localparam int ROOM = 8;    // SQEs that the beats already accepted can still complete

  // Fetch depth covering the SRAM read and the port load at one word a cycle
  localparam int FETCHED = 3;

  // FREE-PAGE QUEUE
  logic [15:0][63:12] page_entry;
  logic [3:0]         page_read;
  logic [3:0]         page_write;
  logic [3:0]         page_read_next;
  logic               page_take;

  assign page_take = sqe_valid && sqe_has_data;
  assign page_read_next = page_read + {3'b0, page_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      page_read <= 4'd0;
      page_write <= 4'd0;
      page_count <= 5'd0;
    end else begin
      page_read <= page_read_next;
      if (page_push)
        page_write <= page_write + 4'd1;
      page_count <= page_count + {4'b0, page_push} - {4'b0, page_take};
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_page
    logic page_clock;
    logic [63:12] page_value;

    rxe_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (page_push && page_write == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (page_clock)
    );

    always_ff @(posedge page_clock) begin
      page_value <= page_push_addr;
    end

    assign page_entry[k] = page_value;
  end

  // The head is registered for the pipe, which uses it far down the strip. A
  // push into an empty queue goes straight to it.
  always_ff @(posedge clk) begin
    if (page_push && page_write == page_read_next)
      page_head <= page_push_addr;
    else
      page_head <= page_entry[page_read_next];
  end

  // SLOTS
  // A slot is claimed when its SQE arrives, stored when its eight rows are in
  // the SRAM, and released when its last word is fetched. Pointers carry a
  // wrap bit.
  logic [5:0]              slot_claim;
  logic [5:0]              slot_store;
  logic [5:0]              slot_send;
  logic [SLOTS-1:0][7:0]   slot_conn;
  logic [SLOTS-1:0][63:12] slot_page;
  logic                    sqe_take;

  assign sqe_take = sqe_valid && !rst;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clock;
    logic [7:0]   conn_value;
    logic [63:12] page_value;

    rxe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (sqe_take && slot_claim[4:0] == 5'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      conn_value <= sqe_conn;
      page_value <= sqe_has_data ? page_head : 52'd0;
    end

    assign slot_conn[k] = conn_value;
    assign slot_page[k] = page_value;
  end

  // SQE ROWS
  // The pipe keeps sqe_data until sqe_ready returns, so the rows are taken
  // straight from it, one a cycle, and registered next to the SRAM.
  logic [2:0]  take_word;        // row of sqe_data taken this cycle
  logic [2:0]  take_word_next;
  logic        taking;
  logic        row_valid;
  logic [2:0]  row_word;
  logic [63:0] row_data;
  logic        row_write;
  logic        store_done;

  assign taking = sqe_take || take_word != 3'd0;
  assign take_word_next = take_word + {2'b0, taking};
  assign row_write = row_valid && !rst;
  assign store_done = row_write && row_word == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_word <= 3'd0;
      row_valid <= 1'b0;
    end else begin
      take_word <= take_word_next;
      row_valid <= taking;
    end
  end

  always_ff @(posedge clk) begin
    row_word <= take_word;
  end

  logic row_clock;

  rxe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (taking),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= sqe_data[64*take_word +: 64];
  end

  // A pass at the parse stage reaches this unit three cycles later and the
  // pipe allows none while an SQE is in flight, so ready may rise with the
  // cycle that takes row 7.
  always_ff @(posedge clk) begin
    if (rst)
      sqe_ready <= 1'b0;
    else
      sqe_ready <= take_word_next == 3'd7 || take_word_next == 3'd0;
  end

  // PORT STATE
  logic [3:0] issue_word;        // next word of slot_send to fetch, 0 to 8
  logic [3:0] out_word;          // words of the current capsule on the port so far
  logic       issue;
  logic       issue_last;
  logic       flush;
  logic       keep_slot;

  // A core reset that finds no capsule started on the port drops every
  // fetched word. One that finds a capsule started keeps its slot, and the
  // rest of that capsule is still fetched and sent.
  assign flush = rst && out_word == 4'd0;
  assign keep_slot = out_word != 4'd0 && issue_word != 4'd0;
  assign issue_last = issue && issue_word == 4'd8;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      slot_claim <= 6'd0;
      slot_store <= 6'd0;
      slot_send <= 6'd0;
    end else if (rst) begin
      slot_claim <= slot_send + {5'b0, keep_slot};
      slot_store <= slot_send + {5'b0, keep_slot};
      if (issue_last)
        slot_send <= slot_send + 6'd1;
    end else begin
      if (sqe_take)
        slot_claim <= slot_claim + 6'd1;
      if (store_done)
        slot_store <= slot_store + 6'd1;
      if (issue_last)
        slot_send <= slot_send + 6'd1;
    end
  end

  // CAPSULE ROOM
  logic [5:0] claim_next;
  logic [5:0] send_next;
  logic [5:0] slots_used;

  assign claim_next = slot_claim + {5'b0, sqe_take};
  assign send_next = slot_send + {5'b0, issue_last};
  assign slots_used = claim_next - send_next;

  always_ff @(posedge clk) begin
    if (rst)
      capsule_room <= 1'b0;
    else
      capsule_room <= (slots_used <= 6'(SLOTS - ROOM));
  end

  // CAPSULE SRAM
  // Stores go first, and the port fetches in the cycles left over.
  logic        issue_more;
  logic        fetch_room;
  logic        issue_read;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [1:0]  fetched_count;
  logic        fetch_valid;

  assign fetch_room = {1'b0, fetched_count} + {2'b0, fetch_valid} < 3'(FETCHED);
  assign issue_more = issue_word != 4'd0 || (slot_send != slot_store && out_word == 4'd0 && !rst);
  assign issue = fetch_room && issue_more && !flush && (issue_word == 4'd8 || !row_write);
  assign issue_read = issue && issue_word != 4'd8;
  assign ram_ce = row_write || issue_read;
  assign ram_addr = row_write ? {slot_store[4:0], row_word} : {slot_send[4:0], issue_word[2:0]};

  rxe_sram_256x64 u_capsule_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata (row_data),
    .rdata (ram_rdata)
  );

  // FETCH QUEUE
  logic                        fetch_page;
  logic [4:0]                  fetch_slot;
  logic [63:0]                 fetch_word;
  logic [FETCHED-1:0][63:0]    fetched;
  logic [1:0]                  fetched_read;
  logic [1:0]                  fetched_write;
  logic                        port_load;
  logic                        word_ready;
  logic                        port_take;

  function automatic logic [1:0] fetched_step(input logic [1:0] index);
    fetched_step = (index == 2'(FETCHED - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_all || flush) begin
      issue_word <= 4'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      if (issue)
        issue_word <= issue_last ? 4'd0 : issue_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_page <= issue_last;
      fetch_slot <= slot_send[4:0];
    end
  end

  assign fetch_word = fetch_page ? {slot_page[fetch_slot], 12'b0} : ram_rdata;

  always_ff @(posedge clk) begin
    if (rst_all || flush) begin
      fetched_read <= 2'd0;
      fetched_write <= 2'd0;
      fetched_count <= 2'd0;
    end else begin
      if (fetch_valid)
        fetched_write <= fetched_step(fetched_write);
      if (port_take)
        fetched_read <= fetched_step(fetched_read);
      fetched_count <= fetched_count + {1'b0, fetch_valid} - {1'b0, port_take};
    end
  end

  for (genvar k = 0; k < FETCHED; k++) begin : g_fetched
    logic fetched_clock;
    logic [63:0] word_value;

    rxe_clock_gate u_fetched_gate (
      .clk         (clk),
      .enable      (fetch_valid && fetched_write == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (fetched_clock)
    );

    always_ff @(posedge fetched_clock) begin
      word_value <= fetch_word;
    end

    assign fetched[k] = word_value;
  end

  // CAPSULE PORT
  // cap_ready drives the load enable in the same cycle. During a core reset
  // only the rest of a started capsule may load.
  assign port_load = !cap_valid || cap_ready;
  assign word_ready = fetched_count != 2'd0 && (!rst || out_word != 4'd0);
  assign port_take = port_load && word_ready;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      cap_valid <= 1'b0;
      out_word <= 4'd0;
    end else begin
      if (port_load)
        cap_valid <= word_ready;
      if (port_take)
        out_word <= (out_word == 4'd8) ? 4'd0 : out_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      cap_data <= fetched[fetched_read];
      cap_last <= out_word == 4'd8;
    end
    if (port_take && out_word == 4'd0)
      cap_conn <= slot_conn[slot_send[4:0]];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sqe_valid && take_word != 3'd0));
    end
  end

endmodule
