// Four-state power-up reset testbench for the gate netlist of rxe.
`timescale 1ns/1ps

module reset_sim_tb;

  localparam realtime CORE_HALF = 0.4706;   // 941.176 ps core period
  localparam int SYNC_CYCLE = 4;            // div_sync pulse, inside the reset
  localparam int RESET_CYCLES = 48;
  localparam int CHECK_FROM = 36;           // three div4 cycles before the first release
  localparam int STAGGER = 12;              // between domain releases, when staggered
  localparam int AFTER_RELEASE = 384;       // past the 256-cycle sweep
  localparam int CONTROLS = 11;
  localparam int DATA = 11;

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
  wire  [15:0]   scan_out;
  logic          toe_valid;
  wire           toe_ready;
  logic [7:0]    toe_conn;
  logic [5:0]    toe_bytes;
  logic [255:0]  toe_data;
  wire           dma_valid;
  logic          dma_ready;
  wire  [63:0]   dma_addr;
  wire  [127:0]  dma_be;
  wire  [1023:0] dma_data;
  logic          axil_awvalid;
  wire           axil_awready;
  logic [15:0]   axil_awaddr;
  logic          axil_wvalid;
  wire           axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  wire           axil_bvalid;
  logic          axil_bready;
  wire  [1:0]    axil_bresp;
  logic          axil_arvalid;
  wire           axil_arready;
  logic [15:0]   axil_araddr;
  wire           axil_rvalid;
  logic          axil_rready;
  wire  [31:0]   axil_rdata;
  wire  [1:0]    axil_rresp;
  wire           cap_valid;
  logic          cap_ready;
  wire  [63:0]   cap_data;
  wire           cap_last;
  wire  [7:0]    cap_conn;
  wire           evt_valid;
  logic          evt_ready;
  wire  [63:0]   evt_data;
  wire           phase_div2;
  wire           phase_div4;

  rxe dut (
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .div_sync     (div_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_rst_n   (core_rst_n),
    .div2_rst_n   (div2_rst_n),
    .div4_rst_n   (div4_rst_n),
    .toe_valid    (toe_valid),
    .toe_ready    (toe_ready),
    .toe_conn     (toe_conn),
    .toe_bytes    (toe_bytes),
    .toe_data     (toe_data),
    .dma_valid    (dma_valid),
    .dma_ready    (dma_ready),
    .dma_addr     (dma_addr),
    .dma_be       (dma_be),
    .dma_data     (dma_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_data     (cap_data),
    .cap_last     (cap_last),
    .cap_conn     (cap_conn),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .phase_div2   (phase_div2),
    .phase_div4   (phase_div4)
  );

  // SCENARIO AND IDLE INPUTS
  // readies_high: ready inputs 1, the three resets released together
  // readies_low: ready inputs 0, core, div2 and div4 released in turn
  string scenario;
  logic  ready_level;
  int    release_gap;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "readies_high";
    if (scenario == "readies_high") begin
      ready_level = 1'b1;
      release_gap = 0;
    end else if (scenario == "readies_low") begin
      ready_level = 1'b0;
      release_gap = STAGGER;
    end else begin
      $display("RESULT %s FAIL unknown scenario", scenario);
      $finish;
    end

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    toe_valid = 1'b0;
    toe_conn = '0;
    toe_bytes = '0;
    toe_data = '0;
    dma_ready = ready_level;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = ready_level;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = ready_level;
    cap_ready = ready_level;
    evt_ready = ready_level;
  end

  // CLOCK
  int cycle;

  initial begin
    core_clk = 1'b0;
    cycle = 0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cycle = cycle + 1;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // RESETS AND DIVIDER SYNC
  // All three domains are reset together, as at power-up, and div_sync is
  // pulsed inside the reset because the divided clocks are unknown until then.
  initial begin
    div_sync = 1'b0;
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    div4_rst_n = 1'b0;

    wait (cycle == SYNC_CYCLE);
    @(negedge core_clk);
    div_sync = 1'b1;
    @(negedge core_clk);
    div_sync = 1'b0;

    wait (cycle == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (release_gap) @(negedge core_clk);
    div2_rst_n = 1'b1;
    repeat (release_gap) @(negedge core_clk);
    div4_rst_n = 1'b1;
  end

  // OUTPUT GROUPS
  // A data output is checked only while its valid is not 0.
  logic [CONTROLS-1:0] control;
  logic [DATA-1:0]     data_known;
  logic [DATA-1:0]     data_qualified;

  assign control = {toe_ready, dma_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                    axil_rvalid, cap_valid, evt_valid, phase_div2, phase_div4};

  assign data_known = {!$isunknown(dma_addr), !$isunknown(dma_be), !$isunknown(dma_data),
                       !$isunknown(axil_bresp), !$isunknown(axil_rdata), !$isunknown(axil_rresp),
                       !$isunknown(cap_data), !$isunknown(cap_last), !$isunknown(cap_conn),
                       !$isunknown(evt_data), !$isunknown(scan_out)};

  assign data_qualified = {dma_valid, dma_valid, dma_valid, axil_bvalid, axil_rvalid, axil_rvalid,
                           cap_valid, cap_valid, cap_valid, evt_valid, 1'b0};

  function automatic string control_name(input int index);
    case (index)
      10:      control_name = "toe_ready";
      9:       control_name = "dma_valid";
      8:       control_name = "axil_awready";
      7:       control_name = "axil_wready";
      6:       control_name = "axil_bvalid";
      5:       control_name = "axil_arready";
      4:       control_name = "axil_rvalid";
      3:       control_name = "cap_valid";
      2:       control_name = "evt_valid";
      1:       control_name = "phase_div2";
      default: control_name = "phase_div4";
    endcase
  endfunction

  function automatic string data_name(input int index);
    case (index)
      10:      data_name = "dma_addr";
      9:       data_name = "dma_be";
      8:       data_name = "dma_data";
      7:       data_name = "axil_bresp";
      6:       data_name = "axil_rdata";
      5:       data_name = "axil_rresp";
      4:       data_name = "cap_data";
      3:       data_name = "cap_last";
      2:       data_name = "cap_conn";
      1:       data_name = "evt_data";
      default: data_name = "scan_out";
    endcase
  endfunction

  // CHECK
  // Outputs are sampled at every falling core_clk edge from CHECK_FROM on.
  int control_first [CONTROLS];
  int data_first [DATA];
  logic [DATA-1:0] data_unknown_seen;

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      control_first[i] = -1;
    for (int i = 0; i < DATA; i++)
      data_first[i] = -1;
    data_unknown_seen = '0;
  end

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && control_first[i] < 0)
          control_first[i] = cycle;
      end
      for (int i = 0; i < DATA; i++) begin
        if (!data_known[i] && data_qualified[i] !== 1'b0 && data_first[i] < 0)
          data_first[i] = cycle;
        if (!data_known[i])
          data_unknown_seen[i] = 1'b1;
      end
    end
  end

  // RESULT
  string unknown_list;
  string note_list;

  initial begin
    wait (cycle == RESET_CYCLES + 2 * release_gap + AFTER_RELEASE);
    @(negedge core_clk);
    #(CORE_HALF / 2);
    unknown_list = "";
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (control_first[i] >= 0)
        unknown_list = {unknown_list, " ", control_name(i), "@", $sformatf("%0d", control_first[i])};
    end
    for (int i = DATA - 1; i >= 0; i--) begin
      if (data_first[i] >= 0)
        unknown_list = {unknown_list, " ", data_name(i), "@", $sformatf("%0d", data_first[i]), "(valid not 0)"};
    end
    note_list = "";
    for (int i = DATA - 1; i >= 0; i--) begin
      if (data_unknown_seen[i])
        note_list = {note_list, " ", data_name(i)};
    end
    if (note_list == "")
      note_list = " none";
    $display("NOTE %s data outputs unknown while their valid is low:%s", scenario, note_list);
    if (unknown_list == "")
      $display("RESULT %s PASS cycles %0d to %0d", scenario, CHECK_FROM, cycle);
    else
      $display("RESULT %s FAIL unknown:%s", scenario, unknown_list);
    $finish;
  end

endmodule
