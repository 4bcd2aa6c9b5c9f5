// Scan flop of the shift simulation: the kit's SDFH model with a delay on QN.
`timescale 1ns/10ps

// The clock tree has no delay in this simulation, so a flop behind more tree levels samples its
// predecessor's new QN at the same edge and the chain shifts short. The 50 ps on QN holds every
// QN until all flops have sampled.
module scan_shift_sdfh #(parameter int DRIVE = 1) (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire kit_qn;

  generate
    case (DRIVE)
      1: SDFHx1_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
      2: SDFHx2_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
      3: SDFHx3_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
      default: SDFHx4_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    endcase
  endgenerate

  assign #0.05 QN = kit_qn;

endmodule
