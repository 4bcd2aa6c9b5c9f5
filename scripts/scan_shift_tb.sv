`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam logic [15:0] MARKER = 16'b1011_0010_0111_0001;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: test_mode and scan_en at 1, core_clk stopped, resets released
  rxe dut (
    .core_clk   (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .div_sync   (1'b0),
    .core_rst_n (1'b1),
    .div2_rst_n (1'b1),
    .div4_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [23:0] expected [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] seen_out [MAX_CYCLES];
  int cycles;
  int failures;
  int length;
  bit inverted;
  int found_length;
  bit found_inverted;
  string expected_file;

  // A chain of length L with inversion p shows at cycle c what entered at cycle c - L + 1
  function automatic bit shifts_as(input int chain, input int length, input bit inverted);
    for (int c = length - 1; c < cycles; c++) begin
      if (seen_out[c][chain] !== (shifted_in[c - length + 1][chain] ^ inverted))
        return 0;
    end
    return 1;
  endfunction

  initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("RESULT FAIL no +expected file given");
      $finish;
    end
    $readmemh(expected_file, expected);

    // CYCLES
    // The marker enters first and the rest is zeros, so after the first pass of unknowns
    // only the marker moves and the gates behind the flops stay quiet.
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $display("RESULT FAIL no expected length for chain %0d", chain);
        $finish;
      end
      cycles = (expected[chain][19:0] > cycles) ? expected[chain][19:0] : cycles;
    end
    cycles = cycles + 2 * $bits(MARKER);
    if (cycles > MAX_CYCLES) begin
      $display("RESULT FAIL chains of %0d flops are longer than the testbench holds", cycles);
      $finish;
    end

    // SHIFT
    for (int c = 0; c < cycles; c++) begin
      scan_in = (c < $bits(MARKER)) ? {CHAINS{MARKER[c]}} : '0;
      shifted_in[c] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      seen_out[c] = scan_out;
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected[chain][19:0];
      inverted = expected[chain][20];
      if (shifts_as(chain, length, inverted)) begin
        $display("chain %0d: %0d flops, %0s, as expected", chain, length, inverted ? "inverting" : "not inverting");
      end else begin
        failures++;
        found_length = 0;
        for (int trial = 1; trial + $bits(MARKER) < cycles && found_length == 0; trial++) begin
          if (shifts_as(chain, trial, 1'b0)) begin
            found_length = trial;
            found_inverted = 1'b0;
          end else if (shifts_as(chain, trial, 1'b1)) begin
            found_length = trial;
            found_inverted = 1'b1;
          end
        end
        if (found_length > 0)
          $display("FAIL chain %0d: expected %0d flops, %0s; shifts as %0d flops, %0s", chain, length,
                   inverted ? "inverting" : "not inverting", found_length, found_inverted ? "inverting" : "not inverting");
        else
          $display("FAIL chain %0d: expected %0d flops, %0s; scan_out does not follow scan_in", chain, length,
                   inverted ? "inverting" : "not inverting");
      end
    end

    $display("RESULT %0s %0d chains, %0d failed, %0d shift cycles", failures ? "FAIL" : "PASS", CHAINS, failures, cycles);
    $finish;
  end

endmodule
