// Channel processing chain

// The latencies are stated for the integrator and are not settings.
/* verilator lint_off UNUSEDPARAM */
module channel #(
  parameter int  CHANNEL          = 0,
  localparam int TRIGGER_LATENCY  = 9,
  localparam int DECISION_LATENCY = 90
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        mem_clear,
  input  logic        run_start,
  input  logic        running,
  input  logic [47:0] timestamp,
  input  logic [3:0]  pixel_tag,
  input  logic [1:0]  sync_gen,
  input  logic        gate_inhibit,
  input  logic [13:0] sample,
  input  logic        adc_lost,
  input  logic        inhibit_pin,
  input  logic        hist_over,
  input  logic        window_lost,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  reg_error,
  output logic        trigger,
  output logic        inh_aligned,
  output logic        event_valid,
  output logic        event_accept,
  output logic [1:0]  event_filter,
  output logic [15:0] event_energy,
  output logic [47:0] event_time,
  output logic [3:0]  event_pixel_tag,
  output logic [1:0]  event_sync_gen,
  output logic        event_no_cf,
  output logic [3:0]  count_tag,
  output logic        count_live,
  output logic        count_input
);
/* verilator lint_on UNUSEDPARAM */

  localparam logic [3:0] ERROR_DECODE    = 4'd5;
  localparam logic [3:0] ERROR_READ_ONLY = 4'd6;
  localparam int         RING_DEPTH      = 128;
  localparam int         RING_LAG        = 68;

  // Register file
  localparam logic [127:0] SHAPE_RESET = {32'h000A_0100, 32'h0008_0080, 32'h0006_0030, 32'h0004_0010};
  localparam logic [127:0] CAP_RESET   = {32'd253, 32'd124, 32'd43, 32'd10};
  localparam logic [127:0] WIN_RESET   = {32'h010D_010D, 32'h008C_008C, 32'h003B_003B, 32'h001A_001A};
  localparam logic [127:0] OVR_RESET   = {32'd57344, 32'd114688, 32'd262143, 32'd262143};
  localparam logic [127:0] THR1_RESET  = {32'd51200, 32'd25600, 32'd9600, 32'd3200};
  localparam logic [127:0] THR2_RESET  = {32'd512000, 32'd256000, 32'd96000, 32'd32000};

  // The shadow words keep the register layout, and the run start latch takes only the
  // fields from them, so the spare bits are left for synthesis to remove.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      fast_cfg, fast_thr_reg, inh_cfg, bl_cfg;
  logic             ch_enable;
  logic [3:0][31:0] slow_shape, slow_cap, slow_win, ovr_reg, gain_reg, offset_reg, thr1_reg, thr2_reg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      counter_value;

  logic [3:0]  read_error;
  logic        counter_read;
  logic [1:0]  filter_select;
  logic [31:0] write_mask, reset_value;

  assign filter_select = 2'(reg_addr[5:3] - 3'd1);

  // Decode the address, the writable fields and the reset value
  always_comb begin
    read_error   = '0;
    counter_read = 1'b0;
    write_mask   = '0;
    reset_value  = '0;
    casez (reg_addr)
      8'h00: begin
        write_mask  = 32'hFFFF_0FF7;
        reset_value = 32'h2880_0423;
      end
      8'h01: begin
        write_mask  = 32'hFFFF_FFFF;
        reset_value = 32'h0014_0050;
      end
      8'h02: begin
        write_mask  = 32'h03FF_3F01;
        reset_value = 32'h00C8_0400;
      end
      8'h03: begin
        write_mask  = 32'h003F_0FFF;
        reset_value = 32'h0008_0852;
      end
      8'h06: begin
        write_mask  = 32'h0000_0001;
        reset_value = 32'h0000_0001;
      end
      8'b0000_1???, 8'b0001_????, 8'b0010_0???:
        case (reg_addr[2:0])
          3'd0: begin
            write_mask  = 32'h001F_01FF;
            reset_value = SHAPE_RESET[32 * filter_select +: 32];
          end
          3'd1: begin
            write_mask  = 32'h0000_01FF;
            reset_value = CAP_RESET[32 * filter_select +: 32];
          end
          3'd2: begin
            write_mask  = 32'h01FF_03FF;
            reset_value = WIN_RESET[32 * filter_select +: 32];
          end
          3'd3: begin
            write_mask  = 32'h0007_FFFF;
            reset_value = OVR_RESET[32 * filter_select +: 32];
          end
          3'd4: begin
            write_mask  = 32'h0003_FFFF;
            reset_value = 32'h0001_0000;
          end
          3'd5: write_mask = 32'h0000_FFFF;
          3'd6: begin
            write_mask  = 32'h003F_FFFF;
            reset_value = THR1_RESET[32 * filter_select +: 32];
          end
          default: begin
            write_mask  = 32'h003F_FFFF;
            reset_value = THR2_RESET[32 * filter_select +: 32];
          end
        endcase
      8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39: begin
        counter_read = 1'b1;
        if (reg_write)
          read_error = ERROR_READ_ONLY;
      end
      default: read_error = ERROR_DECODE;
    endcase
  end

  // Read the written words from a LUT RAM copy instead of a wide multiplexer over the
  // flops. A word not written since the reset reads as its reset value.
  logic        write_ok;
  logic [63:0] written;
  logic [31:0] copy_word, read_value;

  assign write_ok = reg_req && reg_write && read_error == 4'd0;

  channel_lutram #(.WIDTH(32), .DEPTH(40), .ADDR_WIDTH(6)) register_copy (
    .clk          (clk),
    .write_enable (write_ok && !counter_read),
    .write_address(reg_addr[5:0]),
    .write_data   (reg_wdata & write_mask),
    .read_address (reg_addr[5:0]),
    .read_data    (copy_word)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      written <= '0;
    else if (write_ok && !counter_read)
      written[reg_addr[5:0]] <= 1'b1;

  always_comb
    if (counter_read)
      read_value = counter_value;
    else if (written[reg_addr[5:0]])
      read_value = copy_word;
    else
      read_value = reset_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_error <= reg_req ? read_error : 4'd0;
    end

  always_ff @(posedge clk)
    reg_rdata <= (reg_req && !reg_write && read_error == 4'd0) ? read_value : 32'd0;

  // Write the configuration
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fast_cfg     <= 32'h2880_0423;
      fast_thr_reg <= 32'h0014_0050;
      inh_cfg      <= 32'h00C8_0400;
      bl_cfg       <= 32'h0008_0852;
      ch_enable    <= 1'b1;
      slow_shape   <= SHAPE_RESET;
      slow_cap     <= CAP_RESET;
      slow_win     <= WIN_RESET;
      ovr_reg      <= OVR_RESET;
      gain_reg     <= {4{32'h0001_0000}};
      offset_reg   <= '0;
      thr1_reg     <= THR1_RESET;
      thr2_reg     <= THR2_RESET;
    end else if (write_ok)
      casez (reg_addr)
        8'h00: fast_cfg     <= reg_wdata & write_mask;
        8'h01: fast_thr_reg <= reg_wdata;
        8'h02: inh_cfg      <= reg_wdata & write_mask;
        8'h03: bl_cfg       <= reg_wdata & write_mask;
        8'h06: ch_enable    <= reg_wdata[0];
        8'b0000_1???, 8'b0001_????, 8'b0010_0???:
          case (reg_addr[2:0])
            3'd0:    slow_shape[filter_select] <= reg_wdata & write_mask;
            3'd1:    slow_cap[filter_select]   <= reg_wdata & write_mask;
            3'd2:    slow_win[filter_select]   <= reg_wdata & write_mask;
            3'd3:    ovr_reg[filter_select]    <= reg_wdata & write_mask;
            3'd4:    gain_reg[filter_select]   <= reg_wdata & write_mask;
            3'd5:    offset_reg[filter_select] <= reg_wdata & write_mask;
            3'd6:    thr1_reg[filter_select]   <= reg_wdata & write_mask;
            default: thr2_reg[filter_select]   <= reg_wdata & write_mask;
          endcase
        default: ;
      endcase

  // Latch the parameters at run start
  logic [2:0]       fast_rise;
  logic [3:0]       fast_gap, cf_delay;
  logic [7:0]       cf_frac, fast_maxw;
  logic [15:0]      fast_thr, fast_hyst;
  logic             inh_polarity;
  logic [5:0]       inh_delay;
  logic [9:0]       inh_hold;
  logic [2:0][3:0]  bl_lengths;
  logic [5:0]       bl_guard;
  logic             run_enable;
  logic [3:0][8:0]  run_rise;
  logic [3:0][4:0]  gap;
  logic [3:0][8:0]  cap;
  logic [3:0][9:0]  pre;
  logic [3:0][8:0]  post;
  logic [3:0][18:0] ovr_limit;
  logic [3:0][17:0] gain;
  logic [3:0][15:0] offset;
  logic [3:0][21:0] threshold_1, threshold_2;

  always_ff @(posedge clk)
    if (run_start) begin
      fast_rise    <= fast_cfg[2:0];
      fast_gap     <= fast_cfg[7:4];
      cf_delay     <= fast_cfg[11:8];
      cf_frac      <= fast_cfg[23:16];
      fast_maxw    <= fast_cfg[31:24];
      fast_thr     <= fast_thr_reg[15:0];
      fast_hyst    <= fast_thr_reg[31:16];
      inh_polarity <= inh_cfg[0];
      inh_delay    <= inh_cfg[13:8];
      inh_hold     <= inh_cfg[25:16];
      bl_lengths   <= bl_cfg[11:0];
      bl_guard     <= bl_cfg[21:16];
      run_enable   <= ch_enable;
    end

  for (genvar k = 0; k < 4; k++) begin : g_latch
    always_ff @(posedge clk)
      if (run_start) begin
        run_rise[k]    <= slow_shape[k][8:0];
        gap[k]         <= slow_shape[k][20:16];
        cap[k]         <= slow_cap[k][8:0];
        pre[k]         <= slow_win[k][9:0];
        post[k]        <= slow_win[k][24:16];
        ovr_limit[k]   <= ovr_reg[k][18:0];
        gain[k]        <= gain_reg[k][17:0];
        offset[k]      <= offset_reg[k][15:0];
        threshold_1[k] <= thr1_reg[k][21:0];
        threshold_2[k] <= thr2_reg[k][21:0];
      end
  end

  // Derive the filter lengths
  logic [3:0][8:0] rise;
  logic [3:0][9:0] base_span;

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      if (run_rise[k] == 9'd0)
        rise[k] <= 9'd1;
      else if (run_rise[k] > 9'd256)
        rise[k] <= 9'd256;
      else
        rise[k] <= run_rise[k];
      base_span[k] <= {rise[k], 1'b0} + 10'(gap[k]) + 10'(bl_guard);
    end

  // Find the largest of CAP_k, POST_k and FAST_MAXW, one value per cycle after the
  // latch, which leaves D_dec - 1. The run begins at least 512 cycles later.
  logic [3:0] wait_step;
  logic [8:0] wait_value, decision_wait;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      wait_step <= 4'd9;
    else if (run_start)
      wait_step <= 4'd0;
    else if (wait_step != 4'd9)
      wait_step <= wait_step + 4'd1;

  always_comb
    case (wait_step)
      4'd0, 4'd1, 4'd2, 4'd3: wait_value = cap[wait_step[1:0]];
      4'd4, 4'd5, 4'd6, 4'd7: wait_value = post[wait_step[1:0]];
      default:                wait_value = {1'b0, fast_maxw};
    endcase

  always_ff @(posedge clk)
    if (run_start)
      decision_wait <= '0;
    else if (wait_step != 4'd9 && wait_value > decision_wait)
      decision_wait <= wait_value;

  // Register the inputs
  logic [13:0] sample_1;
  logic        running_1, live_1, clear_1, lost_1, gate_1;
  logic [47:0] stamp_1;
  logic [5:0]  tags_1;
  logic [13:0] x_2;
  logic        run_2, live_2, lost_2, gate_2;
  logic [47:0] stamp_2;
  logic [5:0]  tags_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running_1 <= 1'b0;
      live_1    <= 1'b0;
      clear_1   <= 1'b0;
      lost_1    <= 1'b0;
      gate_1    <= 1'b0;
      run_2     <= 1'b0;
      live_2    <= 1'b0;
      lost_2    <= 1'b0;
      gate_2    <= 1'b0;
    end else begin
      running_1 <= running;
      live_1    <= !run_start && (live_1 || running);
      clear_1   <= mem_clear;
      lost_1    <= adc_lost;
      gate_1    <= gate_inhibit;
      run_2     <= running_1;
      live_2    <= live_1;
      lost_2    <= lost_1;
      gate_2    <= gate_1;
    end

  // Zero the samples from run start to sample 0 so that the delay lines clear during mem_clear.
  // Processing goes on after the run stops, so that pending events are decided.
  always_ff @(posedge clk) begin
    sample_1 <= sample;
    stamp_1  <= timestamp;
    tags_1   <= {sync_gen, pixel_tag};
    x_2      <= (live_1 && !clear_1) ? sample_1 : 14'd0;
    stamp_2  <= stamp_1;
    tags_2   <= tags_1;
  end

  // Count cycles for the delay line addresses of every unit
  logic [8:0] pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pointer <= '0;
    else
      pointer <= pointer + 9'd1;

  // Inhibit alignment
  logic inh_6;

  channel_inhibit inhibit (
    .clk         (clk),
    .rst         (rst),
    .polarity    (inh_polarity),
    .delay       (inh_delay),
    .hold        (inh_hold),
    .inhibit_pin (inhibit_pin),
    .live        (live_2),
    .adc_lost    (lost_2),
    .gate_inhibit(gate_2),
    .inh         (inh_6)
  );

  // Fast channel
  logic        trigger_9, busy_9, inh_9, run_9, live_9, pile_valid_9, pile_up_9;
  logic [13:0] x_9;
  logic        record_valid, record_no_cf;
  logic [10:0] record_time;
  logic [47:0] record_stamp;
  logic [3:0]  record_tag, record_over;
  logic [1:0]  record_sync;

  channel_fast fast (
    .clk         (clk),
    .rst         (rst),
    .pointer     (pointer[4:0]),
    .fast_rise   (fast_rise),
    .fast_gap    (fast_gap),
    .cf_delay    (cf_delay),
    .cf_frac     (cf_frac),
    .fast_maxw   (fast_maxw),
    .fast_thr    (fast_thr),
    .fast_hyst   (fast_hyst),
    .ovr_limit   (ovr_limit),
    .enable      (run_enable),
    .x           (x_2),
    .run         (run_2),
    .live        (live_2),
    .timestamp   (stamp_2),
    .pixel_tag   (tags_2[3:0]),
    .sync_gen    (tags_2[5:4]),
    .inh         (inh_6),
    .trigger     (trigger_9),
    .busy        (busy_9),
    .inh_out     (inh_9),
    .x_out       (x_9),
    .run_out     (run_9),
    .live_out    (live_9),
    .pile_valid  (pile_valid_9),
    .pile_up     (pile_up_9),
    .record_valid(record_valid),
    .record_time (record_time),
    .record_stamp(record_stamp),
    .record_tag  (record_tag),
    .record_sync (record_sync),
    .record_no_cf(record_no_cf),
    .record_over (record_over)
  );

  assign trigger     = trigger_9;
  assign inh_aligned = inh_9;

  // Carry the pixel tag to stage 9 for the pixel counters
  logic [6:0][3:0] tag_pipe;

  always_ff @(posedge clk)
    tag_pipe <= {tag_pipe[5:0], tags_2[3:0]};

  assign count_tag   = tag_pipe[6];
  assign count_live  = run_9 && !inh_9;
  assign count_input = trigger_9;

  // Quiet time for the baseline condition. Each filter keeps a flag for quiet_10 at or
  // above its span, set as the count passes the span, so that only equality compares
  // are needed. The span is at least 2, and it changes only at run start, after which
  // the count restarts from 0 long before the run begins.
  logic [9:0] quiet_10, quiet_next;
  logic [3:0] quiet_long;
  logic [3:0] base_11;

  assign quiet_next = quiet_10 + 10'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet_10   <= '0;
      quiet_long <= '0;
    end else if (!live_9 || inh_9 || busy_9) begin
      quiet_10   <= '0;
      quiet_long <= '0;
    end else if (quiet_10 != 10'h3FF) begin
      quiet_10 <= quiet_next;
      for (int k = 0; k < 4; k++)
        if (quiet_next == base_span[k])
          quiet_long[k] <= 1'b1;
    end

  always_ff @(posedge clk)
    base_11 <= quiet_long;

  // Delay the stream by RING_LAG cycles for the slow channel. The block RAM is read
  // one cycle ahead because its read is registered.
  logic [6:0]  ring_write, ring_read, base_write, base_read;
  logic [18:0] ring_in, ring_out;
  logic [3:0]  base_out;
  logic        ring_primed;

  assign ring_write = pointer[6:0];
  assign ring_read  = ring_write - 7'(RING_LAG - 1);

  // Read the base flags at the ring address of the previous cycle, one entry further back
  always_ff @(posedge clk)
    base_read <= ring_read;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ring_primed <= 1'b0;
    else if (ring_write == 7'(RING_DEPTH - 1))
      ring_primed <= 1'b1;

  assign base_write = ring_write - 7'd2 - 7'(bl_guard);
  assign ring_in    = {x_9, live_9, inh_9, trigger_9, pile_valid_9, pile_up_9};

  channel_blockram #(.WIDTH(19), .DEPTH(RING_DEPTH), .BYPASS(1'b0)) ring (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(ring_write),
    .write_data   (ring_in),
    .read_address (ring_read),
    .read_data    (ring_out)
  );

  channel_lutram #(.WIDTH(4), .DEPTH(RING_DEPTH)) base_ring (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(base_write),
    .write_data   (base_11),
    .read_address (base_read),
    .read_data    (base_out)
  );

  // Stage D1 to D4 of the slow channel. The control bits are held low until every ring
  // entry has been written once after reset.
  logic [13:0]     x_d1;
  logic [4:1]      run_d, inh_d, trigger_d, pile_valid_d, pile_up_d;
  logic [4:1][3:0] base_d;

  always_ff @(posedge clk)
    x_d1 <= ring_out[18:5];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_d        <= '0;
      inh_d        <= '0;
      trigger_d    <= '0;
      pile_valid_d <= '0;
      pile_up_d    <= '0;
      base_d       <= '0;
    end else begin
      run_d        <= {run_d[3:1], ring_primed && ring_out[4]};
      inh_d        <= {inh_d[3:1], ring_primed && ring_out[3]};
      trigger_d    <= {trigger_d[3:1], ring_primed && ring_out[2]};
      pile_valid_d <= {pile_valid_d[3:1], ring_primed && ring_out[1]};
      pile_up_d    <= {pile_up_d[3:1], ring_primed && ring_out[0]};
      base_d       <= {base_d[3:1], ring_primed ? base_out : 4'd0};
    end

  // Slow filters
  logic [3:0]            capture;
  logic [3:0][3:0]       capture_index;
  logic [3:0][21:0]      trapezoid;
  logic [3:0][2:0][22:0] level;
  logic [3:0]            amplitude_valid;
  logic [3:0][3:0]       amplitude_index;
  logic [3:0][22:0]      amplitude;

  for (genvar k = 0; k < 4; k++) begin : g_slow
    channel_slow_filter slow (
      .clk            (clk),
      .rst            (rst),
      .pointer        (pointer),
      .rise           (rise[k]),
      .gap            (gap[k]),
      .threshold_1    (threshold_1[k]),
      .threshold_2    (threshold_2[k]),
      .level          (level[k]),
      .x              (x_d1),
      .run            (run_d[1]),
      .capture        (capture[k]),
      .capture_index  (capture_index[k]),
      .trapezoid      (trapezoid[k]),
      .amplitude_valid(amplitude_valid[k]),
      .amplitude_index(amplitude_index[k]),
      .amplitude      (amplitude[k])
    );
  end

  // Baseline averages, one read-modify-write for all four filters
  channel_baseline baseline (
    .clk      (clk),
    .rst      (rst),
    .lengths  (bl_lengths),
    .run      (run_d[4]),
    .trapezoid(trapezoid),
    .base     (base_d[4]),
    .level    (level)
  );

  // Decisions
  logic reject_pileup, reject_inhibit, reject_overrange, reject_queue;

  channel_decision decision (
    .clk             (clk),
    .rst             (rst),
    .start           (run_start),
    .pre             (pre),
    .post            (post),
    .cap             (cap),
    .decision_wait   (decision_wait),
    .record_valid    (record_valid),
    .record_time     (record_time),
    .record_stamp    (record_stamp),
    .record_tag      (record_tag),
    .record_sync     (record_sync),
    .record_no_cf    (record_no_cf),
    .record_over     (record_over),
    .run_ahead       (run_d[3]),
    .run             (run_d[4]),
    .inh             (inh_d[4]),
    .trigger         (trigger_d[4]),
    .pile_valid      (pile_valid_d[4]),
    .pile_up         (pile_up_d[4]),
    .capture         (capture),
    .capture_index   (capture_index),
    .amplitude_valid (amplitude_valid),
    .amplitude_index (amplitude_index),
    .amplitude       (amplitude),
    .gain            (gain),
    .offset          (offset),
    .event_valid     (event_valid),
    .event_accept    (event_accept),
    .event_filter    (event_filter),
    .event_energy    (event_energy),
    .event_time      (event_time),
    .event_pixel_tag (event_pixel_tag),
    .event_sync_gen  (event_sync_gen),
    .event_no_cf     (event_no_cf),
    .reject_pileup   (reject_pileup),
    .reject_inhibit  (reject_inhibit),
    .reject_overrange(reject_overrange),
    .reject_queue    (reject_queue)
  );

  // Run counters
  channel_counters counters (
    .clk        (clk),
    .rst        (rst),
    .clear      (run_start),
    .event_pulse({window_lost, hist_over, reject_queue, reject_overrange, reject_inhibit,
                  reject_pileup, event_valid && event_accept, trigger_9}),
    .live_pulse (run_9 && !inh_9),
    .real_pulse (run_9),
    .read_index (reg_addr[3:0]),
    .read_value (counter_value)
  );

`ifndef SYNTHESIS
  // Check that running stays low during the memory clear, which the delay-line clear relies on
  always @(posedge clk)
    if (mem_clear && running)
      $error("channel %0d: running during mem_clear", CHANNEL);
`endif

endmodule
