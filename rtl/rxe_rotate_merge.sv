// Payload rotate to destination lanes and merge with the connection residue.
module rxe_rotate_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             parse_write,       // a write segment leaves the parse stage
  input  logic [4:0]       parse_amount,
  input  logic [4:0]       parse_lane,        // destination lane of the first new byte

  input  logic [255:0]     beat_data,         // edge-3 beat register

  input  logic [255:0]     residue_in,        // cycle 4-5, from the connection
  input  logic             chunk_load,        // cycle 4-5, a chunk leaves at edge 5
  input  logic             residue_from_rotated,
  output logic [255:0]     residue_out,

  output logic [1:0][255:0] chunk_data
);

  localparam int GROUPS = 4;      // lane groups of 8 with their own copy of the amount

  // EDGE 3: AMOUNT, ONE COPY PER LANE GROUP
  // The amount drives over 500 mux selects along the strip, so every group of
  // eight lanes gets its own register. The copies are kept processes, because
  // synthesis would merge identical flops back into one. They load every
  // cycle, since only a write pass uses them and its decision comes late.
  logic [GROUPS-1:0][4:0] amount_first;
  logic [GROUPS-1:0][4:0] lane_first;
  logic write_first;

  always_ff @(posedge clk) begin
    if (rst)
      write_first <= 1'b0;
    else
      write_first <= parse_write;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_first_copy
    (* keep *)
    always_ff @(posedge clk) begin
      amount_first[g] <= parse_amount;
      lane_first[g] <= parse_lane;
    end
  end

  // ROTATE FIRST HALF
  // Every copy holds the same amount, so the mux of lane j at each level can
  // take the copy of lane j's own group.
  logic [3:0][255:0] first_levels;
  logic [255:0]      partial_next;

  assign first_levels[0] = beat_data;

  for (genvar level = 0; level < 3; level++) begin : g_first_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign first_levels[level + 1][8*lane +: 8] = amount_first[lane / 8][level]
                                                    ? first_levels[level][8*((lane + 32 - (1 << level)) % 32) +: 8]
                                                    : first_levels[level][8*lane +: 8];
    end
  end

  assign partial_next = first_levels[3];

  // EDGE 4
  logic                   partial_clock;
  logic [255:0]           partial;
  logic [GROUPS-1:0][1:0] amount_second;
  logic [GROUPS-1:0][4:0] lane_second;

  rxe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (write_first),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= partial_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_second_copy
    (* keep *)
    always_ff @(posedge partial_clock) begin
      amount_second[g] <= amount_first[g][4:3];
      lane_second[g] <= lane_first[g];
    end
  end

  // ROTATE SECOND HALF AND MERGE
  // Lanes below the destination lane of the first new byte come from the
  // residue, the rest from this beat.
  logic [255:0] rotated;
  logic [255:0] merged;

  logic [2:0][255:0] second_levels;

  assign second_levels[0] = partial;

  for (genvar level = 0; level < 2; level++) begin : g_second_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign second_levels[level + 1][8*lane +: 8] = amount_second[lane / 8][level]
                                                     ? second_levels[level][8*((lane + 32 - (8 << level)) % 32) +: 8]
                                                     : second_levels[level][8*lane +: 8];
    end
  end

  assign rotated = second_levels[2];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = 5'(lane) < lane_second[lane / 8] ? residue_in[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  assign residue_out = residue_from_rotated ? rotated : merged;

  // EDGE 5: CHUNKS
  logic chunk_clock;

  rxe_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_load),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_data[0] <= merged;
    chunk_data[1] <= rotated;
  end

endmodule
