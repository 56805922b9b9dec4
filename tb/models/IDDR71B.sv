// ECP5 seven-to-one input gearbox model

`timescale 1ns/1ps

module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q6,
  output logic Q5,
  output logic Q4,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [6:0] shift;
  logic [6:0] update;
  logic [6:0] word;

  // Shift in a bit on both edge clock edges, the latest into bit 6
  always @(posedge ECLK or negedge ECLK)
    shift <= {D, shift[6:1]};

  // Take the word at each divided rising edge and present it one cycle later.
  // The 7:1 receive of the ECP5 and ECP5-5G High-Speed I/O Interface
  // technical note (BW_ALIGN) drives ALIGNWD of the gearbox and the divider
  // together. Here the word boundary follows SCLK alone, so the CLKDIVF pulse
  // does the slip and this ALIGNWD has no effect of its own.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      update <= '0;
      word   <= '0;
    end else begin
      update <= shift;
      word   <= update;
    end
  end

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = word;

endmodule
