// AXI4-Lite slave, its registers and the window requests into the core.
module rxe_axil (
  input  logic          clk,
  input  logic          rst,
  input  logic          div2_clk,
  input  logic          div2_rst,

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

  output logic          fw_ctx_req,
  output logic          fw_ctx_write,
  output logic [7:0]    fw_ctx_index,
  output logic [127:0]  fw_ctx_wdata,
  input  logic          fw_ctx_done,
  input  logic [127:0]  fw_ctx_rdata,

  output logic          fw_tag_req,
  output logic          fw_tag_write,
  output logic [7:0]    fw_tag_index,
  output logic [127:0]  fw_tag_wdata,
  input  logic          fw_tag_done,
  input  logic [127:0]  fw_tag_rdata,

  input  logic          sweep_busy,
  input  logic [4:0]    page_count,
  output logic          page_push,
  output logic [63:12]  page_push_addr
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // PIN REGISTERS
  logic        aw_seen;
  logic [15:2] aw_address;
  logic        w_seen;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_seen;
  logic [15:2] ar_address;

  always_ff @(posedge div2_clk) begin
    aw_seen <= axil_awvalid;
    aw_address <= axil_awaddr[15:2];
    w_seen <= axil_wvalid;
    w_data <= axil_wdata;
    w_strobe <= axil_wstrb;
    ar_seen <= axil_arvalid;
    ar_address <= axil_araddr[15:2];
  end

  // DECODE
  // The readies rise for one cycle only after the valids were seen at the
  // pins. The step after the handshake edge acts on the pin registers that
  // captured that edge, and only if the valids were still high there: a
  // master reset with the domain drops them, and no transfer takes place.
  typedef enum logic [2:0] {
    IDLE,
    OFFER_WRITE,
    OFFER_READ,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } step_t;

  step_t       step;
  logic [15:2] address;
  logic        is_register;
  logic        is_window;
  logic [1:0]  word;
  logic        write_taken;
  logic        read_taken;
  logic        request_start;

  assign address = (step == TAKE_WRITE) ? aw_address : ar_address;
  assign is_register = address[15:4] == 12'd0;
  assign is_window = address[15:12] == 4'd1 || address[15:12] == 4'd2;
  assign word = address[3:2];
  assign write_taken = step == TAKE_WRITE && aw_seen && w_seen;
  assign read_taken = step == TAKE_READ && ar_seen;
  assign request_start = (write_taken && word == 2'd3 && (is_register || is_window))
                         || (read_taken && word == 2'd0 && is_window);

  // STROBES
  function automatic logic [31:0] merge_strobe(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      merge_strobe[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
  endfunction

  // PAGE_LO MERGE
  function automatic logic [31:12] merge_page_low(input logic [31:12] old, input logic [31:12] data,
                                                  input logic [3:1] strobe);
    merge_page_low[15:12] = strobe[1] ? data[15:12] : old[15:12];
    merge_page_low[23:16] = strobe[2] ? data[23:16] : old[23:16];
    merge_page_low[31:24] = strobe[3] ? data[31:24] : old[31:24];
  endfunction

  // REGISTERS
  logic [3:0][31:0] holding;
  logic [31:12]     page_low;
  logic [31:0]      page_high;

  always_ff @(posedge div2_clk) begin
    if (div2_rst) begin
      holding <= '0;
      page_low <= 20'd0;
      page_high <= 32'd0;
    end else if (write_taken) begin
      if (is_window)
        holding[word] <= merge_strobe(holding[word], w_data, w_strobe);
      if (is_register && word == 2'd2)
        page_low <= merge_page_low(page_low, w_data[31:12], w_strobe[3:1]);
      if (is_register && word == 2'd3)
        page_high <= merge_strobe(page_high, w_data, w_strobe);
    end
  end

  // CORE REQUEST
  // A request is open while its sequence bit differs from the last one the
  // core completed. Each new request takes the other value, which keeps a
  // completion that lands after a div2 reset from answering a new request.
  logic             request_valid;
  logic             request_sequence;
  logic             request_write;
  logic             request_tag;
  logic             request_push;
  logic [7:0]       request_index;
  logic             done_sequence;
  logic [1:0]       push_resp;
  logic [3:0][31:0] snapshot;

  always_ff @(posedge div2_clk) begin
    if (request_start) begin
      request_sequence <= !done_sequence;
      request_write <= write_taken;
      request_tag <= address[13];
      request_push <= is_register;
      request_index <= address[11:4];
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [1:0]  read_resp;

  always_comb begin
    read_value = 32'd0;
    read_resp = OKAY;
    if (is_register && word == 2'd0)
      read_value = ID_VALUE;
    else if (is_register && word == 2'd1)
      read_value = {19'd0, page_count, 7'd0, sweep_busy};
    else if (is_window)
      read_value = snapshot[word];
    else if (!is_register)
      read_resp = DECERR;
  end

  // TRANSACTION STEPS
  always_ff @(posedge div2_clk) begin
    if (div2_rst) begin
      step <= IDLE;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (aw_seen && w_seen) begin
            step <= OFFER_WRITE;
            axil_awready <= 1'b1;
            axil_wready <= 1'b1;
          end else if (ar_seen) begin
            step <= OFFER_READ;
            axil_arready <= 1'b1;
          end
        end
        OFFER_WRITE: begin
          step <= TAKE_WRITE;
          axil_awready <= 1'b0;
          axil_wready <= 1'b0;
        end
        OFFER_READ: begin
          step <= TAKE_READ;
          axil_arready <= 1'b0;
        end
        TAKE_WRITE: begin
          if (!write_taken) begin
            step <= IDLE;
          end else if (request_start) begin
            step <= WAIT_CORE;
            request_valid <= 1'b1;
          end else begin
            step <= RESPOND;
            axil_bvalid <= 1'b1;
          end
        end
        TAKE_READ: begin
          if (!read_taken) begin
            step <= IDLE;
          end else if (request_start) begin
            step <= WAIT_CORE;
            request_valid <= 1'b1;
          end else begin
            step <= RESPOND;
            axil_rvalid <= 1'b1;
          end
        end
        WAIT_CORE: begin
          if (request_sequence == done_sequence) begin
            step <= RESPOND;
            request_valid <= 1'b0;
            axil_bvalid <= request_write;
            axil_rvalid <= !request_write;
          end
        end
        default: begin
          if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready))
            step <= IDLE;
          axil_bvalid <= axil_bvalid && !axil_bready;
          axil_rvalid <= axil_rvalid && !axil_rready;
        end
      endcase
    end
  end

  // RESPONSE DATA
  always_ff @(posedge div2_clk) begin
    if (write_taken)
      axil_bresp <= (is_register || is_window) ? OKAY : DECERR;
    if (step == WAIT_CORE)
      axil_bresp <= request_push ? push_resp : OKAY;
    if (read_taken) begin
      axil_rdata <= read_value;
      axil_rresp <= read_resp;
    end
    if (step == WAIT_CORE) begin
      axil_rdata <= snapshot[0];
      axil_rresp <= OKAY;
    end
  end

  // CORE SIDE
  // The request fields and the holding register are div2 flops that stay
  // still while a request is open. The window request, its index and its
  // direction are copied into core flops before they reach the pipeline,
  // because they steer the context slots and the SRAM ports. The copy drops
  // at the edge that completes the request, and one core cycle after a div2
  // reset withdraws it; a commit issued in that cycle lands whole from the
  // holding register, which the reset clears only at the next div2 edge.
  logic       pending;
  logic       push_now;
  logic       window_done;
  logic       context_live;
  logic       tag_live;
  logic       live_write;
  logic [7:0] live_index;

  assign pending = request_valid && request_sequence != done_sequence && !div2_rst;
  assign push_now = pending && request_push;
  assign window_done = fw_ctx_done || fw_tag_done;

  always_ff @(posedge clk) begin
    context_live <= pending && !request_push && !request_tag && !window_done;
    tag_live <= pending && !request_push && request_tag && !window_done;
    live_write <= request_write;
    live_index <= request_index;
  end

  assign fw_ctx_req = context_live;
  assign fw_ctx_write = live_write;
  assign fw_ctx_index = live_index;
  assign fw_ctx_wdata = holding;
  assign fw_tag_req = tag_live;
  assign fw_tag_write = live_write;
  assign fw_tag_index = live_index;
  assign fw_tag_wdata = holding;
  assign page_push_addr = {page_high, page_low};

  // COMPLETION
  always_ff @(posedge clk) begin
    if (div2_rst)
      done_sequence <= 1'b0;
    else if (window_done || push_now)
      done_sequence <= request_sequence;
  end

  // PAGE PUSH
  // A push while the core is in reset is refused, because the free-page
  // queue is held empty then.
  always_ff @(posedge clk) begin
    if (rst)
      page_push <= 1'b0;
    else
      page_push <= push_now && page_count != 5'd16;
  end

  always_ff @(posedge clk) begin
    if (push_now)
      push_resp <= (rst || page_count == 5'd16) ? SLVERR : OKAY;
  end

  // SNAPSHOT
  // Only a div2 reset clears it, as it belongs to the div2 side.
  always_ff @(posedge clk) begin
    if (div2_rst)
      snapshot <= '0;
    else if (fw_ctx_done && !request_write)
      snapshot <= fw_ctx_rdata;
    else if (fw_tag_done && !request_write)
      snapshot <= fw_tag_rdata;
  end

endmodule
