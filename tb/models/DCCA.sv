// ECP5 primary clock buffer model

`timescale 1ns/1ps

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b0;

  // Change the enable only while the clock is low
  always @(CLKI or CE)
    if (!CLKI)
      enable = CE;

  assign CLKO = CLKI && enable;

endmodule
