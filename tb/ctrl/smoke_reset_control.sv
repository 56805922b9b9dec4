// Reset sequencing smoke test

module smoke_reset_control;

  // ---------------------------------------------------------------------------
  // Clocks, with each receive clock stopped by CLKDIVF RST or a missing DCO,
  // and the usb clock stopped as the bridge does in its own reset

  logic       ctrl_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       usb_clk  = 1'b0;
  logic [1:0] rx_clk   = 2'b00;
  logic [1:0] dco_running = 2'b11;
  logic       usb_running = 1'b1;
  logic [1:0] eclk_stop;
  logic [1:0] divider_reset;

  always #10 ctrl_clk = ~ctrl_clk;
  always #8 core_clk = ~core_clk;
  always #5 usb_clk = usb_running && !usb_clk;
  always #8 rx_clk[0] = dco_running[0] && !divider_reset[0] && !rx_clk[0];
  initial begin
    #4;
    forever #8 rx_clk[1] = dco_running[1] && !divider_reset[1] && !rx_clk[1];
  end

  logic ctrl_locked = 1'b0;
  logic core_locked = 1'b0;
  logic usb_locked  = 1'b0;

  // ---------------------------------------------------------------------------
  // Design

  logic        ctrl_rst, core_rst, usb_rst;
  logic [1:0]  rx_rst;
  logic        upstream_both_reset, bridge_both_reset;
  logic        core_quiesce, usb_quiesce;
  logic        core_quiesced = 1'b0;
  logic        usb_quiesced  = 1'b0;
  logic [1:0]  rx_aligned;
  logic [1:0]  rx_loss = 2'b00;
  logic [1:0]  heartbeat_lost = 2'b00;
  logic [1:0]  fifo_error = 2'b00;
  logic [1:0]  underflow = 2'b00;
  logic [1:0]  samples_valid;
  logic [1:0]  adc_lost, fifo_restart, calibrate;
  logic [2:0]  target_clock_lost;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  reg_error;

  reset_control #(
    .QUIESCE_CYCLES(300),
    .ALIGN_CYCLES  (400),
    .SETTLE_CYCLES (64)
  ) dut (
    .ctrl_clk              (ctrl_clk),
    .core_clk              (core_clk),
    .usb_clk               (usb_clk),
    .rx_clk                (rx_clk),
    .ctrl_locked           (ctrl_locked),
    .core_locked           (core_locked),
    .usb_locked            (usb_locked),
    .ctrl_rst              (ctrl_rst),
    .core_rst              (core_rst),
    .usb_rst               (usb_rst),
    .rx_rst                (rx_rst),
    .upstream_both_reset   (upstream_both_reset),
    .bridge_both_reset     (bridge_both_reset),
    .core_quiesce          (core_quiesce),
    .core_quiesced         (core_quiesced),
    .usb_quiesce           (usb_quiesce),
    .usb_quiesced          (usb_quiesced),
    .eclk_stop             (eclk_stop),
    .divider_reset         (divider_reset),
    .rx_aligned            (rx_aligned),
    .rx_loss               (rx_loss),
    .heartbeat_lost        (heartbeat_lost),
    .sample_fifo_error     (fifo_error),
    .samples_valid         (samples_valid),
    .adc_lost              (adc_lost),
    .fifo_restart          (fifo_restart),
    .calibrate             (calibrate),
    .target_clock_lost     (target_clock_lost),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error)
  );

  // Align 20 receive cycles after the rx reset, and keep the frame while
  // the DCO runs
  for (genvar i = 0; i < 2; i++) begin : receiver
    int count;
    always @(posedge rx_clk[i] or posedge rx_rst[i]) begin
      if (rx_rst[i])
        count <= 0;
      else if (count < 20)
        count <= count + 1;
    end
    assign rx_aligned[i] = count == 20;
  end

  // Deliver samples 9 cycles after each FIFO restart
  for (genvar i = 0; i < 2; i++) begin : sample_source
    int delay = 0;
    always @(posedge core_clk or posedge core_rst) begin
      if (core_rst)
        delay <= 0;
      else if (fifo_restart[i])
        delay <= 9;
      else if (delay > 1)
        delay <= delay - 1;
      else if (delay == 1)
        delay <= -1;
    end
    assign samples_valid[i] = delay < 0;
  end

  // Hold a sample FIFO error until the restart, as the receiver does
  always @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (fifo_restart[i])
        fifo_error[i] <= 1'b0;
      else if (underflow[i])
        fifo_error[i] <= 1'b1;
    end
  end

  // Answer a quiesce request after a while when asked to
  int  core_quiesce_delay = 30;
  int  core_quiesce_count = 0;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_quiesced      <= 1'b0;
      core_quiesce_count <= 0;
    end else if (core_quiesce) begin
      core_quiesce_count <= core_quiesce_count + 1;
      if (core_quiesce_count == core_quiesce_delay)
        core_quiesced <= 1'b1;
    end
  end

  // Record events
  int  restarts [0:1];
  int  calibrations [0:1];
  time stop_rise [0:1];
  time stop_fall [0:1];
  time divider_fall [0:1];
  time quiesced_at;
  time first_sample_at;
  time lost_fall_at;
  time core_reset_at;

  for (genvar i = 0; i < 2; i++) begin : record
    always @(posedge core_clk) begin
      if (fifo_restart[i])
        restarts[i] <= restarts[i] + 1;
      if (calibrate[i])
        calibrations[i] <= calibrations[i] + 1;
    end
    always @(posedge eclk_stop[i]) stop_rise[i] = $time;
    always @(negedge eclk_stop[i]) stop_fall[i] = $time;
    always @(negedge divider_reset[i]) divider_fall[i] = $time;
  end

  always @(posedge core_quiesced) quiesced_at = $time;
  always @(posedge samples_valid[0]) first_sample_at = $time;
  always @(negedge adc_lost[0]) lost_fall_at = $time;
  always @(posedge core_rst) core_reset_at = $time;

  time core_quiesce_at;
  time core_release_at;
  time usb_quiesce_at;
  time usb_reset_at;
  time usb_release_at;

  always @(posedge core_quiesce) core_quiesce_at = $time;
  always @(negedge core_rst) core_release_at = $time;
  always @(posedge usb_quiesce) usb_quiesce_at = $time;
  always @(posedge usb_rst) usb_reset_at = $time;
  always @(negedge usb_rst) usb_release_at = $time;

  // Count every assertion of the two FIFO resets
  int upstream_both_count = 0;
  int bridge_both_count   = 0;

  always @(posedge upstream_both_reset) upstream_both_count++;
  always @(posedge bridge_both_reset) bridge_both_count++;

  // ---------------------------------------------------------------------------
  // Checks

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [3:0] error);
    @(posedge ctrl_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge ctrl_clk);
    reg_req <= 1'b0;
    @(posedge ctrl_clk);
    rdata = reg_rdata;
    error = reg_error;
  endtask

  task automatic wait_ns(input int ns);
    #(ns);
  endtask

  // Drop the core or usb PLL lock for 4 us. With stop_clock the usb clock
  // stops 50 ns before the loss and runs again 1 us before the relock, as a
  // bridge reset does. The control clock sees the loss two or three edges
  // after it, and the reset must follow 8 cycles after that.
  task automatic lose_lock(input bit usb_domain, input bit stop_clock);
    string name;
    time   lost_at;
    time   restarted_at;
    time   relocked_at;
    time   quiesce_at;
    time   reset_at;
    time   release_at;
    int    upstream_before;
    int    bridge_before;
    logic  held;
    logic  clock_lost;

    name = usb_domain ? "usb" : "core";
    upstream_before = upstream_both_count;
    bridge_before   = bridge_both_count;
    core_quiesce_at = 0;
    core_reset_at   = 0;
    core_release_at = 0;
    usb_quiesce_at  = 0;
    usb_reset_at    = 0;
    usb_release_at  = 0;

    if (stop_clock) begin
      usb_running = 1'b0;
      #50;
    end
    lost_at = $time;
    if (usb_domain)
      usb_locked = 1'b0;
    else
      core_locked = 1'b0;

    #3000;
    clock_lost = target_clock_lost[0];
    restarted_at = $time;
    if (stop_clock)
      usb_running = 1'b1;
    #1000;
    held = usb_domain ? usb_rst : core_rst;
    relocked_at = $time;
    if (usb_domain)
      usb_locked = 1'b1;
    else
      core_locked = 1'b1;
    #400;

    quiesce_at = usb_domain ? usb_quiesce_at : core_quiesce_at;
    reset_at   = usb_domain ? usb_reset_at : core_reset_at;
    release_at = usb_domain ? usb_release_at : core_release_at;
    $display("  %s lock lost at %0t: quiesce at %0t, reset at %0t, released at %0t, relocked at %0t",
             name, lost_at, quiesce_at, reset_at, release_at, relocked_at);

    if (stop_clock)
      check("usb reset asserts with usb_clk stopped", reset_at >= lost_at && reset_at < restarted_at);
    else
      check($sformatf("%s_quiesce rises before %s_rst", name, name),
            quiesce_at > lost_at && quiesce_at < reset_at);
    check($sformatf("%s_rst asserts 8 control cycles after the loss is seen (%0d ns after the loss)",
                    name, reset_at - lost_at),
          reset_at >= lost_at + 8 * 20 && reset_at <= lost_at + 12 * 20);
    check($sformatf("%s_rst held until the lock returns", name), held && release_at > relocked_at);
    check($sformatf("%s released on relock", name), usb_domain ? !usb_rst : !core_rst);
    check("upstream FIFO not reset on both sides", upstream_both_count == upstream_before &&
          !upstream_both_reset);
    check("command and reply FIFOs not reset on both sides", bridge_both_count == bridge_before &&
          !bridge_both_reset);
    if (!usb_domain)
      check("core clock declared lost, and found again", clock_lost && !target_clock_lost[0]);
  endtask

  logic [31:0] rdata;
  logic [3:0]  error;
  int          count_a;
  int          upstream_before;
  int          bridge_before;
  time         written_at;

  initial begin
    restarts[0] = 0;
    restarts[1] = 0;
    calibrations[0] = 0;
    calibrations[1] = 0;

    $display("power-up");
    #200;
    check("every domain and FIFO in reset before lock", ctrl_rst && core_rst && usb_rst &&
          rx_rst == 2'b11 && upstream_both_reset && bridge_both_reset);
    check("receivers stopped before lock", eclk_stop == 2'b11 && divider_reset == 2'b11);
    ctrl_locked = 1'b1;
    core_locked = 1'b1;
    usb_locked  = 1'b1;
    #30;
    check("core and usb wait for the control domain", core_rst && usb_rst && ctrl_rst);
    check("FIFOs held on both sides until the control domain is up", upstream_both_reset && bridge_both_reset);
    ctrl_locked = 1'b0;
    core_locked = 1'b0;
    usb_locked  = 1'b0;
    #100;
    ctrl_locked = 1'b1;
    #300;
    core_locked = 1'b1;
    usb_locked  = 1'b1;
    #200;
    check("control, core and usb out of reset", !ctrl_rst && !core_rst && !usb_rst);
    check("FIFOs out of reset", !upstream_both_reset && !bridge_both_reset);
    wait (!adc_lost[0] && !adc_lost[1]);
    #100;
    check("both receivers realigned after configuration", restarts[0] == 1 && restarts[1] == 1);
    check("divider released 1 us before the edge clock", stop_fall[0] - divider_fall[0] >= 1000);
    access(1'b0, 8'h05, 0, rdata, error);
    check("RESET_STATUS shows locks and no reset", rdata == 32'h70 && error == 0);
    access(1'b0, 8'h21, 0, rdata, error);
    check("no loss counted at power-up", rdata == 0);

    $display("software core reset with quiesce");
    access(1'b1, 8'h04, 32'h1, rdata, error);
    wait (core_rst);
    #1;
    check("core reset follows the quiesce acknowledge", quiesced_at != 0 && core_reset_at > quiesced_at);
    check("upstream FIFO kept", !upstream_both_reset);
    wait (!core_rst);
    check("quiesce request cleared by the reset", !core_quiesce);
    #400;
    check("sample FIFOs restarted after the core reset", restarts[0] == 2 && restarts[1] == 2);

    $display("software usb reset, quiesce times out");
    upstream_before = upstream_both_count;
    bridge_before   = bridge_both_count;
    access(1'b1, 8'h04, 32'h8, rdata, error);
    written_at = $time;
    #200;
    check("usb asked to quiesce", usb_quiesce && !usb_rst);
    wait (usb_rst);
    check("usb reset after the quiesce time-out", $time - written_at >= 300 * 20);
    wait (!usb_rst);
    #200;
    check("no FIFO reset on both sides with the timed-out usb reset",
          upstream_both_count == upstream_before && bridge_both_count == bridge_before &&
          !upstream_both_reset && !bridge_both_reset);

    $display("software core reset, quiesce times out");
    core_quiesce_delay = 1 << 30;
    upstream_before = upstream_both_count;
    bridge_before   = bridge_both_count;
    access(1'b1, 8'h04, 32'h1, rdata, error);
    written_at = $time;
    #200;
    check("core asked to quiesce", core_quiesce && !core_rst);
    wait (core_rst);
    check("core reset after the quiesce time-out", $time - written_at >= 300 * 20);
    wait (!core_rst);
    #200;
    check("no FIFO reset on both sides with the timed-out core reset",
          upstream_both_count == upstream_before && bridge_both_count == bridge_before &&
          !upstream_both_reset && !bridge_both_reset);
    core_quiesce_delay = 30;

    $display("core PLL unlock");
    lose_lock(1'b0, 1'b0);

    $display("usb PLL unlock with usb_clk running");
    lose_lock(1'b1, 1'b0);

    $display("usb PLL unlock with usb_clk stopped");
    lose_lock(1'b1, 1'b1);

    $display("ADC A heartbeat loss");
    wait (adc_lost == 2'b00);
    #400;
    count_a = restarts[0];
    dco_running[0]    = 1'b0;
    heartbeat_lost[0] = 1'b1;
    underflow[0]      = 1'b1;
    #40;
    underflow[0]      = 1'b0;
    #200;
    check("realignment started", eclk_stop[0] && divider_reset[0] && rx_rst[0]);
    wait (!eclk_stop[0]);
    check("edge clock stopped 2 us, divider released after 1 us",
          divider_fall[0] - stop_rise[0] >= 1000 && stop_fall[0] - divider_fall[0] >= 1000);
    check("ADC A flagged in the core, ADC B running", adc_lost[0] && !adc_lost[1] && !eclk_stop[1]);
    check("rx_a clock declared lost", target_clock_lost[1] && !target_clock_lost[2]);
    dco_running[0]    = 1'b1;
    #200;
    heartbeat_lost[0] = 1'b0;
    wait (!adc_lost[0]);
    #100;
    check("sample FIFO A restarted once", restarts[0] == count_a + 1);
    check($sformatf("channels released 256 cycles after the first sample (%0d ns)", lost_fall_at - first_sample_at),
          lost_fall_at - first_sample_at >= 256 * 16 && lost_fall_at - first_sample_at <= 260 * 16);
    access(1'b0, 8'h21, 0, rdata, error);
    check("one loss counted on A", rdata == 32'h0000_0001);

    $display("ADC B frame loss");
    @(posedge rx_clk[1]);
    rx_loss[1] <= 1'b1;
    @(posedge rx_clk[1]);
    rx_loss[1] <= 1'b0;
    #200;
    check("realignment of B started", eclk_stop[1]);
    wait (!adc_lost[1]);
    access(1'b0, 8'h21, 0, rdata, error);
    check("one loss counted on B", rdata == 32'h0001_0001);

    $display("realign and calibrate on request");
    access(1'b1, 8'h20, 32'h0000_0203, rdata, error);
    #200;
    check("realign A started", eclk_stop[0] && !eclk_stop[1]);
    check("calibrate pulses reached the core", calibrations[0] == 1 && calibrations[1] == 1);
    wait (!adc_lost[0]);
    access(1'b0, 8'h21, 0, rdata, error);
    check("a requested realignment is not a loss", rdata == 32'h0001_0001);
    access(1'b1, 8'h21, 0, rdata, error);
    check("RX_LOSS_COUNT is read-only", error == 4'd6);
    access(1'b0, 8'h30, 0, rdata, error);
    check("unknown offset", error == 4'd5);

    $display("control reset alone");
    count_a = restarts[0];
    ctrl_locked = 1'b0;
    #200;
    check("control in reset, command and reply FIFOs reset on both sides", ctrl_rst && bridge_both_reset);
    check("other domains keep running", !core_rst && !usb_rst && rx_rst == 2'b00 &&
          eclk_stop == 2'b00 && !upstream_both_reset);
    ctrl_locked = 1'b1;
    #400;
    check("no realignment after the control reset", restarts[0] == count_a && adc_lost == 2'b00);

    // A core or usb PLL that loses lock while the control domain is in reset
    // resets its domain at once, without a quiesce, and the reset holds without
    // a gap across the control release until the lock returns
    for (int d = 0; d < 2; d++) begin
      logic  gap;
      string name;
      name = d ? "usb" : "core";
      $display("%s PLL unlock during a control reset", name);
      ctrl_locked = 1'b0;
      #200;
      if (d)
        usb_locked = 1'b0;
      else
        core_locked = 1'b0;
      #100;
      check($sformatf("%s_rst asserts within 100 ns in the control reset", name),
            ctrl_rst && (d ? usb_rst : core_rst));
      ctrl_locked = 1'b1;
      gap = 1'b0;
      repeat (200) begin
        #10;
        if (!(d ? usb_rst : core_rst))
          gap = 1'b1;
      end
      check($sformatf("%s_rst held without a gap for 2 us across the control release", name), !ctrl_rst && !gap);
      if (d)
        usb_locked = 1'b1;
      else
        core_locked = 1'b1;
      #600;
      check($sformatf("%s released on relock after the control reset", name), !(d ? usb_rst : core_rst));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
