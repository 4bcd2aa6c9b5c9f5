// Plain rising-edge flop of the reset simulation netlist.
module reset_sim_flop (
  input  logic C,
  input  logic D,
  output logic Q
);

  always @(posedge C)
    Q <= D;

endmodule
