// ECP5 edge clock divider model

`timescale 1ns/1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  // Half cycles of CLKI per divided cycle, high for the first HIGH of them
  localparam int HALVES = DIV == "3.5" ? 7 : DIV == "2.0" ? 4 : DIV == "4.0" ? 8 : 10;
  localparam int HIGH   = (HALVES + 1) / 2;

  // The divided clock leaves 0.1 ns after the edge clock, which orders the
  // gearbox update after the edge clock sample in the same time step.
  localparam realtime OUTPUT_DELAY = 0.1;

  logic [1:0] release_sync = 2'b00;
  logic       divided      = 1'b0;
  int         half         = 0;
  int         stretch      = 0;

  initial begin
    if (DIV != "2.0" && DIV != "3.5" && DIV != "4.0" && DIV != "5.0")
      $fatal(1, "CLKDIVF: unsupported DIV %s", DIV);
  end

  // Release the divider two edge clock cycles after RST falls
  always @(posedge CLKI or posedge RST) begin
    if (RST)
      release_sync <= 2'b00;
    else
      release_sync <= {release_sync[0], 1'b1};
  end

  // Count edge clock half cycles. ALIGNWD seen at a divided rising edge
  // stretches the low phase of that cycle by one edge clock cycle.
  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST || !release_sync[1]) begin
      divided = 1'b0;
      half    = 0;
      stretch = 0;
    end else if (half == 0 && stretch == 0) begin
      if (ALIGNWD)
        stretch = 2;
      divided = 1'b1;
      half    = 1;
    end else if (half < HALVES) begin
      if (half == HIGH)
        divided = 1'b0;
      half = half + 1;
      if (half == HALVES && stretch == 0)
        half = 0;
    end else begin
      stretch = stretch - 1;
      if (stretch == 0)
        half = 0;
    end
  end

  assign #(OUTPUT_DELAY) CDIVX = divided;

endmodule
