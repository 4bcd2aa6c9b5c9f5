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
  localparam int ROOM = 8;

  // After the last cycle with room granted, the beats already accepted can
  // still complete seven SQEs, three or more cycles apart, and the SRAM stores
  // one every eight cycles. Room also waits for an empty stage, which leaves
  // at most five SQEs staged.
  localparam int STAGED = 5;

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

  // SQE STAGE
  logic [511:0]                 stage_sqe [STAGED];
  logic [2:0]                   stage_read;
  logic [2:0]                   stage_write;
  logic [2:0]                   store_word;
  logic                         store_active;
  logic                         store_done;

  function automatic logic [2:0] stage_step(input logic [2:0] index);
    stage_step = (index == 3'(STAGED - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign store_active = slot_store != slot_claim && !rst;
  assign store_done = store_active && store_word == 3'd7;

  for (genvar k = 0; k < STAGED; k++) begin : g_stage
    logic stage_clock;
    logic [511:0] sqe_value;

    rxe_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (sqe_take && stage_write == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      sqe_value <= sqe_data;
    end

    assign stage_sqe[k] = sqe_value;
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
      stage_read <= 3'd0;
      stage_write <= 3'd0;
      store_word <= 3'd0;
    end else if (rst) begin
      slot_claim <= slot_send + {5'b0, keep_slot};
      slot_store <= slot_send + {5'b0, keep_slot};
      if (issue_last)
        slot_send <= slot_send + 6'd1;
      stage_read <= 3'd0;
      stage_write <= 3'd0;
      store_word <= 3'd0;
    end else begin
      if (sqe_take) begin
        slot_claim <= slot_claim + 6'd1;
        stage_write <= stage_step(stage_write);
      end
      if (store_active)
        store_word <= store_word + 3'd1;
      if (store_done) begin
        slot_store <= slot_store + 6'd1;
        stage_read <= stage_step(stage_read);
      end
      if (issue_last)
        slot_send <= slot_send + 6'd1;
    end
  end

  // CAPSULE ROOM
  logic [5:0] claim_next;
  logic [5:0] store_next;
  logic [5:0] send_next;
  logic [5:0] slots_used;

  assign claim_next = slot_claim + {5'b0, sqe_take};
  assign store_next = slot_store + {5'b0, store_done};
  assign send_next = slot_send + {5'b0, issue_last};
  assign slots_used = claim_next - send_next;

  always_ff @(posedge clk) begin
    if (rst)
      capsule_room <= 1'b0;
    else
      capsule_room <= (slots_used <= 6'(SLOTS - ROOM)) && claim_next == store_next;
  end

  // CAPSULE SRAM
  // Stores go first, and the port fetches in the cycles left over.
  logic        issue_more;
  logic        fetch_room;
  logic [511:0] store_entry;
  logic [63:0]  store_data;
  logic        issue_read;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [1:0]  fetched_count;
  logic        fetch_valid;

  assign fetch_room = {1'b0, fetched_count} + {2'b0, fetch_valid} < 3'(FETCHED);
  assign issue_more = issue_word != 4'd0 || (slot_send != slot_store && out_word == 4'd0 && !rst);
  assign issue = fetch_room && issue_more && !flush && (issue_word == 4'd8 || !store_active);
  assign issue_read = issue && issue_word != 4'd8;
  assign ram_ce = store_active || issue_read;
  assign ram_addr = store_active ? {slot_store[4:0], store_word} : {slot_send[4:0], issue_word[2:0]};
  assign store_entry = stage_sqe[stage_read];
  assign store_data = store_entry[64*store_word +: 64];

  rxe_sram_256x64 u_capsule_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (store_active),
    .addr  (ram_addr),
    .wdata (store_data),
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

endmodule
