// Scan shift clocking testbench of the receive engine.
module rxe_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_tb_pkg::*;

  localparam int SHIFT_CYCLES = 64;
  localparam real SETTLE_NS = 20.0;   // both clocks stopped around a mode change
  localparam real SAMPLE_NS = 2.5;    // tree levels are read a quarter scan period after each edge

  // PORTS
  logic          core_clk;
  logic          scan_clk;
  logic          div_sync;
  logic          core_rst_n;
  logic          div2_rst_n;
  logic          div4_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          toe_valid;
  logic          toe_ready;
  logic [7:0]    toe_conn;
  logic [5:0]    toe_bytes;
  logic [255:0]  toe_data;
  logic          dma_valid;
  logic          dma_ready;
  logic [63:0]   dma_addr;
  logic [127:0]  dma_be;
  logic [1023:0] dma_data;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [15:0]   axil_awaddr;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [15:0]   axil_araddr;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          cap_valid;
  logic          cap_ready;
  logic [63:0]   cap_data;
  logic          cap_last;
  logic [7:0]    cap_conn;
  logic          evt_valid;
  logic          evt_ready;
  logic [63:0]   evt_data;
  logic          phase_div2;
  logic          phase_div4;

  rxe dut (.*);

  // RUN OPTIONS
  string test_name = "";
  real   period_ns = 0.941176;

  // CLOCKS
  // A clock whose run flag is cleared finishes its high phase and stays low.
  // The tester clock is quiet in functional mode.
  bit core_clk_run = 1'b1;
  bit scan_clk_run = 1'b0;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    forever begin
      #(period_ns / 2.0);
      if (core_clk_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      if (scan_clk_run || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  // CLOCK TREES
  // The mux outputs are read inside the block, because in scan shift no
  // output but scan_out has a defined value, and the RTL ties scan_out to 0
  // until the chains are stitched.
  bit shift_window = 1'b0;
  int scan_rises = 0;
  int core_rises = 0;
  int div2_rises = 0;
  int div4_rises = 0;

  always @(posedge scan_clk)
    if (shift_window)
      scan_rises++;

  always @(posedge dut.u_clocks.clk)
    if (shift_window)
      core_rises++;

  always @(posedge dut.u_clocks.div2_clk)
    if (shift_window)
      div2_rises++;

  always @(posedge dut.u_clocks.div4_clk)
    if (shift_window)
      div4_rises++;

  task automatic check_trees(input bit level);
    string phase;
    phase = level ? "high" : "low";
    assert (dut.u_clocks.clk === level)
      else fail($sformatf("core clock tree is %b in the %s phase of scan_clk", dut.u_clocks.clk, phase));
    assert (dut.u_clocks.div2_clk === level)
      else fail($sformatf("div2 clock tree is %b in the %s phase of scan_clk", dut.u_clocks.div2_clk, phase));
    assert (dut.u_clocks.div4_clk === level)
      else fail($sformatf("div4 clock tree is %b in the %s phase of scan_clk", dut.u_clocks.div4_clk, phase));
  endtask

  task automatic check_rises(input string tree, input int count);
    assert (count == scan_rises)
      else fail($sformatf("%s clock tree rose %0d times for %0d rising edges of scan_clk", tree, count, scan_rises));
  endtask

  // POWER-UP
  task automatic power_up();
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    div4_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    div_sync = 1'b1;
    @(negedge core_clk);
    div_sync = 1'b0;
    repeat (44) @(negedge core_clk);
    core_rst_n = 1'b1;
    div2_rst_n = 1'b1;
    div4_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
  endtask

  // TEST: SCAN SHIFT
  task automatic test_scan_shift();
    $display("test scan_shift begins at %0.3f ns", $realtime);
    power_up();

    // Enter shift with both clocks stopped
    core_clk_run = 1'b0;
    wait (!core_clk);
    #(SETTLE_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SETTLE_NS);
    check_trees(1'b0);

    // Shift on scan_clk alone
    shift_window = 1'b1;
    scan_clk_run = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk);
      #(SAMPLE_NS);
      check_trees(1'b1);
      @(negedge scan_clk);
      #(SAMPLE_NS);
      check_trees(1'b0);
      scan_in = 16'($urandom);
    end
    scan_clk_run = 1'b0;
    #(SETTLE_NS);
    shift_window = 1'b0;

    check_rises("core", core_rises);
    check_rises("div2", div2_rises);
    check_rises("div4", div4_rises);
    $display("scan_shift: %0d rising edges of scan_clk; the core, div2 and div4 trees rose %0d, %0d and %0d times",
             scan_rises, core_rises, div2_rises, div4_rises);
  endtask

  // RUN
  initial begin
    div_sync = 1'b0;
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    div4_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    toe_valid = 1'b0;
    toe_conn = '0;
    toe_bytes = '0;
    toe_data = '0;
    dma_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    cap_ready = 1'b1;
    evt_ready = 1'b1;
    void'($value$plusargs("test=%s", test_name));

    @(negedge core_clk);
    case (test_name)
      "scan_shift": test_scan_shift();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase

    if (failures == 0) begin
      $display("test %s passed at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed, first: %s", test_name, failures, first_reason);
    end
    $finish;
  end

  // WATCHDOG
  // A fixed time, because core_clk is stopped during the shift.
  initial begin
    #20000.0;
    $display("BENCH FAIL watchdog: test %s still running after 20 us", test_name);
    $finish;
  end

endmodule
