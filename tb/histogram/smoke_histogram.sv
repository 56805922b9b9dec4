// Histogram smoke test

`timescale 1ns / 1ps

module smoke_histogram;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        mem_clear = 1'b0;
  logic        inc_valid = 1'b0;
  logic [15:0] inc_energy = '0;
  logic [3:0]  inc_pixel_tag = '0;
  logic [2:0]  pix_shift = '0;
  logic [2:0]  run_shift = '0;
  logic [15:0] tag_bank = 16'h00FF;
  logic [3:0]  count_tag = '0;
  logic        count_live = 1'b0;
  logic        count_input = 1'b0;
  logic        sca_mode = 1'b0;
  logic        window_load = 1'b0;
  logic [3:0]  window_index = '0;
  logic [11:0] window_low = '0;
  logic [11:0] window_high = '0;
  logic        window_lost;
  logic [1:0]  window_loss;
  logic        drain_start = 1'b0;
  logic        drain_bank = 1'b0;
  logic        drain_busy;
  logic [31:0] drain_data;
  logic        drain_valid;
  logic        drain_ready = 1'b1;
  logic        run_read_start = 1'b0;
  logic        run_read_busy;
  logic [31:0] run_data;
  logic        run_valid;
  logic        run_ready = 1'b1;
  logic        run_clear = 1'b0;
  logic        hist_over;
  logic        late_increment;

  always #5 clk = ~clk;

  histogram dut (.*);

  // Reference counts, bin {bank, bin} for the pixel spectrum
  logic [15:0] pix_model [0:4095];
  logic [31:0] run_model [0:4095];
  logic [31:0] run_before [0:4095];
  int          output_model [2] = '{0, 0};
  int          window_model [2][16];
  logic [11:0] window_lows [16];
  logic [11:0] window_highs [16];

  int passed = 0;
  int failed = 0;
  int over_expected = 0, over_seen = 0;
  int late_expected = 0, late_seen = 0;
  logic draining_bank_valid = 1'b0;
  logic draining_bank = 1'b0;
  logic random_ready = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // Count one increment in the reference
  task automatic model_increment(input logic [15:0] energy, input logic [3:0] tag);
    logic [15:0] pix_bin, run_bin;
    logic        bank;
    pix_bin = energy >> pix_shift;
    run_bin = energy >> run_shift;
    bank    = tag_bank[tag];
    if (run_bin >= 4096 || (pix_bin >= 2048 && !sca_mode))
      over_expected++;
    if (!(draining_bank_valid && bank == draining_bank))
      output_model[bank]++;
    if (sca_mode) begin
      if (draining_bank_valid && bank == draining_bank)
        late_expected++;
      else if (run_bin < 4096)
        for (int w = 0; w < 16; w++)
          if (run_bin[11:0] >= window_lows[w] && run_bin[11:0] <= window_highs[w])
            window_model[bank][w]++;
      if (run_bin < 4096 && run_model[run_bin[11:0]] != 32'hFFFF_FFFF)
        run_model[run_bin[11:0]] = run_model[run_bin[11:0]] + 1'b1;
      return;
    end
    if (pix_bin < 2048) begin
      if (draining_bank_valid && bank == draining_bank)
        late_expected++;
      else if (pix_model[{bank, pix_bin[10:0]}] != 16'hFFFF)
        pix_model[{bank, pix_bin[10:0]}] = pix_model[{bank, pix_bin[10:0]}] + 1'b1;
    end
    if (run_bin < 4096 && run_model[run_bin[11:0]] != 32'hFFFF_FFFF)
      run_model[run_bin[11:0]] = run_model[run_bin[11:0]] + 1'b1;
  endtask

  // Drive one increment, then the given number of idle cycles
  task automatic increment(input logic [15:0] energy, input logic [3:0] tag, input int idle);
    @(negedge clk);
    inc_valid     = 1'b1;
    inc_energy    = energy;
    inc_pixel_tag = tag;
    model_increment(energy, tag);
    @(negedge clk);
    inc_valid = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  // Stream monitors
  int          drain_count = 0;
  logic [31:0] drain_words [0:1026];
  int          run_count = 0;
  logic [31:0] run_words [0:4095];

  always @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      if (drain_count < 1027)
        drain_words[drain_count] <= drain_data;
      drain_count <= drain_count + 1;
    end
    if (run_valid && run_ready) begin
      if (run_count < 4096)
        run_words[run_count] <= run_data;
      run_count <= run_count + 1;
    end
    if (hist_over)
      over_seen <= over_seen + 1;
    if (late_increment)
      late_seen <= late_seen + 1;
  end

  always @(negedge clk) begin
    if (random_ready) begin
      drain_ready <= $urandom_range(3) != 0;
      run_ready   <= $urandom_range(3) != 0;
    end else begin
      drain_ready <= 1'b1;
      run_ready   <= 1'b1;
    end
  end

  // Start a drain and optionally send increments to both banks meanwhile
  task automatic drain(input logic bank, input int side_increments);
    int errors;
    @(negedge clk);
    drain_start         = 1'b1;
    drain_bank          = bank;
    draining_bank_valid = 1'b1;
    draining_bank       = bank;
    drain_count         = 0;
    @(negedge clk);
    drain_start = 1'b0;
    for (int i = 0; i < side_increments; i++)
      increment(16'(100 + (i % 5)), 4'($urandom_range(15)), 0);
    wait (!drain_busy);
    @(negedge clk);
    draining_bank_valid = 1'b0;
    check(drain_count == 1027, $sformatf("drain of bank %0d gave %0d words", bank, drain_count));
    check(drain_words[1024] == 0 && drain_words[1025] == 0 && drain_words[1026] == output_model[bank],
          $sformatf("bank %0d counters %0d %0d %0d, expected 0 0 %0d", bank, drain_words[1024],
                    drain_words[1025], drain_words[1026], output_model[bank]));
    output_model[bank] = 0;
    errors = 0;
    for (int i = 0; i < 1024; i++) begin
      if (drain_words[i] !== {pix_model[{bank, 10'(i), 1'b1}], pix_model[{bank, 10'(i), 1'b0}]}) begin
        errors++;
        if (errors <= 5)
          $display("  bank %0d word %0d: got %h, expected %h%h", bank, i, drain_words[i],
                   pix_model[{bank, 10'(i), 1'b1}], pix_model[{bank, 10'(i), 1'b0}]);
      end
      pix_model[{bank, 10'(i), 1'b1}] = '0;
      pix_model[{bank, 10'(i), 1'b0}] = '0;
    end
    check(errors == 0, $sformatf("drain of bank %0d: %0d words differ", bank, errors));
  endtask

  // Load the 16 windows as the start phase does: four overlapping windows,
  // one of a single bin, the rest off
  task automatic load_windows();
    for (int w = 0; w < 16; w++) begin
      window_lows[w]  = 12'hFFF;
      window_highs[w] = 12'h000;
    end
    window_lows[0] = 12'd40;  window_highs[0] = 12'd59;
    window_lows[1] = 12'd50;  window_highs[1] = 12'd99;
    window_lows[6] = 12'd0;   window_highs[6] = 12'd4095;
    window_lows[15] = 12'd77; window_highs[15] = 12'd77;
    for (int w = 0; w < 16; w++) begin
      @(negedge clk);
      window_load  = 1'b1;
      window_index = 4'(w);
      window_low   = window_lows[w];
      window_high  = window_highs[w];
      window_model[0][w] = 0;
      window_model[1][w] = 0;
    end
    @(negedge clk);
    window_load = 1'b0;
  endtask

  // Drain an SCA bank once the window queue is empty: three counters, then
  // the 16 window counts
  task automatic sca_drain(input logic bank);
    int errors;
    @(negedge clk);
    drain_start         = 1'b1;
    drain_bank          = bank;
    draining_bank_valid = 1'b1;
    draining_bank       = bank;
    drain_count         = 0;
    @(negedge clk);
    drain_start = 1'b0;
    wait (!drain_busy);
    @(negedge clk);
    draining_bank_valid = 1'b0;
    check(drain_count == 19, $sformatf("SCA drain of bank %0d gave %0d words", bank, drain_count));
    check(drain_words[2] == output_model[bank], $sformatf("SCA bank %0d output count %0d, expected %0d",
                                                          bank, drain_words[2], output_model[bank]));
    errors = 0;
    for (int w = 0; w < 16; w++)
      if (drain_words[3 + w] !== window_model[bank][w]) begin
        errors++;
        $display("  bank %0d window %0d: got %0d, expected %0d", bank, w, drain_words[3 + w],
                 window_model[bank][w]);
      end
    check(errors == 0, $sformatf("SCA drain of bank %0d: %0d windows differ", bank, errors));
    output_model[bank] = 0;
    for (int w = 0; w < 16; w++)
      window_model[bank][w] = 0;
  endtask

  // Read the run spectrum, with increments running when asked
  task automatic run_read(input bit busy_traffic, input bit exact);
    int errors;
    for (int i = 0; i < 4096; i++)
      run_before[i] = run_model[i];
    @(negedge clk);
    run_read_start = 1'b1;
    run_count      = 0;
    @(negedge clk);
    run_read_start = 1'b0;
    while (run_read_busy) begin
      if (busy_traffic)
        increment(16'($urandom_range(40)), 4'($urandom_range(15)), $urandom_range(1));
      else
        @(negedge clk);
    end
    check(run_count == 4096, $sformatf("run read gave %0d words", run_count));
    errors = 0;
    for (int i = 0; i < 4096; i++) begin
      if (exact ? run_words[i] !== run_model[i]
                : (run_words[i] < run_before[i] || run_words[i] > run_model[i])) begin
        errors++;
        if (errors <= 5)
          $display("  run bin %0d: got %0d, expected %0d to %0d", i, run_words[i],
                   run_before[i], run_model[i]);
      end
    end
    check(errors == 0, $sformatf("run read: %0d bins out of range", errors));
  endtask

  // Break run control's side of the contract, so that the histogram's own
  // checks can be seen to fire. Each build with a SMOKE_BAD_ define runs one.
  task automatic bad_clear();
    $display("smoke_histogram: bad input, a mem_clear of 7 cycles");
    @(negedge clk);
    mem_clear = 1'b1;
    repeat (7) @(negedge clk);
    mem_clear = 1'b0;
    repeat (4) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic bad_reset_clear();
    $display("smoke_histogram: bad input, a clear of 4,094 cycles after reset");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    mem_clear = 1'b1;
    repeat (4094) @(negedge clk);
    mem_clear = 1'b0;
    repeat (4) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic bad_early();
    $display("smoke_histogram: bad input, an increment between reset and its clear");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    inc_valid = 1'b1;
    @(negedge clk);
    inc_valid = 1'b0;
    repeat (4) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Fill the window queue with bank 1 entries, drain bank 1 and drain it
  // again at once, while its late entries still wait
  task automatic bad_epoch();
    $display("smoke_histogram: bad input, bank 1 drained twice while its late entries wait");
    load_windows();
    sca_mode = 1'b1;
    for (int k = 0; k < 20; k++)
      increment(16'(40 + k), 4'd0, 0);
    sca_drain(1'b1);
    sca_drain(1'b1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic bad_drain(input bit pulse);
    $display("smoke_histogram: bad input, %s bank 1 during its drain",
             pulse ? "a live-time pulse into" : "pixel tag 9 moved to");
    fork
      drain(1'b1, 0);
      begin
        wait (drain_busy);
        @(negedge clk);
        if (pulse) begin
          count_tag  = 4'd0;
          count_live = 1'b1;
          @(negedge clk);
          count_live = 1'b0;
        end else begin
          tag_bank[9] = 1'b1;
        end
      end
    join
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    for (int i = 0; i < 4096; i++) begin
      pix_model[i] = '0;
      run_model[i] = '0;
    end

    $display("smoke_histogram: reset and clear");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    mem_clear = 1'b1;
    repeat (4095) @(negedge clk);
    mem_clear = 1'b0;
    $display("smoke_histogram: the last run bin in the first cycle after the shortest clear");
    increment(16'd4095, 4'd0, 4);
    run_read(1'b0, 1'b1);
    repeat (16) @(negedge clk);
`ifdef SMOKE_BAD_CLEAR
    bad_clear();
`endif
`ifdef SMOKE_BAD_RESET
    bad_reset_clear();
`endif
`ifdef SMOKE_BAD_EARLY
    bad_early();
`endif
`ifdef SMOKE_BAD_EPOCH
    bad_epoch();
`endif
`ifdef SMOKE_BAD_PULSE
    bad_drain(1'b1);
`endif
`ifdef SMOKE_BAD_TAG
    bad_drain(1'b0);
`endif

    $display("smoke_histogram: one bin at every spacing");
    for (int spacing = 0; spacing < 6; spacing++)
      for (int k = 0; k < 6; k++)
        increment(16'(200 + spacing), 4'(k % 2 == 0 ? 0 : 9), spacing);
    for (int k = 0; k < 30; k++)
      increment(16'(300 + k % 2), 4'(k % 3), 0);
    for (int k = 0; k < 30; k++)
      increment(16'(310 + k % 3), 4'(8 + k % 2), 0);
    repeat (8) @(negedge clk);

    $display("smoke_histogram: random increments");
    for (int k = 0; k < 3000; k++)
      increment(16'($urandom_range(20) * 97 + $urandom_range(2)), 4'($urandom_range(15)),
                $urandom_range(3) == 0 ? $urandom_range(3) : 0);
    pix_shift = 3'd2;
    run_shift = 3'd1;
    repeat (4) @(negedge clk);
    for (int k = 0; k < 3000; k++)
      increment(16'($urandom_range(20) * 450 + $urandom_range(3)), 4'($urandom_range(15)), 0);
    pix_shift = 3'd0;
    run_shift = 3'd0;
    repeat (8) @(negedge clk);

    $display("smoke_histogram: drains with late and concurrent increments");
    random_ready = 1'b1;
    drain(1'b1, 40);
    drain(1'b0, 0);
    drain(1'b0, 0);
    drain(1'b1, 0);
    check(late_seen == late_expected && late_expected > 0,
          $sformatf("late increments %0d, expected %0d", late_seen, late_expected));
    check(over_seen == over_expected && over_expected > 0,
          $sformatf("energies beyond the last bin %0d, expected %0d", over_seen, over_expected));

    $display("smoke_histogram: run read during increments");
    run_read(1'b1, 1'b0);
    repeat (8) @(negedge clk);
    run_read(1'b0, 1'b1);

    $display("smoke_histogram: run-start clear leaves the spectra");
    @(negedge clk);
    mem_clear = 1'b1;
    repeat (512) @(negedge clk);
    mem_clear = 1'b0;
    output_model = '{0, 0};
    repeat (8) @(negedge clk);
    run_read(1'b0, 1'b1);

    $display("smoke_histogram: run clear waits for a read");
    fork
      run_read(1'b0, 1'b1);
      begin
        repeat (100) @(negedge clk);
        run_clear = 1'b1;
        @(negedge clk);
        run_clear = 1'b0;
      end
    join
    for (int i = 0; i < 4096; i++)
      run_model[i] = '0;
    repeat (4200) @(negedge clk);
    for (int k = 0; k < 50; k++)
      increment(16'(k % 7), 4'(0), 0);
    run_read(1'b0, 1'b1);

    $display("smoke_histogram: SCA windows");
    drain(1'b0, 0);
    drain(1'b1, 0);
    load_windows();
    sca_mode = 1'b1;
    for (int k = 0; k < 200; k++)
      increment(16'($urandom_range(120) + (k % 10 == 0 ? 4000 : 0)), 4'($urandom_range(15)), 3);
    repeat (100) @(negedge clk);
    sca_drain(1'b0);
    sca_drain(1'b1);
    for (int k = 0; k < 30; k++)
      increment(16'(77), 4'd3, 3);
    repeat (100) @(negedge clk);
    sca_drain(1'b1);
    sca_drain(1'b0);
    check(late_seen == late_expected, $sformatf("late increments %0d, expected %0d", late_seen, late_expected));
    sca_mode = 1'b0;
    run_read(1'b0, 1'b1);

    $display("smoke_histogram: saturation");
    random_ready = 1'b0;
    @(negedge clk);
    inc_valid     = 1'b1;
    inc_energy    = 16'd777;
    inc_pixel_tag = 4'd12;
    for (int k = 0; k < 65540; k++) begin
      model_increment(16'd777, 4'd12);
      @(negedge clk);
    end
    inc_valid = 1'b0;
    repeat (8) @(negedge clk);
    check(pix_model[{1'b0, 11'd777}] == 16'hFFFF, "reference saturates");
    drain(1'b0, 0);
    run_read(1'b0, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("smoke_histogram: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
