// Control clock PLL

module pll_ctrl (
  input  logic osc_clk,
  output logic clk_ctrl,
  output logic locked
);

  // Set the loop filter explicitly because nextpnr writes zero for any
  // analog attribute left out. The values are those ecppll writes.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (2),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (12),
    .CLKOP_CPHASE   (11),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("DISABLED"),
    .CLKOS2_ENABLE  ("DISABLED"),
    .CLKOS3_ENABLE  ("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .PLLRST_ENA     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED"),
    .INTFB_WAKE     ("DISABLED")
  ) pll (
    .CLKI        (osc_clk),
    .CLKFB       (clk_ctrl),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_ctrl),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

endmodule
