// One staging bank with its write buffer and its quarter of the DMA output register.
module rxe_staging_bank #(
  parameter logic [1:0] QUARTER = 2'd0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              div4_clk,

  input  logic [1:0]        chunk_valid,
  input  logic [1:0]        chunk_quarter,     // quarter of chunk 0, chunk 1 is in the next
  input  logic [1:0][5:0]   chunk_line,
  input  logic [1:0][255:0] chunk_data,

  input  logic              read,              // the port reads read_line at this edge
  input  logic [5:0]        read_line,
  output logic              buffer_conflict,   // a line read starting now could overflow the buffer
  output logic              buffer_hazard,     // the buffer holds a chunk of read_line

  input  logic              load,              // output register loads at this div4 edge
  input  logic [6:0]        line_first,
  input  logic [6:0]        line_last,
  output logic [255:0]      dma_data,
  output logic [31:0]       dma_be
);

  // INCOMING CHUNK
  logic         take_first;
  logic         take_second;
  logic         incoming;
  logic [5:0]   incoming_line;
  logic [255:0] incoming_data;

  assign take_first = chunk_valid[0] && chunk_quarter == QUARTER;
  assign take_second = chunk_valid[1] && chunk_quarter + 2'd1 == QUARTER;
  assign incoming = take_first || take_second;
  assign incoming_line = take_first ? chunk_line[0] : chunk_line[1];
  assign incoming_data = take_first ? chunk_data[0] : chunk_data[1];

  // WRITE BUFFER
  // Two entries in arrival order, entry 0 the older. A line read holds the
  // port for two edges, so a chunk can arrive at each of them.
  logic [1:0]       held;
  logic [1:0][5:0]  held_line;
  logic [255:0]     older_data;
  logic [255:0]     newer_data;
  logic             older_load;
  logic             newer_load;
  logic [1:0]       held_next;
  logic             older_clock;
  logic             newer_clock;

  // Only the older entry is compared, because a read never starts while the
  // newer one is full.
  assign buffer_conflict = held[1] || (held[0] && incoming);
  assign buffer_hazard = held[0] && held_line[0] == read_line;

  // While the port reads, the chunk takes the first free entry. Otherwise
  // the oldest of buffer and chunk goes to the SRAM and the rest move up.
  always_comb begin
    if (read) begin
      older_load = incoming && !held[0];
      newer_load = incoming && held[0];
      held_next = {held[1] || (held[0] && incoming), held[0] || incoming};
    end else begin
      older_load = held[0] && (held[1] || incoming);
      newer_load = held[1] && incoming;
      held_next = {held[1] && incoming, held[1] || (held[0] && incoming)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= 2'b00;
    else
      held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (older_load)
      held_line[0] <= (held[1] && !read) ? held_line[1] : incoming_line;
    if (newer_load)
      held_line[1] <= incoming_line;
  end

  rxe_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (scan_en),
    .gated_clk   (older_clock)
  );

  always_ff @(posedge older_clock) begin
    older_data <= (held[1] && !read) ? newer_data : incoming_data;
  end

  rxe_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (newer_load),
    .test_enable (scan_en),
    .gated_clk   (newer_clock)
  );

  always_ff @(posedge newer_clock) begin
    newer_data <= incoming_data;
  end

  // SRAM PORT
  // The line read goes first, then the oldest buffered chunk, then the new one.
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce = read || held[0] || incoming;
  assign ram_we = !read;
  assign ram_addr = read ? read_line : (held[0] ? held_line[0] : incoming_line);
  assign ram_wdata = held[0] ? older_data : incoming_data;

  rxe_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // DMA OUTPUT QUARTER
  // Loaded from the SRAM output at the div4 edge. The read is repeated at
  // that edge, so the output is the same on both sides of it.
  logic [31:0] byte_enable;
  logic        output_clock;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      byte_enable[b] = {QUARTER, 5'(b)} >= line_first && {QUARTER, 5'(b)} <= line_last;
    end
  end

  rxe_clock_gate u_output_gate (
    .clk         (div4_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    dma_data <= ram_rdata;
    dma_be <= byte_enable;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && held[1] && incoming));
    end
  end

endmodule
