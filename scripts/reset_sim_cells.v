// Reset synchronizer flop and SRAM of the netlist reset simulation, with a delay on their outputs.
`timescale 1ns/1ps

// The clock tree has no delay in this simulation, so a sink behind more tree levels would sample
// the new output of a sink behind fewer. The 50 ps hold every output until all sinks have sampled,
// as scan_shift_sdfh does for the scan flops.
module reset_sim_dffasr (
  output wire QN,
  input  wire D,
  input  wire CLK,
  input  wire SETN,
  input  wire RESETN
);

  wire kit_qn;

  DFFASRHQNx1_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .CLK(CLK), .SETN(SETN), .RESETN(RESETN));

  assign #0.05 QN = kit_qn;

endmodule

module reset_sim_ram #(parameter int WORDS = 256, parameter int BITS = 128) (
  output wire [BITS-1:0]          rd_out,
  input  wire [$clog2(WORDS)-1:0] addr_in,
  input  wire                     we_in,
  input  wire [BITS-1:0]          wd_in,
  input  wire                     clk,
  input  wire                     ce_in
);

  wire [BITS-1:0] model_out;

  generate
    if (WORDS == 64 && BITS == 256) begin : g_64x256
      fakeram7_64x256 u_ram (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                             .clk(clk), .ce_in(ce_in));
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      fakeram_256x64 u_ram (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                            .clk(clk), .ce_in(ce_in));
    end else begin : g_256x128
      fakeram_256x128 u_ram (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                             .clk(clk), .ce_in(ce_in));
    end
  endgenerate

  assign #0.05 rd_out = model_out;

endmodule
