// Histogram count conservation, reduced size

module formal_conservation #(
  parameter bit CHECK_PIXEL     = 1'b1,
  parameter bit CHECK_RUN       = 1'b1,
  parameter bit CHECK_EXTENSION = 1'b0,
  parameter bit SCA             = 1'b0
) (
  input logic        clk,
  input logic        inc_valid,
  input logic [15:0] inc_energy,
  input logic [3:0]  inc_pixel_tag,
  input logic [2:0]  pix_shift,
  input logic [2:0]  run_shift,
  input logic [15:0] tag_bank,
  input logic        drain_start_free,
  input logic        drain_bank,
  input logic        drain_ready,
  input logic        run_read_start_free,
  input logic        run_ready,
  input logic        run_clear_free,
  input logic        late_mem_clear,
  input logic [3:0]  count_tag,
  input logic        count_live_free,
  input logic        count_input_free,
  input logic        window_load_free,
  input logic [3:0]  window_index,
  input logic [11:0] window_low,
  input logic [11:0] window_high
);

  localparam int PIX_BIN_BITS   = 2;
  localparam int RUN_BIN_BITS   = 2;
  localparam int PIX_COUNT_BITS = 2;
  localparam int RUN_COUNT_BITS = 3;
  localparam int PIX_MAX        = 2**PIX_COUNT_BITS - 1;
  localparam int RUN_MAX        = 2**RUN_COUNT_BITS - 1;

  // The counter and window checks saturate their counts at 7, the least
  // that the pending counts of the counter rows allow. The spectrum checks
  // read no counter, so theirs are one bit wide.
  localparam int COUNTER_BITS   = CHECK_EXTENSION ? 3 : 1;
  localparam int COUNTER_MAX    = 2**COUNTER_BITS - 1;
  localparam int SPECTRUM_WORDS = 2**(PIX_BIN_BITS-1);

  // A run clear must have finished before the next increment or read. The
  // clear after reset is checked alone, without increments, while the other
  // checks start from cleared memories. The counter and window checks clear
  // the counter rows with a mem_clear of eight cycles, a full turn of the
  // rows, and load the windows in it, as the start phase of a run does.
  localparam int CLEAR_CYCLES   = 2**RUN_BIN_BITS + 10;
  localparam int START_CYCLES   = 8;
  localparam int QUIET_CYCLES   = START_CYCLES + 1;
`ifdef HIST_FORMAL_CLEAN_START
  localparam bit SWEEP = 1'b0;
`else
  localparam bit SWEEP = 1'b1;
`endif

  // Bin, bank, window and mode under observation, free in the first cycle
  // and then held
  logic                    watch_bank;
  logic [PIX_BIN_BITS-1:0] watch_pix_bin;
  logic [RUN_BIN_BITS-1:0] watch_run_bin;
  logic [3:0]              watch_window;

  always_ff @(posedge clk) begin
    watch_bank    <= watch_bank;
    watch_pix_bin <= watch_pix_bin;
    watch_run_bin <= watch_run_bin;
    watch_window  <= watch_window;
  end

  // Tie off the inputs that a check does not use, so that the logic behind
  // them drops out of its search. Each task runs in one mode, as a run does.
  logic sca_mode, window_load, drain_start, run_read_start, run_clear, count_live, count_input;

  assign sca_mode       = SCA;
  assign window_load    = SCA && window_load_free;
  assign drain_start    = (CHECK_PIXEL || CHECK_EXTENSION) && drain_start_free;
  assign run_read_start = CHECK_RUN && run_read_start_free;
  assign run_clear      = CHECK_RUN && run_clear_free;
  assign count_live     = CHECK_EXTENSION && count_live_free;
  assign count_input    = CHECK_EXTENSION && count_input_free;

  logic                          drain_busy;
  logic [2*PIX_COUNT_BITS-1:0]   drain_data;
  logic                          drain_valid;
  logic                          run_read_busy;
  logic [RUN_COUNT_BITS-1:0]     run_data;
  logic                          run_valid;
  logic                          hist_over;
  logic                          late_increment;
  logic                          window_lost;
  logic [1:0]                    window_loss;

  // Reset in the first cycle, then the clear
  logic       rst = 1'b1;
  logic [5:0] cycle = '0;
  logic       quiet;
  logic       mem_clear;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
    if (cycle != '1)
      cycle <= cycle + 1'b1;
  end

  assign quiet     = (SWEEP && cycle < 6'(CLEAR_CYCLES)) || (CHECK_EXTENSION && cycle < 6'(QUIET_CYCLES));
  assign mem_clear = (SWEEP && (cycle == 6'd1 || (!quiet && late_mem_clear)))
                     || (CHECK_EXTENSION && cycle >= 6'd1 && cycle < 6'(1 + START_CYCLES));

  histogram #(
    .PIX_BIN_BITS    (PIX_BIN_BITS),
    .RUN_BIN_BITS    (RUN_BIN_BITS),
    .PIX_COUNT_BITS  (PIX_COUNT_BITS),
    .RUN_COUNT_BITS  (RUN_COUNT_BITS),
    .FIFO_DEPTH_BITS (1),
    .COUNTER_BITS    (COUNTER_BITS)
  ) dut (.*);

  // Bin each increment as the ports present it
  logic [15:0] pix_bin_full, run_bin_full;
  logic        pix_in_range, run_in_range, bank;

  assign pix_bin_full = inc_energy >> pix_shift;
  assign run_bin_full = inc_energy >> run_shift;
  assign pix_in_range = pix_bin_full < 16'(2**PIX_BIN_BITS);
  assign run_in_range = run_bin_full < 16'(2**RUN_BIN_BITS);
  assign bank         = tag_bank[inc_pixel_tag];

  // Keep the environment within the port contract
  logic [4:0] since_run_clear = '1;
  logic       count_bank, count_blocked;
  logic       drain_begin;
  logic       held_bank;
  logic [1:0] epoch = '0;
  logic [1:0] stale_queued;

  assign count_bank    = tag_bank[count_tag];
  assign count_blocked = (drain_start && count_bank == drain_bank) || (drain_busy && count_bank == held_bank);
  assign drain_begin   = drain_start && !drain_busy;

  always_ff @(posedge clk) begin
    if (run_clear)
      since_run_clear <= '0;
    else if (since_run_clear != '1)
      since_run_clear <= since_run_clear + 1'b1;
  end

  always_comb begin
    if (quiet || rst)
      assume (!inc_valid && !drain_start && !run_read_start && !run_clear);
    if (CHECK_EXTENSION && (quiet || rst))
      assume (!count_live && !count_input);
    if (SWEEP)
      assume (!inc_valid);

    // Keep the search small. Two tags and energies below four times the
    // spectrum length reach every case of the datapath.
    assume (inc_pixel_tag < 4'd2 && inc_energy < 16'(2**(RUN_BIN_BITS+2)));
    if (drain_busy)
      assume (!drain_start);
    if (run_read_busy)
      assume (!run_read_start && !run_clear);
    if (run_clear || since_run_clear < 5'(CLEAR_CYCLES))
      assume (!inc_valid && !run_read_start);
    if (since_run_clear < 5'(CLEAR_CYCLES))
      assume (!run_clear);

    // Run control gives a draining bank no counter pulse, and starts a
    // bank's next drain long after the queue has let go of its entries
    if (count_blocked)
      assume (!count_live && !count_input);
    if (drain_start)
      assume (!stale_queued[drain_bank]);

    // Windows are loaded only in the start phase, the watched one at least
    // once
    if (cycle >= 6'(1 + START_CYCLES))
      assume (!window_load);
    if (SCA && cycle == 6'd2)
      assume (window_load && window_index == watch_window);
  end

  // Judge the pixel increment one cycle later, when the drain state that
  // decides a late increment is visible
  logic                    pending_valid = 1'b0;
  logic                    pending_any = 1'b0;
  logic                    pending_watched, pending_bank;
  logic [RUN_BIN_BITS-1:0] pending_run_bin;
  logic                    pending_run_in_range;
  logic                    late_now, accepted_now;
  logic                    late_expected = 1'b0;
  logic [7:0]              pix_accepted;
  logic [7:0]              pix_total;
  logic [1:0]              watched_drains = '0;

  always_ff @(posedge clk) begin
    pending_valid        <= inc_valid && pix_in_range;
    pending_any          <= inc_valid;
    pending_bank         <= bank;
    pending_watched      <= bank == watch_bank && pix_bin_full[PIX_BIN_BITS-1:0] == watch_pix_bin;
    pending_run_bin      <= run_bin_full[RUN_BIN_BITS-1:0];
    pending_run_in_range <= run_in_range;
    if (drain_begin)
      held_bank <= drain_bank;
  end

  // An increment to the draining bank is late whatever its bin
  assign late_now     = pending_any && drain_busy && pending_bank == held_bank;
  assign accepted_now = pending_valid && !late_now && pending_watched && !sca_mode;
  assign pix_total    = pix_accepted + 8'(accepted_now);

  // Follow the drain of the watched bank
  logic                      draining_watched = 1'b0;
  logic [7:0]                drained_expected;
  logic [4:0]                drain_index;
  logic [PIX_COUNT_BITS-1:0] drained_value;

  always_ff @(posedge clk) begin
    late_expected <= late_now;
    if (drain_begin && drain_bank == watch_bank && watched_drains != '1)
      watched_drains <= watched_drains + 1'b1;
    if (rst) begin
      pix_accepted     <= '0;
      draining_watched <= 1'b0;
    end else if (drain_begin && drain_bank == watch_bank) begin
      drained_expected <= pix_total;
      pix_accepted     <= '0;
      draining_watched <= 1'b1;
      drain_index      <= '0;
    end else begin
      if (pix_total != 8'hFF)
        pix_accepted <= pix_total;
      if (drain_valid && drain_ready)
        drain_index <= drain_index + 1'b1;
      if (draining_watched && !drain_busy)
        draining_watched <= 1'b0;
    end
  end

  assign drained_value = watch_pix_bin[0] ? drain_data[2*PIX_COUNT_BITS-1:PIX_COUNT_BITS]
                                          : drain_data[PIX_COUNT_BITS-1:0];

  // Follow the run spectrum
  logic [7:0]            run_accepted;
  logic [7:0]            run_at_start;
  logic [RUN_BIN_BITS:0] run_index;
  logic                  reading = 1'b0;
  logic                  watched_word, watched_bin;
  logic [7:0]            drained_limit, run_low_limit, run_high_limit;

  assign watched_word   = draining_watched && drain_valid && drain_ready && !sca_mode
                          && drain_index == 5'(watch_pix_bin >> 1);
  assign watched_bin    = reading && run_valid && run_ready
                          && run_index == (RUN_BIN_BITS+1)'(watch_run_bin);
  assign drained_limit  = drained_expected > 8'(PIX_MAX) ? 8'(PIX_MAX) : drained_expected;
  assign run_low_limit  = run_at_start > 8'(RUN_MAX) ? 8'(RUN_MAX) : run_at_start;
  assign run_high_limit = run_accepted > 8'(RUN_MAX) ? 8'(RUN_MAX) : run_accepted;

  always_ff @(posedge clk) begin
    if (rst || run_clear)
      run_accepted <= '0;
    else if (inc_valid && run_in_range && run_bin_full[RUN_BIN_BITS-1:0] == watch_run_bin
             && run_accepted != 8'hFF)
      run_accepted <= run_accepted + 1'b1;

    if (rst) begin
      reading <= 1'b0;
    end else if (run_read_start) begin
      reading      <= 1'b1;
      run_at_start <= run_accepted;
      run_index    <= '0;
    end else if (run_valid && run_ready) begin
      run_index <= run_index + 1'b1;
    end
  end

  // Count the pulses of the three counters that land in the watched bank:
  // live time and input count by the tag of their cycle, the output count by
  // the tag of an event that is not late, whatever its bin
  logic [2:0]      counter_pulse;
  logic [2:0][7:0] counter_accepted, counter_total, counter_expected;

  assign counter_pulse = {pending_any && !late_now && pending_bank == watch_bank,
                          count_input && count_bank == watch_bank,
                          count_live && count_bank == watch_bank};

  for (genvar kind = 0; kind < 3; kind++) begin : g_counter
    assign counter_total[kind] = counter_accepted[kind] + 8'(counter_pulse[kind]);

    always_ff @(posedge clk)
      if (quiet) begin
        counter_accepted[kind] <= '0;
      end else if (drain_begin && drain_bank == watch_bank) begin
        counter_expected[kind] <= counter_total[kind];
        counter_accepted[kind] <= '0;
      end else if (counter_total[kind] != 8'hFF) begin
        counter_accepted[kind] <= counter_total[kind];
      end
  end

  // Follow each window entry through a copy of the queue. An eligible event
  // is one cycle later either written into the queue or reported lost. The
  // take and the write are read from the window engine, everything else from
  // the ports. An entry is late when a drain of its bank began after it was
  // judged, as the epoch bit of the bank tells.
  logic                    eligible_now, staged = 1'b0, lost_owed = 1'b0;
  logic                    staged_bank, staged_epoch;
  logic [RUN_BIN_BITS-1:0] staged_bin;
  logic                    queue_push, queue_take;
  logic [RUN_BIN_BITS+1:0] shadow [16];
  logic [4:0]              shadow_write = '0, shadow_read = '0;
  logic                    taken_bank, taken_late, taken_hit;
  logic [RUN_BIN_BITS-1:0] taken_bin;
  logic [11:0]             watch_low, watch_high;
  logic [7:0]              window_accepted, window_total, window_expected;
  logic                    window_pulse;

  assign eligible_now = pending_any && sca_mode && !late_now && pending_run_in_range && !mem_clear;
  assign queue_push   = dut.windows.push;
  assign queue_take   = dut.windows.take;

  always_ff @(posedge clk) begin
    staged       <= eligible_now;
    staged_bank  <= pending_bank;
    staged_bin   <= pending_run_bin;
    staged_epoch <= epoch[pending_bank];
    lost_owed    <= staged && !queue_push && !mem_clear;
    if (drain_begin)
      epoch[drain_bank] <= !epoch[drain_bank];
    if (window_load && window_index == watch_window) begin
      watch_low  <= window_low;
      watch_high <= window_high;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_clear) begin
      shadow_write <= '0;
      shadow_read  <= '0;
    end else begin
      if (queue_push) begin
        shadow[shadow_write[3:0]] <= {staged_epoch, staged_bank, staged_bin};
        shadow_write <= shadow_write + 1'b1;
      end
      if (queue_take)
        shadow_read <= shadow_read + 1'b1;
    end
  end

  // Banks that still have a late entry waiting
  always_comb begin
    stale_queued = '0;
    for (int slot = 0; slot < 16; slot++)
      if ({1'b0, 4'(slot) - shadow_read[3:0]} < shadow_write - shadow_read
          && shadow[slot][RUN_BIN_BITS+1] != epoch[shadow[slot][RUN_BIN_BITS]])
        stale_queued[shadow[slot][RUN_BIN_BITS]] = 1'b1;
  end

  // An entry taken in the cycle in which its bank begins to drain is late
  // too, because its counts would be written after the drain began
  assign {taken_bank, taken_bin} = shadow[shadow_read[3:0]][RUN_BIN_BITS:0];
  assign taken_late = shadow[shadow_read[3:0]][RUN_BIN_BITS+1] != epoch[taken_bank]
                      || (drain_begin && drain_bank == taken_bank);
  assign taken_hit    = 12'(taken_bin) >= watch_low && 12'(taken_bin) <= watch_high;
  assign window_pulse = queue_take && !taken_late && taken_bank == watch_bank && taken_hit;
  assign window_total = window_accepted + 8'(window_pulse);

  always_ff @(posedge clk)
    if (quiet) begin
      window_accepted <= '0;
    end else if (drain_begin && drain_bank == watch_bank) begin
      window_expected <= window_total;
      window_accepted <= '0;
    end else if (window_total != 8'hFF) begin
      window_accepted <= window_total;
    end

  // Every late increment and every late entry owes one late_increment
  // pulse. The pulses leave one a cycle, so the owed count tells exactly when
  // the next one is due.
  logic       entry_late_now = 1'b0;
  logic [5:0] owed_late = '0, owed_total;
  logic       late_due = 1'b0;

  assign owed_total = owed_late + 6'(late_now) + 6'(entry_late_now);

  always_ff @(posedge clk) begin
    entry_late_now <= queue_take && taken_late && !mem_clear;
    late_due       <= owed_total != '0;
    owed_late      <= owed_total != '0 ? owed_total - 1'b1 : '0;
  end

  // Word index of each extension word of the watched drain
  logic [4:0] extension_base;
  logic       extension_word;
  logic [4:0] extension_index;
  logic [7:0] extension_expected, extension_limit;

  assign extension_base     = sca_mode ? 5'd0 : 5'(SPECTRUM_WORDS);
  assign extension_index    = drain_index - extension_base;
  assign extension_word     = draining_watched && drain_valid && drain_ready && drain_index >= extension_base
                              && extension_index < 5'd19 && (sca_mode || extension_index < 5'd3);
  assign extension_expected = extension_index < 5'd3 ? counter_expected[extension_index[1:0]]
                            : extension_index == 5'd3 + 5'(watch_window) ? window_expected : 8'd0;
  assign extension_limit    = extension_expected > 8'(COUNTER_MAX) ? 8'(COUNTER_MAX) : extension_expected;

  // Check every observed count
  logic hist_over_expected = 1'b0;
  logic hist_over_pending = 1'b0;

  always_ff @(posedge clk) begin
    hist_over_pending  <= inc_valid && !((pix_in_range || sca_mode) && run_in_range);
    hist_over_expected <= hist_over_pending;
  end

  always_comb begin
    if (!rst && !quiet && CHECK_PIXEL) begin
      assert (late_increment == late_expected);
      assert (hist_over == hist_over_expected);
    end
    if (CHECK_PIXEL && watched_word)
      assert (8'(drained_value) == drained_limit);
    if (CHECK_RUN && watched_bin) begin
      assert (8'(run_data) >= run_low_limit);
      assert (8'(run_data) <= run_high_limit);
    end
    if (CHECK_EXTENSION && !rst && !quiet) begin
      assert (hist_over == hist_over_expected);
      assert (!queue_push || staged);
      assert (window_lost == lost_owed);
      assert (late_increment == late_due);
      assert (!(staged && !queue_push && !mem_clear) || shadow_write - shadow_read >= 5'd15);
      assert (!queue_take || shadow_read != shadow_write);
      if (!sca_mode)
        assert (!staged && !window_lost);
    end
    if (CHECK_EXTENSION && extension_word && (extension_index < 5'd3 || extension_index == 5'd3 + 5'(watch_window)))
      assert (8'(drain_data) == extension_limit);
  end

  // Reach a saturated count, a count in a second drain of the bank, and a run
  // read that meets increments. The counter and window checks reach a
  // saturated counter, a window count above one, a late entry and a loss.
  logic lost_seen = 1'b0, late_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (window_lost)
      lost_seen <= 1'b1;
    if (queue_take && taken_late)
      late_seen <= 1'b1;
  end

  always_comb begin
    if (CHECK_PIXEL) begin
      cover (watched_word && drained_expected > 8'(PIX_MAX));
      cover (watched_word && watched_drains == 2'd2 && drained_expected != '0);
    end
    if (CHECK_RUN)
      cover (watched_bin && run_accepted > run_at_start && run_data != '0);
    if (CHECK_EXTENSION)
      cover (extension_word && extension_index < 5'd3 && extension_expected > 8'(COUNTER_MAX));
    if (CHECK_EXTENSION && !SCA)
      cover (extension_word && extension_index == 5'd2 && counter_expected[2] != 8'd0);
    if (CHECK_EXTENSION && SCA) begin
      cover (extension_word && extension_index == 5'd3 + 5'(watch_window) && window_expected > 8'd1);
      cover (extension_word && extension_index == 5'd3 + 5'(watch_window) && late_seen);
      cover (lost_seen && window_loss != '0);
    end
  end

endmodule
