// Run control and pixel timing

module run_control #(
  parameter int RESET_CLEAR_CYCLES = 4096,
  parameter int START_CLEAR_CYCLES = 512,
  parameter int SWAP_HOLD_CYCLES   = 1024,
  parameter int MINIMUM_DWELL      = 2048
) (
  input  logic             clk,
  input  logic             rst,

  // registers 0x1000-0x10FF
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0]       reg_error,

  // timing lines, asynchronous
  input  logic             pixel_adv_in,
  input  logic             gate_in,
  input  logic             trig_in,
  input  logic             sync_in,
  output logic             pixel_adv_out,
  output logic             trig_out,

  // run signals
  output logic             mem_clear,
  output logic             clearing,
  output logic             run_start,
  output logic             running,
  output logic [47:0]      timestamp,
  output logic [3:0]       pixel_tag,
  output logic [1:0]       sync_gen,
  output logic [7:0]       sync_low,
  output logic             gate_inhibit,
  output logic             ext_trigger,
  output logic             list_enable,
  output logic [2:0]       pix_shift,
  output logic [2:0]       run_shift,
  output logic             sca_mode,
  input  logic [7:0]       channel_trigger,

  // receivers
  input  logic [1:0]       adc_lost,
  input  logic [1:0]       heartbeat_lost,
  input  logic [1:0]       fifo_error,
  input  logic [1:0]       phase_warning,
  input  logic [1:0]       calibrate_done,
  input  logic [1:0]       calibrate_edge,
  input  logic [1:0][1:0]  phase_quadrant,
  input  logic [1:0][11:0] phase_votes,
  output logic [1:0]       rx_edge,
  output logic [1:0][2:0]  rx_delay,

  // histograms
  output logic [15:0]      tag_bank,
  output logic             drain_start,
  output logic             drain_bank,
  input  logic [7:0]       drain_busy,
  input  logic [7:0]       late_increment,
  output logic [7:0]       run_clear,
  output logic             window_load,
  output logic [3:0]       window_index,
  output logic [11:0]      window_low,
  output logic [11:0]      window_high,
  input  logic [1:0]       window_loss,

  // event list
  output logic             marker_valid,
  output logic [63:0]      marker_record,
  input  logic [12:0]      list_level,
  input  logic [31:0]      list_dropped,
  output logic [16:0]      list_flush_cycles,
  output logic             list_flush,

  // readout
  output logic             record_valid,
  input  logic             record_ready,
  output logic [31:0]      record_pixel,
  output logic             record_full,
  output logic             record_merged,
  output logic [7:0]       record_loss,
  output logic             record_late,
  output logic             record_window_loss,
  output logic [31:0]      record_length,
  output logic [47:0]      record_start,
  input  logic             record_drained,
  output logic             read_req,
  output logic [3:0]       read_kind,
  output logic [2:0]       read_channel,
  output logic             status_valid,
  input  logic             status_ready,
  output logic [15:0]      status_code
);

  localparam logic [3:0]  ERROR_BUSY      = 4'd4;
  localparam logic [3:0]  ERROR_DECODE    = 4'd5;
  localparam logic [3:0]  ERROR_READ_ONLY = 4'd6;
  localparam logic [15:0] STATUS_CORE_READY = 16'd5;
  localparam logic [2:0]  TYPE_ROLLOVER = 3'd1;
  localparam logic [2:0]  TYPE_SYNC     = 3'd3;
  localparam logic [2:0]  TYPE_PIXEL    = 3'd4;
  localparam int          RECORD_DEPTH  = 16;
  localparam int          FLUSH_MAXIMUM = 1000;
  localparam int          WINDOWS       = 16;

  // Synchronize the timing lines
  //
  // Two flops, then an edge or level register, so every line takes effect
  // three cycles after the pin.
  logic [3:0] line_sync;
  logic [2:0] line_last;
  logic       adv_edge;
  logic       sync_edge;
  logic       trig_edge;

  sync_two_flop #(.WIDTH(4)) timing_sync (
    .clk(clk),
    .rst(rst),
    .d  ({gate_in, trig_in, sync_in, pixel_adv_in}),
    .q  (line_sync)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      line_last <= '0;
    else
      line_last <= line_sync[2:0];

  assign adv_edge  = line_sync[0] & !line_last[0];
  assign sync_edge = line_sync[1] & !line_last[1];
  assign trig_edge = line_sync[2] & !line_last[2];

  // Register file
  logic        list_setting;
  logic        gate_setting;
  logic        ext_setting;
  logic        timer_setting;
  logic        sca_setting;
  logic [31:0] dwell_setting;
  logic [1:0]  edge_setting;
  logic [1:0][2:0] delay_setting;
  logic [47:0] preset_setting;
  logic [7:0]  trig_mask;
  logic [10:0] shift_setting;
  logic [9:0]  flush_setting;
  logic [9:0]  run_status;
  logic        advance_dropped;
  logic        advance_discarded;
  logic [3:0]  rx_status;
  logic [15:0] timestamp_high_latch;
  logic        start_write;
  logic        stop_write;
  logic        advance_write;

  logic        write_access;
  logic        read_access;
  logic [7:0]  lost_channels;

  assign write_access  = reg_req & reg_write;
  assign read_access   = reg_req & !reg_write;
  assign lost_channels = {{4{adc_lost[1]}}, {4{adc_lost[0]}}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_setting         <= 1'b0;
      gate_setting         <= 1'b0;
      ext_setting          <= 1'b0;
      timer_setting        <= 1'b1;
      sca_setting          <= 1'b0;
      dwell_setting        <= 32'd65000;
      edge_setting         <= '0;
      delay_setting        <= '0;
      preset_setting       <= '0;
      trig_mask            <= 8'hFF;
      shift_setting        <= 11'h202;
      flush_setting        <= 10'd100;
      run_status           <= '0;
      rx_status            <= '0;
      timestamp_high_latch <= '0;
      start_write          <= 1'b0;
      stop_write           <= 1'b0;
      advance_write        <= 1'b0;
      read_req             <= 1'b0;
      run_clear            <= '0;
    end else begin
      start_write   <= write_access & (reg_addr == 8'h00) & reg_wdata[0];
      stop_write    <= write_access & (reg_addr == 8'h00) & reg_wdata[1];
      advance_write <= write_access & (reg_addr == 8'h02) & reg_wdata[2];
      read_req      <= write_access & (reg_addr == 8'h18);
      run_clear     <= (write_access & (reg_addr == 8'h19)) ? reg_wdata[7:0] : 8'd0;

      if (write_access)
        case (reg_addr)
          8'h00: {gate_setting, list_setting} <= reg_wdata[3:2];
          8'h02: {sca_setting, timer_setting, ext_setting} <= {reg_wdata[3], reg_wdata[1:0]};
          8'h03: dwell_setting                <= reg_wdata;
          8'h06: delay_setting                <= {reg_wdata[10:8], reg_wdata[2:0]};
          8'h0C: preset_setting[31:0]         <= reg_wdata;
          8'h0D: preset_setting[47:32]        <= reg_wdata[15:0];
          8'h0E: trig_mask                    <= reg_wdata[7:0];
          8'h12: shift_setting                <= {reg_wdata[10:8], 5'd0, reg_wdata[2:0]};
          8'h13: flush_setting                <= reg_wdata[9:0];
          default: ;
        endcase

      // Pick the capture edge on a write, or as calibration chose it
      for (int a = 0; a < 2; a++)
        if (calibrate_done[a])
          edge_setting[a] <= calibrate_edge[a];
        else if (write_access && reg_addr == 8'(8'h04 + a))
          edge_setting[a] <= reg_wdata[0];

      // Clear status on write, a hardware set in the same cycle wins
      run_status <= (run_status & ~((write_access && reg_addr == 8'h01) ? reg_wdata[9:0] : 10'd0))
                    | {advance_discarded, advance_dropped, lost_channels};
      rx_status  <= (rx_status & ~((write_access && reg_addr == 8'h07) ? reg_wdata[5:2] : 4'd0))
                    | {phase_warning, fifo_error};

      if (read_access && reg_addr == 8'h08)
        timestamp_high_latch <= timestamp[47:32];
    end

  assign rx_edge  = edge_setting;
  assign rx_delay = delay_setting;

  // Answer register accesses
  logic [31:0] pixel_number;
  logic [15:0] sync_count;
  logic [1:0]  run_state;
  logic [31:0] read_value;
  logic [3:0]  access_error;

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_STARTING = 2'd1;
  localparam logic [1:0] STATE_RUNNING  = 2'd2;
  localparam logic [1:0] STATE_STOPPING = 2'd3;

  // SCA windows
  //
  // A window write is refused while a run is starting, running or stopping,
  // and also in the cycle after a START write, before run_state has moved.
  // LUT RAM has no reset, so the clear after reset writes every window off
  // through the write port. The start broadcast reads the windows through
  // the register read port and gives way to any register access.
  (* ram_style = "distributed" *)
  logic [23:0]        window_memory [WINDOWS];
  logic               window_open;
  logic               window_write;
  logic [3:0]         window_select;
  logic [23:0]        window_value;
  logic [4:0]         window_next;
  logic [11:0]        clear_count;

  assign window_open   = (run_state == STATE_IDLE) & !start_write & !clearing;
  assign window_write  = write_access & (reg_addr[7:4] == 4'h2) & window_open;
  assign window_select = reg_req ? reg_addr[3:0] : window_next[3:0];
  assign window_value  = window_memory[window_select];

  always_ff @(posedge clk)
    if (clearing)
      window_memory[clear_count[3:0]] <= 24'h000_FFF;
    else if (window_write)
      window_memory[reg_addr[3:0]] <= {reg_wdata[27:16], reg_wdata[11:0]};

  always_comb begin
    read_value   = '0;
    access_error = '0;
    casez (reg_addr)
      8'h00: read_value = {22'd0, run_state == STATE_STARTING, run_state[1], 4'd0,
                           gate_setting, list_setting, 2'd0};
      8'h01: read_value = {22'd0, run_status};
      8'h02: read_value = {28'd0, sca_setting, 1'b0, timer_setting, ext_setting};
      8'h03: read_value = dwell_setting;
      8'h04: read_value = {phase_votes[0], 14'd0, phase_quadrant[0], 3'd0, edge_setting[0]};
      8'h05: read_value = {phase_votes[1], 14'd0, phase_quadrant[1], 3'd0, edge_setting[1]};
      8'h06: read_value = {21'd0, delay_setting[1], 5'd0, delay_setting[0]};
      8'h07: read_value = {26'd0, rx_status, ~heartbeat_lost};
      8'h08: read_value = timestamp[31:0];
      8'h09: read_value = {16'd0, timestamp_high_latch};
      8'h0A: read_value = pixel_number;
      8'h0B: read_value = {16'd0, sync_count};
      8'h0C: read_value = preset_setting[31:0];
      8'h0D: read_value = {16'd0, preset_setting[47:32]};
      8'h0E: read_value = {24'd0, trig_mask};
      8'h10: read_value = {19'd0, list_level};
      8'h11: read_value = list_dropped;
      8'h12: read_value = {21'd0, shift_setting};
      8'h13: read_value = {22'd0, flush_setting};
      8'h18, 8'h19: ;
      8'h2?: read_value = {4'd0, window_value[23:12], 4'd0, window_value[11:0]};
      default: access_error = ERROR_DECODE;
    endcase
    if (reg_write && access_error == 4'd0)
      casez (reg_addr)
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h10, 8'h11: access_error = ERROR_READ_ONLY;
        8'h2?: if (!window_open) access_error = ERROR_BUSY;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
      reg_error <= access_error;
    end

  always_ff @(posedge clk)
    if (write_access && reg_addr == 8'h18)
      {read_channel, read_kind} <= reg_wdata[6:0];

  // Clear after reset, then request CORE_READY
  logic        clear_done;

  assign clear_done = clear_count == 12'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing     <= 1'b1;
      status_valid <= 1'b0;
    end else begin
      if (clearing && clear_done)
        clearing <= 1'b0;
      status_valid <= (clearing && clear_done) | (status_valid & !status_ready);
    end

  assign status_code = STATUS_CORE_READY;

  // Run sequence
  logic start_take;
  logic stop_take;
  logic enter_run;
  logic [1:0] bank_busy;

  assign start_take = start_write & (run_state == STATE_IDLE) & !clearing;
  assign stop_take  = stop_write & (run_state == STATE_RUNNING);
  assign enter_run  = (run_state == STATE_STARTING) & clear_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_state   <= STATE_IDLE;
      clear_count <= 12'(RESET_CLEAR_CYCLES - 1);
      run_start   <= 1'b0;
      running     <= 1'b0;
    end else begin
      run_start <= start_take;
      if (!clear_done)
        clear_count <= clear_count - 12'd1;
      case (run_state)
        STATE_IDLE:
          if (start_take) begin
            run_state   <= STATE_STARTING;
            clear_count <= 12'(START_CLEAR_CYCLES - 1);
          end
        STATE_STARTING:
          if (clear_done)
            run_state <= STATE_RUNNING;
        STATE_RUNNING:
          if (stop_take)
            run_state <= STATE_STOPPING;
        default:
          if (bank_busy == 2'b00)
            run_state <= STATE_IDLE;
      endcase
      running <= enter_run | (running & !stop_take);
    end

  assign mem_clear = clearing | (run_state == STATE_STARTING);

  // Copy the windows to the histograms, one a cycle, in the start phase
  logic window_step;

  assign window_step = (run_state == STATE_STARTING) & !window_next[4] & !reg_req;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_next <= 5'(WINDOWS);
      window_load <= 1'b0;
    end else begin
      window_load <= window_step;
      if (start_take)
        window_next <= '0;
      else if (window_step)
        window_next <= window_next + 5'd1;
    end

  always_ff @(posedge clk)
    if (window_step)
      {window_index, window_high, window_low} <= {window_next[3:0], window_value};

  // Latch the run parameters
  logic        ext_enable;
  logic        timer_enable;
  logic [31:0] dwell_before;
  logic        gate_enable;
  logic [9:0]  flush_used;

  // Clamp LIST_FLUSH to 1 to 1,000 us, counted at 65 cycles per us
  assign flush_used = (flush_setting == 10'd0)             ? 10'd1 :
                      (flush_setting > 10'(FLUSH_MAXIMUM)) ? 10'(FLUSH_MAXIMUM) : flush_setting;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_enable       <= 1'b0;
      gate_enable       <= 1'b0;
      ext_enable        <= 1'b0;
      timer_enable      <= 1'b0;
      sca_mode          <= 1'b0;
      dwell_before      <= '0;
      pix_shift         <= 3'd2;
      run_shift         <= 3'd2;
      list_flush_cycles <= 17'(100 * 65);
    end else if (start_take) begin
      list_enable       <= list_setting;
      gate_enable       <= gate_setting;
      ext_enable        <= ext_setting;
      timer_enable      <= timer_setting;
      sca_mode          <= sca_setting;
      dwell_before      <= (dwell_setting < 32'(MINIMUM_DWELL)) ? 32'(MINIMUM_DWELL - 1)
                                                                 : dwell_setting - 32'd1;
      pix_shift         <= shift_setting[2:0];
      run_shift         <= shift_setting[10:8];
      list_flush_cycles <= {flush_used, 6'd0} + 17'(flush_used);
    end

  // Gate and trigger lines
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gate_inhibit <= 1'b0;
      ext_trigger  <= 1'b0;
    end else begin
      gate_inhibit <= gate_enable & !line_sync[3];
      ext_trigger  <= trig_edge;
    end

  // Stretch the trigger and advance outputs to four cycles
  logic [1:0] trig_left;
  logic [1:0] advance_left;
  logic       advance_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trig_out      <= 1'b0;
      trig_left     <= '0;
      pixel_adv_out <= 1'b0;
      advance_left  <= '0;
    end else begin
      if ((channel_trigger & trig_mask) != 8'd0) begin
        trig_out  <= 1'b1;
        trig_left <= 2'd3;
      end else if (trig_left != 2'd0)
        trig_left <= trig_left - 2'd1;
      else
        trig_out <= 1'b0;

      if (advance_take) begin
        pixel_adv_out <= 1'b1;
        advance_left  <= 2'd3;
      end else if (advance_left != 2'd0)
        advance_left <= advance_left - 2'd1;
      else
        pixel_adv_out <= 1'b0;
    end

  // Timestamp and sync count
  logic        sync_take;
  logic        rollover;
  logic [47:0] timestamp_next;

  assign sync_take = sync_edge & running;
  assign rollover  = running & !sync_take & (timestamp[31:0] == 32'hFFFF_FFFF);

  always_comb
    if (enter_run)
      timestamp_next = preset_setting;
    else if (sync_take)
      timestamp_next = '0;
    else
      timestamp_next = timestamp + 48'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timestamp  <= '0;
      sync_count <= '0;
    end else begin
      timestamp <= timestamp_next;
      if (enter_run)
        sync_count <= '0;
      else if (sync_take)
        sync_count <= sync_count + 16'd1;
    end

  assign sync_gen = sync_count[1:0];
  assign sync_low = sync_count[7:0];

  // Pixel advance
  //
  // Advances are taken at least 64 cycles apart, and sooner ones wait in a
  // count, so the 16 pixel tags span more than any decision latency and a tag
  // is never reused while an event of its earlier pixel is undecided. The
  // pixel cycle count is 1 in the first cycle of a pixel and saturates.
  localparam int ADVANCE_SPACING = 64;

  logic        advance_wanted;
  logic        advance_request;
  logic        advance_pending;
  logic        advance_ready;
  logic [7:0]  advances_waiting;
  logic [6:0]  since_advance;
  logic [31:0] pixel_cycles;
  logic        dwell_hit;
  logic        timer_expired;

  // Compare one cycle ahead to keep the compare off the advance fan-out
  always_ff @(posedge clk or posedge rst)
    if (rst)
      dwell_hit <= 1'b0;
    else
      dwell_hit <= !(enter_run || advance_take) && pixel_cycles == dwell_before;

  assign timer_expired   = timer_enable & dwell_hit;
  assign advance_wanted  = running & ((ext_enable & adv_edge) | timer_expired | advance_write);
  assign advance_request = advance_wanted & !stop_take;
  assign advance_pending = advance_request | (advances_waiting != 8'd0);
  assign advance_ready   = since_advance == 7'(ADVANCE_SPACING);
  assign advance_take    = running & !stop_take & advance_pending & advance_ready;
  assign advance_dropped = advance_request & !advance_take & (advances_waiting == 8'hFF);

  // STOP discards an advance of its own cycle and every waiting one
  assign advance_discarded = stop_take & (advance_wanted | (advances_waiting != 8'd0));

  // Count the waiting advances and the cycles since the last one
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advances_waiting <= '0;
      since_advance    <= '0;
    end else if (enter_run || stop_take) begin
      advances_waiting <= '0;
      since_advance    <= '0;
    end else begin
      if (advance_take)
        since_advance <= 7'd1;
      else if (since_advance != 7'(ADVANCE_SPACING))
        since_advance <= since_advance + 7'd1;

      if (advance_request && !advance_take && !advance_dropped)
        advances_waiting <= advances_waiting + 8'd1;
      else if (!advance_request && advance_take)
        advances_waiting <= advances_waiting - 8'd1;
    end

  // Track the open pixel
  logic        current_bank;
  logic        leader;
  logic        overrun;
  logic        close_pixel;
  logic [47:0] pixel_start;
  logic [7:0]  pixel_loss;
  logic [31:0] pixel_next;

  assign overrun     = bank_busy[!current_bank];
  assign close_pixel = advance_take | stop_take;
  assign pixel_next  = pixel_number + 32'd1;
  assign pixel_tag   = pixel_number[3:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pixel_number <= '0;
      current_bank <= 1'b0;
      leader       <= 1'b1;
      tag_bank     <= '0;
    end else if (enter_run) begin
      pixel_number <= '0;
      current_bank <= 1'b0;
      leader       <= 1'b1;
      tag_bank     <= '0;
    end else if (advance_take) begin
      pixel_number <= pixel_next;
      leader       <= !overrun;
      if (!overrun)
        current_bank <= !current_bank;
      tag_bank[pixel_next[3:0]] <= current_bank ^ !overrun;
    end

  always_ff @(posedge clk) begin
    if (enter_run || advance_take) begin
      pixel_cycles <= 32'd1;
      pixel_start  <= timestamp_next;
    end else if (pixel_cycles != 32'hFFFF_FFFF)
      pixel_cycles <= pixel_cycles + 32'd1;

    pixel_loss <= ((close_pixel || enter_run) ? 8'd0 : pixel_loss) | lost_channels;
  end

  // Bank hold and drain
  //
  // A closed bank stays writable for the swap hold, then drains when its
  // full record reaches the head of the record queue. It is free again once
  // the readout has taken every word and the histograms are idle.
  logic [1:0][10:0] hold_count;
  logic             drain_active;
  logic             drain_taken;
  logic             drain_emptied;
  logic             queue_head_full;
  logic             queue_head_bank;
  logic             queue_nonempty;
  logic             drain_go;
  logic             drain_done;
  logic             stop_hold;
  logic             stop_bank;
  logic             flush_settle;
  logic             stop_drain_wait;
  logic             drain_window_loss;

  // Hold the drain of the STOP bank until two cycles after list_flush, three
  // cycles past the end of its hold, so list_priority is high at the readout
  // before the run's last full record becomes valid there.
  assign stop_drain_wait = (stop_hold | list_flush | flush_settle) & (queue_head_bank == stop_bank);

  assign drain_go   = !drain_active & queue_nonempty & queue_head_full & !stop_drain_wait
                      & bank_busy[queue_head_bank] & (hold_count[queue_head_bank] == 11'd0);
  assign drain_done = drain_emptied & !record_drained & (drain_busy == 8'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_busy     <= '0;
      hold_count    <= '0;
      drain_active  <= 1'b0;
      drain_taken   <= 1'b0;
      drain_emptied <= 1'b0;
      drain_start   <= 1'b0;
      drain_bank    <= 1'b0;
      drain_window_loss <= 1'b0;
    end else begin
      drain_start <= drain_go;

      // Keep the window loss flag of the draining bank until its record
      // leaves, because the histograms clear theirs when their drain ends
      if (drain_go)
        drain_window_loss <= window_loss[queue_head_bank];
      else
        drain_window_loss <= drain_window_loss | window_loss[drain_bank];

      for (int b = 0; b < 2; b++)
        if (hold_count[b] != 11'd0)
          hold_count[b] <= hold_count[b] - 11'd1;

      if (drain_go) begin
        drain_active <= 1'b1;
        drain_taken  <= 1'b0;
        drain_bank   <= queue_head_bank;
      end else if (record_valid && record_ready && record_full)
        drain_taken <= 1'b1;

      if (record_drained)
        drain_emptied <= 1'b1;
      else if (drain_done) begin
        drain_emptied         <= 1'b0;
        drain_active          <= 1'b0;
        bank_busy[drain_bank] <= 1'b0;
      end

      if (close_pixel && (stop_take || !overrun)) begin
        bank_busy[current_bank]  <= 1'b1;
        hold_count[current_bank] <= 11'(SWAP_HOLD_CYCLES - 1);
      end
    end

  // Flush the list when the hold of the STOP bank ends
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_hold    <= 1'b0;
      stop_bank    <= 1'b0;
      list_flush   <= 1'b0;
      flush_settle <= 1'b0;
    end else begin
      list_flush   <= stop_hold & (hold_count[stop_bank] == 11'd0);
      flush_settle <= list_flush;
      if (stop_take) begin
        stop_hold <= 1'b1;
        stop_bank <= current_bank;
      end else if (hold_count[stop_bank] == 11'd0)
        stop_hold <= 1'b0;
    end

  // Count the run cycles of each bank
  //
  // A full record is queued when its first pixel closes, but a MERGED record
  // reports the summed length of every pixel that joined its bank, so the
  // record takes the bank's count, latched when its drain starts. A bank's
  // count restarts when the bank is freed, before it can take a new pixel.
  logic [1:0][31:0] bank_length;
  logic [31:0]      drain_length;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (enter_run || (drain_done && drain_bank == 1'(b)))
        bank_length[b] <= '0;
      else if (running && current_bank == 1'(b) && bank_length[b] != 32'hFFFF_FFFF)
        bank_length[b] <= bank_length[b] + 32'd1;

  always_ff @(posedge clk)
    if (drain_go)
      drain_length <= bank_length[queue_head_bank];

  // Record queue
  //
  // Every closed pixel queues one record. A short record is queued only
  // while two entries stay free, which leaves room for the full records of
  // both banks, so a full record is never refused.
  localparam int RECORD_WIDTH = 32 + 1 + 1 + 1 + 8 + 32 + 48;

  (* ram_style = "distributed" *)
  logic [RECORD_WIDTH-1:0] record_queue [RECORD_DEPTH];
  logic [3:0]              queue_write;
  logic [3:0]              queue_read;
  logic [4:0]              queue_count;
  logic                    queue_push;
  logic                    queue_pop;
  logic [RECORD_WIDTH-1:0] queue_head;
  logic [31:0]             queue_length;
  assign queue_push     = close_pixel & (leader | (queue_count < 5'(RECORD_DEPTH - 2)));
  assign queue_pop      = record_valid & record_ready;
  assign queue_nonempty = queue_count != 5'd0;

  always_ff @(posedge clk)
    if (queue_push)
      record_queue[queue_write] <= {pixel_number, leader, leader & advance_take & overrun,
                                    current_bank, pixel_loss | lost_channels, pixel_cycles,
                                    pixel_start};

  assign queue_head = record_queue[queue_read];
  assign {record_pixel, record_full, record_merged, queue_head_bank, record_loss,
          queue_length, record_start} = queue_head;
  assign queue_head_full = record_full;
  assign record_length   = record_full ? drain_length : queue_length;
  assign record_window_loss = record_full & drain_window_loss;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 4'(queue_push);
      queue_read  <= queue_read + 4'(queue_pop);
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end

  assign record_valid = queue_nonempty & (!record_full | (drain_active & !drain_taken));

  // Report late increments in the next record header
  always_ff @(posedge clk or posedge rst)
    if (rst)
      record_late <= 1'b0;
    else
      record_late <= (record_late & !queue_pop) | (late_increment != 8'd0);

  // Markers
  //
  // The pixel slot and the time slot (sync or rollover) each take at most one
  // marker every two cycles, and one marker leaves per cycle, older first.
  // A sync may replace a rollover still waiting, because the sync marker
  // carries the same upper bits.
  logic        pixel_waiting;
  logic        time_waiting;
  logic        pixel_older;
  logic [63:0] pixel_marker;
  logic [63:0] time_marker;
  logic        send_time;
  logic        send_pixel;
  logic        time_write;

  assign time_write = sync_take | rollover;
  assign send_time  = time_waiting & !(pixel_waiting & pixel_older);
  assign send_pixel = pixel_waiting & !send_time;

  // The sync marker carries the time the sync cycle would have had
  logic [47:0] timestamp_counted;

  assign timestamp_counted = timestamp + 48'd1;

  always_ff @(posedge clk) begin
    if (advance_take)
      pixel_marker <= {TYPE_PIXEL, 5'd0, timestamp_next[32], 3'd0, pixel_next[3:0],
                       pixel_next[15:0], timestamp_next[31:0]};
    if (sync_take)
      time_marker <= {TYPE_SYNC, sync_count[7:0] + 8'd1, 5'd0, timestamp_counted};
    else if (rollover)
      time_marker <= {TYPE_ROLLOVER, 13'd0, timestamp_next[47:32], timestamp_next[31:0]};
    if (send_time)
      marker_record <= time_marker;
    else if (send_pixel)
      marker_record <= pixel_marker;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pixel_waiting <= 1'b0;
      time_waiting  <= 1'b0;
      pixel_older   <= 1'b0;
      marker_valid  <= 1'b0;
    end else begin
      marker_valid  <= send_time | send_pixel;
      pixel_waiting <= (pixel_waiting & !send_pixel) | advance_take;
      time_waiting  <= (time_waiting & !send_time) | time_write;
      if (time_write)
        pixel_older <= pixel_waiting & !send_pixel & !advance_take;
      else if (advance_take)
        pixel_older <= !(time_waiting & !send_time);
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (advance_take && pixel_waiting && !send_pixel)
      $error("run_control: pixel marker overwritten before it was sent");

  always @(posedge clk)
    if (enter_run && !window_next[4])
      $error("run_control: run started before every window was copied");

  // Check that the full record of the STOP bank is offered no sooner than
  // two cycles after list_flush
  logic flush_recent;
  logic flush_ahead;

  always @(posedge clk or posedge rst)
    if (rst) begin
      flush_recent <= 1'b0;
      flush_ahead  <= 1'b0;
    end else if (stop_take) begin
      flush_recent <= 1'b0;
      flush_ahead  <= 1'b0;
    end else begin
      flush_recent <= list_flush;
      flush_ahead  <= flush_ahead | flush_recent;
    end

  always @(posedge clk)
    if (run_state == STATE_STOPPING && record_valid && record_full
        && queue_head_bank == stop_bank && !flush_ahead)
      $error("run_control: last full record of the run offered before the list flush");
`endif

endmodule
