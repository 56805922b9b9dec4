// ECP5 edge clock gate model

`timescale 1ns/1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic enable = 1'b0;

  // Change the gate only while the clock is low, so no runt pulse leaves
  always @(negedge ECLKI)
    enable <= !STOP;

  assign ECLKO = ECLKI && enable;

endmodule
