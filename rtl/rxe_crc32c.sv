// CRC32C update over a byte range of a beat, using one fixed 32-byte frame.
module rxe_crc32c (
  input  logic [255:0] data,
  input  logic [3:0][5:0] count,    // bytes in the range, 0 to 32, a copy per group of eight output bits
  input  logic [7:0][5:0] high,     // lane after the last byte (count <= high <= 32), a copy per four lanes
  input  logic [31:0]  state_in,    // CRC register before the range
  output logic [31:0]  data_term,   // CRC of the range from a zero register
  output logic [31:0]  state_term   // contribution of state_in, added to data_term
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
  logic [3:0][32:0] count_is;
  logic [255:0] data_frame;
  logic [31:0]  data_crc;
  logic [31:0]  state_crc;

  // ALIGN RANGE TO FRAME END
  // Lane high-1 lands in frame byte 31 and leading bytes are cleared, so the
  // state can be folded in at the first valid byte for any length.
  assign levels[0] = data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign levels[level + 1][8*lane +: 8] = high[lane / 4][level] ? levels[level][8*((lane + (1 << level)) % 32) +: 8]
                                                                    : levels[level][8*lane +: 8];
    end
  end

  assign rotated = levels[5];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_keep[8*k +: 8] = {8{(6'(k) + count[k / 8]) >= 6'd32}};
    end
  end

  // FOLD STATE AT FIRST BYTE
  // State bit i sits at frame bit 8*(32-count)+i after the data is aligned,
  // so it skips the rotation. State bits that fall past the frame end were
  // never shifted through the polynomial and pass straight out. The state
  // arrives last, so the count selects a 32x32 matrix first and the state
  // then passes one AND and a 32-input XOR tree per output bit.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int v = 0; v <= 32; v++)
        count_is[g][v] = count[g] == 6'(v);
    end
  end

  assign data_frame = rotated & byte_keep;

  // FRAME MATRIX
  for (genvar b = 0; b < 32; b++) begin : g_column
    localparam logic [255:0] MASK = column_mask(5'(b));

    logic [32:0][31:0] rows;     // state bits that toggle output bit b, per count
    logic [31:0]       terms;

    for (genvar v = 0; v <= 32; v++) begin : g_count
      for (genvar i = 0; i < 32; i++) begin : g_state_bit
        localparam int PLACE = 8 * (32 - v) + i;

        assign rows[v][i] = PLACE < 256 ? MASK[PLACE % 256] : PLACE - 256 == b;
      end
    end

    always_comb begin
      terms = '0;
      for (int v = 0; v <= 32; v++)
        terms = terms | (rows[v] & {32{count_is[b / 8][v]}});
    end

    assign data_crc[b] = ^(data_frame & MASK);
    assign state_crc[b] = ^(state_in & terms);
  end

  assign data_term = data_crc;
  assign state_term = state_crc;

endmodule
