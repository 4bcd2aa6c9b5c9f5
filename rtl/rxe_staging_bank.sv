// One staging bank with its write buffer and its quarter of the DMA output register.
module rxe_staging_bank #(
  parameter logic [1:0] QUARTER = 2'd0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              div4_clk,

  input  logic [1:0]        chunk_take,        // chunk 0 or chunk 1 lands in this bank
  input  logic [3:0]        take_first_groups, // chunk_take[0] again, one copy per 64-bit group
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

  assign take_first = chunk_take[0];
  assign take_second = chunk_take[1];
  assign incoming = take_first || take_second;
  assign incoming_line = take_first ? chunk_line[0] : chunk_line[1];

  // Each 64-bit group takes its own copy of the chunk 0 flag.
  for (genvar g = 0; g < 4; g++) begin : g_incoming_group
    assign incoming_data[64*g +: 64] = take_first_groups[g] ? chunk_data[0][64*g +: 64] : chunk_data[1][64*g +: 64];
  end

  // WRITE BUFFER
  // Two entries in arrival order. A line read holds the port for two edges,
  // so a chunk can arrive at each of them. An arriving chunk is written into
  // the entry after the buffered ones whether or not it is buffered, because
  // that entry is free or leaves for the SRAM at the same edge. The entry
  // enables so come from flops and not from the read decision.
  logic [1:0]        held_count;
  logic              held_first;        // entry holding the older chunk
  logic              write_entry;
  logic [1:0][5:0]   held_line;
  logic [1:0][255:0] held_data;
  logic              drain;             // the older entry goes to the SRAM at this edge
  logic [1:0]        held_count_next;
  // Copies of held_first and of held_count != 0, one for each 64-bit group of the
  // SRAM write data, so that no flop selects all 256 bits (runs, route-9).
  logic [3:0]        held_first_groups;
  logic [3:0]        held_any_groups;

  assign write_entry = held_first ^ held_count[0];
  assign drain = !read && held_count != 2'd0;
  assign held_count_next = held_count - {1'b0, drain} + {1'b0, incoming && !(held_count == 2'd0 && !read)};

  // Only the older entry is compared, because a read never starts while both
  // are full.
  assign buffer_conflict = held_count == 2'd2 || (held_count == 2'd1 && incoming);
  assign buffer_hazard = held_count != 2'd0 && held_line[held_first] == read_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 2'd0;
      held_first <= 1'b0;
    end else begin
      held_count <= held_count_next;
      if (drain)
        held_first <= !held_first;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_held_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        held_first_groups[g] <= 1'b0;
        held_any_groups[g] <= 1'b0;
      end else begin
        held_any_groups[g] <= held_count_next != 2'd0;
        if (drain)
          held_first_groups[g] <= !held_first_groups[g];
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clock;

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (incoming && write_entry == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held_line[e] <= incoming_line;
      held_data[e] <= incoming_data;
    end
  end

  // SRAM PORT
  // The line read goes first, then the oldest buffered chunk, then the new one.
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce = read || held_count != 2'd0 || incoming;
  assign ram_we = !read;
  assign ram_addr = read ? read_line : (held_count != 2'd0 ? held_line[held_first] : incoming_line);
  for (genvar g = 0; g < 4; g++) begin : g_wdata_group
    assign ram_wdata[64*g +: 64] = held_any_groups[g] ? held_data[held_first_groups[g]][64*g +: 64]
                                                      : incoming_data[64*g +: 64];
  end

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
      assert (!(read && held_count == 2'd2 && incoming));
      assert (take_first_groups == {4{take_first}});
      assert (held_first_groups == {4{held_first}});
      assert (held_any_groups == {4{held_count != 2'd0}});
    end
  end

endmodule
