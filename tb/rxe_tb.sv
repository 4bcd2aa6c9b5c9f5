// Self-checking top-level testbench of the receive engine.
module rxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_tb_pkg::*;

  localparam int STIM_DEPTH = 16384;
  localparam int DMA_DEPTH = 4096;
  localparam int CAP_DEPTH = 4096;
  localparam int EVT_DEPTH = 4096;
  localparam int XFER_DEPTH = 4096;
  localparam int BEAT_TIMEOUT = 5000;      // core cycles for one beat to be accepted
  localparam int AXIL_TIMEOUT = 6000;      // core cycles for one AXI4-Lite transaction
  localparam int SETTLE_CYCLES = 300;      // quiet outputs that end a drain in mid-case
  localparam int FINAL_QUIET = 1500;       // quiet outputs that end the last drain
  localparam int RESET_ALLOWANCE = 5;      // domain edges from the reset pin to the port registers
  localparam int SWEEP_CYCLES = 256;
  localparam int SPARE_TAG = 240;          // tags 240 to 247 are left unused by the cases
  localparam int EVENT_DELAY = 24;         // core cycles from a PDU's last beat to its event
  localparam int RELEASE_CYCLES = 6;       // from the last line accepted to its event on the port
  localparam int RELEASE_SLACK = 64;       // cycles that input stalls can add before a beat is parsed

  localparam logic [31:0] ID_VALUE = 32'h5258_4501;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PAGE_LO = 16'h0008;
  localparam logic [15:0] ADDR_PAGE_HI = 16'h000C;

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

  rxe dut (
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .div_sync     (div_sync),
    .core_rst_n   (core_rst_n),
    .div2_rst_n   (div2_rst_n),
    .div4_rst_n   (div4_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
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

  // RUN OPTIONS
  string test_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.941176;

  // CLOCKS
  // Every bench input changes at the falling core edge, so no input races a
  // divided clock edge that the design makes from the rising core edge.
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // DIVIDED CLOCK MODEL
  // The bench knows the divided clocks only from div_sync: both rise at P+5
  // after the edge P that registers the pulse, none rises from P+2 to P+4,
  // and the old phase holds up to P+1. A pulse that finds the dividers in
  // phase changes nothing, so div2_clk then still rises at P+3.
  longint edge_index = 0;
  bit     phase_known = 1'b0;
  bit     sync_pending = 1'b0;
  longint sync_edge = 0;
  longint last_div2 = 0;
  longint last_div4 = 0;
  bit     div2_rise = 1'b0;    // the coming core edge is a div2_clk rising edge
  bit     div4_rise = 1'b0;    // the coming core edge is a div4_clk rising edge
  bit     rise_known = 1'b0;   // and those two flags are known
  bit     div2_now = 1'b0;
  bit     div4_now = 1'b0;
  bit     known_now = 1'b0;
  int     syncs_in_phase = 0;
  int     syncs_out_of_phase = 0;
  bit     div2_last = 1'b0;    // the previous core edge was a div2_clk edge
  bit     div4_last = 1'b0;
  bit     known_last = 1'b0;

  function automatic bit rise_at(input longint at, input int ratio);
    longint last;
    last = (ratio == 4) ? last_div4 : last_div2;
    if (sync_pending && at >= sync_edge + 2 && at <= sync_edge + 4)
      return 1'b0;
    if (sync_pending && at == sync_edge + 5)
      return 1'b1;
    return phase_known && (at - last == longint'(ratio));
  endfunction

  function automatic bit known_at(input longint at);
    return phase_known || (sync_pending && at >= sync_edge + 2);
  endfunction

  function automatic void clock_model_step();
    if (div4_now)
      last_div4 = edge_index;
    if (div2_now)
      last_div2 = edge_index;
    if (sync_pending && edge_index == sync_edge + 5) begin
      phase_known = 1'b1;
      sync_pending = 1'b0;
    end
    if (div_sync && phase_known && !sync_pending && edge_index + 1 - last_div4 == 4) begin
      syncs_in_phase++;
    end else if (div_sync) begin
      if (phase_known)
        syncs_out_of_phase++;
      sync_pending = 1'b1;
      sync_edge = edge_index;
    end
    div2_rise <= rise_at(edge_index + 1, 2);
    div4_rise <= rise_at(edge_index + 1, 4);
    rise_known <= known_at(edge_index + 1);
  endfunction

  // RESET WINDOWS
  // The port registers are checked from the fifth domain edge after a reset
  // pin falls: two retiming flops and the register itself take three, and
  // two more are spare.
  int     core_low_edges = 0;
  int     div2_low_edges = 0;
  int     div4_low_edges = 0;
  longint core_release_edge = -1000000;
  longint div2_release_edge = -1000000;
  longint div4_release_edge = -1000000;
  bit     core_pin_prev = 1'b0;
  bit     div2_pin_prev = 1'b0;
  bit     div4_pin_prev = 1'b0;
  bit     core_acting = 1'b0;
  bit     div2_acting = 1'b0;
  bit     div4_acting = 1'b0;
  bit     div2_exempt = 1'b1;
  bit     div4_exempt = 1'b1;
  bit     live = 1'b0;         // power-up reset has acted in every domain
  bit     powered = 1'b0;      // and the sweep after it has ended

  function automatic void reset_window_step();
    if (!core_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (core_rst_n && !core_pin_prev)
      core_release_edge = edge_index;
    core_pin_prev = core_rst_n;
    if (div2_now) begin
      if (!div2_rst_n)
        div2_low_edges++;
      else
        div2_low_edges = 0;
      if (div2_rst_n && !div2_pin_prev)
        div2_release_edge = edge_index;
      div2_pin_prev = div2_rst_n;
    end
    if (div4_now) begin
      if (!div4_rst_n)
        div4_low_edges++;
      else
        div4_low_edges = 0;
      if (div4_rst_n && !div4_pin_prev)
        div4_release_edge = edge_index;
      div4_pin_prev = div4_rst_n;
    end
    core_acting = core_low_edges >= RESET_ALLOWANCE;
    div2_acting = div2_low_edges >= RESET_ALLOWANCE;
    div4_acting = div4_low_edges >= RESET_ALLOWANCE;
    div2_exempt <= !div2_rst_n || (edge_index - div2_release_edge <= 16);
    div4_exempt <= !div4_rst_n || (edge_index - div4_release_edge <= 32);
  endfunction

  // AXI4-LITE MONITOR
  int          axil_aw_count;
  int          axil_w_count;
  int          axil_b_count;
  int          axil_ar_count;
  int          axil_r_count;
  logic [1:0]  axil_last_bresp;
  logic [31:0] axil_last_rdata;
  logic [1:0]  axil_last_rresp;

  rxe_axil_monitor u_axil_monitor (
    .core_clk     (core_clk),
    .div2_edge    (div2_rise),
    .div2_prev    (div2_last),
    .phase_known  (rise_known && known_last),
    .in_reset     (!div2_rst_n),
    .exempt       (div2_exempt),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .aw_count     (axil_aw_count),
    .w_count      (axil_w_count),
    .b_count      (axil_b_count),
    .ar_count     (axil_ar_count),
    .r_count      (axil_r_count),
    .last_bresp   (axil_last_bresp),
    .last_rdata   (axil_last_rdata),
    .last_rresp   (axil_last_rresp)
  );

  // CASE DATA
  logic [383:0]  stim_mem [STIM_DEPTH];
  logic [1215:0] dma_mem [DMA_DEPTH];
  logic [75:0]   cap_mem [CAP_DEPTH];
  logic [63:0]   evt_mem [EVT_DEPTH];
  logic [31:0]   evt_lines_mem [EVT_DEPTH];  // transfers due before each event, low and high count
  logic [191:0]  xfer_mem [XFER_DEPTH];      // transfers in closing order
  logic [31:0]   count_mem [5];
  bit            rate_flag [STIM_DEPTH];   // beat of a run of 16 or more
  int            stim_count = 0;
  int            dma_count = 0;
  int            cap_count = 0;
  int            evt_count = 0;
  int            xfer_count = 0;
  int            beat_total = 0;
  int            case_start = 0;          // beats accepted before the case
  int            first_conn = 0;
  string         case_name = "";

  // HOST MEMORY SCOREBOARD
  logic [1023:0] expect_data [longint];
  logic [127:0]  expect_be [longint];
  logic [127:0]  written_be [longint];
  longint        line_accept_edge [longint];
  longint        bytes_expected = 0;
  longint        bytes_written = 0;
  int            cap_index = 0;
  int            evt_index = 0;
  int            output_activity = 0;
  int            xfer_index = 0;
  longint        xfer_accept_edge [XFER_DEPTH];
  longint        evt_show_edge = 0;      // edge at which the event on the port first showed
  longint        evt_accept_edge = -1000000;
  bit            release_timed = 1'b0;   // evt_ready has stayed high, so release times are checked
  bit            complete_check = 1'b1;   // cleared when a core reset cuts a case short

  // MEASURED PDUS
  typedef struct packed {
    longint      beat_edge;
    logic [63:0] line_addr;
  } measure_t;

  measure_t measures [$];
  int       latency_max = -1;
  int       latency_count = 0;

  // HOST WRITE LOG FOR DIRECTED TESTS
  typedef struct packed {
    longint        accept_edge;
    logic [63:0]   addr;
    logic [127:0]  enables;
  } host_write_t;

  host_write_t   host_log [$];
  bit            host_log_on = 1'b0;

  // PDU TRACKER
  // Beats are split into PDUs by PLEN, so each event can be matched to the
  // edge of its PDU's last beat and to the host bytes that it reports.
  typedef struct packed {
    logic [7:0]  conn;
    longint      end_edge;
    logic [7:0]  pdu_type;
    logic [15:0] tag;          // TTAG, or the command ID of a CapsuleCmd
    logic [31:0] data_offset;
    logic [31:0] data_length;
    logic [63:0] base;
  } pdu_end_t;

  pdu_end_t      pdu_ends [$];

  // Host range of each H2CData PDU, known from its header, for the line order
  typedef struct packed {
    logic [7:0]  conn;
    int          number;
    logic [63:0] first;
    logic [63:0] last;
  } range_t;

  range_t        ranges [$];
  int            pdu_sequence [256];
  int            line_sequence [256];   // PDU of the connection's last line sent
  logic [63:0]   line_last [256];       // and that line's address
  bit            track_active [256];
  int            track_offset [256];
  logic [191:0]  track_header [256];
  logic [31:0]   track_plen [256];
  logic [63:0]   track_base [256];      // buffer base of the tag that the header names
  logic [63:0]   tag_base [256];
  logic [127:0]  holding = '0;
  bit            holding_open = 1'b0;   // a case has filled part of the holding register

  // Context words as the case last read them, and the tracker at each read
  // of word 0, for an entry that the case writes back
  logic [31:0]   read_words [logic [15:0]];
  int            read_offset [256];
  logic [191:0]  read_header [256];
  logic [31:0]   read_plen [256];
  logic [63:0]   read_base [256];

  typedef struct packed {
    logic [7:0]  conn;
    logic [15:0] command_id;
    logic [63:0] page;
  } capsule_t;

  capsule_t capsules [$];

  // CapsuleCmd events that came before their capsule; their data lines are
  // judged when the capsule gives the page.
  typedef struct packed {
    logic [7:0]  conn;
    logic [15:0] command_id;
    logic [12:0] length;
    longint      event_edge;
  } early_event_t;

  early_event_t early_events [$];
  int       cap_word = 0;          // words of the capsule on the port so far
  logic [7:0]  cap_word_conn = '0;
  logic [15:0] cap_word_id = '0;

  // INPUT STREAM STATE
  bit          beat_measure = 1'b0;
  logic [63:0] beat_line = '0;
  bit          beat_rate = 1'b0;
  int          toe_accepted = 0;
  longint      rate_valid_cycles = 0;
  longint      rate_accepted = 0;
  bit          stim_abort = 1'b0;
  int          stim_index = 0;
  bit          beat_ahead = 1'b0;   // a beat is on the port while later records run
  bit          ahead_released = 1'b0;

  // READY CONTROL
  // Index 0 dma_ready, 1 cap_ready, 2 evt_ready, 3 axil_bready, 4 axil_rready.
  int ready_percent [5];
  int ready_stall [5];
  bit ready_low [5];
  int stall_per_mille = 0;
  int toe_gap_percent = 0;   // chance of an extra idle cycle before a beat
  longint hold_until [5];     // a case holds a ready low up to this edge
  bit axil_skew = 1'b0;
  bit axil_busy = 1'b0;
  bit div2_abandon = 1'b0;

  // OUTPUT HISTORY FOR HOLD CHECKS
  bit            dma_held = 1'b0;
  bit            dma_accepted_last = 1'b0;   // at the previous div4 edge
  int            dma_back_to_back = 0;       // lines accepted on consecutive div4 edges
  logic [1215:0] dma_held_word = '0;
  logic [1216:0] dma_port_prev = '0;
  bit            cap_held = 1'b0;
  logic [72:0]   cap_held_word = '0;
  bit            evt_held = 1'b0;
  logic [63:0]   evt_held_word = '0;
  bit            ports_seen = 1'b0;
  bit            unknown_reported = 1'b0;
  bit            cap_idle_required = 1'b0;
  bit            evt_idle_required = 1'b0;

  // TESTS
  string   current_test = "";
  int unsigned test_failures_at_start = 0;
  string   test_reasons [$];
  int      tests_run = 0;
  int      tests_failed = 0;

  task automatic test_begin(input string name);
    current_test = name;
    test_failures_at_start = failures;
    first_reason = "";
    tests_run++;
    $display("test %s begins at %0.3f ns", name, $realtime);
  endtask

  task automatic test_end();
    if (failures != test_failures_at_start) begin
      tests_failed++;
      test_reasons.push_back($sformatf("BENCH FAIL %s: %0d checks failed, first: %s",
                                       current_test, failures - test_failures_at_start, first_reason));
      $display("%s", test_reasons[$]);
    end else begin
      $display("test %s passed at %0.3f ns", current_test, $realtime);
    end
  endtask

  // HELPERS
  function automatic logic [255:0] noise256();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic longint line_of(input logic [63:0] addr);
    return longint'(addr >> 7);
  endfunction

  function automatic logic [1023:0] byte_mask(input logic [127:0] enables);
    logic [1023:0] mask;
    for (int k = 0; k < 128; k++)
      mask[8*k +: 8] = {8{enables[k]}};
    return mask;
  endfunction

  function automatic bit contiguous(input logic [127:0] enables);
    logic [127:0] shifted;
    int first;
    first = 0;
    while (first < 128 && !enables[first])
      first++;
    shifted = enables >> first;
    return (shifted & (shifted + 128'd1)) == '0;
  endfunction

  // BYTES OF A HOST RANGE WRITTEN BY AN EDGE
  function automatic bit range_written(input logic [63:0] addr, input logic [31:0] length,
                                       input longint by_edge, output logic [63:0] missing);
    logic [63:0] first;
    logic [63:0] last;
    missing = '0;
    if (length == 0)
      return 1'b1;
    first = addr;
    last = addr + 64'(length) - 64'd1;
    for (logic [63:0] line = first >> 7; line <= last >> 7; line++) begin
      logic [127:0] needed;
      for (int k = 0; k < 128; k++) begin
        logic [63:0] byte_addr;
        byte_addr = (line << 7) + 64'(k);
        needed[k] = byte_addr >= first && byte_addr <= last;
      end
      if (!written_be.exists(longint'(line)) || (written_be[longint'(line)] & needed) != needed
          || line_accept_edge[longint'(line)] > by_edge) begin
        missing = line << 7;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TRACKER: FIRMWARE COMMITS
  function automatic void track_commit(input logic [15:0] addr, input logic [31:0] data,
                                       input logic [3:0] strb, input bit replay = 1'b0);
    logic [31:0] mask;
    int word;
    int index;
    for (int k = 0; k < 4; k++)
      mask[8*k +: 8] = {8{strb[k]}};
    if (addr[15:12] != 4'h1 && addr[15:12] != 4'h2)
      return;
    word = int'(addr[3:2]);
    index = int'(addr[11:4]);
    holding[32*word +: 32] = (holding[32*word +: 32] & ~mask) | (data & mask);
    if (word != 3)
      return;
    if (addr[15:12] == 4'h1 && replay) begin
      track_offset[index] = read_offset[index];
      track_header[index] = read_header[index];
      track_plen[index] = read_plen[index];
      track_base[index] = read_base[index];
    end
    if (addr[15:12] == 4'h1) begin
      track_active[index] = holding[1:0] == 2'd1 || holding[1:0] == 2'd2;
      if (holding[127:4] == '0)
        track_offset[index] = 0;
    end else begin
      tag_base[index] = {holding[127:96], holding[95:76], 12'h000};
    end
  endfunction

  function automatic void track_clear();
    pdu_ends.delete();
    capsules.delete();
    early_events.delete();
    ranges.delete();
    for (int c = 0; c < 256; c++) begin
      pdu_sequence[c] = 0;
      line_sequence[c] = -1;
      line_last[c] = '0;
      track_active[c] = 1'b0;
      track_offset[c] = 0;
      track_header[c] = '0;
      track_plen[c] = 32'd8;
      track_base[c] = '0;
      tag_base[c] = '0;
    end
  endfunction

  // TRACKER: BEATS
  function automatic void track_beat(input logic [7:0] conn, input int bytes,
                                     input logic [255:0] data);
    int c;
    c = int'(conn);
    if (!track_active[c])
      return;
    for (int k = 0; k < bytes; k++) begin
      int offset;
      offset = track_offset[c];
      if (offset < 24)
        track_header[c][8*offset +: 8] = data[8*k +: 8];
      offset++;
      if (offset == 20 && track_header[c][7:0] == 8'h06 && track_header[c][159:128] != 0
          && track_header[c][95:80] < 16'd256) begin
        range_t span;
        span.conn = conn;
        span.number = pdu_sequence[c];
        track_base[c] = tag_base[track_header[c][87:80]];
        span.first = track_base[c] + 64'(track_header[c][127:96]);
        span.last = span.first + 64'(track_header[c][159:128]) - 64'd1;
        ranges.push_back(span);
      end
      if (offset == 8) begin
        track_plen[c] = track_header[c][63:32];
        if (track_plen[c] < 32'd8)
          track_plen[c] = 32'd8;
      end
      if (offset >= 8 && 32'(offset) == track_plen[c]) begin
        pdu_end_t ended;
        ended.conn = conn;
        ended.end_edge = edge_index;
        ended.pdu_type = track_header[c][7:0];
        ended.tag = track_header[c][95:80];
        ended.data_offset = track_header[c][127:96];
        ended.data_length = track_header[c][159:128];
        ended.base = ended.tag < 16'd256 ? track_base[c] : '0;
        pdu_ends.push_back(ended);
        pdu_sequence[c]++;
        offset = 0;
      end
      track_offset[c] = offset;
    end
  endfunction

  function automatic void flush_conn(input logic [7:0] conn);
    for (int k = pdu_ends.size() - 1; k >= 0; k--)
      if (pdu_ends[k].conn == conn)
        pdu_ends.delete(k);
    track_active[conn] = 1'b0;
  endfunction

  // EVENT RELEASE
  // An event waits for every line closed up to its PDU's end. With the port
  // free it then leaves at its fixed count or a few cycles after the last of
  // those lines is accepted. Input stalls can put the parse of the last beat
  // some cycles after its acceptance, so the bound carries slack.
  function automatic void release_after_lines(input logic [63:0] event_word);
    int index;
    int due;
    index = evt_index - 1;
    if (!complete_check || index >= evt_count)
      return;
    due = int'(evt_lines_mem[index][31:16]);
    if (due > xfer_index || (due > 0 && xfer_accept_edge[due - 1] >= evt_show_edge))
      fail($sformatf("event %016h left before the %0d lines closed up to its PDU's end were accepted",
                     event_word, due));
  endfunction

  function automatic void release_on_time(input logic [63:0] event_word, input longint end_edge);
    int     index;
    int     due;
    longint latest;
    index = evt_index - 1;
    if (!complete_check || !release_timed || index >= evt_count)
      return;
    due = int'(evt_lines_mem[index][15:0]);
    if (due == 16'hFFFF || due > xfer_index)
      return;
    latest = end_edge + EVENT_DELAY;
    if (due > 0 && xfer_accept_edge[due - 1] + RELEASE_CYCLES > latest)
      latest = xfer_accept_edge[due - 1] + RELEASE_CYCLES;
    if (evt_accept_edge + 1 > latest)
      latest = evt_accept_edge + 1;
    if (evt_show_edge > latest + RELEASE_SLACK)
      fail($sformatf("event %016h left %0d cycles after its PDU's last beat, %0d cycles after its lines were accepted",
                     event_word, evt_show_edge - end_edge, due > 0 ? evt_show_edge - xfer_accept_edge[due - 1] : -1));
  endfunction

  // TRACKER: EVENTS
  function automatic void track_event(input logic [63:0] event_word);
    logic [3:0]  code;
    logic [3:0]  status;
    logic [7:0]  conn;
    logic [7:0]  want_type;
    logic [63:0] missing;
    int          found;
    pdu_end_t    ended;
    code = event_word[3:0];
    status = event_word[7:4];
    conn = event_word[15:8];
    if (code == 4'd6) begin
      flush_conn(conn);
      return;
    end
    case (code)
      4'd1, 4'd2: want_type = 8'h00;
      4'd3:       want_type = 8'h02;
      4'd4:       want_type = 8'h04;
      4'd5:       want_type = 8'h06;
      default: begin
        fail($sformatf("event %016h has an unknown code", event_word));
        return;
      end
    endcase
    found = -1;
    for (int k = 0; k < pdu_ends.size() && found < 0; k++)
      if (pdu_ends[k].conn == conn)
        found = k;
    if (found < 0) begin
      if (complete_check)
        fail($sformatf("event %016h left before its PDU's last beat was accepted", event_word));
      return;
    end
    ended = pdu_ends[found];
    if (ended.pdu_type != want_type)
      fail($sformatf("event %016h does not match connection %0d's next PDU (type %02h)",
                     event_word, conn, ended.pdu_type));
    if (edge_index - ended.end_edge < EVENT_DELAY)
      fail($sformatf("event %016h left %0d cycles after its PDU's last beat, fewer than %0d",
                     event_word, edge_index - ended.end_edge, EVENT_DELAY));
    release_on_time(event_word, ended.end_edge);

    // PAYLOAD WRITTEN BEFORE THE EVENT
    if (code == 4'd5 && status <= 4'd1) begin
      if (!range_written(ended.base + 64'(ended.data_offset), ended.data_length, edge_index, missing))
        fail($sformatf("H2CData event %016h left before its line at %016h was accepted",
                       event_word, missing));
    end
    if (code == 4'd4 && status <= 4'd1) begin
      int slot;
      slot = -1;
      for (int k = 0; k < capsules.size() && slot < 0; k++)
        if (capsules[k].conn == conn && capsules[k].command_id == event_word[31:16])
          slot = k;
      if (slot < 0) begin
        early_event_t early;
        early.conn = conn;
        early.command_id = event_word[31:16];
        early.length = event_word[44:32];
        early.event_edge = edge_index;
        early_events.push_back(early);
      end else begin
        if (!range_written(capsules[slot].page, 32'(event_word[44:32]), edge_index, missing))
          fail($sformatf("CapsuleCmd event %016h left before its data line at %016h was accepted",
                         event_word, missing));
        capsules.delete(slot);
      end
    end

    if (code != 4'd1)
      pdu_ends.delete(found);
    if (code == 4'd3)
      flush_conn(conn);
  endfunction

  // MONITOR: INPUT
  function automatic void input_step();
    if (core_acting && toe_ready)
      fail("toe_ready high during a core reset");
    if (core_rst_n && edge_index - core_release_edge <= SWEEP_CYCLES && toe_ready)
      fail($sformatf("toe_ready high %0d cycles after a core reset, before the sweep can end",
                     edge_index - core_release_edge));
    if (toe_valid && beat_rate)
      rate_valid_cycles++;
    if (toe_valid && toe_ready) begin
      toe_accepted++;
      if (beat_rate)
        rate_accepted++;
      track_beat(toe_conn, int'(toe_bytes), toe_data);
      if (beat_measure) begin
        measure_t entry;
        entry.beat_edge = edge_index;
        entry.line_addr = beat_line;
        measures.push_back(entry);
      end
    end
  endfunction

  // MONITOR: HOST WRITES
  // A transfer belongs to the H2CData PDU whose range holds its first byte;
  // where two ranges hold it (a PDU that failed its checks) none is judged.
  function automatic void line_order(input logic [63:0] addr, input logic [127:0] enables);
    logic [63:0] first_byte;
    int          found;
    int          hits;
    range_t      span;
    int          c;
    first_byte = addr;
    for (int k = 127; k >= 0; k--)
      if (enables[k])
        first_byte = addr + 64'(k);
    found = -1;
    hits = 0;
    foreach (ranges[k])
      if (first_byte >= ranges[k].first && first_byte <= ranges[k].last) begin
        found = k;
        hits++;
      end
    if (hits != 1)
      return;
    span = ranges[found];
    c = int'(span.conn);
    if (span.number < line_sequence[c])
      fail($sformatf("line %016h of an earlier PDU of connection %0d was sent after a line of a later one",
                     addr, c));
    else if (span.number == line_sequence[c] && addr < line_last[c])
      fail($sformatf("line %016h of a PDU of connection %0d was sent after its line %016h",
                     addr, c, line_last[c]));
    line_sequence[c] = span.number;
    line_last[c] = addr;
  endfunction

  // Lines leave in the order in which the block closes them, which the case
  // gives transfer by transfer.
  function automatic void close_order(input logic [63:0] addr, input logic [127:0] enables);
    if (!complete_check)
      return;
    if (xfer_index >= xfer_count) begin
      fail($sformatf("host write at %016h (enables %032h) is beyond the %0d transfers expected",
                     addr, enables, xfer_count));
      return;
    end
    if ({addr, enables} != xfer_mem[xfer_index])
      fail($sformatf("host write %0d at %016h (enables %032h) is out of closing order, expected %016h (enables %032h)",
                     xfer_index, addr, enables, xfer_mem[xfer_index][191:128], xfer_mem[xfer_index][127:0]));
    xfer_accept_edge[xfer_index] = edge_index;
    xfer_index++;
  endfunction

  function automatic void dma_accept();
    longint        line;
    logic [127:0]  wanted;
    logic [127:0]  stray;
    logic [127:0]  twice;
    logic [1023:0] mask;
    logic [1023:0] differ;
    line = line_of(dma_addr);
    output_activity++;
    if (host_log_on) begin
      host_write_t entry;
      entry.accept_edge = edge_index;
      entry.addr = dma_addr;
      entry.enables = dma_be;
      host_log.push_back(entry);
    end
    if (dma_addr[6:0] != 7'd0)
      fail($sformatf("host write address %016h is not line aligned", dma_addr));
    if (dma_be == '0)
      fail($sformatf("host write at %016h enables no byte", dma_addr));
    else if (!contiguous(dma_be))
      fail($sformatf("host write at %016h has non-contiguous byte enables %032h", dma_addr, dma_be));
    if (!expect_be.exists(line)) begin
      fail($sformatf("host write at %016h (enables %032h) where no byte is expected", dma_addr, dma_be));
      return;
    end
    wanted = expect_be[line];
    stray = dma_be & ~wanted;
    twice = dma_be & wanted & written_be[line];
    if (stray != '0)
      fail($sformatf("host write at %016h enables bytes %032h that are not expected", dma_addr, stray));
    if (twice != '0)
      fail($sformatf("host write at %016h writes bytes %032h a second time", dma_addr, twice));
    mask = byte_mask(dma_be & wanted);
    differ = (dma_data ^ expect_data[line]) & mask;
    if (differ != '0) begin
      int k;
      k = 0;
      while (differ[8*k +: 8] == 8'h00)
        k++;
      fail($sformatf("host byte %016h is %02h, expected %02h", dma_addr + 64'(k),
                     dma_data[8*k +: 8], expect_data[line][8*k +: 8]));
    end
    line_order(dma_addr, dma_be);
    close_order(dma_addr, dma_be);
    bytes_written += longint'($countones(dma_be & wanted & ~written_be[line]));
    written_be[line] = written_be[line] | (dma_be & wanted);
    line_accept_edge[line] = edge_index;
  endfunction

  function automatic void dma_step();
    logic [1216:0] port_now;
    port_now = {dma_valid, dma_addr, dma_be, dma_data};
    if (ports_seen && known_last && !div4_last && port_now != dma_port_prev)
      fail("a DMA output changed at a core edge that is not a div4_clk edge");
    dma_port_prev = port_now;
    if (div4_acting && dma_valid)
      fail("dma_valid high during a div4 reset");
    if (!div4_now || !known_now)
      return;
    if (dma_held && !div4_exempt && (!dma_valid || {dma_addr, dma_be, dma_data} != dma_held_word))
      fail("dma_valid or a DMA output changed before dma_ready");
    if (dma_valid && dma_ready) begin
      dma_accept();
      if (dma_accepted_last)
        dma_back_to_back++;
    end
    dma_accepted_last = dma_valid && dma_ready;
    dma_held = dma_valid && !dma_ready;
    dma_held_word = {dma_addr, dma_be, dma_data};
  endfunction

  // MONITOR: CAPSULES
  function automatic void cap_step();
    logic [75:0] word;
    if (cap_held && (!cap_valid || {cap_conn, cap_last, cap_data} != cap_held_word))
      fail("cap_valid or a capsule output changed before cap_ready");
    if (cap_idle_required && cap_valid && cap_word == 0)
      fail("a capsule started during a core reset");
    if (cap_valid && cap_ready) begin
      output_activity++;
      word = {cap_conn, 3'b000, cap_last, cap_data};
      if (cap_index >= cap_count)
        fail($sformatf("capsule word %019h is more than the %0d expected", word, cap_count));
      else if (word != cap_mem[cap_index])
        fail($sformatf("capsule word %0d is %019h, expected %019h", cap_index, word, cap_mem[cap_index]));
      cap_index++;
      if (cap_word == 0) begin
        cap_word_conn = cap_conn;
        cap_word_id = cap_data[31:16];
      end else if (cap_conn != cap_word_conn) begin
        fail("cap_conn changed within a capsule");
      end
      if (cap_last != (cap_word == 8))
        fail($sformatf("cap_last is %0d on capsule word %0d", cap_last, cap_word));
      if (cap_last || cap_word == 8) begin
        capsule_t done;
        int early;
        logic [63:0] missing;
        done.conn = cap_conn;
        done.command_id = cap_word_id;
        done.page = cap_data;
        early = -1;
        foreach (early_events[k])
          if (early < 0 && early_events[k].conn == cap_conn && early_events[k].command_id == cap_word_id)
            early = k;
        if (early < 0) begin
          capsules.push_back(done);
        end else begin
          if (!range_written(cap_data, 32'(early_events[early].length), early_events[early].event_edge, missing))
            fail($sformatf("the CapsuleCmd event of connection %0d, command %04h, left before its data line at %016h was accepted",
                           cap_conn, cap_word_id, missing));
          early_events.delete(early);
        end
        cap_word = 0;
        if (core_acting)
          cap_idle_required = 1'b1;
      end else begin
        cap_word++;
      end
    end
    cap_held = cap_valid && !cap_ready;
    cap_held_word = {cap_conn, cap_last, cap_data};
  endfunction

  // MONITOR: EVENTS
  function automatic void evt_step();
    if (evt_held && (!evt_valid || evt_data != evt_held_word))
      fail("evt_valid or evt_data changed before evt_ready");
    if (evt_idle_required && evt_valid && !evt_held)
      fail("an event was offered during a core reset");
    if (evt_valid && !evt_held)
      evt_show_edge = edge_index;
    if (!evt_ready || !core_rst_n)
      release_timed = 1'b0;
    if (evt_valid && evt_ready) begin
      output_activity++;
      if (evt_index >= evt_count)
        fail($sformatf("event %016h is more than the %0d expected", evt_data, evt_count));
      else if (evt_data != evt_mem[evt_index])
        fail($sformatf("event %0d is %016h, expected %016h", evt_index, evt_data, evt_mem[evt_index]));
      evt_index++;
      release_after_lines(evt_data);
      track_event(evt_data);
      evt_accept_edge = edge_index;
      if (core_acting)
        evt_idle_required = 1'b1;
    end
    evt_held = evt_valid && !evt_ready;
    evt_held_word = evt_data;
  endfunction

  // MONITOR: CORE RESET OF THE SENDING PORTS
  // At the edge where the reset reaches the port registers, a capsule or
  // event already on the port may finish; nothing new may start.
  function automatic void core_reset_step();
    if (core_low_edges == RESET_ALLOWANCE) begin
      cap_idle_required = cap_word == 0 && !(cap_valid && !cap_ready);
      evt_idle_required = !(evt_valid && !evt_ready);
    end
    if (!core_acting) begin
      cap_idle_required = 1'b0;
      evt_idle_required = 1'b0;
    end
  endfunction

  // MONITOR: AXI4-LITE PORT IN A DIV2 RESET
  function automatic void axil_reset_step();
    if (div2_acting && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("an AXI4-Lite ready or valid is high during a div2 reset");
  endfunction

  // MONITOR: PHASE OUTPUTS AND KNOWN VALUES
  longint phase_div2_edge = -1;   // last rise shown by the phase outputs
  longint phase_div4_edge = -1;

  function automatic void phase_step();
    if (!known_now || !core_rst_n || edge_index - core_release_edge <= 8) begin
      phase_div2_edge = -1;
      phase_div4_edge = -1;
      return;
    end

    // No divided clock period shorter than normal, restarts included
    if (phase_div2) begin
      if (phase_div2_edge >= 0 && edge_index - phase_div2_edge < 2)
        fail($sformatf("phase_div2 shows div2_clk rising %0d core cycles after its previous rise",
                       edge_index - phase_div2_edge));
      phase_div2_edge = edge_index;
    end
    if (phase_div4) begin
      if (phase_div4_edge >= 0 && edge_index - phase_div4_edge < 4)
        fail($sformatf("phase_div4 shows div4_clk rising %0d core cycles after its previous rise",
                       edge_index - phase_div4_edge));
      phase_div4_edge = edge_index;
    end

    if (phase_div2 !== div2_now)
      fail($sformatf("phase_div2 is %0d in the core cycle before edge %0d, expected %0d",
                     phase_div2, edge_index, div2_now));
    if (phase_div4 !== div4_now)
      fail($sformatf("phase_div4 is %0d in the core cycle before edge %0d, expected %0d",
                     phase_div4, edge_index, div4_now));
  endfunction

  function automatic void known_step();
    if (!powered || unknown_reported)
      return;
    if ($isunknown({toe_ready, dma_valid, cap_valid, evt_valid, axil_awready, axil_wready,
                    axil_arready, axil_bvalid, axil_rvalid, phase_div2, phase_div4})
        || (dma_valid && $isunknown({dma_addr, dma_be, dma_data}))
        || (cap_valid && $isunknown({cap_conn, cap_last, cap_data}))
        || (evt_valid && $isunknown(evt_data))) begin
      fail("an output is unknown after reset");
      unknown_reported = 1'b1;
    end
  endfunction

  // EVERY CORE EDGE
  // The design's outputs are read here before the edge updates them; the
  // bench's own inputs were set at the falling edge before.
  always @(posedge core_clk) begin
    edge_index++;
    div2_now = div2_rise;
    div4_now = div4_rise;
    known_now = rise_known;
    reset_window_step();
    input_step();
    if (live) begin
      dma_step();
      cap_step();
      evt_step();
      core_reset_step();
      axil_reset_step();
      phase_step();
      known_step();
    end
    ports_seen = live;
    div2_last <= div2_now;
    div4_last <= div4_now;
    known_last <= known_now;
    clock_model_step();
  end

  // READY DRIVER
  function automatic bit next_ready(input int port);
    if (ready_low[port] || edge_index < hold_until[port])
      return 1'b0;
    if (ready_stall[port] > 0) begin
      ready_stall[port]--;
      return 1'b0;
    end
    if (stall_per_mille > 0 && $urandom_range(999, 0) < stall_per_mille) begin
      ready_stall[port] = $urandom_range(90, 10);
      return 1'b0;
    end
    if (ready_percent[port] >= 100)
      return 1'b1;
    return $urandom_range(99, 0) < ready_percent[port];
  endfunction

  always @(negedge core_clk) begin
    dma_ready = next_ready(0);
    cap_ready = next_ready(1);
    evt_ready = next_ready(2);
    axil_bready = next_ready(3);
    axil_rready = next_ready(4);
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit ready_held();
    foreach (hold_until[k])
      if (edge_index < hold_until[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Waiting limits of the case records hold only while every ready is high
  function automatic bit limits_apply();
    foreach (ready_percent[k])
      if (ready_percent[k] < 100)
        return 1'b0;
    return stall_per_mille == 0 && toe_gap_percent == 0 && !ready_held();
  endfunction

  // INPUT DRIVER
  task automatic toe_idle();
    toe_valid = 1'b0;
    toe_conn = 8'($urandom);
    toe_bytes = 6'($urandom);
    toe_data = noise256();
    beat_measure = 1'b0;
    beat_rate = 1'b0;
  endtask

  // A beat flagged ahead stays on the port while the records after it run,
  // so that a firmware access meets a beat that the block must not take yet.
  // The case offers it only with the free-page queue empty, and the page
  // push that follows lets it in.
  task automatic wait_beat(input int start, input int index, input int limit = 0);
    int waited;
    waited = 0;
    while (toe_accepted == start && !stim_abort) begin
      if (waited == BEAT_TIMEOUT) begin
        fail($sformatf("beat %0d of case %s not accepted in %0d cycles", index, case_name, BEAT_TIMEOUT));
        stim_abort = 1'b1;
      end else begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (limit > 0 && waited > limit && limits_apply())
      fail($sformatf("beat %0d of case %s waited %0d cycles on the port, over its limit of %0d",
                     index, case_name, waited, limit));
  endtask

  task automatic hold_beat(input int start, input int index);
    wait_beat(start, index);
    if (toe_accepted != start && !ahead_released)
      fail($sformatf("beat %0d of case %s was taken with the free-page queue empty", index, case_name));
    toe_idle();
    beat_ahead = 1'b0;
  endtask

  task automatic drive_beat(input logic [383:0] record, input bit rate);
    int idle;
    int start;
    int bytes;
    logic [255:0] data;
    wait (!beat_ahead);
    idle = int'(record[365:350]);
    while (toe_gap_percent > 0 && $urandom_range(99, 0) < toe_gap_percent)
      idle++;
    repeat (idle) begin
      toe_idle();
      @(negedge core_clk);
    end
    bytes = int'(record[371:366]);
    data = noise256();
    for (int k = 0; k < 32; k++)
      if (k < bytes)
        data[8*k +: 8] = record[8*k +: 8];
    toe_valid = 1'b1;
    toe_conn = record[379:372];
    toe_bytes = record[371:366];
    toe_data = data;
    beat_measure = record[349];
    beat_line = record[319:256];
    beat_rate = rate && !record[348];
    start = toe_accepted;
    if (record[348]) begin
      beat_ahead = 1'b1;
      ahead_released = 1'b0;
      fork
        hold_beat(start, stim_index);
      join_none
    end else begin
      wait_beat(start, stim_index, int'(record[335:320]));
    end
  endtask

  // AXI4-LITE MASTER
  // Transfers are counted by the monitor at the div2 edge; the master reacts
  // at the next falling core edge, which is before the next div2 edge.
  longint axil_write_edge = 0;   // edge that accepted the later of AW and W
  longint axil_read_edge = 0;    // edge that accepted AR
  int     axil_latency = 0;      // core cycles from acceptance to the response, last transaction

  task automatic axil_acquire();
    while (axil_busy)
      @(negedge core_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_release();
    axil_busy = 1'b0;
  endtask

  // A test that cuts into a case waits until the case's holding register
  // sequence is complete, since both share the one holding register.
  task automatic axil_acquire_between();
    while (axil_busy || holding_open)
      @(negedge core_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output bit done);
    int  aw_start;
    int  w_start;
    int  b_start;
    int  aw_delay;
    int  w_delay;
    int  waited;
    bit  aw_done;
    bit  w_done;
    aw_start = axil_aw_count;
    w_start = axil_w_count;
    b_start = axil_b_count;
    aw_delay = axil_skew ? $urandom_range(2, 0) : 0;
    w_delay = axil_skew ? $urandom_range(2, 0) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    resp = 2'b00;
    waited = 0;
    forever begin
      if (!aw_done) begin
        if (axil_aw_count != aw_start) begin
          aw_done = 1'b1;
          axil_write_edge = edge_index;
          axil_awvalid = 1'b0;
          axil_awaddr = 16'($urandom);
        end else if (aw_delay == 0) begin
          axil_awvalid = 1'b1;
          axil_awaddr = addr;
        end else if (div2_rise) begin
          aw_delay--;
        end
      end
      if (!w_done) begin
        if (axil_w_count != w_start) begin
          w_done = 1'b1;
          axil_write_edge = edge_index;
          axil_wvalid = 1'b0;
          axil_wdata = $urandom;
          axil_wstrb = 4'($urandom);
        end else if (w_delay == 0) begin
          axil_wvalid = 1'b1;
          axil_wdata = data;
          axil_wstrb = strb;
        end else if (div2_rise) begin
          w_delay--;
        end
      end
      if (aw_done && w_done && axil_b_count != b_start) begin
        resp = axil_last_bresp;
        axil_latency = int'(edge_index - axil_write_edge);
        done = 1'b1;
        return;
      end
      if (div2_abandon || waited >= AXIL_TIMEOUT) begin
        if (!div2_abandon)
          fail($sformatf("AXI4-Lite write to %04h got no response in %0d cycles", addr, AXIL_TIMEOUT));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    int ar_start;
    int r_start;
    int ar_delay;
    int waited;
    bit ar_done;
    ar_start = axil_ar_count;
    r_start = axil_r_count;
    ar_delay = axil_skew ? $urandom_range(2, 0) : 0;
    ar_done = 1'b0;
    done = 1'b0;
    data = '0;
    resp = 2'b00;
    waited = 0;
    forever begin
      if (!ar_done) begin
        if (axil_ar_count != ar_start) begin
          ar_done = 1'b1;
          axil_read_edge = edge_index;
          axil_arvalid = 1'b0;
          axil_araddr = 16'($urandom);
        end else if (ar_delay == 0) begin
          axil_arvalid = 1'b1;
          axil_araddr = addr;
        end else if (div2_rise) begin
          ar_delay--;
        end
      end
      if (ar_done && axil_r_count != r_start) begin
        data = axil_last_rdata;
        resp = axil_last_rresp;
        axil_latency = int'(edge_index - axil_read_edge);
        done = 1'b1;
        return;
      end
      if (div2_abandon || waited >= AXIL_TIMEOUT) begin
        if (!div2_abandon)
          fail($sformatf("AXI4-Lite read of %04h got no response in %0d cycles", addr, AXIL_TIMEOUT));
        axil_arvalid = 1'b0;
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Checked accesses of the bench's own, outside the case records
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    bit done;
    axil_write(addr, data, 4'hf, resp, done);
    if (done && resp != want)
      fail($sformatf("write of %08h to %04h answered %0d, expected %0d", data, addr, resp, want));
    if (done && resp == 2'b00)
      track_commit(addr, data, 4'hf);
  endtask

  task automatic reg_read(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask,
                          input logic [1:0] want_resp, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axil_read(addr, data, resp, done);
    if (done && (((data ^ want) & mask) != 0 || resp != want_resp))
      fail($sformatf("read of %04h gave %08h (response %0d), expected %08h under mask %08h (response %0d)",
                     addr, data, resp, want, mask, want_resp));
  endtask

  function automatic logic [15:0] tag_addr(input int tag, input int word);
    return 16'h2000 + 16'(tag * 16) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] ctx_addr(input int conn, input int word);
    return 16'h1000 + 16'(conn * 16) + 16'(word * 4);
  endfunction

  function automatic logic [31:0] pattern(input int tag, input int word, input int salt);
    return 32'hA500_0000 ^ 32'(tag << 16) ^ 32'(word << 8) ^ 32'(salt);
  endfunction

  task automatic write_tag(input int tag, input int salt);
    for (int w = 0; w < 4; w++)
      reg_write(tag_addr(tag, w), pattern(tag, w, salt), 2'b00);
  endtask

  task automatic check_tag(input int tag, input int salt);
    logic [31:0] data;
    for (int w = 0; w < 4; w++)
      reg_read(tag_addr(tag, w), pattern(tag, w, salt), 32'hffff_ffff, 2'b00, data);
  endtask

  // CASE LOADING
  task automatic load_case(input string name, output bit loaded);
    string dir;
    int    handle;
    dir = {case_root, "/", name};
    case_name = name;
    loaded = 1'b0;
    handle = $fopen({dir, "/counts.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing: no %s/counts.hex", name, dir));
      return;
    end
    $fclose(handle);
    $readmemh({dir, "/counts.hex"}, count_mem);
    stim_count = int'(count_mem[0]);
    dma_count = int'(count_mem[1]);
    cap_count = int'(count_mem[2]);
    evt_count = int'(count_mem[3]);
    xfer_count = int'(count_mem[4]);
    if (stim_count > STIM_DEPTH || dma_count > DMA_DEPTH || cap_count > CAP_DEPTH || evt_count > EVT_DEPTH
        || xfer_count > XFER_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    if (stim_count > 0)
      $readmemh({dir, "/stim.hex"}, stim_mem, 0, stim_count - 1);
    if (dma_count > 0)
      $readmemh({dir, "/dma.hex"}, dma_mem, 0, dma_count - 1);
    if (cap_count > 0)
      $readmemh({dir, "/cap.hex"}, cap_mem, 0, cap_count - 1);
    if (evt_count > 0) begin
      $readmemh({dir, "/evt.hex"}, evt_mem, 0, evt_count - 1);
      $readmemh({dir, "/evt_lines.hex"}, evt_lines_mem, 0, evt_count - 1);
    end
    if (xfer_count > 0)
      $readmemh({dir, "/xfer.hex"}, xfer_mem, 0, xfer_count - 1);

    // EXPECTED HOST MEMORY
    expect_data.delete();
    expect_be.delete();
    written_be.delete();
    line_accept_edge.delete();
    bytes_expected = 0;
    bytes_written = 0;
    for (int k = 0; k < dma_count; k++) begin
      logic [63:0]  addr;
      logic [127:0] enables;
      longint line;
      addr = dma_mem[k][1215:1152];
      enables = dma_mem[k][1151:1024];
      line = line_of(addr);
      if (addr[6:0] != 7'd0 || expect_be.exists(line)) begin
        fail($sformatf("case %s lists host line %016h twice or unaligned", name, addr));
        continue;
      end
      expect_data[line] = dma_mem[k][1023:0];
      expect_be[line] = enables;
      written_be[line] = '0;
      bytes_expected += longint'($countones(enables));
    end
    cap_index = 0;
    evt_index = 0;
    xfer_index = 0;
    evt_accept_edge = -1000000;
    foreach (hold_until[k])
      hold_until[k] = 0;
    release_timed = ready_percent[2] >= 100 && stall_per_mille == 0;
    cap_word = 0;
    measures.delete();
    complete_check = 1'b1;
    stim_abort = 1'b0;
    holding_open = 1'b0;

    // BEATS IN RUNS OF 16 OR MORE
    case_start = toe_accepted;
    beat_total = 0;
    for (int k = 0; k < stim_count; k++) begin
      rate_flag[k] = 1'b0;
      if (stim_mem[k][383:380] == 4'd1) begin
        if (beat_total == 0)
          first_conn = int'(stim_mem[k][379:372]);
        beat_total++;
      end
    end
    for (int k = 0; k < stim_count; ) begin
      int length;
      length = 0;
      if (stim_mem[k][383:380] == 4'd1) begin
        length = 1;
        while (k + length < stim_count && stim_mem[k + length][383:380] == 4'd1
               && stim_mem[k + length][379:372] == stim_mem[k][379:372]
               && stim_mem[k + length][365:350] == 16'd0)
          length++;
      end
      if (length >= 16)
        for (int j = k; j < k + length; j++)
          rate_flag[j] = 1'b1;
      k += length > 0 ? length : 1;
    end
    $display("case %s: %0d records, %0d beats, %0d host bytes, %0d capsule words, %0d events",
             name, stim_count, beat_total, bytes_expected, cap_count, evt_count);
    loaded = 1'b1;
  endtask

  // DRAIN
  function automatic bit all_seen();
    return bytes_written == bytes_expected && cap_index == cap_count && evt_index == evt_count;
  endfunction

  task automatic wait_outputs(input int quiet_limit);
    int quiet;
    int last;
    quiet = 0;
    last = output_activity;
    while (!all_seen() && quiet < quiet_limit) begin
      @(negedge core_clk);
      if (output_activity != last || toe_valid) begin
        quiet = 0;
        last = output_activity;
      end else begin
        quiet++;
      end
    end
  endtask

  function automatic void resolve_measures();
    while (measures.size() > 0) begin
      measure_t entry;
      longint latency;
      entry = measures.pop_front();
      if (!line_accept_edge.exists(line_of(entry.line_addr))) begin
        fail($sformatf("the last line %016h of a measured PDU was never accepted", entry.line_addr));
        continue;
      end
      latency = line_accept_edge[line_of(entry.line_addr)] - entry.beat_edge;
      if (latency < 0)
        latency = 0;
      latency_count++;
      if (int'(latency) > latency_max)
        latency_max = int'(latency);
    end
  endfunction

  // STIMULUS
  task automatic stim_write(input logic [383:0] record);
    logic [1:0]  resp;
    bit          done;
    int          latency;
    logic [31:0] data;
    if (!beat_ahead)
      toe_idle();
    if (record[379:366] == ADDR_PAGE_HI[15:2])
      ahead_released = 1'b1;

    // A written-back word is the one last read, with new state and digest bits
    data = record[363:332];
    if (record[296]) begin
      if (!read_words.exists({record[379:366], 2'b00})) begin
        fail($sformatf("record %0d of case %s writes back %04h, which it never read",
                       stim_index, case_name, record[379:364]));
        data = '0;
      end else if (record[365:364] == 2'd0 && record[367:366] == 2'd0) begin
        data = {read_words[{record[379:366], 2'b00}][31:4], record[335:332]};
      end else begin
        data = read_words[{record[379:366], 2'b00}];
      end
    end
    axil_acquire();
    axil_write(record[379:364], data, record[331:328], resp, done);
    latency = axil_latency;
    axil_release();
    if (record[379:366] == ADDR_PAGE_HI[15:2])
      wait (!beat_ahead);
    if (stim_abort)
      return;
    if (!done)
      fail($sformatf("record %0d of case %s: write to %04h abandoned", stim_index, case_name, record[379:364]));
    else if (resp != record[327:326])
      fail($sformatf("record %0d of case %s: write of %08h to %04h answered %0d, expected %0d",
                     stim_index, case_name, data, record[379:364], resp, record[327:326]));
    if (done && resp == 2'b00)
      track_commit(record[379:364], data, record[331:328], record[296]);
    if (record[379:376] == 4'h1 || record[379:376] == 4'h2)
      holding_open = record[367:366] != 2'd3;
    access_limit(record, done, latency);
  endtask

  function automatic void access_limit(input logic [383:0] record, input bit done, input int latency);
    int limit;
    limit = int'(record[295:280]);
    if (done && limit > 0 && latency > limit && limits_apply())
      fail($sformatf("record %0d of case %s: the access to %04h took %0d core cycles from acceptance to response, over its limit of %0d",
                     stim_index, case_name, record[379:364], latency, limit));
  endfunction

  function automatic void note_read(input logic [15:0] addr, input logic [31:0] data);
    int index;
    index = int'(addr[11:4]);
    read_words[{addr[15:2], 2'b00}] = data;
    if (addr[3:2] == 2'd0) begin
      read_offset[index] = track_offset[index];
      read_header[index] = track_header[index];
      read_plen[index] = track_plen[index];
      read_base[index] = track_base[index];
    end
  endfunction

  task automatic stim_read(input logic [383:0] record);
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    int latency;
    if (!beat_ahead)
      toe_idle();
    axil_acquire();
    axil_read(record[379:364], data, resp, done);
    latency = axil_latency;
    axil_release();
    access_limit(record, done, latency);
    if (done && record[379:376] == 4'h1)
      note_read(record[379:364], data);
    if (stim_abort)
      return;
    if (!done)
      fail($sformatf("record %0d of case %s: read of %04h abandoned", stim_index, case_name, record[379:364]));
    else if (((data ^ record[363:332]) & record[331:300]) != 0 || resp != record[299:298])
      fail($sformatf("record %0d of case %s: read of %04h gave %08h (response %0d), expected %08h under mask %08h (response %0d)",
                     stim_index, case_name, record[379:364], data, resp, record[363:332],
                     record[331:300], record[299:298]));
  endtask

  // A hold that must fill the block: the input has to be waiting in the
  // last cycle before the ready returns.
  task automatic hold_stall(input int port, input int index);
    while (edge_index + 1 < hold_until[port])
      @(negedge core_clk);
    if (!(toe_valid && !toe_ready))
      fail($sformatf("record %0d of case %s: the input was not waiting when the held port was released",
                     index, case_name));
  endtask

  task automatic run_stim();
    for (int k = 0; k < stim_count && !stim_abort; k++) begin
      logic [383:0] record;
      record = stim_mem[k];
      stim_index = k;
      case (record[383:380])
        4'd0: break;
        4'd1: drive_beat(record, rate_flag[k]);
        4'd2: begin
          // An overlapped commit is served while the beats after it are offered
          if (record[297]) begin
            fork
              stim_write(record);
            join_none
            @(negedge core_clk);
          end else begin
            stim_write(record);
          end
        end
        4'd3: begin
          // An overlapped read is served while the beats after it are offered
          if (record[297]) begin
            fork
              stim_read(record);
            join_none
            @(negedge core_clk);
          end else begin
            stim_read(record);
          end
        end
        4'd4: begin
          wait (!beat_ahead);
          toe_idle();
          cycles(int'(record[379:348]));
        end
        4'd5: begin
          wait (!beat_ahead);
          toe_idle();
          while (ready_held() || axil_busy)
            @(negedge core_clk);
          wait_outputs(SETTLE_CYCLES);
          resolve_measures();
        end
        4'd6: begin
          hold_until[record[347:346]] = edge_index + longint'(record[379:348]);
          if (record[345])
            fork
              hold_stall(record[347:346], stim_index);
            join_none
        end
        default: begin
          fail($sformatf("record %0d of case %s has kind %0d", k, case_name, record[383:380]));
          stim_abort = 1'b1;
        end
      endcase
    end
    wait (!beat_ahead);
    toe_idle();
  endtask

  // END OF A CASE
  task automatic finish_case();
    toe_idle();
    while (ready_held() || axil_busy)
      @(negedge core_clk);
    wait_outputs(complete_check ? FINAL_QUIET : SETTLE_CYCLES);
    cycles(200);
    resolve_measures();
    if (!complete_check)
      return;
    if (bytes_written != bytes_expected) begin
      string where;
      where = "";
      foreach (expect_be[line])
        if (where == "" && written_be[line] != expect_be[line])
          where = $sformatf("%016h (enables %032h written of %032h)", line << 7, written_be[line], expect_be[line]);
      fail($sformatf("case %s: %0d of %0d host bytes written, first short line %s",
                     case_name, bytes_written, bytes_expected, where));
    end
    if (cap_index != cap_count)
      fail($sformatf("case %s: %0d of %0d capsule words seen", case_name, cap_index, cap_count));
    if (evt_index != evt_count)
      fail($sformatf("case %s: %0d of %0d events seen", case_name, evt_index, evt_count));
    if (xfer_index != xfer_count)
      fail($sformatf("case %s: %0d of %0d transfers seen in closing order", case_name, xfer_index, xfer_count));
    if (early_events.size() > 0)
      fail($sformatf("case %s: a CapsuleCmd event of connection %0d has no capsule",
                     case_name, early_events[0].conn));
    foreach (pdu_ends[k])
      if (track_active[pdu_ends[k].conn]) begin
        fail($sformatf("case %s: a PDU of connection %0d ended at edge %0d and has no event",
                       case_name, pdu_ends[k].conn, pdu_ends[k].end_edge));
        break;
      end
  endtask

  task automatic run_case(input string name);
    bit loaded;
    load_case(name, loaded);
    if (!loaded)
      return;
    run_stim();
    finish_case();
  endtask

  // RESETS
  task automatic pulse_div_sync();
    div_sync = 1'b1;
    @(negedge core_clk);
    div_sync = 1'b0;
  endtask

  task automatic wait_sweep_end();
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    int polls;
    polls = 0;
    do begin
      axil_read(ADDR_STATUS, data, resp, done);
      polls++;
      if (!done || polls > 200) begin
        fail("STATUS never showed the sweep ended");
        return;
      end
    end while (data[0]);
  endtask

  task automatic power_up();
    logic [31:0] data;
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    div4_rst_n = 1'b0;
    cycles(3);
    pulse_div_sync();
    cycles(44);
    core_rst_n = 1'b1;
    div2_rst_n = 1'b1;
    div4_rst_n = 1'b1;
    live = 1'b1;
    holding = '0;
    track_clear();

    // A register access in the first cycle after release, then the sweep
    axil_acquire();
    reg_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, 2'b00, data);
    reg_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_1f01, 2'b00, data);
    wait_sweep_end();
    reg_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_1f01, 2'b00, data);
    axil_release();
    powered = 1'b1;
  endtask

  // A core reset alone, between cases, so that each case starts clean
  task automatic core_reset_quiet();
    core_rst_n = 1'b0;
    cycles(24);
    core_rst_n = 1'b1;
    track_clear();
    cycles(8);
    axil_acquire();
    wait_sweep_end();
    axil_release();
  endtask

  task automatic set_readies(input int percent, input int per_mille);
    for (int k = 0; k < 5; k++) begin
      ready_percent[k] = percent;
      ready_stall[k] = 0;
      ready_low[k] = 1'b0;
    end
    stall_per_mille = per_mille;
    axil_skew = percent < 100;
    toe_gap_percent = percent < 100 ? 10 : 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real rate;
    test_begin("workload");
    set_readies(100, 0);
    rate_valid_cycles = 0;
    rate_accepted = 0;
    latency_max = -1;
    latency_count = 0;
    dma_back_to_back = 0;
    run_case("workload");
    if (dma_back_to_back == 0)
      fail("no two lines were accepted on consecutive div4_clk edges");
    if (rate_valid_cycles == 0) begin
      fail("the workload case has no run of 16 beats or more");
    end else begin
      rate = 100.0 * real'(rate_accepted) / real'(rate_valid_cycles);
      $display("FIGURE input_rate_pct %0.2f", rate);
      if (rate < 97.0)
        fail($sformatf("input rate %0.2f%% is below 97%%", rate));
    end
    if (latency_count == 0) begin
      fail("the workload case has no measured PDU");
    end else begin
      $display("FIGURE write_latency_cycles %0d", latency_max);
      if (latency_max > 20)
        fail($sformatf("a measured PDU's last line was accepted %0d core cycles after its last beat, over 20",
                       latency_max));
    end
    $display("workload: %0d beats accepted in %0d cycles with toe_valid high, %0d measured PDUs, %0d lines accepted right after another",
             rate_accepted, rate_valid_cycles, latency_count, dma_back_to_back);
    test_end();
  endtask

  // TEST: CASES IN SEQUENCE
  task automatic test_cases(input string names [$], input int percent, input int per_mille);
    foreach (names[k]) begin
      if (k > 0)
        core_reset_quiet();
      test_begin(names[k]);
      set_readies(percent, per_mille);
      run_case(names[k]);
      set_readies(100, 0);
      test_end();
    end
  endtask

  // TEST: DIV2 RESET IN MID-TRAFFIC
  // A window read is left pending when the reset hits, and a commit is cut
  // by a second reset; afterwards a read and a write go in the first cycle.
  task automatic div2_reset_hit(input bit during_commit);
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    int target;
    int aw_start;
    int w_start;
    int ar_start;
    target = during_commit ? SPARE_TAG + 3 : SPARE_TAG + 1;
    aw_start = axil_aw_count;
    w_start = axil_w_count;
    ar_start = axil_ar_count;
    fork
      begin
        if (during_commit)
          axil_write(tag_addr(target, 3), pattern(target, 3, 2), 4'hf, resp, done);
        else
          axil_read(tag_addr(target, 0), data, resp, done);
      end
      begin
        if (during_commit)
          wait (axil_aw_count != aw_start && axil_w_count != w_start);
        else
          wait (axil_ar_count != ar_start);
        @(negedge core_clk);
        div2_abandon = 1'b1;
        div2_rst_n = 1'b0;
      end
    join
    cycles(32);
    holding = '0;
    div2_rst_n = 1'b1;
    div2_abandon = 1'b0;
  endtask

  task automatic test_div2_reset();
    bit loaded;
    logic [31:0] data;
    test_begin("div2_reset");
    set_readies(100, 0);
    load_case("interleave", loaded);
    if (loaded) begin
      fork
        run_stim();
        begin
          wait (toe_accepted - case_start >= beat_total / 3 || stim_abort);
          axil_acquire_between();
          write_tag(SPARE_TAG, 0);
          write_tag(SPARE_TAG + 1, 1);
          div2_reset_hit(1'b0);
          fork
            reg_write(tag_addr(SPARE_TAG + 2, 0), pattern(SPARE_TAG + 2, 0, 3), 2'b00);
            reg_read(tag_addr(SPARE_TAG, 0), pattern(SPARE_TAG, 0, 0), 32'hffff_ffff, 2'b00, data);
          join
          for (int w = 1; w < 4; w++)
            reg_read(tag_addr(SPARE_TAG, w), pattern(SPARE_TAG, w, 0), 32'hffff_ffff, 2'b00, data);
          for (int w = 1; w < 4; w++)
            reg_write(tag_addr(SPARE_TAG + 2, w), pattern(SPARE_TAG + 2, w, 3), 2'b00);
          check_tag(SPARE_TAG + 2, 3);

          // A commit cut by the reset lands whole or not at all
          write_tag(SPARE_TAG + 3, 1);
          for (int w = 0; w < 3; w++)
            reg_write(tag_addr(SPARE_TAG + 3, w), pattern(SPARE_TAG + 3, w, 2), 2'b00);
          div2_reset_hit(1'b1);
          begin
            logic [31:0] words [4];
            bit old_entry;
            bit new_entry;
            for (int w = 0; w < 4; w++)
              reg_read(tag_addr(SPARE_TAG + 3, w), 32'h0, 32'h0, 2'b00, words[w]);
            old_entry = 1'b1;
            new_entry = 1'b1;
            for (int w = 0; w < 4; w++) begin
              old_entry &= words[w] == pattern(SPARE_TAG + 3, w, 1);
              new_entry &= words[w] == pattern(SPARE_TAG + 3, w, 2);
            end
            if (!old_entry && !new_entry)
              fail($sformatf("a commit cut by a div2 reset landed in part: %08h %08h %08h %08h",
                             words[0], words[1], words[2], words[3]));
          end
          axil_release();
        end
      join
      finish_case();
    end
    test_end();
  endtask

  // TEST: DIV4 RESET IN MID-TRAFFIC
  // dma_ready stays high across the first reset, so a line is on the port
  // when it hits; every line must still be written once at its own address.
  // The second reset meets a line that dma_ready holds on the port.
  task automatic test_div4_reset();
    bit loaded;
    logic [31:0] data;
    test_begin("div4_reset");
    set_readies(100, 0);
    load_case("interleave", loaded);
    if (loaded) begin
      fork
        run_stim();
        begin
          wait (toe_accepted - case_start >= beat_total / 2 || stim_abort);
          axil_acquire_between();
          for (int w = 0; w < 3; w++)
            reg_write(tag_addr(SPARE_TAG + 4, w), pattern(SPARE_TAG + 4, w, 4), 2'b00);
          for (int k = 0; k < 5000 && !(dma_valid && div4_rise); k++)
            @(negedge core_clk);
          if (!(dma_valid && div4_rise))
            fail("no line was on the DMA port when the div4 reset was due");
          div4_rst_n = 1'b0;
          cycles(160);
          div4_rst_n = 1'b1;
          fork
            reg_write(tag_addr(SPARE_TAG + 4, 3), pattern(SPARE_TAG + 4, 3, 4), 2'b00);
            reg_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, 2'b00, data);
          join
          check_tag(SPARE_TAG + 4, 4);
          axil_release();

          // A line held on the port by dma_ready low is sent again after the reset
          ready_low[0] = 1'b1;
          for (int k = 0; k < 5000 && !dma_valid; k++)
            @(negedge core_clk);
          if (!dma_valid)
            fail("no line was waiting on the DMA port for the second div4 reset");
          cycles(12);
          div4_rst_n = 1'b0;
          cycles(40);
          div4_rst_n = 1'b1;
          cycles(12);
          ready_low[0] = 1'b0;
        end
      join
      finish_case();
    end
    test_end();
  endtask

  // TEST: CORE RESET WITH A LINE WAITING ON THE DMA PORT
  task automatic core_reset_hit(input int hold_cycles);
    stim_abort = 1'b1;
    toe_idle();
    core_rst_n = 1'b0;
    cycles(hold_cycles);
  endtask

  // The read sees the commit only when the write was accepted first or on
  // the same edge; otherwise it sees the entry that the sweep cleared.
  task automatic core_reset_release_access(input int tag);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [31:0] want;
    core_rst_n = 1'b1;
    fork
      reg_write(tag_addr(tag, 3), pattern(tag, 3, 5), 2'b00);
      axil_read(tag_addr(tag, 0), data, resp, done);
    join
    want = axil_write_edge <= axil_read_edge ? pattern(tag, 0, 5) : 32'h0;
    if (done && (data != want || resp != 2'b00))
      fail($sformatf("read of tag %0d word 0 after a core reset gave %08h (response %0d), expected %08h",
                     tag, data, resp, want));
  endtask

  task automatic test_core_reset_dma();
    bit loaded;
    logic [31:0] data;
    test_begin("core_reset_dma");
    set_readies(100, 0);
    load_case("interleave", loaded);
    if (loaded) begin
      fork
        run_stim();
        begin
          wait (toe_accepted - case_start >= beat_total / 2 || stim_abort);
          axil_acquire_between();
          for (int w = 0; w < 3; w++)
            reg_write(tag_addr(SPARE_TAG + 5, w), pattern(SPARE_TAG + 5, w, 5), 2'b00);
          ready_low[0] = 1'b1;
          for (int k = 0; k < 5000 && !dma_valid; k++)
            @(negedge core_clk);
          if (!dma_valid)
            fail("no line reached the DMA port to wait across the core reset");
          cycles(24);
          complete_check = 1'b0;
          core_reset_hit(24);
          core_reset_release_access(SPARE_TAG + 5);
          cycles(20);
          ready_low[0] = 1'b0;
          wait_sweep_end();
          track_clear();
          check_tag(SPARE_TAG + 5, 5);
          reg_read(ctx_addr(first_conn, 0), 32'h0, 32'hffff_ffff, 2'b00, data);
          axil_release();
        end
      join
      finish_case();
    end
    test_end();
  endtask

  // TEST: PAGE PUSH IN THE FIRST CYCLE AFTER A CORE RESET
  // Register accesses are served during the sweep, so the page lands at once
  // and toe_ready must still stay low until the sweep ends.
  task automatic test_sweep_push();
    logic [31:0] data;
    test_begin("sweep_push");
    set_readies(100, 0);
    core_rst_n = 1'b0;
    cycles(24);
    core_rst_n = 1'b1;
    track_clear();
    axil_acquire();
    reg_write(ADDR_PAGE_LO, 32'h0000_3000, 2'b00);
    reg_write(ADDR_PAGE_HI, 32'h0000_00b8, 2'b00);
    reg_read(ADDR_STATUS, 32'h0000_0101, 32'h0000_1f01, 2'b00, data);
    wait_sweep_end();
    reg_read(ADDR_STATUS, 32'h0000_0100, 32'h0000_1f01, 2'b00, data);
    axil_release();
    test_end();
  endtask

  // TEST: CORE RESET IN MID-CAPSULE
  task automatic test_core_reset_capsule();
    bit loaded;
    test_begin("core_reset_capsule");
    set_readies(50, 0);
    load_case("capsules", loaded);
    if (loaded) begin
      fork
        run_stim();
        begin
          wait (cap_index >= cap_count / 3 || stim_abort);
          for (int k = 0; k < 5000 && !(cap_word >= 2 && cap_valid) && !stim_abort; k++)
            @(negedge core_clk);
          if (!(cap_word >= 2 && cap_valid))
            fail("no capsule was on its port to cut with the core reset");
          complete_check = 1'b0;
          core_reset_hit(24);
          core_rst_n = 1'b1;
          axil_acquire();
          wait_sweep_end();
          track_clear();
          axil_release();
        end
      join
      finish_case();
      if (cap_word != 0)
        fail($sformatf("a capsule cut by a core reset ended after %0d words", cap_word));
    end
    set_readies(100, 0);
    test_end();
  endtask

  // TEST: DIVIDER RESTARTS IN MID-TRAFFIC
  // Pulses land at each offset from the running div4 phase, including the
  // one that is already in phase and must not disturb it.
  task automatic test_div_sync();
    bit loaded;
    int in_phase_start;
    int out_of_phase_start;
    test_begin("div_sync");
    set_readies(100, 0);
    in_phase_start = syncs_in_phase;
    out_of_phase_start = syncs_out_of_phase;
    load_case("capsules", loaded);
    if (loaded) begin
      fork
        run_stim();
        begin
          int offset;
          offset = 3;
          while (!stim_abort && stim_index < stim_count - 1) begin
            cycles(37 + $urandom_range(20, 0));
            while (!div4_rise)
              @(negedge core_clk);
            @(negedge core_clk);
            cycles(offset);
            pulse_div_sync();
            offset = (offset + 1) % 4;
          end
        end
      join
      finish_case();
      $display("div_sync: %0d pulses in phase, %0d out of phase",
               syncs_in_phase - in_phase_start, syncs_out_of_phase - out_of_phase_start);
      if (syncs_in_phase == in_phase_start || syncs_out_of_phase == out_of_phase_start)
        fail("the divider restarts did not cover both an in-phase and an out-of-phase pulse");
    end
    test_end();
  endtask

  // DIRECTED TESTS
  // These drive the ports without a case file. The scoreboard takes only
  // the host bytes that a test lists, and no event or capsule is expected.
  typedef logic [7:0] byte_queue_t [$];

  task automatic directed_start(input string name);
    case_name = name;
    expect_data.delete();
    expect_be.delete();
    written_be.delete();
    line_accept_edge.delete();
    bytes_expected = 0;
    bytes_written = 0;
    stim_count = 0;
    dma_count = 0;
    cap_count = 0;
    evt_count = 0;
    xfer_count = 0;
    cap_index = 0;
    evt_index = 0;
    xfer_index = 0;
    cap_word = 0;
    evt_accept_edge = -1000000;
    foreach (hold_until[k])
      hold_until[k] = 0;
    measures.delete();
    complete_check = 1'b0;
    stim_abort = 1'b0;
    holding_open = 1'b0;
    host_log.delete();
    host_log_on = 1'b1;
  endtask

  function automatic void expect_bytes(input logic [63:0] addr, input byte_queue_t stream, input int count);
    for (int k = 0; k < count; k++) begin
      logic [63:0] byte_addr;
      longint line;
      byte_addr = addr + 64'(k);
      line = line_of(byte_addr);
      if (!expect_be.exists(line)) begin
        expect_data[line] = '0;
        expect_be[line] = '0;
        written_be[line] = '0;
      end
      expect_data[line][8*int'(byte_addr[6:0]) +: 8] = stream[k];
      expect_be[line][byte_addr[6:0]] = 1'b1;
      bytes_expected++;
    end
  endfunction

  function automatic byte_queue_t random_bytes(input int count);
    byte_queue_t stream;
    for (int k = 0; k < count; k++)
      stream.push_back(8'($urandom));
    return stream;
  endfunction

  // The start of an H2CData PDU without digests: header, PDO 24, then data
  function automatic byte_queue_t h2c_data_start(input int tag, input int data_length, input byte_queue_t data);
    byte_queue_t stream;
    logic [191:0] header;
    header = '0;
    header[7:0] = 8'h06;
    header[23:16] = 8'd24;                  // HLEN
    header[31:24] = 8'd24;                  // PDO
    header[63:32] = 32'(24 + data_length);  // PLEN
    header[79:64] = 16'(tag + 16'h0100);    // CCCID
    header[95:80] = 16'(tag);               // TTAG
    header[127:96] = 32'd0;                 // DATAO
    header[159:128] = 32'(data_length);     // DATAL
    for (int k = 0; k < 24; k++)
      stream.push_back(header[8*k +: 8]);
    foreach (data[k])
      stream.push_back(data[k]);
    return stream;
  endfunction

  // Full-size beats back to back, the last one short
  task automatic toe_send(input logic [7:0] conn, input byte_queue_t stream);
    for (int first = 0; first < stream.size() && !stim_abort; first += 32) begin
      int count;
      int start;
      logic [255:0] data;
      count = stream.size() - first < 32 ? stream.size() - first : 32;
      data = noise256();
      for (int k = 0; k < count; k++)
        data[8*k +: 8] = stream[first + k];
      toe_valid = 1'b1;
      toe_conn = conn;
      toe_bytes = 6'(count);
      toe_data = data;
      start = toe_accepted;
      wait_beat(start, first / 32);
    end
    toe_idle();
  endtask

  task automatic open_running(input int conn);
    reg_write(ctx_addr(conn, 0), 32'd2, 2'b00);
    for (int w = 1; w < 4; w++)
      reg_write(ctx_addr(conn, w), 32'd0, 2'b00);
  endtask

  task automatic arm_tag(input int tag, input int conn, input logic [63:0] base, input int length);
    reg_write(tag_addr(tag, 0), 32'd0, 2'b00);
    reg_write(tag_addr(tag, 1), 32'(length), 2'b00);
    reg_write(tag_addr(tag, 2), {base[31:12], 8'(conn), 4'b0001}, 2'b00);
    reg_write(tag_addr(tag, 3), base[63:32], 2'b00);
  endtask

  // Enough pages that the input never waits for one
  task automatic fill_pages(input int count);
    for (int k = 0; k < count; k++) begin
      reg_write(ADDR_PAGE_LO, 32'h0070_0000 + 32'(k << 12), 2'b00);
      reg_write(ADDR_PAGE_HI, 32'h0000_00d0, 2'b00);
    end
  endtask

  // TEST: CONTEXT WRITE THAT CUTS A PDU
  // Connection 5 has sent an H2CData header and 100 of its 1000 data bytes
  // when firmware writes its context to 0. The 96 bytes that left in chunks
  // must be on the host before the commit is answered, nothing may reach
  // the buffer after the answer, and the 4 bytes short of a chunk are
  // dropped. Seventeen other connections then need the open-line table.
  localparam int CUT_CONN = 5;
  localparam int CUT_TAG = 6;
  localparam int CUT_SENT = 100;        // data bytes sent before the cut
  localparam int CUT_CHUNKED = 96;      // of those, the bytes that leave in chunks
  localparam int CUT_OTHERS = 17;
  localparam int OTHER_SENT = 70;

  task automatic cut_pdu_round(input bit hold_dma, input logic [63:0] base);
    byte_queue_t payload;
    logic [1:0]  resp;
    bit          done;
    longint      answer_edge;
    bit          answered_low;
    logic [63:0] missing;
    string       variant;
    string       still_low;

    directed_start(hold_dma ? "cut_pdu_flush, dma_ready held" : "cut_pdu_flush");
    variant = hold_dma ? " (dma_ready low from 20 cycles before the commit to 500 after)" : "";
    axil_acquire();
    fill_pages(8);
    open_running(CUT_CONN);
    arm_tag(CUT_TAG, CUT_CONN, base, 4096);
    for (int k = 0; k < CUT_OTHERS; k++) begin
      open_running(32 + k);
      arm_tag(64 + k, 32 + k, base + 64'((k + 1) * 4096), 4096);
    end
    axil_release();

    // Header and the first data bytes at full rate
    payload = random_bytes(CUT_SENT);
    expect_bytes(base, payload, CUT_CHUNKED);
    toe_send(8'(CUT_CONN), h2c_data_start(CUT_TAG, 1000, payload));
    cycles(50);

    // Firmware closes the connection in mid-PDU
    axil_acquire();
    for (int w = 0; w < 3; w++)
      reg_write(ctx_addr(CUT_CONN, w), 32'd0, 2'b00);
    if (hold_dma) begin
      ready_low[0] = 1'b1;
      cycles(20);
    end
    answer_edge = -1;
    answered_low = 1'b0;
    fork
      begin
        axil_write(ctx_addr(CUT_CONN, 3), 32'd0, 4'hf, resp, done);
        answer_edge = edge_index;
        answered_low = ready_low[0];
      end
      begin
        if (hold_dma) begin
          cycles(500);
          ready_low[0] = 1'b0;
        end
      end
    join
    axil_release();
    if (done && resp != 2'b00)
      fail($sformatf("the context write that cut connection %0d's PDU answered %0d, expected OKAY%s",
                     CUT_CONN, resp, variant));
    if (done) begin
      track_commit(ctx_addr(CUT_CONN, 3), 32'd0, 4'hf);
      still_low = "";
      if (answered_low)
        still_low = ", with dma_ready still low,";
      if (!range_written(base, 32'(CUT_CHUNKED), answer_edge - 1, missing))
        fail($sformatf("the context write that cut connection %0d's PDU was answered at edge %0d%s before the line at %016h holding its chunked bytes %016h to %016h was accepted on the DMA port%s",
                       CUT_CONN, answer_edge, still_low, missing, base, base + 64'(CUT_CHUNKED - 1), variant));
    end

    // Quiet, then other connections that each leave a partial line open
    cycles(5000);
    for (int k = 0; k < CUT_OTHERS; k++) begin
      byte_queue_t other;
      other = random_bytes(OTHER_SENT);
      expect_bytes(base + 64'((k + 1) * 4096), other, OTHER_SENT);
      toe_send(8'(32 + k), h2c_data_start(64 + k, 1000, other));
    end
    cycles(1000);

    // Writes into the cut PDU's buffer
    foreach (host_log[k]) begin
      host_write_t entry;
      entry = host_log[k];
      if (entry.addr < base || entry.addr >= base + 64'd4096 || entry.enables == '0)
        continue;
      if (done && entry.accept_edge > answer_edge)
        fail($sformatf("host write at %016h (enables %032h) into the buffer of connection %0d's cut PDU was accepted %0d core cycles after the context write was answered%s",
                       entry.addr, entry.enables, CUT_CONN, entry.accept_edge - answer_edge, variant));
      if (entry.addr == base && entry.enables[CUT_SENT - 1:CUT_CHUNKED] != '0)
        fail($sformatf("host bytes %016h to %016h, short of a chunk when the PDU was cut, were written at edge %0d%s",
                       base + 64'(CUT_CHUNKED), base + 64'(CUT_SENT - 1), entry.accept_edge, variant));
    end
    host_log_on = 1'b0;
  endtask

  task automatic test_cut_pdu_flush();
    test_begin("cut_pdu_flush");
    set_readies(100, 0);
    cut_pdu_round(1'b0, 64'h0000_0041_2380_0000);
    core_reset_quiet();
    cut_pdu_round(1'b1, 64'h0000_0041_2390_0000);
    set_readies(100, 0);
    test_end();
  endtask

  // TEST: AXI4-LITE ACCESSES CUT OFF BEFORE THEIR HANDSHAKE
  // The master presents an access right after div2 edge D0. Its ready rises
  // at D2, and the master is reset with the div2 domain some core cycles
  // after the valids came up, before D3, so no transfer takes place.
  task automatic axil_cut_off(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input int delay);
    int    aw_start;
    int    w_start;
    int    ar_start;
    string access;
    access = write ? "write" : "read";
    aw_start = axil_aw_count;
    w_start = axil_w_count;
    ar_start = axil_ar_count;
    do
      @(negedge core_clk);
    while (!(div2_now && known_now));
    if (write) begin
      axil_awvalid = 1'b1;
      axil_awaddr = addr;
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hf;
    end else begin
      axil_arvalid = 1'b1;
      axil_araddr = addr;
    end
    cycles(delay);

    // Both readies high and still no handshake, so the cut falls before D3
    if (axil_aw_count != aw_start || axil_w_count != w_start || axil_ar_count != ar_start)
      fail($sformatf("the %s of %04h was accepted within %0d core cycles of its valids, before it could be cut",
                     access, addr, delay));
    else if (write ? !(axil_awready && axil_wready) : !axil_arready)
      fail($sformatf("the %s of %04h had no ready high %0d core cycles after its valids",
                     access, addr, delay));

    div2_rst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    cycles(20);
    div2_rst_n = 1'b1;
    holding = '0;
    cycles(20);
  endtask

  task automatic abandoned_tag_commit(input int tag, input int delay, input int salt);
    logic [31:0]  words [4];
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] found;
    string        landed;
    for (int w = 0; w < 4; w++) begin
      old_entry[32*w +: 32] = pattern(tag, w, salt);
      new_entry[32*w +: 32] = ~pattern(tag, w, salt);
    end
    for (int w = 0; w < 4; w++)
      reg_write(tag_addr(tag, w), old_entry[32*w +: 32], 2'b00);
    for (int w = 0; w < 3; w++)
      reg_write(tag_addr(tag, w), new_entry[32*w +: 32], 2'b00);
    axil_cut_off(1'b1, tag_addr(tag, 3), new_entry[127:96], delay);
    for (int w = 0; w < 4; w++)
      reg_read(tag_addr(tag, w), 32'd0, 32'd0, 2'b00, words[w]);
    found = {words[3], words[2], words[1], words[0]};
    landed = found == new_entry ? "; the cut commit landed" : "";
    if (found != old_entry)
      fail($sformatf("TAG[%0d] is %032h after a commit cut off %0d core cycles after its valids by a div2 reset, expected the old %032h%s",
                     tag, found, delay, old_entry, landed));
  endtask

  task automatic abandoned_page_push(input int delay);
    logic [31:0] status;
    logic [4:0]  pages;
    reg_read(ADDR_STATUS, 32'd0, 32'd0, 2'b00, status);
    pages = status[12:8];
    reg_write(ADDR_PAGE_LO, 32'h0091_0000 + 32'(delay << 12), 2'b00);
    axil_cut_off(1'b1, ADDR_PAGE_HI, 32'h0000_00e4, delay);
    reg_read(ADDR_STATUS, 32'd0, 32'd0, 2'b00, status);
    if (status[12:8] != pages)
      fail($sformatf("a PAGE_HI write cut off %0d core cycles after its valids by a div2 reset changed the page count from %0d to %0d",
                     delay, pages, status[12:8]));

    // A whole push still counts
    pages = status[12:8];
    reg_write(ADDR_PAGE_LO, 32'h0092_0000 + 32'(delay << 12), 2'b00);
    reg_write(ADDR_PAGE_HI, 32'h0000_00e4, 2'b00);
    reg_read(ADDR_STATUS, {19'd0, pages + 5'd1, 8'd0}, 32'h0000_1f00, 2'b00, status);
  endtask

  // The snapshot is 0 after a div2 reset, and a read of word 0 that never
  // took place must not load it.
  task automatic abandoned_snapshot_load(input int tag, input int delay, input int salt);
    logic [31:0] data;
    for (int w = 0; w < 4; w++)
      reg_write(tag_addr(tag, w), pattern(tag, w, salt), 2'b00);
    axil_cut_off(1'b0, tag_addr(tag, 0), 32'd0, delay);
    for (int w = 1; w < 4; w++) begin
      reg_read(tag_addr(tag, w), 32'd0, 32'd0, 2'b00, data);
      if (data != 32'd0)
        fail($sformatf("word %0d of the snapshot is %08h after a read of TAG[%0d] word 0 cut off %0d core cycles after its valid by a div2 reset, expected 0",
                       w, data, tag, delay));
    end
  endtask

  task automatic test_axil_abandoned_write();
    int tags [3] = '{3, 130, 255};
    int salt;
    test_begin("axil_abandoned_write");
    set_readies(100, 0);
    axil_acquire();
    salt = 40;
    foreach (tags[k])
      for (int delay = 4; delay <= 5; delay++) begin
        abandoned_tag_commit(tags[k], delay, salt);
        salt++;
      end
    for (int delay = 4; delay <= 5; delay++)
      abandoned_page_push(delay);
    for (int delay = 4; delay <= 5; delay++)
      abandoned_snapshot_load(77, delay, 60 + delay);
    axil_release();
    test_end();
  endtask

  // RUN
  initial begin
    string names [$];
    toe_idle();
    div_sync = 1'b0;
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    div4_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    dma_ready = 1'b1;
    cap_ready = 1'b1;
    evt_ready = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    set_readies(100, 0);
    track_clear();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    @(negedge core_clk);
    power_up();

    case (test_name)
      "workload": test_workload();
      "interleave": begin
        names = {"interleave", "boundaries", "event_wrap", "start_lanes"};
        test_cases(names, 100, 0);
      end
      "tag_stream": begin
        names = {"tag_stream", "staging_fill", "staging_peak"};
        test_cases(names, 100, 0);
      end
      "firmware": begin
        names = {"firmware", "pages", "page_claims", "overlap", "context_replay"};
        test_cases(names, 100, 0);
        core_reset_quiet();
        test_cut_pdu_flush();
      end
      "capsules": begin
        names = {"capsules", "icreq", "event_release"};
        test_cases(names, 100, 0);
      end
      "errors": begin
        names = {"errors", "open_lines", "tag_checks", "line_age"};
        test_cases(names, 100, 0);
      end
      "backpressure_1": begin
        names = {"interleave", "capsules", "errors"};
        test_cases(names, 60, 8);
      end
      "backpressure_2": begin
        names = {"boundaries", "firmware", "open_lines", "pages", "icreq"};
        test_cases(names, 60, 8);
      end
      "reset_core": begin
        test_core_reset_dma();
        test_sweep_push();
        core_reset_quiet();
        test_begin("after_core_reset");
        run_case("boundaries");
        test_end();
        core_reset_quiet();
        test_core_reset_capsule();
        core_reset_quiet();
        test_begin("capsules_after_core_reset");
        set_readies(50, 0);
        run_case("capsules");
        set_readies(100, 0);
        test_end();
      end
      "reset_div": begin
        test_div2_reset();
        core_reset_quiet();
        test_div4_reset();
        core_reset_quiet();
        test_axil_abandoned_write();
      end
      "div_sync": test_div_sync();
      "models": begin
        names = {"invalidated_tag_reuse", "capsule_header_digest", "error_event_order", "event_after_data",
                 "tag_owner", "progress_at_header", "failed_pdu_write", "term_req_events", "icreq_events",
                 "fatal_error_drop", "event_queue_full", "event_line_release", "event_room_liveness",
                 "writeback_bypass", "drain_writeback", "late_write_slot", "residue_forward", "crc_forward",
                 "tag_lookup_spacing", "tag_access_fence", "fatal_error_silence", "held_beat_writeback",
                 "pointer_forward", "tag_hold_release", "writeback_room", "open_context_flush",
                 "eviction_parse_result", "save_bypass", "save_to_buffer", "save_after_switch", "residue_skip",
                 "residue_read_buffer", "late_target_load"};
        test_cases(names, 100, 0);
      end
      default: begin
        test_begin(test_name == "" ? "no test" : test_name);
        fail($sformatf("no test named '%s'", test_name));
        test_end();
      end
    endcase
    finish_run();
  end

  task automatic finish_run();
    cycles(20);
    if (tests_failed == 0 && failures == 0) begin
      $display("%0d tests passed", tests_run);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d tests failed, %0d checks in all", tests_failed, tests_run, failures);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    int limit;
    limit = 100000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(real'(limit) * period_ns);
    $display("BENCH FAIL watchdog: test %s still running after %0d core cycles", current_test, limit);
    $finish;
  end

endmodule
