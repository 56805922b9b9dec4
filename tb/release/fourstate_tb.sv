// Four-state power-up run

`timescale 1ns/1ps

module fourstate_tb;

  localparam logic [31:0] FILL = 32'hF000_0000;

  localparam int RUN_CTRL = 16'h1000;

  localparam int STATUS_USB_RESYNC = 1;
  localparam int STATUS_CORE_READY = 5;

  localparam int ERROR_OK = 0;

  // Results

  int passes = 0;
  int fails  = 0;

  function automatic void check(input bit ok, input string what, input string detail = "");
    if (ok) begin
      passes++;
      $display("pass: %s", what);
    end else begin
      fails++;
      if (detail != "")
        $display("FAIL: %s (%s) at %t", what, detail, $time);
      else
        $display("FAIL: %s at %t", what, $time);
    end
  endfunction

  // Settings

  int limit_us;
  int run_cycles;

  initial begin
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 400;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
    $timeformat(-6, 3, " us", 12);
  end

  // Clocks, each at its nominal period with its own start phase

  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic osc_25m = 1'b0;

  initial begin
    #3.1;
    forever #7.692 ref_clk = !ref_clk;
  end

  initial begin
    #1.7;
    forever #5.0 usb_clk = !usb_clk;
  end

  initial begin
    #11.3;
    forever #20.0 osc_25m = !osc_25m;
  end

  // Serial ADCs with one fixed sample per channel, so every frame carries the same words

  logic [3:0][13:0] sample_a = {14'h1A03, 14'h1A02, 14'h1A01, 14'h1A00};
  logic [3:0][13:0] sample_b = {14'h2B07, 14'h2B06, 14'h2B05, 14'h2B04};

  logic       adc_a_dco, adc_a_fco, adc_b_dco, adc_b_fco;
  logic [7:0] adc_a_lane, adc_b_lane;

  adc_serial_model adc_a (
    .clk_ref           (ref_clk),
    .sample            (sample_a),
    .phase_ps          (32'sd2100),
    .drift_fs_per_frame(32'sd0),
    .dco_stop          (1'b0),
    .dco               (adc_a_dco),
    .fco               (adc_a_fco),
    .lane              (adc_a_lane),
    .frame_count       (),
    .frame_sample      ()
  );

  adc_serial_model adc_b (
    .clk_ref           (ref_clk),
    .sample            (sample_b),
    .phase_ps          (32'sd3300),
    .drift_fs_per_frame(32'sd0),
    .dco_stop          (1'b0),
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
    .pixel_adv_in (1'b0),
    .gate_in      (1'b1),
    .trig_in      (1'b0),
    .sync_in      (1'b0),
    .trig_out     (trig_out),
    .pixel_adv_out(pixel_adv_out),
    .led          (led),
    .inhibit      (8'h00)
  );

  `include "fourstate_host.svh"
  `include "fourstate_monitor.svh"

  // Power-up, register accesses and a run start
  initial begin
    logic [31:0] value;
    longint      deadline;

    $display("fourstate: waiting for the fill run and USB_RESYNC");
    deadline = usb_edges + 30000;
    while (status_count(STATUS_USB_RESYNC) == 0 && usb_edges < deadline)
      @(posedge usb_clk);
    check(status_count(STATUS_USB_RESYNC) == 1, "USB_RESYNC after the power-up fill run");

    deadline = usb_edges + 10000;
    while (status_count(STATUS_CORE_READY) == 0 && usb_edges < deadline)
      @(posedge usb_clk);
    check(status_count(STATUS_CORE_READY) == 1, "one CORE_READY status");

    register_read(16'h0000, value);
    check(value === 32'h0BA1_1A57, "ID reads 0x0BA11A57", $sformatf("%h", value));
    register_write(16'h0002, 32'h5A5A_1234, "SCRATCH written");
    register_read(16'h0002, value);
    check(value === 32'h5A5A_1234, "SCRATCH reads back", $sformatf("%h", value));
    register_read(RUN_CTRL, value);
    check(command_answered && !$isunknown(value), "RUN_CTRL reads without unknown bits", $sformatf("%h", value));

    $display("fourstate: starting a run at %t", $time);
    register_write(RUN_CTRL, 32'h1, "RUN_CTRL start written");
    deadline = usb_edges + 2000;
    while (led[0] !== 1'b1 && usb_edges < deadline)
      @(posedge usb_clk);
    check(led[0] === 1'b1, "run indication on led[0] after START", $sformatf("led %b", led));
    repeat (run_cycles)
      @(posedge ref_clk);

    monitor_report();
    $display("");
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

  // Time limit
  initial begin
    #(real'(limit_us) * 1000.0);
    check(1'b0, "run finished within its time limit", $sformatf("%0d us", limit_us));
    monitor_report();
    $display("");
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

endmodule
