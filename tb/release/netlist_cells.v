// Yosys ECP5 cell models for the netlist

// cells_sim.v declares DP16KD as a black box, so its logic, carry and flop
// cells are included here on their own and tb/models/DP16KD.sv stands in.
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// Tristate buffer that synthesis leaves on the bridge and ADC setup data pins
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
