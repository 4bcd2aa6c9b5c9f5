// Reset synchronizer with synchronous assertion and release.
module rxe_reset_sync (
  input  logic clk,
  input  logic rst_n,   // asynchronous, active low
  output logic rst      // synchronous, active high
);

  logic sync_first_qn;
  logic sync_second_qn;
  logic hold_first;
  logic hold_second;

  // SYNCHRONIZER
  // The first stage presets to 1 and the second clears, so the second stage's
  // QN is high in reset and falls on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_sync_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (sync_first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_second (
    .CLK    (clk),
    .D      (sync_first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (sync_second_qn)
  );

  // RETIMING
  // Two plain flops make assertion synchronous too, so no register of the
  // domain sees the asynchronous edge of the synchronizer output.
  always_ff @(posedge clk) begin
    hold_first <= sync_second_qn;
    hold_second <= hold_first;
  end

  assign rst = hold_second;

endmodule
