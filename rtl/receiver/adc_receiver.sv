// ADC receiver

module adc_receiver #(
  // Cycles per phase detector window, at most 4,096. Only testbenches
  // shorten it.
  parameter int WINDOW_CYCLES = 4096
) (
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic [8:0][6:0]  rx_words,
  output logic             alignwd,
  output logic             aligned,
  output logic             align_failed,
  output logic             loss,
  output logic [3:0]       slips,
  output logic [31:0]      frame_errors,
  input  logic             core_clk,
  input  logic             core_180_clk,
  input  logic             core_rst,
  input  logic             fifo_restart,
  input  logic             edge_select,
  input  logic [2:0]       delay,
  input  logic             core_90_clk,
  input  logic             calibrate,
  output logic             calibrate_done,
  output logic             calibrate_edge,
  output logic [1:0]       phase_quadrant,
  output logic [11:0]      phase_votes,
  output logic             phase_warning,
  output logic [3:0][13:0] samples,
  output logic             samples_valid,
  output logic             heartbeat_lost,
  output logic             fifo_error
);

  localparam int FCO_LANE = 8;

  // Read start is the synchronized write pointer minus 4, and the difference
  // seen in the cycle after the start is one more because the write pointer
  // has moved on.
  localparam logic [3:0] READ_OFFSET = 4'd4;
  localparam logic [3:0] FILL_LOW    = 4'd4;
  localparam logic [3:0] FILL_HIGH   = 4'd6;

  // Match the frame pattern 1111000, first bit in bit 0. The gearbox outputs
  // are registered in the I/O cell and used directly. The fourth FCO bit is
  // sampled where FCO falls, so it may read either way and is ignored.
  logic frame_ok;

  assign frame_ok = rx_words[FCO_LANE][2:0] == 3'b111 && rx_words[FCO_LANE][6:4] == 3'b000;

  // Align words by slipping the divider
  typedef enum logic [2:0] {
    ALIGN_WAIT,
    ALIGN_CHECK,
    ALIGN_SETTLE,
    ALIGN_LOCKED,
    ALIGN_LOST
  } align_state_t;

  align_state_t align_state;
  logic [3:0]   align_timer;
  logic         frame_error;
  logic         error_burst;
  logic [6:0]   error_age [3];

  assign frame_error = align_state == ALIGN_LOCKED && !frame_ok;
  assign error_burst = frame_error && error_age[2] <= 7'd63;
  assign aligned     = align_state == ALIGN_LOCKED;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      align_state  <= ALIGN_WAIT;
      align_timer  <= '0;
      alignwd      <= 1'b0;
      align_failed <= 1'b0;
      loss         <= 1'b0;
      slips        <= '0;
    end else begin
      alignwd <= 1'b0;
      case (align_state)
        ALIGN_WAIT: begin
          align_timer <= align_timer + 4'd1;
          if (align_timer == 4'd15) begin
            align_state <= ALIGN_CHECK;
            align_timer <= '0;
          end
        end
        ALIGN_CHECK: begin
          if (frame_ok) begin
            align_timer <= align_timer + 4'd1;
            if (align_timer == 4'd7) begin
              align_state  <= ALIGN_LOCKED;
              align_failed <= 1'b0;
            end
          end else if (slips == 4'd14) begin
            align_state  <= ALIGN_WAIT;
            align_timer  <= '0;
            align_failed <= 1'b1;
            slips        <= '0;
          end else begin
            align_state <= ALIGN_SETTLE;
            align_timer <= '0;
            alignwd     <= 1'b1;
            slips       <= slips + 4'd1;
          end
        end
        ALIGN_SETTLE: begin
          align_timer <= align_timer + 4'd1;
          if (align_timer == 4'd7) begin
            align_state <= ALIGN_CHECK;
            align_timer <= '0;
          end
        end
        ALIGN_LOCKED: begin
          if (error_burst) begin
            align_state <= ALIGN_LOST;
            loss        <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Count frame errors from alignment on, stopping at the top, and keep the
  // age of the last three
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      frame_errors <= '0;
      for (int i = 0; i < 3; i++)
        error_age[i] <= '1;
    end else if (align_state == ALIGN_CHECK) begin
      frame_errors <= '0;
      for (int i = 0; i < 3; i++)
        error_age[i] <= '1;
    end else if (frame_error) begin
      if (frame_errors != '1)
        frame_errors <= frame_errors + 32'd1;
      error_age[0] <= 7'd1;
      for (int i = 1; i < 3; i++)
        error_age[i] <= error_age[i-1] == '1 ? '1 : error_age[i-1] + 7'd1;
    end else begin
      for (int i = 0; i < 3; i++)
        if (error_age[i] != '1)
          error_age[i] <= error_age[i] + 7'd1;
    end
  end

  // Merge lane pairs, lane 2c into the odd and lane 2c+1 into the even bits
  logic [3:0][13:0] merged;

  for (genvar c = 0; c < 4; c++) begin : merge
    for (genvar i = 0; i < 7; i++) begin : bits
      assign merged[c][13 - 2*i] = rx_words[2*c][i];
      assign merged[c][12 - 2*i] = rx_words[2*c + 1][i];
    end
  end

  // Write every cycle and flag the entries written while aligned. The write
  // pointer runs whenever the receive side is out of reset, so the core also
  // uses it as heartbeat and as the phase detector toggle.
  logic [55:0] fifo_mem [8];
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [7:0]  entry_valid;

  gray_encode #(.WIDTH(4)) write_encode (
    .binary(write_bin + 4'd1),
    .gray  (write_gray_next)
  );

  always_ff @(posedge rx_clk)
    fifo_mem[write_bin[2:0]] <= merged;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      write_bin   <= '0;
      write_gray  <= '0;
      entry_valid <= '0;
    end else begin
      write_bin                   <= write_bin + 4'd1;
      write_gray                  <= write_gray_next;
      entry_valid[write_bin[2:0]] <= aligned;
    end
  end

  // Capture the write pointer on both core edges. The selected capture is
  // retimed into core, so a core_180 capture has half a cycle to get there.
  logic [3:0] capture_rise;
  logic [3:0] capture_fall;
  logic [3:0] write_sync;
  logic [3:0] write_sync_bin;

  capture_flop #(.WIDTH(4)) rise_capture (
    .clk(core_clk),
    .rst(1'b0),
    .d  (write_gray),
    .q  (capture_rise)
  );

  capture_flop #(.WIDTH(4)) fall_capture (
    .clk(core_180_clk),
    .rst(1'b0),
    .d  (write_gray),
    .q  (capture_fall)
  );

  always_ff @(posedge core_clk)
    write_sync <= edge_select ? capture_fall : capture_rise;

  gray_decode #(.WIDTH(4)) write_decode (
    .gray  (write_sync),
    .binary(write_sync_bin)
  );

  // Start reading at the synchronized pointer minus 4 and check the fill
  logic       reading;
  logic [3:0] read_bin;
  logic [3:0] fill;
  logic       fill_ok;

  assign fill    = write_sync_bin - read_bin;
  assign fill_ok = fill >= FILL_LOW && fill <= FILL_HIGH;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      reading    <= 1'b0;
      read_bin   <= '0;
      fifo_error <= 1'b0;
    end else if (fifo_restart) begin
      reading    <= 1'b1;
      read_bin   <= write_sync_bin - READ_OFFSET;
      fifo_error <= 1'b0;
    end else if (reading) begin
      read_bin <= read_bin + 4'd1;
      if (!fill_ok) begin
        reading    <= 1'b0;
        fifo_error <= 1'b1;
      end
    end
  end

  // Delay whole samples by 0 to 7 cycles
  logic [55:0] delay_mem [8];
  logic [2:0]  delay_ptr;
  logic [7:0]  valid_line;

  always_ff @(posedge core_clk)
    delay_mem[delay_ptr] <= fifo_mem[read_bin[2:0]];

  always_ff @(posedge core_clk)
    samples <= delay_mem[delay_ptr - 3'd1 - delay];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      delay_ptr     <= '0;
      valid_line    <= '0;
      samples_valid <= 1'b0;
    end else begin
      delay_ptr     <= delay_ptr + 3'd1;
      valid_line    <= {valid_line[6:0], reading && fill_ok && entry_valid[read_bin[2:0]]};
      samples_valid <= valid_line[delay];
    end
  end

  // Watch the synchronized pointer as heartbeat
  logic [3:0] write_sync_last;
  logic [4:0] quiet_cycles;

  assign heartbeat_lost = quiet_cycles[4];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_sync_last <= '0;
      quiet_cycles    <= '0;
    end else begin
      write_sync_last <= write_sync;
      if (write_sync != write_sync_last)
        quiet_cycles <= '0;
      else if (!quiet_cycles[4])
        quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  // Sample the pointer parity a quarter period apart. Bit 0 of the binary
  // write pointer is the parity of the Gray pointer and changes on every
  // write, while Gray bit 0 changes only on every other one.
  logic [3:0] quarter_sample;
  logic [3:0] quarter_core;

  capture_flop quarter_0 (
    .clk(core_clk),
    .rst(1'b0),
    .d  (write_bin[0]),
    .q  (quarter_sample[0])
  );

  capture_flop quarter_90 (
    .clk(core_90_clk),
    .rst(1'b0),
    .d  (write_bin[0]),
    .q  (quarter_sample[1])
  );

  capture_flop quarter_180 (
    .clk(core_180_clk),
    .rst(1'b0),
    .d  (write_bin[0]),
    .q  (quarter_sample[2])
  );

  capture_flop quarter_270 (
    .clk(!core_90_clk),
    .rst(1'b0),
    .d  (write_bin[0]),
    .q  (quarter_sample[3])
  );

  // Retime the four samples of one core cycle together. The 270 degree
  // sample has a quarter period (3.85 ns) to reach core, the others more.
  always_ff @(posedge core_clk)
    quarter_core <= quarter_sample;

  // Find the quadrant of the pointer change
  logic [1:0] quadrant;
  logic [3:0] vote;

  assign quadrant = quarter_core[1] != quarter_core[0] ? 2'd0 :
                    quarter_core[2] != quarter_core[0] ? 2'd1 :
                    quarter_core[3] != quarter_core[0] ? 2'd2 : 2'd3;

  always_ff @(posedge core_clk)
    vote <= 4'b0001 << quadrant;

  // Tally votes over each window, saturating at 4,095
  localparam logic [11:0] WINDOW_LAST = 12'(WINDOW_CYCLES - 1);

  logic [11:0]      window;
  logic [3:0][11:0] votes;
  logic [3:0][11:0] votes_total;
  logic [3:0][11:0] window_votes;
  logic             window_end;
  logic             window_clean;
  logic             calibrating;
  logic             result_pending;
  logic             result_clean;
  logic             result_calibrate;

  for (genvar k = 0; k < 4; k++) begin : tally
    assign votes_total[k] = votes[k] + {11'd0, vote[k] && votes[k] != '1};
  end

  assign window_end = window == WINDOW_LAST;

  always_ff @(posedge core_clk)
    if (window_end)
      window_votes <= votes_total;

  // Restart the window on a calibration request, and repeat the calibration
  // window until the FIFO has been read throughout one
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      window           <= '0;
      votes            <= '0;
      window_clean     <= 1'b0;
      calibrating      <= 1'b0;
      result_pending   <= 1'b0;
      result_clean     <= 1'b0;
      result_calibrate <= 1'b0;
    end else begin
      result_pending <= 1'b0;
      if (calibrate) begin
        window       <= '0;
        votes        <= '0;
        window_clean <= reading;
        calibrating  <= 1'b1;
      end else if (window_end) begin
        window           <= '0;
        votes            <= '0;
        window_clean     <= reading;
        result_pending   <= 1'b1;
        result_clean     <= window_clean && reading;
        result_calibrate <= calibrating && window_clean && reading;
        if (window_clean && reading)
          calibrating <= 1'b0;
      end else begin
        window       <= window + 12'd1;
        votes        <= votes_total;
        window_clean <= window_clean && reading;
      end
    end
  end

  // Pick the quadrant with the most votes, the lower one on a tie. Compare
  // in pairs first, then the two pair winners a cycle later.
  logic [1:0]  low_pick;
  logic [1:0]  high_pick;
  logic [11:0] low_votes;
  logic [11:0] high_votes;
  logic        pair_pending;
  logic        pair_clean;
  logic        pair_calibrate;
  logic [1:0]  winner;
  logic [11:0] winner_votes;

  always_ff @(posedge core_clk) begin
    low_pick   <= window_votes[1] > window_votes[0] ? 2'd1 : 2'd0;
    high_pick  <= window_votes[3] > window_votes[2] ? 2'd3 : 2'd2;
    low_votes  <= window_votes[1] > window_votes[0] ? window_votes[1] : window_votes[0];
    high_votes <= window_votes[3] > window_votes[2] ? window_votes[3] : window_votes[2];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pair_pending   <= 1'b0;
      pair_clean     <= 1'b0;
      pair_calibrate <= 1'b0;
    end else begin
      pair_pending   <= result_pending;
      pair_clean     <= result_clean;
      pair_calibrate <= result_pending && result_calibrate;
    end
  end

  assign winner       = high_votes > low_votes ? high_pick : low_pick;
  assign winner_votes = high_votes > low_votes ? high_votes : low_votes;

  // Report the winner. Quadrants 1 and 2 keep the change at least a quarter
  // period from core, quadrants 0 and 3 from core_180. A calibration result
  // stores the edge away from its winner, and edge_select still holds the
  // edge before it, so that result raises no warning.
  logic winner_near_core;

  assign winner_near_core = winner[1] == winner[0];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      phase_quadrant <= '0;
      phase_votes    <= '0;
      calibrate_done <= 1'b0;
      calibrate_edge <= 1'b0;
      phase_warning  <= 1'b0;
    end else begin
      calibrate_done <= 1'b0;
      if (pair_pending) begin
        phase_quadrant <= winner;
        phase_votes    <= winner_votes;
        calibrate_done <= pair_calibrate;
        if (pair_calibrate)
          calibrate_edge <= winner_near_core;
        phase_warning  <= pair_clean && reading && !pair_calibrate && winner_near_core != edge_select;
      end
      if (!reading)
        phase_warning <= 1'b0;
    end
  end

endmodule
