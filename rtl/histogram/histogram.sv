// Pixel and run spectra of one channel

module histogram #(
  parameter int PIX_BIN_BITS    = 11,
  parameter int RUN_BIN_BITS    = 12,
  parameter int PIX_COUNT_BITS  = 16,
  parameter int RUN_COUNT_BITS  = 32,
  parameter int FIFO_DEPTH_BITS = 3,
  parameter int COUNTER_BITS    = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        mem_clear,
  input  logic                        inc_valid,
  input  logic [15:0]                 inc_energy,
  input  logic [3:0]                  inc_pixel_tag,
  input  logic [2:0]                  pix_shift,
  input  logic [2:0]                  run_shift,
  input  logic [15:0]                 tag_bank,
  input  logic [3:0]                  count_tag,
  input  logic                        count_live,
  input  logic                        count_input,
  input  logic                        sca_mode,
  input  logic                        window_load,
  input  logic [3:0]                  window_index,
  input  logic [11:0]                 window_low,
  input  logic [11:0]                 window_high,
  output logic                        window_lost,
  output logic [1:0]                  window_loss,
  input  logic                        drain_start,
  input  logic                        drain_bank,
  output logic                        drain_busy,
  output logic [2*PIX_COUNT_BITS-1:0] drain_data,
  output logic                        drain_valid,
  input  logic                        drain_ready,
  input  logic                        run_read_start,
  output logic                        run_read_busy,
  output logic [RUN_COUNT_BITS-1:0]   run_data,
  output logic                        run_valid,
  input  logic                        run_ready,
  input  logic                        run_clear,
  output logic                        hist_over,
  output logic                        late_increment
);

  localparam int WORD_BITS    = PIX_BIN_BITS - 1;
  localparam int FIFO_DEPTH   = 2**FIFO_DEPTH_BITS;
  localparam int DRAIN_BITS   = 2 * PIX_COUNT_BITS;

  // Register the increment and look up its bank. Increments are ignored
  // while mem_clear is high after a reset.
  logic        in_valid;
  logic [15:0] in_energy;
  logic        in_bank;
  logic [2:0]  in_pix_shift, in_run_shift;
  logic        clear_needed, reset_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= inc_valid && !(mem_clear && reset_window);
  end

  always_ff @(posedge clk) begin
    in_energy    <= inc_energy;
    in_bank      <= tag_bank[inc_pixel_tag];
    in_pix_shift <= pix_shift;
    in_run_shift <= run_shift;
  end

  // Bin by shift and drop increments the spectra cannot take
  logic                    drain_active, drain_bank_held;
  logic [15:0]             pix_bin, run_bin;
  logic                    pix_over, run_over, pix_late;
  logic                    bin_pix_valid, bin_run_valid;
  logic [PIX_BIN_BITS-1:0] bin_pix_addr;
  logic [1:0]              bin_pix_lane;
  logic [RUN_BIN_BITS-1:0] bin_run_addr;

  assign pix_bin  = in_energy >> in_pix_shift;
  assign run_bin  = in_energy >> in_run_shift;
  assign pix_over = |pix_bin[15:PIX_BIN_BITS];
  assign run_over = |run_bin[15:RUN_BIN_BITS];
  assign pix_late = drain_active && in_bank == drain_bank_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bin_pix_valid  <= 1'b0;
      bin_run_valid  <= 1'b0;
      hist_over      <= 1'b0;
    end else begin
      bin_pix_valid  <= in_valid && !pix_over && !pix_late && !sca_mode;
      bin_run_valid  <= in_valid && !run_over;
      hist_over      <= in_valid && (run_over || (pix_over && !sca_mode));
    end
  end

  // Count an accepted event in the bank of its increment unless it is late,
  // whatever its bin
  logic output_pulse, output_bank;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      output_pulse <= 1'b0;
    else
      output_pulse <= in_valid && !pix_late;

  always_ff @(posedge clk)
    output_bank <= in_bank;

  always_ff @(posedge clk) begin
    bin_pix_addr <= {in_bank, pix_bin[WORD_BITS:1]};
    bin_pix_lane <= pix_bin[0] ? 2'b10 : 2'b01;
    bin_run_addr <= run_bin[RUN_BIN_BITS-1:0];
  end

  // Clear after reset. The sweep issues one operation per cycle from the
  // cycle after the first mem_clear cycle, so with no increments to wait for
  // it issues its last one before mem_clear falls.
  logic pix_sweeping, run_clearing, sweep_start;

  assign sweep_start = mem_clear && clear_needed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_needed <= 1'b1;
      reset_window <= 1'b1;
    end else begin
      if (sweep_start)
        clear_needed <= 1'b0;
      if (!clear_needed && !mem_clear)
        reset_window <= 1'b0;
    end
  end

  // Pixel side: sweep and drain share one address counter, which starts
  // four below zero. The drain takes each word straight from memory, so the
  // wait lets the last increment accepted for the bank be written first.
  // The sweep of 2,048 words has time for the wait.
  logic                     pix_fifo_pop, pix_out_valid;
  logic [PIX_BIN_BITS:0]    pix_count;
  logic [FIFO_DEPTH_BITS:0] pix_credit, credit_next;
  logic                     pix_started, pix_waiting, drain_begin, drain_issue, drain_done;
  logic                     extension_issue, window_read, windows_drained;
  logic [1:0]               extension_count;
  logic [2:0]               count_slot;
  logic                     pix_sweep_issue, pix_sweep_last;
  logic                     pix_op_valid;
  logic [PIX_BIN_BITS-1:0]  pix_op_addr;
  logic [1:0]               pix_op_increment;

  assign pix_started     = !pix_count[PIX_BIN_BITS];
  assign pix_waiting     = (pix_sweeping || drain_active) && !pix_started;
  assign drain_begin     = drain_start && !drain_active && !pix_sweeping;
  assign drain_issue     = drain_active && pix_started && !pix_count[WORD_BITS] && !bin_pix_valid
                           && pix_credit != FIFO_DEPTH[FIFO_DEPTH_BITS:0];
  assign extension_issue = drain_active && pix_started && pix_count[WORD_BITS] && extension_count != 2'd3
                           && pix_credit != FIFO_DEPTH[FIFO_DEPTH_BITS:0]
                           && count_slot + 3'd2 == {drain_bank_held, extension_count};
  assign drain_done      = drain_active && pix_started && pix_count[WORD_BITS] && extension_count == 2'd3
                           && pix_credit == '0 && (windows_drained || !sca_mode);
  assign pix_sweep_issue = pix_sweeping && pix_started && !bin_pix_valid;
  assign pix_sweep_last  = pix_sweep_issue && &pix_count[PIX_BIN_BITS-1:0];
  assign pix_fifo_pop    = drain_valid && drain_ready;
  assign credit_next     = pix_credit + (FIFO_DEPTH_BITS+1)'(drain_issue || extension_issue || window_read)
                           - (FIFO_DEPTH_BITS+1)'(pix_fifo_pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pix_sweeping    <= 1'b0;
      drain_active    <= 1'b0;
      drain_bank_held <= 1'b0;
      pix_credit      <= '0;
    end else begin
      if (sweep_start)
        pix_sweeping <= 1'b1;
      else if (pix_sweep_last)
        pix_sweeping <= 1'b0;

      if (drain_begin) begin
        drain_active    <= 1'b1;
        drain_bank_held <= drain_bank;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end

      pix_credit <= credit_next;
    end
  end

  // Count the extension words
  always_ff @(posedge clk)
    if (drain_begin)
      extension_count <= '0;
    else if (extension_issue)
      extension_count <= extension_count + 1'b1;

  // Delay each extension word by the two stages that a spectrum word takes
  // through the pixel pipeline, so the words reach the FIFO in order. The
  // word is issued two cycles before the turn of its counter row.
  logic extension_entry, extension_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      extension_entry <= 1'b0;
      extension_take  <= 1'b0;
    end else begin
      extension_entry <= extension_issue;
      extension_take  <= extension_entry;
    end

  // In SCA mode the window words follow the counter words, one a cycle. A
  // read is decided a cycle ahead, so the window lanes take their read rows
  // from flops, and its word reaches the FIFO a cycle after the read.
  logic [4:0] window_count;
  logic       window_take;

  assign windows_drained = window_count[4];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_read <= 1'b0;
      window_take <= 1'b0;
    end else begin
      window_read <= drain_active && sca_mode && extension_count == 2'd3 && !extension_entry
                     && window_count + 5'(window_read) != 5'd16 && credit_next != FIFO_DEPTH[FIFO_DEPTH_BITS:0];
      window_take <= window_read;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_count <= '0;
    else if (drain_begin)
      window_count <= '0;
    else if (window_read)
      window_count <= window_count + 1'b1;

  // Step the pixel address. An SCA drain starts at the counter words.
  always_ff @(posedge clk) begin
    if (drain_begin && sca_mode)
      pix_count <= (PIX_BIN_BITS+1)'(2**WORD_BITS);
    else if (sweep_start || drain_begin)
      pix_count <= -(PIX_BIN_BITS+1)'(4);
    else if (pix_sweep_issue || drain_issue || pix_waiting)
      pix_count <= pix_count + 1'b1;
  end

  // Pick the pixel operation, increments first
  assign pix_op_valid     = bin_pix_valid || pix_sweep_issue || drain_issue;
  assign pix_op_increment = bin_pix_valid ? bin_pix_lane : 2'b00;
  assign pix_op_addr      = bin_pix_valid ? bin_pix_addr
                          : pix_sweeping  ? pix_count[PIX_BIN_BITS-1:0]
                          : {drain_bank_held, pix_count[WORD_BITS-1:0]};

  logic [2*PIX_COUNT_BITS-1:0] pix_out_data;

  // The pixel spectrum has no side reads and the run spectrum no output
  // stream, so their pins stay open
  /* verilator lint_off PINCONNECTEMPTY */
  hist_rmw #(
    .ADDR_BITS  (PIX_BIN_BITS),
    .LANES      (2),
    .LANE_WIDTH (PIX_COUNT_BITS)
  ) pixel_rmw (
    .clk          (clk),
    .rst          (rst),
    .op_valid     (pix_op_valid),
    .op_addr      (pix_op_addr),
    .op_increment (pix_op_increment),
    .op_zero      (!bin_pix_valid),
    .op_output    (!bin_pix_valid && !pix_sweeping),
    .out_valid    (pix_out_valid),
    .out_data     (pix_out_data),
    .side_read    (1'b0),
    .side_addr    ('0),
    .side_grant   (),
    .side_data    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the counter pulses and look up the bank of their tag
  logic live_pulse, input_pulse, count_bank;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live_pulse  <= 1'b0;
      input_pulse <= 1'b0;
    end else begin
      live_pulse  <= count_live;
      input_pulse <= count_input;
    end

  always_ff @(posedge clk)
    count_bank <= tag_bank[count_tag];

  // Pixel counters. Row {bank, kind} holds the live time (kind 0), input
  // count (1) or output count (2) of a bank. The rows wait in LUT RAM and
  // take turns at one saturating adder, one row per cycle, and each row
  // collects its pulses in a pending count between turns. No source pulses
  // more than once per cycle, so a pending count stays below 8.
  logic [7:0]      count_pulse;
  logic [7:0][2:0] pending;

  assign count_pulse = {1'b0, output_pulse && output_bank, input_pulse && count_bank, live_pulse && count_bank,
                        1'b0, output_pulse && !output_bank, input_pulse && !count_bank, live_pulse && !count_bank};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_slot <= '0;
    else
      count_slot <= count_slot + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pending <= '0;
    else if (mem_clear)
      pending <= '0;
    else
      for (int row = 0; row < 8; row++)
        if (count_slot == 3'(row))
          pending[row] <= '0;
        else
          pending[row] <= pending[row] + 3'(count_pulse[row]);

  // Add the pending count and the pulse of this cycle, and write zero while
  // mem_clear is high or the row's extension word is taken. A mem_clear
  // therefore needs a full turn of the eight slots.
  logic [COUNTER_BITS-1:0] count_store [8];
  logic [COUNTER_BITS-1:0] count_value;
  logic [COUNTER_BITS:0]   count_total;
  logic [3:0]              count_fresh;

  assign count_fresh    = 4'(pending[count_slot]) + 4'(count_pulse[count_slot]);
  assign count_total    = {1'b0, count_store[count_slot]} + (COUNTER_BITS+1)'(count_fresh);
  assign count_value = count_total[COUNTER_BITS] ? '1 : count_total[COUNTER_BITS-1:0];

  always_ff @(posedge clk)
    count_store[count_slot] <= (mem_clear || extension_take) ? '0 : count_value;

  // SCA windows. An accepted event that is not late and lies within the run
  // spectrum is queued for the window engine.
  logic                    window_entry;
  logic [COUNTER_BITS-1:0] window_word;
  logic                    window_late;

  assign window_entry = in_valid && sca_mode && !pix_late && !run_over;

  hist_window #(
    .BIN_BITS   (RUN_BIN_BITS),
    .COUNT_BITS (COUNTER_BITS)
  ) windows (
    .clk             (clk),
    .rst             (rst),
    .mem_clear       (mem_clear),
    .window_load     (window_load),
    .window_index    (window_index),
    .window_low      (window_low),
    .window_high     (window_high),
    .entry_valid     (window_entry),
    .entry_bin       (run_bin[RUN_BIN_BITS-1:0]),
    .entry_bank      (in_bank),
    .entry_lost      (window_lost),
    .entry_late      (window_late),
    .window_loss     (window_loss),
    .drain_begin     (drain_begin),
    .drain_bank      (drain_bank),
    .drain_end       (drain_done),
    .drain_read      (window_read),
    .drain_window    (window_count[3:0]),
    .drain_word      (window_word)
  );

  // Merge the late entries of the window engine into the late increment
  // pulses. The two can meet in one cycle, so a count of owed pulses keeps
  // one pulse per dropped increment or entry.
  logic       input_late;
  logic [4:0] late_owed;
  logic [5:0] late_total;

  assign input_late = in_valid && pix_late;
  assign late_total = 6'(late_owed) + 6'(input_late) + 6'(window_late);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_increment <= 1'b0;
      late_owed      <= '0;
    end else begin
      late_increment <= late_total != '0;
      late_owed      <= (late_total != '0) ? 5'(late_total - 6'd1) : '0;
    end

  hist_fifo #(
    .WIDTH      (DRAIN_BITS),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) drain_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (pix_out_valid || extension_take || window_take),
    .push_data (window_take ? DRAIN_BITS'(window_word) : extension_take ? DRAIN_BITS'(count_value) : pix_out_data),
    .pop       (pix_fifo_pop),
    .valid     (drain_valid),
    .data      (drain_data)
  );

  assign drain_busy = drain_active;

  // Run side: a clear and a read never overlap, and a request that meets
  // the other one waits for it to end. The read takes each bin from the
  // write port in a cycle without a write, after a wait of four cycles that
  // lets every earlier operation be written. A clear needs no wait.
  logic                      run_reading;
  logic                      run_clear_pending, run_read_pending;
  logic [RUN_BIN_BITS:0]     run_count;
  logic [2:0]                read_wait;
  logic                      run_idle;
  logic                      run_clear_issue, run_clear_last;
  logic                      run_read_advance, run_read_last;
  logic                      read_request, clear_request;
  logic                      run_read_begin, run_clear_begin;
  logic                      side_grant;

  assign run_idle         = !run_clearing && !run_reading;
  assign run_clear_issue  = run_clearing && !bin_run_valid;
  assign run_clear_last   = run_clear_issue && &run_count[RUN_BIN_BITS-1:0];
  assign run_read_advance = run_reading && read_wait == '0 && !run_count[RUN_BIN_BITS]
                            && side_grant && (!run_valid || run_ready);
  assign run_read_last    = run_reading && run_count[RUN_BIN_BITS] && run_valid && run_ready;
  assign read_request     = run_read_start && !run_reading && !run_read_pending;
  assign clear_request    = run_clear && !run_clearing && !run_clear_pending;
  assign run_read_begin   = (run_idle && read_request)
                            || (run_clear_last && (run_read_pending || read_request));
  assign run_clear_begin  = sweep_start
                            || (run_idle && clear_request && !read_request)
                            || (run_read_last && (run_clear_pending || clear_request));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_clearing      <= 1'b0;
      run_reading       <= 1'b0;
      run_clear_pending <= 1'b0;
      run_read_pending  <= 1'b0;
      run_valid         <= 1'b0;
      read_wait         <= '0;
    end else begin
      if (run_read_begin)
        read_wait <= 3'd4;
      else if (read_wait != '0)
        read_wait <= read_wait - 1'b1;

      if (run_clear_begin)
        run_clearing <= 1'b1;
      else if (run_clear_last)
        run_clearing <= 1'b0;

      if (run_read_begin)
        run_reading <= 1'b1;
      else if (run_read_last)
        run_reading <= 1'b0;

      if (run_read_begin)
        run_read_pending <= 1'b0;
      else if (read_request)
        run_read_pending <= 1'b1;

      if (run_clear_begin)
        run_clear_pending <= 1'b0;
      else if (clear_request && (!run_idle || read_request))
        run_clear_pending <= 1'b1;

      if (run_read_advance)
        run_valid <= 1'b1;
      else if (run_ready)
        run_valid <= 1'b0;
    end
  end

  // Step the run address
  always_ff @(posedge clk) begin
    if (run_clear_begin || run_read_begin)
      run_count <= '0;
    else if (run_clear_issue || run_read_advance)
      run_count <= run_count + 1'b1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  hist_rmw #(
    .ADDR_BITS  (RUN_BIN_BITS),
    .LANES      (1),
    .LANE_WIDTH (RUN_COUNT_BITS),
    .SIDE_READ  (1'b1)
  ) run_rmw (
    .clk          (clk),
    .rst          (rst),
    .op_valid     (bin_run_valid || run_clear_issue),
    .op_addr      (bin_run_valid ? bin_run_addr : run_count[RUN_BIN_BITS-1:0]),
    .op_increment (bin_run_valid),
    .op_zero      (!bin_run_valid),
    .op_output    (1'b0),
    .out_valid    (),
    .out_data     (),
    .side_read    (run_read_advance),
    .side_addr    (run_count[RUN_BIN_BITS-1:0]),
    .side_grant   (side_grant),
    .side_data    (run_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign run_read_busy = run_reading || run_read_pending;

`ifndef SYNTHESIS
  // Check that run control never gives a draining bank a new pixel: no
  // counter pulse lands in it and no pixel tag moves to it
  logic [15:0] tag_bank_before;

  always @(posedge clk)
    tag_bank_before <= tag_bank;

  always @(posedge clk)
    if (drain_active && (live_pulse || input_pulse) && count_bank == drain_bank_held)
      $error("histogram: counter pulse for bank %0d while it drains", drain_bank_held);

  always @(posedge clk)
    for (int tag = 0; tag < 16; tag++)
      if (drain_active && tag_bank[tag] == drain_bank_held && tag_bank_before[tag] != drain_bank_held)
        $error("histogram: pixel tag %0d moved to bank %0d while it drains", tag, drain_bank_held);

  // Check the length of every mem_clear. The clear after a reset must outlast
  // both sweeps, since an increment that reaches a bin ahead of its sweep is
  // zeroed. The run sweep issues its last bin in the cycle after a clear of
  // 2**RUN_BIN_BITS - 1 cycles, and the pixel sweep, which starts with a wait
  // of four, in the cycle after one of 2**PIX_BIN_BITS + 3. Any other clear
  // needs a full turn of the counter slots. The window rows and the window
  // queue take one cycle, so they add nothing.
  localparam int COUNTER_CLEAR   = 2**$bits(count_slot);
  localparam int RUN_SWEEP_CLEAR = 2**RUN_BIN_BITS - 1;
  localparam int PIX_SWEEP_CLEAR = 2**PIX_BIN_BITS + 3;
  localparam int SWEEP_CLEAR     = RUN_SWEEP_CLEAR > PIX_SWEEP_CLEAR ? RUN_SWEEP_CLEAR : PIX_SWEEP_CLEAR;
  localparam int RESET_CLEAR     = SWEEP_CLEAR > COUNTER_CLEAR ? SWEEP_CLEAR : COUNTER_CLEAR;
  int clear_length;

  always @(posedge clk or posedge rst)
    if (rst) begin
      clear_length <= 0;
    end else if (mem_clear) begin
      clear_length <= clear_length + 1;
    end else begin
      if (clear_length != 0 && reset_window && clear_length < RESET_CLEAR)
        $error("histogram: mem_clear lasted %0d cycles after reset, %0d needed", clear_length, RESET_CLEAR);
      if (clear_length != 0 && !reset_window && clear_length < COUNTER_CLEAR)
        $error("histogram: mem_clear lasted %0d cycles, %0d needed", clear_length, COUNTER_CLEAR);
      clear_length <= 0;
    end

  // Check that no increment comes between a reset and its clear
  always @(posedge clk or posedge rst)
    if (!rst && clear_needed && !mem_clear && inc_valid)
      $error("histogram: increment before the clear after reset");
`endif

endmodule
