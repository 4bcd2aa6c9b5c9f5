// Clock roots, divided clocks, phase flags and domain resets.
module rxe_clocks (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic div_sync,
  input  logic core_rst_n,
  input  logic div2_rst_n,
  input  logic div4_rst_n,
  output logic clk,             // core tree root
  output logic div2_clk,
  output logic div4_clk,
  output logic rst,             // core domain
  output logic div2_rst,
  output logic div4_rst,
  output logic rst_all,         // all three domains in reset, as at power-up
  output logic phase_div2,
  output logic phase_div4,
  output logic div4_edge_next,  // this cycle ends on a div4_clk rising edge
  output logic div4_edge_soon   // the next cycle does, unless div_sync intervenes
);

  logic       sync_seen;
  logic [1:0] count;            // {div4, div2}, counts down so both rise on 0 to 3
  logic [1:0] count_data_n;     // inverted copy of count for the divider's own logic
  logic [1:0] restart_left;

  // CLOCK ROOTS
  rxe_clock_mux u_mux_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  rxe_clock_mux u_mux_div2 (
    .func_clk  (count[0]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (div2_clk)
  );

  rxe_clock_mux u_mux_div4 (
    .func_clk  (count[1]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (div4_clk)
  );

  // DIVIDER STEP
  // During a restart the count only falls or holds, so a clock that is low
  // stays low and no phase gets shorter; a count already in phase passes
  // through the same values as without the restart.
  function automatic logic [1:0] divider_step(input logic [1:0] value, input logic [1:0] left);
    case (left)
      2'd3:    divider_step = (value == 2'd3) ? 2'd2 : 2'd0;
      2'd2:    divider_step = (value == 2'd2) ? 2'd1 : 2'd0;
      2'd1:    divider_step = 2'd0;
      default: divider_step = value - 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] restart_step(input logic [1:0] left);
    restart_step = (left == 2'd0) ? 2'd0 : left - 2'd1;
  endfunction

  // DIVIDER
  // No reset: div_sync alone sets the phase. The count flops drive only the
  // clock muxes, and a copy feeds the next count and the phase flags, so
  // no data path runs through a clock source net. The copy is stored inverted,
  // because synthesis merges equal flops.
  logic [1:0] count_next;
  logic [1:0] count_after;
  logic [1:0] left_next;
  logic [1:0] left_after;

  assign count_next = divider_step(~count_data_n, restart_left);
  assign left_next = sync_seen ? 2'd3 : restart_step(restart_left);
  assign count_after = divider_step(count_next, left_next);
  assign left_after = restart_step(left_next);

  always_ff @(posedge clk) begin
    sync_seen <= div_sync;
    restart_left <= left_next;
    count <= count_next;
  end

  always_ff @(posedge clk) begin
    count_data_n <= ~count_next;
  end

  // PHASE FLAGS
  // div4_clk rises only where the count steps from 0 to 3 outside a restart.
  // The two-cycle flag assumes no div_sync at the coming edge, so it can
  // announce an edge that a restart then suppresses; it never misses one.
  always_ff @(posedge clk) begin
    phase_div2 <= count_after[0] & ~count_next[0];
    phase_div4 <= (count_next == 2'd0) & (left_next == 2'd0);
    div4_edge_next <= (count_next == 2'd0) & (left_next == 2'd0);
    div4_edge_soon <= (count_after == 2'd0) & (left_after == 2'd0);
  end

  // RESETS
  rxe_reset_sync u_reset_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  rxe_reset_sync u_reset_div2 (
    .clk   (div2_clk),
    .rst_n (div2_rst_n),
    .rst   (div2_rst)
  );

  rxe_reset_sync u_reset_div4 (
    .clk   (div4_clk),
    .rst_n (div4_rst_n),
    .rst   (div4_rst)
  );

  always_ff @(posedge clk) begin
    rst_all <= rst & div2_rst & div4_rst;
  end

endmodule
