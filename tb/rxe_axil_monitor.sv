// AXI4-Lite protocol monitor and handshake counter for the slave port.
module rxe_axil_monitor (
  input  logic        core_clk,
  input  logic        div2_edge,      // this core edge is a div2_clk rising edge
  input  logic        div2_prev,      // the previous core edge was one
  input  logic        phase_known,
  input  logic        in_reset,       // div2 reset pin asserted
  input  logic        exempt,         // reset pin asserted or just released
  input  logic        axil_awvalid,
  input  logic        axil_awready,
  input  logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  output int          aw_count,
  output int          w_count,
  output int          b_count,
  output int          ar_count,
  output int          r_count,
  output logic [1:0]  last_bresp,
  output logic [31:0] last_rdata,
  output logic [1:0]  last_rresp
);

  import rxe_tb_pkg::*;

  int   address_waiting = 0;   // AW accepted, W not yet
  int   data_waiting = 0;      // W accepted, AW not yet
  int   writes_open = 0;       // both accepted, B not yet
  int   reads_open = 0;        // AR accepted, R not yet
  logic b_held = 1'b0;
  logic r_held = 1'b0;
  logic [1:0]  b_held_resp = '0;
  logic [33:0] r_held_word = '0;
  logic [40:0] outputs_prev = '0;
  logic        outputs_seen = 1'b0;

  initial begin
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bresp = '0;
    last_rdata = '0;
    last_rresp = '0;
  end

  always @(posedge core_clk) begin
    logic [40:0] outputs_now;

    // SLAVE OUTPUTS MOVE ONLY ON DIV2 EDGES
    outputs_now = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_bresp,
                   axil_rvalid, axil_rdata, axil_rresp};
    if (outputs_seen && phase_known && !div2_prev && outputs_now != outputs_prev)
      fail("an AXI4-Lite output changed at a core edge that is not a div2_clk edge");
    outputs_prev = outputs_now;
    outputs_seen = 1'b1;

    // TRANSACTIONS IN A DIV2 RESET ARE ABANDONED
    if (in_reset) begin
      address_waiting = 0;
      data_waiting = 0;
      writes_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end

    if (div2_edge && !in_reset) begin
      if (b_held && !exempt && (!axil_bvalid || axil_bresp != b_held_resp))
        fail("axil_bvalid or axil_bresp changed before axil_bready");
      if (r_held && !exempt && (!axil_rvalid || {axil_rdata, axil_rresp} != r_held_word))
        fail("axil_rvalid, axil_rdata or axil_rresp changed before axil_rready");

      if (axil_bvalid && writes_open == 0)
        fail("B response with no write outstanding");
      if (axil_rvalid && reads_open == 0)
        fail("R response with no read outstanding");

      // HANDSHAKES
      if (axil_bvalid && axil_bready) begin
        b_count++;
        last_bresp = axil_bresp;
        if (writes_open > 0)
          writes_open--;
      end
      if (axil_rvalid && axil_rready) begin
        r_count++;
        last_rdata = axil_rdata;
        last_rresp = axil_rresp;
        if (reads_open > 0)
          reads_open--;
      end
      if (axil_awvalid && axil_awready) begin
        aw_count++;
        if (data_waiting > 0) begin
          data_waiting--;
          writes_open++;
        end else begin
          address_waiting++;
        end
      end
      if (axil_wvalid && axil_wready) begin
        w_count++;
        if (address_waiting > 0) begin
          address_waiting--;
          writes_open++;
        end else begin
          data_waiting++;
        end
      end
      if (axil_arvalid && axil_arready) begin
        ar_count++;
        reads_open++;
      end

      b_held = axil_bvalid && !axil_bready;
      b_held_resp = axil_bresp;
      r_held = axil_rvalid && !axil_rready;
      r_held_word = {axil_rdata, axil_rresp};
    end
  end

endmodule
