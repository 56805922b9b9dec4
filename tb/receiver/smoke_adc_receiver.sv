// ADC receiver smoke test

`timescale 1ns/1ps

module smoke_adc_receiver #(
  parameter int FCO_FALL_SKEW_PS = 200
);

  localparam realtime REF_PERIOD = 15.385;
  localparam int      VALUE_STEP = 5;
  localparam int      CHANNEL_STEP = 4099;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Sample reference and core PLL
  logic clk_ref = 1'b0;
  logic clk_core;
  logic clk_core_180;
  logic pll_locked;

  always #(REF_PERIOD / 2.0) clk_ref = !clk_ref;

  pll_core core_pll (
    .ref_clk     (clk_ref),
    .clk_core    (clk_core),
    .clk_core_180(clk_core_180),
    .locked      (pll_locked)
  );

  // Serial ADC with a ramp on every channel
  logic [3:0][13:0]   adc_sample;
  logic signed [31:0] phase_ps = 3000;
  logic signed [31:0] drift    = 0;
  logic               dco_stop = 1'b0;
  logic               dco;
  logic               fco;
  logic [7:0]         lane;
  logic [31:0]        frame_count;
  logic [3:0][13:0]   frame_sample;
  int                 ramp = 0;

  always @(posedge clk_ref) begin
    ramp <= ramp + 1;
    for (int c = 0; c < 4; c++)
      adc_sample[c] <= 14'((ramp + 1) * VALUE_STEP + c * CHANNEL_STEP);
  end

  adc_serial_model #(
    .FCO_FALL_SKEW_PS(FCO_FALL_SKEW_PS)
  ) adc (
    .clk_ref           (clk_ref),
    .sample            (adc_sample),
    .phase_ps          (phase_ps),
    .drift_fs_per_frame(drift),
    .dco_stop          (dco_stop),
    .dco               (dco),
    .fco               (fco),
    .lane              (lane),
    .frame_count       (frame_count),
    .frame_sample      (frame_sample)
  );

  // Gearbox and divider, with FCO forced low for the loss check
  logic            fco_stuck     = 1'b0;
  logic            eclk_stop     = 1'b1;
  logic            divider_reset = 1'b1;
  logic            alignwd;
  logic            clk_rx;
  logic [6:0]      fco_word;
  logic [7:0][6:0] lane_word;

  adc_phy phy (
    .dco          (dco),
    .fco          (fco && !fco_stuck),
    .lane         (lane),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .align_word   (alignwd),
    .clk_rx       (clk_rx),
    .fco_word     (fco_word),
    .lane_word    (lane_word)
  );

  // Domain resets, asserted at once and released on their own clock
  logic       rx_hold   = 1'b0;
  logic       core_hold = 1'b0;
  logic [1:0] rx_release;
  logic [1:0] core_release;
  logic       rx_rst;
  logic       core_rst;

  always @(posedge clk_rx or posedge rx_hold)
    if (rx_hold)
      rx_release <= 2'b00;
    else
      rx_release <= {rx_release[0], 1'b1};

  always @(posedge clk_core or posedge core_hold)
    if (core_hold)
      core_release <= 2'b00;
    else
      core_release <= {core_release[0], 1'b1};

  assign rx_rst   = !rx_release[1];
  assign core_rst = !core_release[1];

  // Receiver
  logic             aligned;
  logic             align_failed;
  logic             loss;
  logic [3:0]       slips;
  logic [31:0]      frame_errors;
  logic             fifo_restart = 1'b0;
  logic             edge_select  = 1'b0;
  logic [2:0]       delay        = 3'd0;
  logic             calibrate    = 1'b0;
  logic             calibrate_done;
  logic             calibrate_edge;
  logic [11:0]      misses_core;
  logic [11:0]      misses_core_180;
  logic             phase_warning;
  logic [3:0][13:0] samples;
  logic             samples_valid;
  logic             heartbeat_lost;
  logic             fifo_error;

  // Swap two lanes for the fault run
  logic [8:0][6:0] rx_words;

`ifdef SMOKE_FAULT
  assign rx_words = {fco_word, lane_word[7:2], lane_word[0], lane_word[1]};
`else
  assign rx_words = {fco_word, lane_word};
`endif

  adc_receiver dut (
    .rx_clk         (clk_rx),
    .rx_rst         (rx_rst),
    .rx_words       (rx_words),
    .alignwd        (alignwd),
    .aligned        (aligned),
    .align_failed   (align_failed),
    .loss           (loss),
    .slips          (slips),
    .frame_errors   (frame_errors),
    .core_clk       (clk_core),
    .core_180_clk   (clk_core_180),
    .core_rst       (core_rst),
    .fifo_restart   (fifo_restart),
    .edge_select    (edge_select),
    .delay          (delay),
    .calibrate      (calibrate),
    .calibrate_done (calibrate_done),
    .calibrate_edge (calibrate_edge),
    .misses_core    (misses_core),
    .misses_core_180(misses_core_180),
    .phase_warning  (phase_warning),
    .samples        (samples),
    .samples_valid  (samples_valid),
    .heartbeat_lost (heartbeat_lost),
    .fifo_error     (fifo_error)
  );

  // Note the core edge count at every FCO boundary, by frame value
  int core_edges = 0;
  int boundary_edges [16384];

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(frame_count)
    boundary_edges[frame_sample[0]] = core_edges;

  // Check the samples and their latency half a cycle after they change
  int  latency       = -1;
  int  latency_first = -1;
  int  latency_changes = 0;
  int  bad_samples   = 0;
  int  good_samples  = 0;
  logic [13:0] last_value;
  bit  have_last     = 1'b0;

  always @(negedge clk_core) begin
    if (samples_valid) begin
      latency = core_edges - boundary_edges[samples[0]];
      if (latency_first < 0)
        latency_first = latency;
      else if (latency != latency_first)
        latency_changes++;
      for (int c = 1; c < 4; c++)
        if (samples[c] != 14'(samples[0] + c * CHANNEL_STEP))
          bad_samples++;
      if (have_last && samples[0] != 14'(last_value + VALUE_STEP))
        bad_samples++;
      last_value = samples[0];
      have_last  = 1'b1;
      good_samples++;
    end else begin
      have_last = 1'b0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic restart_fifo;
    @(posedge clk_core);
    #1 fifo_restart = 1'b1;
    @(posedge clk_core);
    #1 fifo_restart = 1'b0;
  endtask

  task automatic run_calibration;
    @(posedge clk_core);
    #1 calibrate = 1'b1;
    @(posedge clk_core);
    #1 calibrate = 1'b0;
    while (!calibrate_done)
      @(posedge clk_core);
  endtask

  // Realign in the order of the loss sequence, then restart the FIFO
  task automatic realign(output bit ok);
    eclk_stop     = 1'b1;
    divider_reset = 1'b1;
    rx_hold       = 1'b1;
    #1000;
    divider_reset = 1'b0;
    #(1000.0 + $urandom_range(15384) / 1000.0);
    eclk_stop = 1'b0;
    rx_hold   = 1'b0;
    for (int i = 0; i < 600 && !aligned; i++)
      @(posedge clk_core);
    ok = aligned;
    restart_fifo();
  endtask

  // Run one reset and measure the latency over 200 samples
  task automatic measure(input string label, output int result);
    bit ok;
    realign(ok);
    latency_first   = -1;
    latency_changes = 0;
    bad_samples     = 0;
    good_samples    = 0;
    core_cycles(220);
    result = latency_first;
    $display("%s: aligned %0d after %0d slips, latency %0d, %0d samples", label, ok, slips,
             latency_first, good_samples);
    check(ok && !align_failed, {label, " aligned"});
    check(good_samples >= 190 && bad_samples == 0 && latency_changes == 0,
          {label, " samples right and latency steady"});
  endtask

  // Find where the receive clock rises within the core cycle
  task automatic rx_phase(output realtime offset);
    realtime core_time;
    @(posedge clk_core);
    core_time = $realtime;
    @(posedge clk_rx);
    offset = $realtime - core_time;
  endtask

  int      reference;
  int      result;
  realtime offset;
  bit      ok;

  initial begin
    $display("smoke_adc_receiver: start, FCO falls %0d ps after the fourth bit centre", FCO_FALL_SKEW_PS);
    rx_hold   = 1'b1;
    core_hold = 1'b1;
    wait (pll_locked);
    core_cycles(4);
    core_hold = 1'b0;
    core_cycles(4);

    if ($test$plusargs("sweep")) begin
      sweep();
      $finish;
    end

    // Latency over rx resets at one phase
    $display("phase %0d ps, core edge", phase_ps);
    measure("reset 1", reference);
    for (int i = 2; i <= 4; i++) begin
      measure($sformatf("reset %0d", i), result);
      check(result == reference, $sformatf("reset %0d latency equals the first", i));
    end
    rx_phase(offset);
    $display("receive clock rises %0.3f ns after core", offset);

    // Per-ADC delay
    delay = 3'd5;
    measure("delay 5", result);
    check(result == reference + 5, "delay 5 adds five cycles");
    delay = 3'd0;

    // Hold FCO low for a while, expect frame errors and loss
    fco_stuck = 1'b1;
    core_cycles(10);
    fco_stuck = 1'b0;
    core_cycles(10);
    $display("FCO held low: %0d frame errors, loss %0d", frame_errors, loss);
    check(loss && !aligned && frame_errors >= 4, "FCO held low gives loss of alignment");
    measure("after loss", result);
    check(result >= 0, "realigned after loss");

    // Realign with FCO held low, expect failure after 14 slips, then recovery
    fco_stuck = 1'b1;
    realign(ok);
    check(!ok && align_failed, "FCO held low through alignment reports failure");
    fco_stuck = 1'b0;
    for (int i = 0; i < 600 && !aligned; i++)
      @(posedge clk_core);
    check(aligned && !align_failed, "alignment recovers once FCO returns");

    // Stop DCO, expect heartbeat loss and a FIFO error
    dco_stop = 1'b1;
    core_cycles(40);
    check(heartbeat_lost && fifo_error && !samples_valid, "stopped DCO gives heartbeat loss and FIFO error");
    dco_stop = 1'b0;

    // Put the receive clock edge 0.1 ns after the core edge and calibrate
    phase_ps = phase_ps + int'((REF_PERIOD - offset) * 1000.0) + 100;
    $display("phase %0d ps, receive edge at the core edge", phase_ps);
    realign(ok);
    rx_phase(offset);
    $display("receive clock rises %0.3f ns after core", offset);
    run_calibration();
    $display("calibration: core misses %0d, core_180 misses %0d, edge %0d", misses_core,
             misses_core_180, calibrate_edge);
    check(misses_core > 0 && misses_core_180 == 0 && calibrate_edge, "calibration picks core_180");

    // Keep the latency over resets with the stored edge
    edge_select = calibrate_edge;
    measure("stored edge 1", reference);
    for (int i = 2; i <= 3; i++) begin
      measure($sformatf("stored edge %0d", i), result);
      check(result == reference, $sformatf("stored edge reset %0d latency equals the first", i));
    end
    core_cycles(4200);
    check(!phase_warning, "no phase warning on the stored edge");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Sweep the ADC phase and print the latency on both edges
  task automatic sweep;
    int      latency_edge [2];
    bit      steady_edge [2];
    realtime rx_offset;
    for (int step = 0; step < 31; step++) begin
      phase_ps = 20000 + step * 500;
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        edge_select = 1'(edge_index);
        realign(ok);
        latency_first   = -1;
        latency_changes = 0;
        bad_samples     = 0;
        core_cycles(200);
        latency_edge[edge_index] = latency_first;
        steady_edge[edge_index]  = ok && latency_changes == 0 && bad_samples == 0;
      end
      rx_phase(rx_offset);
      run_calibration();
      $display("sweep: FCO %6.3f ns, rx %6.3f ns, latency core %0d%0s, core_180 %0d%0s, misses %0d/%0d, edge %0d",
               (phase_ps % 15385) / 1000.0, rx_offset, latency_edge[0], steady_edge[0] ? "" : " unsteady",
               latency_edge[1], steady_edge[1] ? "" : " unsteady", misses_core, misses_core_180, calibrate_edge);
    end
  endtask

  // Stop a hung run
  initial begin
    #($test$plusargs("sweep") ? 5.0e6 : 4.0e5);
    $display("smoke_adc_receiver: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
