// Histogram count conservation, reduced size

module formal_conservation #(
  parameter bit CHECK_PIXEL = 1'b1,
  parameter bit CHECK_RUN   = 1'b1
) (
  input logic        clk,
  input logic        inc_valid,
  input logic [15:0] inc_energy,
  input logic [3:0]  inc_pixel_tag,
  input logic [2:0]  pix_shift,
  input logic [2:0]  run_shift,
  input logic [15:0] tag_bank,
  input logic        drain_start,
  input logic        drain_bank,
  input logic        drain_ready,
  input logic        run_read_start,
  input logic        run_ready,
  input logic        run_clear,
  input logic        late_mem_clear,
  input logic [3:0]  count_tag,
  input logic        count_live,
  input logic        count_input
);

  localparam int PIX_BIN_BITS   = 2;
  localparam int RUN_BIN_BITS   = 2;
  localparam int PIX_COUNT_BITS = 2;
  localparam int RUN_COUNT_BITS = 3;
  localparam int PIX_MAX        = 2**PIX_COUNT_BITS - 1;
  localparam int RUN_MAX        = 2**RUN_COUNT_BITS - 1;

  // A run clear must have finished before the next increment or read. The
  // clear after reset is checked alone, without increments, while the other
  // checks start from cleared memories.
  localparam int CLEAR_CYCLES   = 2**RUN_BIN_BITS + 10;
`ifdef HIST_FORMAL_CLEAN_START
  localparam bit SWEEP = 1'b0;
`else
  localparam bit SWEEP = 1'b1;
`endif

  // Bin under observation, free in the first cycle and then held
  logic                    watch_bank;
  logic [PIX_BIN_BITS-1:0] watch_pix_bin;
  logic [RUN_BIN_BITS-1:0] watch_run_bin;

  always_ff @(posedge clk) begin
    watch_bank    <= watch_bank;
    watch_pix_bin <= watch_pix_bin;
    watch_run_bin <= watch_run_bin;
  end

  logic                          drain_busy;
  logic [2*PIX_COUNT_BITS-1:0]   drain_data;
  logic                          drain_valid;
  logic                          run_read_busy;
  logic [RUN_COUNT_BITS-1:0]     run_data;
  logic                          run_valid;
  logic                          hist_over;
  logic                          late_increment;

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

  assign quiet     = SWEEP && cycle < 6'(CLEAR_CYCLES);
  assign mem_clear = SWEEP && (cycle == 6'd1 || (!quiet && late_mem_clear));

  histogram #(
    .PIX_BIN_BITS    (PIX_BIN_BITS),
    .RUN_BIN_BITS    (RUN_BIN_BITS),
    .PIX_COUNT_BITS  (PIX_COUNT_BITS),
    .RUN_COUNT_BITS  (RUN_COUNT_BITS),
    .FIFO_DEPTH_BITS (1),
    .COUNTER_BITS    (4)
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

  always_ff @(posedge clk) begin
    if (run_clear)
      since_run_clear <= '0;
    else if (since_run_clear != '1)
      since_run_clear <= since_run_clear + 1'b1;
  end

  always_comb begin
    if (quiet || rst)
      assume (!inc_valid && !drain_start && !run_read_start && !run_clear);
    if (SWEEP)
      assume (!inc_valid);
    if (!CHECK_PIXEL)
      assume (!drain_start);
    if (!CHECK_RUN)
      assume (!run_read_start && !run_clear);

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
  end

  // Judge the pixel increment one cycle later, when the drain state that
  // decides a late increment is visible
  logic                    pending_valid = 1'b0;
  logic                    pending_any = 1'b0;
  logic                    pending_watched, pending_bank;
  logic                    held_bank;
  logic                    late_now, accepted_now;
  logic                    late_expected = 1'b0;
  logic [7:0]              pix_accepted;
  logic [7:0]              pix_total;
  logic [1:0]              watched_drains = '0;

  always_ff @(posedge clk) begin
    pending_valid   <= inc_valid && pix_in_range;
    pending_any     <= inc_valid;
    pending_bank    <= bank;
    pending_watched <= bank == watch_bank && pix_bin_full[PIX_BIN_BITS-1:0] == watch_pix_bin;
    if (drain_start && !drain_busy)
      held_bank <= drain_bank;
  end

  // An increment to the draining bank is late whatever its bin
  assign late_now     = pending_any && drain_busy && pending_bank == held_bank;
  assign accepted_now = pending_valid && !late_now && pending_watched;
  assign pix_total    = pix_accepted + 8'(accepted_now);

  // Follow the drain of the watched bank
  logic                      draining_watched = 1'b0;
  logic [7:0]                drained_expected;
  logic [PIX_BIN_BITS:0]     drain_index;
  logic [PIX_COUNT_BITS-1:0] drained_value;

  always_ff @(posedge clk) begin
    late_expected <= late_now;
    if (drain_start && !drain_busy && drain_bank == watch_bank && watched_drains != '1)
      watched_drains <= watched_drains + 1'b1;
    if (rst) begin
      pix_accepted     <= '0;
      draining_watched <= 1'b0;
    end else if (drain_start && !drain_busy && drain_bank == watch_bank) begin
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

  assign watched_word   = draining_watched && drain_valid && drain_ready
                          && drain_index == (PIX_BIN_BITS+1)'(watch_pix_bin >> 1);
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

  // Check every observed count
  logic hist_over_expected = 1'b0;
  logic hist_over_pending = 1'b0;

  always_ff @(posedge clk) begin
    hist_over_pending  <= inc_valid && !(pix_in_range && run_in_range);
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
  end

  // Reach a saturated count in a second drain of the bank, and a run read
  // that meets increments
  always_comb begin
    if (CHECK_PIXEL)
      cover (watched_word && watched_drains == 2'd2 && drained_expected > 8'(PIX_MAX));
    if (CHECK_RUN)
      cover (watched_bin && run_accepted > run_at_start && run_data != '0);
  end

endmodule
