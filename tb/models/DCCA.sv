// ECP5 primary clock buffer model

`timescale 1ns/1ps

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // Start enabled, as the buffer leaves configuration with CE high, so that a
  // net that is high at power-up (a reset) passes from the first instant
  logic enable = 1'b1;

  // Change the enable only while the clock is low
  always @(CLKI or CE)
    if (!CLKI)
      enable = CE;

  // Delay the bridge clock of the top-level testbench by an assumed clock
  // tree insertion of 2.4 ns. The usb PLL deskews clk_usb to the pin and
  // nothing deskews clk_bridge, so without the delay both would rise in one
  // time step and the capture of the bridge edge toggle would race.
  realtime insertion = 0.0;
  bit      delayed   = 1'b0;
  logic    late      = 1'b0;

  initial
    if ($sformatf("%m") == "tb_top.dut.bridge_clock_buffer") begin
      insertion = 2.4;
      delayed   = 1'b1;
    end

  always @(CLKI or enable)
    late <= #(insertion) CLKI && enable;

  assign CLKO = delayed ? late : CLKI && enable;

endmodule
