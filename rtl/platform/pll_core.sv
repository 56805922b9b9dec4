// Core clock PLL

module pll_core (
  input  logic ref_clk,
  output logic clk_core,
  output logic clk_core_90,
  output logic clk_core_180,
  output logic locked
);

  logic clk_core_90_local;
  logic clk_core_180_local;

  // Set the loop filter explicitly because nextpnr writes zero for any
  // analog attribute left out. The values are those ecppll writes.
  (* FREQUENCY_PIN_CLKI = "65" *)
  (* FREQUENCY_PIN_CLKOP = "65" *)
  (* FREQUENCY_PIN_CLKOS = "65" *)
  (* FREQUENCY_PIN_CLKOS2 = "65" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (1),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (8),
    .CLKOP_CPHASE   (7),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (8),
    .CLKOS_CPHASE   (11),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (8),
    .CLKOS2_CPHASE  (9),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .PLLRST_ENA     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED"),
    .INTFB_WAKE     ("DISABLED")
  ) pll (
    .CLKI        (ref_clk),
    .CLKFB       (clk_core),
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
    .CLKOP       (clk_core),
    .CLKOS       (clk_core_180_local),
    .CLKOS2      (clk_core_90_local),
    .CLKOS3      (),
    .LOCK        (locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // Buffer core_90 and core_180 onto primary clocks explicitly, since
  // nextpnr only promotes nets with a wide fanout and the phase detector
  // has a few flops on each
  DCCA core_90_buffer (
    .CLKI(clk_core_90_local),
    .CE  (1'b1),
    .CLKO(clk_core_90)
  );

  DCCA core_180_buffer (
    .CLKI(clk_core_180_local),
    .CE  (1'b1),
    .CLKO(clk_core_180)
  );

endmodule
