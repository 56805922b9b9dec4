// Port list the checker must reject

module ballast_top (
  input  logic        ref_clk_p,
  input  logic [7:0]  adc_a_data_p, adc_b_data_p,
  output logic [3:0]  led
);
endmodule
