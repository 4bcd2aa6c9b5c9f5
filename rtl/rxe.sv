// Vivianite-RXE, the NVMe/TCP receive engine.
module rxe #(
  parameter int PARSE_SLICES = 1
) (
  // CHIP
  input  logic          core_clk,
  input  logic          scan_clk,
  input  logic          div_sync,

  // TEST AND RESET
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          core_rst_n,
  input  logic          div2_rst_n,
  input  logic          div4_rst_n,

  // TOE INPUT
  input  logic          toe_valid,
  output logic          toe_ready,
  input  logic [7:0]    toe_conn,
  input  logic [5:0]    toe_bytes,
  input  logic [255:0]  toe_data,

  // DMA HOST WRITE
  output logic          dma_valid,
  input  logic          dma_ready,
  output logic [63:0]   dma_addr,
  output logic [127:0]  dma_be,
  output logic [1023:0] dma_data,

  // AXI4-LITE
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [15:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [15:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // CAPSULES
  output logic          cap_valid,
  input  logic          cap_ready,
  output logic [63:0]   cap_data,
  output logic          cap_last,
  output logic [7:0]    cap_conn,

  // EVENTS
  output logic          evt_valid,
  input  logic          evt_ready,
  output logic [63:0]   evt_data,

  // PHASES
  output logic          phase_div2,
  output logic          phase_div4
);

  // CLOCKS AND RESETS
  logic clk;
  logic div2_clk;
  logic div4_clk;
  logic rst;
  logic div2_rst;
  logic div4_rst;
  logic rst_all;
  logic div4_edge_next;
  logic div4_edge_soon;

  rxe_clocks u_clocks (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .div_sync       (div_sync),
    .core_rst_n     (core_rst_n),
    .div2_rst_n     (div2_rst_n),
    .div4_rst_n     (div4_rst_n),
    .clk            (clk),
    .div2_clk       (div2_clk),
    .div4_clk       (div4_clk),
    .rst            (rst),
    .div2_rst       (div2_rst),
    .div4_rst       (div4_rst),
    .rst_all        (rst_all),
    .phase_div2     (phase_div2),
    .phase_div4     (phase_div4),
    .div4_edge_next (div4_edge_next),
    .div4_edge_soon (div4_edge_soon)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // PIPELINE
  logic [1:0]        chunk_valid;
  logic [1:0][3:0]   chunk_banks;
  logic [3:0][3:0]   chunk_first_groups;
  logic [58:0]       chunk_addr;
  logic [56:0]       chunk_next_host;
  logic [1:0][4:0]   chunk_first;
  logic [1:0][4:0]   chunk_last;
  logic [1:0][255:0] chunk_data;
  logic [7:0]        chunk_conn;
  logic              chunk_close;
  logic              chunk_line_end;
  logic              chunk_update;
  logic [58:0]       chunk_addr_update;
  logic [7:0]        chunk_conn_update;
  logic [4:0]        chunk_first_update;
  logic              staging_room;
  logic [1:0]        event_push;
  logic [1:0][63:0]  event_data;
  logic              event_room;
  logic              sqe_valid;
  logic [511:0]      sqe_data;
  logic [7:0]        sqe_conn;
  logic              sqe_has_data;
  logic              sqe_ready;
  logic [63:12]      page_head;
  logic [4:0]        page_count;
  logic              capsule_room;
  logic              fw_ctx_req;
  logic              fw_ctx_write;
  logic [7:0]        fw_ctx_index;
  logic [127:0]      fw_ctx_wdata;
  logic              fw_ctx_done;
  logic [127:0]      fw_ctx_rdata;
  logic              flush_request;
  logic              flush_closing;
  logic              flush_done;
  logic              fw_tag_req;
  logic              fw_tag_write;
  logic [7:0]        fw_tag_index;
  logic [127:0]      fw_tag_wdata;
  logic              fw_tag_done;
  logic [127:0]      fw_tag_rdata;
  logic              sweep_busy;

  rxe_pipe #(
    .PARSE_SLICES (PARSE_SLICES)
  ) u_pipe (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .toe_valid    (toe_valid),
    .toe_ready    (toe_ready),
    .toe_conn     (toe_conn),
    .toe_bytes    (toe_bytes),
    .toe_data     (toe_data),
    .chunk_valid  (chunk_valid),
    .chunk_banks  (chunk_banks),
    .chunk_first_groups (chunk_first_groups),
    .chunk_addr   (chunk_addr),
    .chunk_next_host (chunk_next_host),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_data   (chunk_data),
    .chunk_conn   (chunk_conn),
    .chunk_close  (chunk_close),
    .chunk_line_end (chunk_line_end),
    .chunk_update       (chunk_update),
    .chunk_addr_update  (chunk_addr_update),
    .chunk_conn_update  (chunk_conn_update),
    .chunk_first_update (chunk_first_update),
    .staging_room (staging_room),
    .event_push   (event_push),
    .event_data   (event_data),
    .event_room   (event_room),
    .sqe_valid    (sqe_valid),
    .sqe_data     (sqe_data),
    .sqe_conn     (sqe_conn),
    .sqe_has_data (sqe_has_data),
    .sqe_ready    (sqe_ready),
    .page_head    (page_head),
    .page_count   (page_count),
    .capsule_room (capsule_room),
    .fw_ctx_req   (fw_ctx_req),
    .fw_ctx_write (fw_ctx_write),
    .fw_ctx_index (fw_ctx_index),
    .fw_ctx_wdata (fw_ctx_wdata),
    .fw_ctx_done  (fw_ctx_done),
    .fw_ctx_rdata (fw_ctx_rdata),
    .flush_request (flush_request),
    .flush_closing (flush_closing),
    .flush_done   (flush_done),
    .fw_tag_req   (fw_tag_req),
    .fw_tag_write (fw_tag_write),
    .fw_tag_index (fw_tag_index),
    .fw_tag_wdata (fw_tag_wdata),
    .fw_tag_done  (fw_tag_done),
    .fw_tag_rdata (fw_tag_rdata),
    .sweep_busy   (sweep_busy)
  );

  // STAGING AND DMA PORT
  logic [7:0] lines_closed;
  logic [7:0] lines_accepted;

  rxe_staging u_staging (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .div4_clk       (div4_clk),
    .div4_rst       (div4_rst),
    .div4_edge_next (div4_edge_next),
    .div4_edge_soon (div4_edge_soon),
    .chunk_valid    (chunk_valid),
    .chunk_banks    (chunk_banks),
    .chunk_first_groups (chunk_first_groups),
    .chunk_addr     (chunk_addr),
    .chunk_next_host (chunk_next_host),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_data     (chunk_data),
    .chunk_conn     (chunk_conn),
    .chunk_close    (chunk_close),
    .chunk_line_end (chunk_line_end),
    .chunk_update       (chunk_update),
    .chunk_addr_update  (chunk_addr_update),
    .chunk_conn_update  (chunk_conn_update),
    .chunk_first_update (chunk_first_update),
    .staging_room   (staging_room),
    .flush_request  (flush_request),
    .flush_conn     (fw_ctx_index),
    .flush_closing  (flush_closing),
    .flush_done     (flush_done),
    .lines_closed   (lines_closed),
    .lines_accepted (lines_accepted),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .dma_addr       (dma_addr),
    .dma_be         (dma_be),
    .dma_data       (dma_data)
  );

  // CAPSULES AND FREE PAGES
  logic         page_push;
  logic [63:12] page_push_addr;

  rxe_capsule u_capsule (
    .clk            (clk),
    .rst            (rst),
    .rst_all        (rst_all),
    .scan_en        (scan_en),
    .sqe_valid      (sqe_valid),
    .sqe_data       (sqe_data),
    .sqe_conn       (sqe_conn),
    .sqe_has_data   (sqe_has_data),
    .sqe_ready      (sqe_ready),
    .page_head      (page_head),
    .page_count     (page_count),
    .capsule_room   (capsule_room),
    .page_push      (page_push),
    .page_push_addr (page_push_addr),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (cap_data),
    .cap_last       (cap_last),
    .cap_conn       (cap_conn)
  );

  // EVENTS
  rxe_events u_events (
    .clk            (clk),
    .rst            (rst),
    .rst_all        (rst_all),
    .scan_en        (scan_en),
    .event_push     (event_push),
    .event_data     (event_data),
    .event_room     (event_room),
    .lines_closed   (lines_closed),
    .lines_accepted (lines_accepted),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );

  // AXI4-LITE
  rxe_axil u_axil (
    .clk            (clk),
    .rst            (rst),
    .div2_clk       (div2_clk),
    .div2_rst       (div2_rst),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .fw_ctx_req     (fw_ctx_req),
    .fw_ctx_write   (fw_ctx_write),
    .fw_ctx_index   (fw_ctx_index),
    .fw_ctx_wdata   (fw_ctx_wdata),
    .fw_ctx_done    (fw_ctx_done),
    .fw_ctx_rdata   (fw_ctx_rdata),
    .fw_tag_req     (fw_tag_req),
    .fw_tag_write   (fw_tag_write),
    .fw_tag_index   (fw_tag_index),
    .fw_tag_wdata   (fw_tag_wdata),
    .fw_tag_done    (fw_tag_done),
    .fw_tag_rdata   (fw_tag_rdata),
    .sweep_busy     (sweep_busy),
    .page_count     (page_count),
    .page_push      (page_push),
    .page_push_addr (page_push_addr)
  );

endmodule
