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
  output logic [31:0]  primary_state,     // registered at edge 4
  output logic [31:0]  secondary_state,
  output logic         primary_match,     // the range ended on its own CRC32C
  output logic         secondary_match
);

  // CRC register after a message followed by its own CRC32C, little endian
  localparam logic [31:0] RESIDUE = 32'hB798B438;

  logic [31:0] primary_next;
  logic [31:0] secondary_next;

  // ENGINES
  // The primary range is the only one that can continue a header or data
  // section from the previous pass of the connection.
  rxe_crc32c u_primary_crc (
    .data      (beat_data),
    .count     (primary_count),
    .high      (primary_high),
    .state_in  (primary_init ? 32'hFFFFFFFF : carried_state),
    .state_out (primary_next)
  );

  rxe_crc32c u_secondary_crc (
    .data      (beat_data),
    .count     ({4{secondary_count}}),
    .high      ({8{secondary_high}}),
    .state_in  (32'hFFFFFFFF),
    .state_out (secondary_next)
  );

  always_ff @(posedge clk) begin
    primary_state <= primary_next;
    secondary_state <= secondary_next;
  end

  // CHECKS
  assign primary_match = primary_state == RESIDUE;
  assign secondary_match = secondary_state == RESIDUE;

endmodule
