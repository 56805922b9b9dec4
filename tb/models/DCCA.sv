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

  assign CLKO = CLKI && enable;

endmodule
