// Failure count and messages shared by the testbench modules.
package rxe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 25;   // failure lines printed per run

  int unsigned failures = 0;
  string       first_reason = "";

  function automatic void fail(input string reason);
    if (failures == 0 || first_reason == "")
      first_reason = reason;
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("check failed at %0.3f ns: %s", $realtime, reason);
    else if (failures == PRINT_LIMIT + 1)
      $display("check failed at %0.3f ns: further failures are counted but not printed", $realtime);
  endfunction

endpackage
