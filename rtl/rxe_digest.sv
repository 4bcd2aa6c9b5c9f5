// Two digest engines shared by the PDU segments of a pass.
module rxe_digest (
  input  logic         clk,
  input  logic [255:0] beat_data,
  input  logic [31:0]  carried_state,   // connection CRC register before this pass
  input  logic [3:0][5:0] primary_count,  // a copy per group of eight CRC bits
  input  logic [7:0][5:0] primary_high,   // a copy per group of four lanes
  input  logic         primary_init,
  input  logic [5:0]   secondary_count,   // the secondary range always starts a CRC
  input  logic [5:0]   secondary_high,
  output logic [31:0]  primary_state,     // from registers of edge 4
  output logic [31:0]  secondary_state,
  output logic         primary_match,     // the range ended on its own CRC32C
  output logic         secondary_match
);

  // CRC register after a message followed by its own CRC32C, little endian
  localparam logic [31:0] RESIDUE = 32'hB798B438;

  logic [31:0] primary_data;
  logic [31:0] primary_fold;
  logic [31:0] secondary_data;
  logic [31:0] secondary_fold;

  // ENGINES
  // The primary range is the only one that can continue a header or data
  // section from the previous pass of the connection.
  rxe_crc32c u_primary_crc (
    .data       (beat_data),
    .count      (primary_count),
    .high       (primary_high),
    .state_in   (primary_init ? 32'hFFFFFFFF : carried_state),
    .data_term  (primary_data),
    .state_term (primary_fold)
  );

  rxe_crc32c u_secondary_crc (
    .data       (beat_data),
    .count      ({4{secondary_count}}),
    .high       ({8{secondary_high}}),
    .state_in   (32'hFFFFFFFF),
    .data_term  (secondary_data),
    .state_term (secondary_fold)
  );

  // The primary terms are registered apart and joined after the edge, so
  // the data tree ends at flops, and the state loop takes the join at its
  // start instead of its end.
  logic [31:0] primary_data_held;
  logic [31:0] primary_fold_held;

  always_ff @(posedge clk) begin
    primary_data_held <= primary_data;
    primary_fold_held <= primary_fold;
    secondary_state <= secondary_data ^ secondary_fold;
  end

  assign primary_state = primary_data_held ^ primary_fold_held;

  // CHECKS
  assign primary_match = primary_state == RESIDUE;
  assign secondary_match = secondary_state == RESIDUE;

endmodule
