// Seven-to-one ADC receiver

module adc_phy (
  input  logic       dco,
  input  logic       fco,
  input  logic [7:0] lane,
  input  logic       eclk_stop,
  input  logic       divider_reset,
  input  logic       align_word,
  output logic       clk_rx,
  output logic [6:0] fco_word,
  output logic [7:0][6:0] lane_word
);

  logic clk_edge;

  // Gate and divide the bit clock
  ECLKSYNCB edge_sync (
    .ECLKI(dco),
    .STOP (eclk_stop),
    .ECLKO(clk_edge)
  );

  CLKDIVF #(
    .DIV("3.5"),
    .GSR("DISABLED")
  ) divider (
    .CLKI   (clk_edge),
    .RST    (divider_reset),
    .ALIGNWD(align_word),
    .CDIVX  (clk_rx)
  );

  // Deserialize the frame clock
  IDDR71B #(
    .GSR("DISABLED")
  ) fco_gearbox (
    .D      (fco),
    .SCLK   (clk_rx),
    .ECLK   (clk_edge),
    .RST    (divider_reset),
    .ALIGNWD(align_word),
    .Q6     (fco_word[6]),
    .Q5     (fco_word[5]),
    .Q4     (fco_word[4]),
    .Q3     (fco_word[3]),
    .Q2     (fco_word[2]),
    .Q1     (fco_word[1]),
    .Q0     (fco_word[0])
  );

  // Deserialize the data lanes
  for (genvar i = 0; i < 8; i++) begin : gearbox
    IDDR71B #(
      .GSR("DISABLED")
    ) lane_gearbox (
      .D      (lane[i]),
      .SCLK   (clk_rx),
      .ECLK   (clk_edge),
      .RST    (divider_reset),
      .ALIGNWD(align_word),
      .Q6     (lane_word[i][6]),
      .Q5     (lane_word[i][5]),
      .Q4     (lane_word[i][4]),
      .Q3     (lane_word[i][3]),
      .Q2     (lane_word[i][2]),
      .Q1     (lane_word[i][1]),
      .Q0     (lane_word[i][0])
    );
  end

endmodule
