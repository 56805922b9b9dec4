// ADC receiver smoke test

`timescale 1ns/1ps

module smoke_adc_receiver #(
  parameter int FCO_FALL_SKEW_PS = 200,
  parameter int WINDOW_CYCLES    = 4096
);

  localparam realtime REF_PERIOD = 15.385;
  localparam int      VALUE_STEP = 5;
  localparam int      CHANNEL_STEP = 4099;
  localparam realtime QUARTER    = REF_PERIOD / 4.0;
  localparam int      FULL_VOTES = WINDOW_CYCLES > 4095 ? 4095 : WINDOW_CYCLES;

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
  logic clk_core_90;
  logic clk_core_180;
  logic pll_locked;

  always #(REF_PERIOD / 2.0) clk_ref = !clk_ref;

  pll_core core_pll (
    .ref_clk     (clk_ref),
    .clk_core    (clk_core),
    .clk_core_90 (clk_core_90),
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
  logic [6:0]      delay_target = 7'd0;
  logic [6:0]      delay_tap;
  logic            delay_busy;
  logic            delay_limit;

  adc_phy phy (
    .dco          (dco),
    .fco          (fco && !fco_stuck),
    .lane         (lane),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .align_word   (alignwd),
    .delay_target (delay_target),
    .clk_rx       (clk_rx),
    .fco_word     (fco_word),
    .lane_word    (lane_word),
    .delay_tap    (delay_tap),
    .delay_busy   (delay_busy),
    .delay_limit  (delay_limit)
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
  logic [1:0]       phase_quadrant;
  logic [11:0]      phase_votes;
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

  // Swap the two shifted core clocks at the receiver for a fault run
  logic receiver_core_90;
  logic receiver_core_180;

`ifdef SMOKE_FAULT_CLOCKS
  assign receiver_core_90  = clk_core_180;
  assign receiver_core_180 = clk_core_90;
`else
  assign receiver_core_90  = clk_core_90;
  assign receiver_core_180 = clk_core_180;
`endif

  adc_receiver #(
    .WINDOW_CYCLES(WINDOW_CYCLES)
  ) dut (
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
    .core_180_clk   (receiver_core_180),
    .core_rst       (core_rst),
    .fifo_restart   (fifo_restart),
    .edge_select    (edge_select),
    .delay          (delay),
    .core_90_clk    (receiver_core_90),
    .calibrate      (calibrate),
    .calibrate_done (calibrate_done),
    .calibrate_edge (calibrate_edge),
    .phase_quadrant (phase_quadrant),
    .phase_votes    (phase_votes),
    .phase_warning  (phase_warning),
    .samples        (samples),
    .samples_valid  (samples_valid),
    .heartbeat_lost (heartbeat_lost),
    .fifo_error     (fifo_error)
  );

  // Store the calibrated edge one core cycle after calibrate_done, as the
  // RX_PHASE register of the core does. Off, the edge stays as written.
  logic edge_register = 1'b0;

  always @(posedge clk_core)
    if (edge_register && calibrate_done)
      edge_select <= calibrate_edge;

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

  // Run one detector window from a clean start
  task automatic run_calibration;
    @(posedge clk_core);
    #1 calibrate = 1'b1;
    @(posedge clk_core);
    #1 calibrate = 1'b0;
    while (!calibrate_done)
      @(posedge clk_core);
    #1;
  endtask

  // Wait for the window result that follows a calibration result, counting
  // the cycles in which the phase warning is high until then
  int warning_cycles;

  task automatic next_window;
    warning_cycles = 0;
    repeat (WINDOW_CYCLES - 8) begin
      @(posedge clk_core);
      #1;
      if (phase_warning)
        warning_cycles++;
    end
    core_cycles(16);
    #1;
  endtask

  // Realign in the order of the loss sequence, then restart the FIFO. The
  // sweep shortens the 1 us waits, which the models do not need.
  task automatic realign(output bit ok, input realtime wait_ns = 1000.0);
    eclk_stop     = 1'b1;
    divider_reset = 1'b1;
    rx_hold       = 1'b1;
    #(wait_ns);
    divider_reset = 1'b0;
    #(wait_ns + $urandom_range(15384) / 1000.0);
    eclk_stop = 1'b0;
    rx_hold   = 1'b0;
    for (int i = 0; i < 600 && !aligned; i++)
      @(posedge clk_core);
    ok = aligned;
    restart_fifo();
  endtask

  // Measure the latency of the running FIFO
  task automatic measure_running(input string label, input int cycles, output int result);
    latency_first   = -1;
    latency_changes = 0;
    bad_samples     = 0;
    good_samples    = 0;
    core_cycles(cycles);
    result = latency_first;
    check(good_samples >= cycles - 30 && bad_samples == 0 && latency_changes == 0,
          $sformatf("%s: %0d samples right, latency %0d steady", label, good_samples, latency_first));
  endtask

  // Run one reset and measure the latency
  task automatic measure(input string label, output int result, input int cycles = 220,
                         input realtime wait_ns = 1000.0);
    bit ok;
    realign(ok, wait_ns);
    $display("%s: aligned %0d after %0d slips", label, ok, slips);
    check(ok && !align_failed, {label, " aligned"});
    measure_running(label, cycles, result);
  endtask

  // Find where the receive clock rises within the core cycle
  task automatic rx_phase(output realtime offset);
    realtime core_time;
    @(posedge clk_core);
    core_time = $realtime;
    @(posedge clk_rx);
    offset = $realtime - core_time;
    if (offset >= REF_PERIOD - 0.001)
      offset = offset - REF_PERIOD;
  endtask

  // Move the receive clock edge to a given offset after the core edge
  int zero_phase_ps;

  task automatic place_rx_edge(input realtime target, input realtime wait_ns, output realtime offset);
    bit ok;
    phase_ps = zero_phase_ps + int'(target * 1000.0);
    while (phase_ps >= 20000 + 15385)
      phase_ps = phase_ps - 15385;
    while (phase_ps < 20000)
      phase_ps = phase_ps + 15385;
    realign(ok, wait_ns);
    check(ok, $sformatf("aligned with the receive edge moved to %0.3f ns", target));
    rx_phase(offset);
  endtask

  // A pointer change within 0.1 ns before or 0.3 ns after a quarter edge may
  // be seen in either quadrant, which covers the capture aperture
  function automatic bit near_boundary(input realtime offset, input int boundary);
    return offset >= boundary * QUARTER - 0.1 && offset <= boundary * QUARTER + 0.3;
  endfunction

  function automatic bit quadrant_allowed(input realtime offset, input int quadrant);
    int nominal;
    nominal = 0;
    while (nominal < 3 && offset >= (nominal + 1) * QUARTER)
      nominal++;
    for (int boundary = 0; boundary <= 4; boundary++)
      if (near_boundary(offset, boundary))
        return quadrant == (boundary + 3) % 4 || quadrant == boundary % 4;
    return quadrant == nominal;
  endfunction

  function automatic bit quadrant_clear(input realtime offset);
    for (int boundary = 0; boundary <= 4; boundary++)
      if (near_boundary(offset, boundary))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string edge_name(input bit edge_bit);
    return edge_bit ? "core_180" : "core";
  endfunction

  // Calibrate and check the quadrant, its votes and the chosen edge
  logic [1:0]  calibrated_quadrant;
  logic [11:0] calibrated_votes;

  task automatic check_calibration(input string label, input realtime offset);
    run_calibration();
    calibrated_quadrant = phase_quadrant;
    calibrated_votes    = phase_votes;
    $display("%s: rx %0.3f ns after core, quadrant %0d with %0d votes, edge %s", label, offset,
             phase_quadrant, phase_votes, edge_name(calibrate_edge));
    check(quadrant_allowed(offset, phase_quadrant), {label, " quadrant matches the receive edge"});
    check(calibrate_edge == (phase_quadrant == 2'd0 || phase_quadrant == 2'd3),
          {label, " edge is a quarter period from the pointer change"});
    if (quadrant_clear(offset))
      check(phase_votes == 12'(FULL_VOTES), {label, " every vote in one quadrant"});
  endtask

  // Store the calibrated edge and keep one latency over resets. The votes
  // may turn to the other quadrant at a boundary a quarter period from both
  // edges, and the phase warning is then expected.
  task automatic check_stored_edge(input string label, input realtime offset, input int resets,
                                   input int cycles, input realtime wait_ns, output int reference);
    int result;
`ifdef SMOKE_FAULT_EDGE
    edge_select = !calibrate_edge;
`else
    edge_select = calibrate_edge;
`endif
    restart_fifo();
    core_cycles(20);
    measure_running({label, " restart"}, cycles, reference);
    check(reference == 10 || reference == 11, $sformatf("%s latency %0d is 10 or 11", label, reference));
    for (int i = 1; i <= resets; i++) begin
      measure($sformatf("%s reset %0d", label, i), result, cycles, wait_ns);
      check(result == reference, $sformatf("%s reset %0d latency equals the first", label, i));
    end
    run_calibration();
    next_window();
    if (near_boundary(offset, 1) || near_boundary(offset, 3))
      $display("%s: phase warning %0d next to both edges", label, phase_warning);
    else
      check(!phase_warning, {label, " no phase warning on the stored edge"});
  endtask

  // Calibrate with the winning quadrant next to the stored edge, so that the
  // calibration moves the edge. The warning is set before, by a window
  // result against the old edge, and must stay clear from the calibration
  // result on, because the window after it compares with the new edge.
  task automatic move_stored_edge(input string label, input logic [1:0] quadrant);
    logic old_edge;
    old_edge = edge_select;
    core_cycles(2 * WINDOW_CYCLES + 40);
    $display("%s: window result quadrant %0d, warning %0d, %s stored", label, phase_quadrant,
             phase_warning, edge_name(old_edge));
    check(phase_quadrant == quadrant && phase_warning, {label, " window result warns against the stored edge"});
    run_calibration();
    $display("%s: calibration picks %s, warning %0d", label, edge_name(calibrate_edge), phase_warning);
    check(calibrate_edge == !old_edge, {label, " calibration picks the other edge"});
    check(!phase_warning, {label, " calibration result raises no phase warning"});
    next_window();
    $display("%s: %s stored, warning high for %0d cycles, next window quadrant %0d, warning %0d", label,
             edge_name(edge_select), warning_cycles, phase_quadrant, phase_warning);
    check(warning_cycles == 0, {label, " no phase warning up to the next window result"});
    check(phase_quadrant == quadrant && !phase_warning,
          {label, " next window result compares with the new edge"});
  endtask

  // Step the input delays to a target and compare every line with the count
  logic [8:0][6:0] line_tap;

  assign line_tap[8] = phy.fco_delay.tap;

  for (genvar i = 0; i < 8; i++) begin : line
    assign line_tap[i] = phy.delay[i].lane_delay.tap;
  end

  task automatic set_input_delay(input int target);
    bit lines_match;
    @(posedge clk_rx);
    #1 delay_target = 7'(target);
    for (int i = 0; i < 2000 && (delay_busy || delay_tap != 7'(target)); i++)
      @(posedge clk_core);
    #1;
    lines_match = 1'b1;
    for (int i = 0; i < 9; i++)
      if (line_tap[i] != delay_tap)
        lines_match = 1'b0;
    check(!delay_busy && delay_tap == 7'(target) && lines_match,
          $sformatf("input delay reaches tap %0d on all nine lines", target));
  endtask

  // Drop FCO for one receive cycle, which gives one or two frame errors,
  // then wait 80 cycles so that four errors never fall within 64 cycles
  int frame_error_cycles = 0;

  always @(posedge clk_rx)
    if (dut.frame_error)
      frame_error_cycles++;

  task automatic drop_fco_once;
    @(posedge clk_rx);
    #1 fco_stuck = 1'b1;
    @(posedge clk_rx);
    #1 fco_stuck = 1'b0;
    repeat (80) @(posedge clk_rx);
  endtask

  int      reference;
  int      result;
  realtime offset;
  bit      ok;
  int      errors_before;

  initial begin
    $display("smoke_adc_receiver: start, FCO falls %0d ps after the fourth bit centre, window %0d cycles",
             FCO_FALL_SKEW_PS, WINDOW_CYCLES);
    rx_hold   = 1'b1;
    core_hold = 1'b1;
    wait (pll_locked);
    core_cycles(4);
    core_hold = 1'b0;
    core_cycles(4);

    if ($test$plusargs("edge_sweep")) begin
      edge_sweep();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    if ($test$plusargs("sweep")) begin
      sweep();
      $display("%0d passed, %0d failed", passed, failed);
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
    zero_phase_ps = phase_ps - int'(offset * 1000.0);

    // Per-ADC delay
    delay = 3'd5;
    measure("delay 5", result);
    check(result == reference + 5, "delay 5 adds five cycles");
    delay = 3'd0;

    // Move the sampling point 0.5 ns within the eye, which must cost nothing
    errors_before = frame_errors;
    set_input_delay(20);
    check(aligned && frame_errors == errors_before, "input delay 20 keeps alignment without frame errors");
    measure_running("input delay 20 running", 220, result);
    check(result == reference, "input delay 20 keeps the latency while running");
    measure("input delay 20", result);
    check(result == reference, "input delay 20 keeps the latency over a realignment");

    // Move it 2.5 ns, past the next bit, and realign
    set_input_delay(100);
    check(loss && frame_errors >= 4, "input delay 100 moves the sampling point by a bit and loses alignment");
    measure("input delay 100", result);
    check(result >= 0, "samples align again after the realignment at input delay 100");

    // Run to the end of the line and back
    set_input_delay(127);
    check(delay_limit, "input delay 127 raises the limit flag");
    set_input_delay(0);
    check(delay_limit, "input delay 0 after stepping down raises the limit flag");
    measure("input delay 0", result);
    check(result == reference, "input delay 0 returns to the first latency");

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

    // Start the frame error count three below the top and drive it past
    $display("frame error count near 2^32-1");
    @(posedge clk_rx);
    #1 force dut.frame_errors = 32'hFFFF_FFFC;
    @(posedge clk_rx);
    #1 release dut.frame_errors;
    errors_before = frame_error_cycles;
    drop_fco_once();
    check(frame_errors > 32'hFFFF_FFFC, $sformatf("frame errors count up from fffffffc (%h)", frame_errors));
    repeat (5)
      drop_fco_once();
    $display("%0d frame errors from fffffffc: count %h, aligned %0d, loss %0d",
             frame_error_cycles - errors_before, frame_errors, aligned, loss);
    check(frame_error_cycles - errors_before > 3 && frame_errors == 32'hFFFF_FFFF && aligned && !loss,
          "frame errors saturate at ffffffff without loss of alignment");

    // Stop DCO, expect heartbeat loss and a FIFO error
    dco_stop = 1'b1;
    core_cycles(40);
    check(heartbeat_lost && fifo_error && !samples_valid, "stopped DCO gives heartbeat loss and FIFO error");
    dco_stop = 1'b0;

    // Calibrate in the middle of quadrant 1, then store the other edge
    place_rx_edge(1.5 * QUARTER, 1000.0, offset);
    check_calibration("quadrant 1", offset);
    check(phase_quadrant == 2'd1 && !calibrate_edge, "quadrant 1 picks core");
    edge_select = 1'b1;
    realign(ok);
    run_calibration();
    next_window();
    check(phase_warning, "core_180 stored in quadrant 1 gives a phase warning");
    edge_select = 1'b0;
    realign(ok);
    run_calibration();
    next_window();
    check(!phase_warning, "core stored in quadrant 1 clears the phase warning");

    // Calibrate in quadrant 3 with core stored, then in quadrant 1 with the
    // core_180 that the first calibration stored
    $display("calibrations that move the stored edge");
    edge_register = 1'b1;
    place_rx_edge(3.5 * QUARTER, 1000.0, offset);
    move_stored_edge("quadrant 3, core stored", 2'd3);
    place_rx_edge(1.5 * QUARTER, 1000.0, offset);
    move_stored_edge("quadrant 1, core_180 stored", 2'd1);
    edge_register = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Sweep the receive edge over the core period in 0.5 ns steps and to
  // within 0.2 ns of every quarter edge
  task automatic sweep;
    realtime targets [$];
    realtime rx_offset;
    int      latency_stored;

    for (int step = 0; step < 31; step++)
      targets.push_back(0.25 + 0.5 * step);
    for (int boundary = 0; boundary < 4; boundary++) begin
      targets.push_back(boundary * QUARTER + 0.1);
      targets.push_back(boundary * QUARTER + 0.2);
      targets.push_back((boundary == 0 ? REF_PERIOD : boundary * QUARTER) - 0.1);
      targets.push_back((boundary == 0 ? REF_PERIOD : boundary * QUARTER) - 0.2);
    end

    // Find the ADC phase that puts the receive edge on the core edge
    measure("sweep start", reference, 100, 200.0);
    rx_phase(rx_offset);
    zero_phase_ps = phase_ps - int'(rx_offset * 1000.0);

    // Stop at the first failing phase to keep a fault run short
    foreach (targets[i]) begin
      if (failed > 0)
        break;
      place_rx_edge(targets[i], 200.0, rx_offset);
      check_calibration($sformatf("rx %0.3f", rx_offset), rx_offset);
      check_stored_edge($sformatf("rx %0.3f", rx_offset), rx_offset, 2, 60, 200.0, latency_stored);
      $display("sweep: FCO %6.3f ns, rx %6.3f ns, quadrant %0d, votes %4d, edge %-8s, latency %0d",
               (phase_ps % 15385) / 1000.0, rx_offset, calibrated_quadrant, calibrated_votes,
               edge_name(edge_select), latency_stored);
    end
  endtask

  // Measure the latency with each edge stored, whichever calibration picks,
  // from +start ns after the core edge in steps of +step ns
  task automatic edge_sweep;
    realtime rx_offset;
    realtime start;
    realtime step;
    int      count;
    int      latency_core;
    int      latency_180;
    measure("edge sweep start", latency_core, 100, 200.0);
    rx_phase(rx_offset);
    zero_phase_ps = phase_ps - int'(rx_offset * 1000.0);
    if (!$value$plusargs("start=%f", start))
      start = 0.0;
    if (!$value$plusargs("step=%f", step))
      step = 0.25;
    if (!$value$plusargs("count=%d", count))
      count = 62;
    for (int i = 0; i < count; i++) begin
      place_rx_edge(start + step * i, 200.0, rx_offset);
      run_calibration();
      edge_select = 1'b0;
      restart_fifo();
      core_cycles(20);
      measure_running("core stored", 60, latency_core);
      edge_select = 1'b1;
      restart_fifo();
      core_cycles(20);
      measure_running("core_180 stored", 60, latency_180);
      $display("edge sweep: FCO %6.3f ns, rx %6.3f ns, quadrant %0d, votes %4d, latency %0d with core, %0d with core_180",
               (phase_ps % 15385) / 1000.0, rx_offset, phase_quadrant, phase_votes, latency_core, latency_180);
    end
  endtask

  // Stop a hung run
  initial begin
    #($test$plusargs("sweep") || $test$plusargs("edge_sweep") ? 50 * (61.6 * WINDOW_CYCLES + 25000.0) : 32.0 * 15.4 * WINDOW_CYCLES + 4.0e5);
    $display("smoke_adc_receiver: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
