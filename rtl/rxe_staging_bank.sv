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

  input  logic              read,
  input  logic [5:0]        read_line,
  output logic              buffer_conflict,   // a chunk arrives while the buffer is full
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
  logic         buffer_valid;
  logic [5:0]   buffer_line;
  logic [255:0] buffer_data;
  logic         buffer_store;
  logic         buffer_clock;

  assign buffer_store = incoming && (read || buffer_valid);
  assign buffer_conflict = incoming && buffer_valid;
  assign buffer_hazard = buffer_valid && buffer_line == read_line;

  always_ff @(posedge clk) begin
    if (rst)
      buffer_valid <= 1'b0;
    else if (read)
      buffer_valid <= buffer_valid || incoming;
    else
      buffer_valid <= buffer_valid && incoming;
  end

  always_ff @(posedge clk) begin
    if (buffer_store)
      buffer_line <= incoming_line;
  end

  rxe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_store),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= incoming_data;
  end

  // SRAM PORT
  // The line read goes first, then the buffered chunk, then the new one.
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce = read || buffer_valid || incoming;
  assign ram_we = !read;
  assign ram_addr = read ? read_line : (buffer_valid ? buffer_line : incoming_line);
  assign ram_wdata = buffer_valid ? buffer_data : incoming_data;

  rxe_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // DMA OUTPUT QUARTER
  // Loaded from the SRAM output register at the div4 edge that follows the read.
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

endmodule
