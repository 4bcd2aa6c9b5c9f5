// CRC32C update over a byte range of a beat, using one fixed 32-byte frame.
module rxe_crc32c (
  input  logic [255:0] data,
  input  logic [5:0]   count,       // bytes in the range, 0 to 32
  input  logic [3:0][5:0] high,     // lane after the last byte (count <= high <= 32), a copy per lane group
  input  logic [31:0]  state_in,    // CRC register before the range
  output logic [31:0]  state_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;   // 0x1EDC6F41 reflected

  // Column b of the frame matrix: frame bit i toggles output bit b
  function automatic logic [255:0] column_mask(input logic [4:0] out_bit);
    logic [255:0] mask;
    logic [31:0] remainder;
    remainder = POLYNOMIAL;
    for (int i = 255; i >= 0; i--) begin
      mask[i] = remainder[out_bit];
      remainder = (remainder >> 1) ^ (remainder[0] ? POLYNOMIAL : 32'h0);
    end
    return mask;
  endfunction

  logic [5:0][255:0] levels;
  logic [255:0] rotated;
  logic [255:0] byte_keep;
  logic [32:0]  count_is;
  logic [287:0] state_placed;
  logic [255:0] data_frame;
  logic [31:0]  data_crc;
  logic [31:0]  state_crc;

  // ALIGN RANGE TO FRAME END
  // Lane high-1 lands in frame byte 31 and leading bytes are cleared, so the
  // state can be folded in at the first valid byte for any length.
  assign levels[0] = data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign levels[level + 1][8*lane +: 8] = high[lane / 8][level] ? levels[level][8*((lane + (1 << level)) % 32) +: 8]
                                                                    : levels[level][8*lane +: 8];
    end
  end

  assign rotated = levels[5];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_keep[8*k +: 8] = {8{(6'(k) + count) >= 6'd32}};
    end
  end

  // FOLD STATE AT FIRST BYTE
  // State byte b goes to frame byte 32-count+b after the data is aligned, so
  // it skips the rotation. The state arrives last, so it is placed by a
  // one-hot select on the count and has its own XOR trees, which join the
  // data's only at the output. State bytes that fall past the frame end
  // were never shifted through the polynomial and pass straight out.
  always_comb begin
    for (int v = 0; v <= 32; v++)
      count_is[v] = count == 6'(v);
    state_placed = '0;
    for (int v = 0; v <= 32; v++) begin
      for (int b = 0; b < 4; b++)
        state_placed[8*(32 - v + b) +: 8] = state_placed[8*(32 - v + b) +: 8] | (state_in[8*b +: 8] & {8{count_is[v]}});
    end
  end

  assign data_frame = rotated & byte_keep;

  // FRAME MATRIX
  for (genvar b = 0; b < 32; b++) begin : g_column
    localparam logic [255:0] MASK = column_mask(5'(b));
    assign data_crc[b] = ^(data_frame & MASK);
    assign state_crc[b] = ^(state_placed[255:0] & MASK);
  end

  assign state_out = data_crc ^ state_crc ^ state_placed[287:256];

endmodule
