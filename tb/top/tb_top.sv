// Top-level testbench

`timescale 1ns/1ps

module tb_top;

  localparam logic [31:0] FILL = 32'hF000_0000;

  localparam int RUN_CTRL       = 16'h1000;
  localparam int RUN_STATUS     = 16'h1001;
  localparam int PIX_CTRL       = 16'h1002;
  localparam int RX_PHASE_A     = 16'h1004;
  localparam int RX_DELAY       = 16'h1006;
  localparam int RX_CORE_STATUS = 16'h1007;
  localparam int PIXEL_NUMBER   = 16'h100A;
  localparam int TS_PRESET_LO   = 16'h100C;
  localparam int LIST_DROPPED   = 16'h1011;
  localparam int READ_REQ       = 16'h1018;
  localparam int RUN_SPEC_CLEAR = 16'h1019;

  localparam int STATUS_USB_RESYNC       = 1;
  localparam int STATUS_UPSTREAM_DISCARD = 2;
  localparam int STATUS_TRUNCATED        = 3;
  localparam int STATUS_COMMAND_DISCARD  = 4;
  localparam int STATUS_CORE_READY       = 5;

  localparam int ERROR_OK         = 0;
  localparam int ERROR_RESET      = 1;
  localparam int ERROR_CLOCK_LOST = 2;
  localparam int ERROR_TIMEOUT    = 3;
  localparam int ERROR_BUSY       = 4;

  // Results

  int passes = 0;
  int fails  = 0;
  string missed [$];

  function automatic void check(input bit ok, input string what, input string detail = "");
    if (ok) begin
      passes++;
      $display("pass: %s", what);
    end else begin
      fails++;
      missed.push_back(what);
      if (detail != "")
        $display("FAIL: %s (%s) at %t", what, detail, $time);
      else
        $display("FAIL: %s at %t", what, $time);
    end
  endfunction

  function automatic void finish();
    $display("");
    foreach (missed[index])
      $display("missed: %s", missed[index]);
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  endfunction

  // Settings

  string   case_root;
  string   scenarios;
  int      timeout_us;
  int      seed;
  int      usb_half_high_ps;
  int      usb_half_low_ps;
  int      osc_half_high_ps;
  int      osc_half_low_ps;
  int      ref_half_ps;

  initial begin
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "build/tb_top/cases";
    if (!$value$plusargs("scenarios=%s", scenarios))
      scenarios = "a,d,e,b,c";
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 20000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Bridge clock 100 MHz + 100 ppm, oscillator 25 MHz - 25 ppm,
    // sample reference 65 MHz - 26 ppm. The PLL models relock on a period
    // change, so each clock keeps one period and only the phases drift.
    if (!$value$plusargs("usb_half_high_ps=%d", usb_half_high_ps))
      usb_half_high_ps = 5000;
    if (!$value$plusargs("usb_half_low_ps=%d", usb_half_low_ps))
      usb_half_low_ps = 4999;
    if (!$value$plusargs("osc_half_high_ps=%d", osc_half_high_ps))
      osc_half_high_ps = 20001;
    if (!$value$plusargs("osc_half_low_ps=%d", osc_half_low_ps))
      osc_half_low_ps = 20000;
    if (!$value$plusargs("ref_half_ps=%d", ref_half_ps))
      ref_half_ps = 7692;
    void'($urandom(seed));
    $timeformat(-6, 3, " us", 12);
  end

  // Clocks

  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic osc_25m = 1'b0;

  initial begin
    #3.1;
    forever begin
      #(ref_half_ps / 1000.0) ref_clk = 1'b1;
      #(ref_half_ps / 1000.0) ref_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(usb_half_low_ps / 1000.0) usb_clk = 1'b1;
      #(usb_half_high_ps / 1000.0) usb_clk = 1'b0;
    end
  end

  initial begin
    #11.3;
    forever begin
      #(osc_half_low_ps / 1000.0) osc_25m = 1'b1;
      #(osc_half_high_ps / 1000.0) osc_25m = 1'b0;
    end
  end

  longint ref_edges = 0;

  always @(posedge ref_clk)
    ref_edges <= ref_edges + 1;

  // Serial ADCs

  logic [3:0][13:0]   sample_a = '0;
  logic [3:0][13:0]   sample_b = '0;
  logic signed [31:0] phase_a_ps = 2100;
  logic signed [31:0] phase_b_ps = 3300;
  logic signed [31:0] drift_a = 4;
  logic signed [31:0] drift_b = -3;
  logic               dco_stop_a = 1'b0;
  logic               dco_stop_b = 1'b0;

  logic       adc_a_dco, adc_a_fco, adc_b_dco, adc_b_fco;
  logic [7:0] adc_a_lane, adc_b_lane;

  adc_serial_model adc_a (
    .clk_ref           (ref_clk),
    .sample            (sample_a),
    .phase_ps          (phase_a_ps),
    .drift_fs_per_frame(drift_a),
    .dco_stop          (dco_stop_a),
    .dco               (adc_a_dco),
    .fco               (adc_a_fco),
    .lane              (adc_a_lane),
    .frame_count       (),
    .frame_sample      ()
  );

  adc_serial_model adc_b (
    .clk_ref           (ref_clk),
    .sample            (sample_b),
    .phase_ps          (phase_b_ps),
    .drift_fs_per_frame(drift_b),
    .dco_stop          (dco_stop_b),
    .dco               (adc_b_dco),
    .fco               (adc_b_fco),
    .lane              (adc_b_lane),
    .frame_count       (),
    .frame_sample      ()
  );

  // Device under test

  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_txe_n = 1'b1;
  logic        usb_rxf_n = 1'b1;
  logic        usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;
  wire         usb_wakeup_n;
  logic [1:0]  usb_gpio;
  wire         adc_a_sdio, adc_b_sdio;
  logic        adc_a_sclk, adc_a_csn, adc_a_pdwn, adc_b_sclk, adc_b_csn, adc_b_pdwn;
  logic        pixel_adv_in = 1'b0;
  logic        gate_in = 1'b1;
  logic        trig_in = 1'b0;
  logic        sync_in = 1'b0;
  logic [7:0]  inhibit = '0;
  logic        trig_out, pixel_adv_out;
  logic [3:0]  led;

  pullup (usb_wakeup_n);
  pullup (adc_a_sdio);
  pullup (adc_b_sdio);

  ballast_top dut (
    .ref_clk_p    (ref_clk),
    .adc_a_dco_p  (adc_a_dco),
    .adc_a_fco_p  (adc_a_fco),
    .adc_a_data_p (adc_a_lane),
    .adc_b_dco_p  (adc_b_dco),
    .adc_b_fco_p  (adc_b_fco),
    .adc_b_data_p (adc_b_lane),
    .adc_a_sclk   (adc_a_sclk),
    .adc_a_csn    (adc_a_csn),
    .adc_a_pdwn   (adc_a_pdwn),
    .adc_a_sdio   (adc_a_sdio),
    .adc_b_sclk   (adc_b_sclk),
    .adc_b_csn    (adc_b_csn),
    .adc_b_pdwn   (adc_b_pdwn),
    .adc_b_sdio   (adc_b_sdio),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_reset_n  (usb_reset_n),
    .usb_wakeup_n (usb_wakeup_n),
    .usb_gpio     (usb_gpio),
    .osc_25m      (osc_25m),
    .pixel_adv_in (pixel_adv_in),
    .gate_in      (gate_in),
    .trig_in      (trig_in),
    .sync_in      (sync_in),
    .trig_out     (trig_out),
    .pixel_adv_out(pixel_adv_out),
    .led          (led),
    .inhibit      (inhibit)
  );

  // Run indication seen at the pins, sampled between reference edges
  wire run_pin = led[0];

  `include "tb_top_host.svh"
  `include "tb_top_files.svh"
  `include "tb_top_runs.svh"
  `include "tb_top_scenarios.svh"
  `include "tb_top_setup.svh"
`ifndef TB_TOP_NETLIST
  // The extra scenarios reach into the RTL hierarchy, which a netlist lacks
  `include "tb_top_extra.svh"
  `include "tb_top_resets.svh"
  `include "tb_top_trace.svh"
  `include "tb_top_counters.svh"
  `include "tb_top_sca.svh"
`endif

  // Watchdog
  initial begin
    #(real'(timeout_us) * 1000.0);
    check(1'b0, "simulation finished within its time limit", $sformatf("%0d us", timeout_us));
    finish();
  end

endmodule
