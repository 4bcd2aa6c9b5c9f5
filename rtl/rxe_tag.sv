// Transfer tag SRAM, tag checks, progress update and host start address.
module rxe_tag (
  input  logic         clk,
  input  logic         rst,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_index,

  input  logic         parse_lookup,      // an H2CData header leaves the parse stage
  input  logic [15:0]  parse_tag,
  input  logic [7:0]   parse_conn,
  input  logic [31:0]  parse_offset,      // DATAO
  input  logic [31:0]  parse_length,      // DATAL

  output logic         lookup_pending,    // a lookup sits in the edge-3 or edge-4 register
  output logic         fw_block,          // a firmware access is waiting
  output logic         fw_block_next,     // fw_block after this edge
  input  logic         fence_clear,       // every beat accepted before it has been parsed

  input  logic         update,            // cycle 4-5: every check passed, commit
  output logic [3:0]   status,            // cycle 4-5: 0, 6 or 7
  output logic         complete,
  output logic [58:0]  start_chunk,       // host address bits 63:5 of the first data byte

  input  logic         fw_tag_req,
  input  logic         fw_tag_write,
  input  logic [7:0]   fw_tag_index,
  input  logic [127:0] fw_tag_wdata,
  output logic         fw_tag_done,
  output logic [127:0] fw_tag_rdata
);

  // EDGE 3
  logic        lookup_first;
  logic [15:0] tag_first;
  logic [7:0]  conn_first;
  logic [31:0] offset_first;
  logic [31:0] length_first;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_first <= 1'b0;
    else
      lookup_first <= parse_lookup;
  end

  // The fields load every cycle, because the lookup decision comes late
  // from the parse and they are read only in the cycle after a lookup.
  always_ff @(posedge clk) begin
    tag_first <= parse_tag;
    conn_first <= parse_conn;
    offset_first <= parse_offset;
    length_first <= parse_length;
  end

  // EDGE 4
  logic        lookup_second;
  logic [15:0] tag_second;
  logic [7:0]  conn_second;
  logic [31:0] offset_second;
  logic [32:0] end_second;        // DATAO + DATAL, so no adder follows the SRAM

  always_ff @(posedge clk) begin
    if (rst)
      lookup_second <= 1'b0;
    else
      lookup_second <= lookup_first;
  end

  always_ff @(posedge clk) begin
    if (lookup_first) begin
      tag_second <= tag_first;
      conn_second <= conn_first;
      offset_second <= offset_first;
      end_second <= {1'b0, offset_first} + {1'b0, length_first};
    end
  end

  // The progress write takes the port two cycles after the read, so a header
  // waits while a lookup sits in the edge-3 or the edge-4 register. The flag
  // has its own flop, because it gates the parse.
  logic lookup_held;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_held <= 1'b0;
    else
      lookup_held <= parse_lookup || lookup_first;
  end

  assign lookup_pending = lookup_held;

  // EDGE 5
  logic lookup_third;
  logic write_progress;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_third <= 1'b0;
      write_progress <= 1'b0;
    end else begin
      lookup_third <= lookup_second;
      write_progress <= lookup_second && update;
    end
  end

  // FIRMWARE ACCESS
  // The access waits until the beats accepted before it have been parsed and
  // no header lookup or progress write is in flight. Later beats are held
  // ahead of the parse stage meanwhile.
  logic fw_issue;
  logic fw_issued;

  assign fw_issue = fw_block && fw_tag_req && fence_clear && !lookup_first && !lookup_second && !lookup_third && !sweep_active;
  assign fw_block_next = fw_tag_req && !sweep_active && !fw_issue && !fw_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_block <= 1'b0;
      fw_issued <= 1'b0;
    end else begin
      fw_block <= fw_block_next;
      fw_issued <= fw_issue;
    end
  end

  assign fw_tag_done = fw_issued && fw_tag_req;

  // TAG SRAM
  // The two cycles after a lookup's read belong to it, because the next
  // lookup reads three cycles later at the earliest and firmware waits for
  // all three lookup registers.
  // The entry is read again at edge 5, so that it is still on the SRAM output
  // for the progress write at edge 6. The write enable then comes from a flop,
  // and the checks behind the SRAM output drive only the pipe.
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] entry;
  logic [31:0]  progress_next;

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = fw_tag_index;
    ram_wdata = fw_tag_wdata;
    if (sweep_active) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = sweep_index;
      ram_wdata = 128'b0;
    end else if (lookup_third) begin
      ram_ce = write_progress;
      ram_we = 1'b1;
      ram_addr = tag_second[7:0];
      ram_wdata = {entry[127:32], progress_next};
    end else if (lookup_second) begin
      ram_ce = 1'b1;
      ram_addr = tag_second[7:0];
    end else if (lookup_first) begin
      ram_ce = 1'b1;
      ram_addr = tag_first[7:0];
    end else if (fw_issue) begin
      ram_ce = 1'b1;
      ram_we = fw_tag_write;
    end
  end

  rxe_sram_256x128 u_tag_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (entry)
  );

  assign fw_tag_rdata = entry;

  // CHECKS
  logic [31:0] progress;
  logic [31:0] buffer_length;
  logic [7:0]  owner;
  logic        entry_valid;
  logic [51:0] base_page;
  logic        tag_right;
  logic        range_right;

  assign progress = entry[31:0];
  assign buffer_length = entry[63:32];
  assign entry_valid = entry[64];
  assign owner = entry[75:68];
  assign base_page = {entry[127:96], entry[95:76]};

  assign tag_right = tag_second[15:8] == 8'd0 && entry_valid && owner == conn_second;
  // DATAO equals the progress whenever the write can happen, so DATAO +
  // DATAL stands for progress + DATAL.
  assign range_right = offset_second == progress && end_second <= {1'b0, buffer_length};
  assign progress_next = end_second[31:0];

  always_comb begin
    if (!tag_right)
      status = 4'd6;
    else if (!range_right)
      status = 4'd7;
    else
      status = 4'd0;
  end

  assign complete = end_second == {1'b0, buffer_length};

  // HOST ADDRESS
  // The buffer base is page aligned, so DATAO bits 11:5 pass straight through
  // and only the page number needs an adder. The upper page bits take the
  // carry of the lower ones by a select, to keep the adder short behind the
  // SRAM.
  logic [20:0] page_low;
  logic [31:0] page_high;

  assign page_low = {1'b0, base_page[19:0]} + {1'b0, offset_second[31:12]};
  assign page_high = page_low[20] ? base_page[51:20] + 32'd1 : base_page[51:20];
  assign start_chunk = {page_high, page_low[19:0], offset_second[11:5]};

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_first && (lookup_second || lookup_third)));
    end
  end

endmodule
