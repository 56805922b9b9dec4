// Ballast pulse processor top level

module ballast_top (
  input  logic        ref_clk_p,

  input  logic        adc_a_dco_p,
  input  logic        adc_a_fco_p,
  input  logic [7:0]  adc_a_data_p,
  input  logic        adc_b_dco_p,
  input  logic        adc_b_fco_p,
  input  logic [7:0]  adc_b_data_p,

  output logic        adc_a_sclk,
  output logic        adc_a_csn,
  output logic        adc_a_pdwn,
  inout  wire         adc_a_sdio,
  output logic        adc_b_sclk,
  output logic        adc_b_csn,
  output logic        adc_b_pdwn,
  inout  wire         adc_b_sdio,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  inout  wire         usb_wakeup_n,
  output logic [1:0]  usb_gpio,

  input  logic        osc_25m,
  input  logic        pixel_adv_in,
  input  logic        gate_in,
  input  logic        trig_in,
  input  logic        sync_in,
  output logic        trig_out,
  output logic        pixel_adv_out,
  output logic [3:0]  led,
  input  logic [7:0]  inhibit
);

  // Clocks, named as in the constraints
  logic clk_core, clk_core_90, clk_core_180, clk_usb, clk_ctrl;
  logic clk_rx_a, clk_rx_b, clk_bridge;
  logic core_locked, usb_locked, ctrl_locked;

  pll_core core_pll (
    .ref_clk     (ref_clk_p),
    .clk_core    (clk_core),
    .clk_core_90 (clk_core_90),
    .clk_core_180(clk_core_180),
    .locked      (core_locked)
  );

  pll_usb usb_pll (
    .usb_clk(usb_clk),
    .clk_usb(clk_usb),
    .locked (usb_locked)
  );

  // Take the bridge clock ahead of the PLL too, so that the bridge port can
  // tell the bridge's own edges from those the PLL gives after it stops
  DCCA bridge_clock_buffer (
    .CLKI(usb_clk),
    .CE  (1'b1),
    .CLKO(clk_bridge)
  );

  pll_ctrl ctrl_pll (
    .osc_clk (osc_25m),
    .clk_ctrl(clk_ctrl),
    .locked  (ctrl_locked)
  );

  // Domain resets and sequencing
  logic       ctrl_rst, core_rst, core_rst_sync, usb_rst;
  logic [1:0] rx_rst;
  logic       upstream_both_reset, bridge_both_reset;
  logic       core_quiesce, core_quiesced, usb_quiesce, usb_quiesced;
  logic [1:0] eclk_stop, divider_reset;
  logic [1:0] rx_aligned, rx_loss, heartbeat_lost, sample_fifo_error;
  logic [1:0] adc_lost, fifo_restart, calibrate, samples_valid;
  logic [2:0] target_clock_lost;

  logic        reset_reg_req, spi_reg_req;
  logic        reset_reg_ack, spi_reg_ack;
  logic [31:0] reset_reg_rdata, spi_reg_rdata;
  logic [3:0]  reset_reg_error, spi_reg_error;
  logic        ctrl_bus_write;
  logic [15:0] ctrl_bus_addr;
  logic [31:0] ctrl_bus_wdata;

  reset_control resets (
    .ctrl_clk              (clk_ctrl),
    .core_clk              (clk_core),
    .usb_clk               (clk_usb),
    .rx_clk                ({clk_rx_b, clk_rx_a}),
    .ctrl_locked           (ctrl_locked),
    .core_locked           (core_locked),
    .usb_locked            (usb_locked),
    .ctrl_rst              (ctrl_rst),
    .core_rst              (core_rst_sync),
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
    .sample_fifo_error     (sample_fifo_error),
    .samples_valid         (samples_valid),
    .adc_lost              (adc_lost),
    .fifo_restart          (fifo_restart),
    .calibrate             (calibrate),
    .target_clock_lost     (target_clock_lost),
    .reg_req               (reset_reg_req),
    .reg_write             (ctrl_bus_write),
    .reg_addr              (ctrl_bus_addr[7:0]),
    .reg_wdata             (ctrl_bus_wdata),
    .reg_ack               (reset_reg_ack),
    .reg_rdata             (reset_reg_rdata),
    .reg_error             (reset_reg_error)
  );

  // Drive the core reset over a global network, because it reaches most of
  // the flops of the core clock
  DCCA core_reset_buffer (
    .CLKI(core_rst_sync),
    .CE  (1'b1),
    .CLKO(core_rst)
  );

  // ADC receivers, A in index 0 and B in index 1
  logic [1:0]             align_word;
  logic [1:0][8:0][6:0]   rx_words;
  logic [1:0]             align_failed;
  logic [1:0][3:0]        slips;
  logic [1:0][31:0]       frame_errors;
  logic [1:0]             rx_edge;
  logic [1:0][2:0]        rx_delay;
  logic [1:0]             calibrate_done, calibrate_edge, phase_warning;
  logic [1:0][1:0]        phase_quadrant;
  logic [1:0][11:0]       phase_votes;
  logic [1:0][3:0][13:0]  adc_samples;
  logic [1:0][6:0]        fco_word;
  logic [1:0][7:0][6:0]   lane_word;
  logic [1:0][6:0]        delay_target, delay_tap;
  logic [1:0]             delay_busy, delay_limit;

  adc_phy adc_a_phy (
    .dco          (adc_a_dco_p),
    .fco          (adc_a_fco_p),
    .lane         (adc_a_data_p),
    .eclk_stop    (eclk_stop[0]),
    .divider_reset(divider_reset[0]),
    .align_word   (align_word[0]),
    .delay_target (delay_target[0]),
    .clk_rx       (clk_rx_a),
    .fco_word     (fco_word[0]),
    .lane_word    (lane_word[0]),
    .delay_tap    (delay_tap[0]),
    .delay_busy   (delay_busy[0]),
    .delay_limit  (delay_limit[0])
  );

  adc_phy adc_b_phy (
    .dco          (adc_b_dco_p),
    .fco          (adc_b_fco_p),
    .lane         (adc_b_data_p),
    .eclk_stop    (eclk_stop[1]),
    .divider_reset(divider_reset[1]),
    .align_word   (align_word[1]),
    .delay_target (delay_target[1]),
    .clk_rx       (clk_rx_b),
    .fco_word     (fco_word[1]),
    .lane_word    (lane_word[1]),
    .delay_tap    (delay_tap[1]),
    .delay_busy   (delay_busy[1]),
    .delay_limit  (delay_limit[1])
  );

  logic [1:0] rx_clocks;

  assign rx_clocks = {clk_rx_b, clk_rx_a};

  for (genvar a = 0; a < 2; a++) begin : g_receiver
    assign rx_words[a] = {fco_word[a], lane_word[a]};

    adc_receiver receiver (
      .rx_clk         (rx_clocks[a]),
      .rx_rst         (rx_rst[a]),
      .rx_words       (rx_words[a]),
      .alignwd        (align_word[a]),
      .aligned        (rx_aligned[a]),
      .align_failed   (align_failed[a]),
      .loss           (rx_loss[a]),
      .slips          (slips[a]),
      .frame_errors   (frame_errors[a]),
      .core_clk       (clk_core),
      .core_180_clk   (clk_core_180),
      .core_rst       (core_rst),
      .fifo_restart   (fifo_restart[a]),
      .edge_select    (rx_edge[a]),
      .delay          (rx_delay[a]),
      .core_90_clk    (clk_core_90),
      .calibrate      (calibrate[a]),
      .calibrate_done (calibrate_done[a]),
      .calibrate_edge (calibrate_edge[a]),
      .phase_quadrant (phase_quadrant[a]),
      .phase_votes    (phase_votes[a]),
      .phase_warning  (phase_warning[a]),
      .samples        (adc_samples[a]),
      .samples_valid  (samples_valid[a]),
      .heartbeat_lost (heartbeat_lost[a]),
      .fifo_error     (sample_fifo_error[a])
    );
  end

  // Run control
  logic        mem_clear, clearing, run_start, running;
  logic [47:0] timestamp;
  logic [3:0]  pixel_tag;
  logic [1:0]  sync_gen;
  logic [7:0]  sync_low;
  logic        gate_inhibit, ext_trigger, list_enable;
  logic [2:0]  pix_shift, run_shift;
  logic        sca_mode;
  logic [15:0] tag_bank;
  logic        drain_start, drain_bank;
  logic [7:0]  drain_busy, late_increment, run_clear;
  logic        window_load;
  logic [3:0]  window_index;
  logic [11:0] window_low, window_high;
  logic [1:0]  window_loss;
  logic        marker_valid;
  logic [63:0] marker_record;
  logic [12:0] list_level;
  logic [31:0] list_dropped;
  logic [16:0] list_flush_cycles;
  logic        list_flush, list_send, list_priority, list_block_start;
  logic        record_valid, record_ready, record_full, record_merged, record_late, record_drained;
  logic        record_window_loss;
  logic [31:0] record_pixel, record_length;
  logic [7:0]  record_loss;
  logic [47:0] record_start;
  logic        read_req;
  logic [3:0]  read_kind;
  logic [2:0]  read_channel;
  logic        status_valid, status_ready;
  logic [15:0] status_code;
  logic [7:0]  channel_trigger, trigger_stage;

  logic        unit_write;
  logic [7:0]  unit_addr;
  logic [31:0] unit_wdata;
  logic        run_reg_req, run_reg_ack;
  logic [31:0] run_reg_rdata;
  logic [3:0]  run_reg_error;

  run_control run (
    .clk            (clk_core),
    .rst            (core_rst),
    .reg_req        (run_reg_req),
    .reg_write      (unit_write),
    .reg_addr       (unit_addr),
    .reg_wdata      (unit_wdata),
    .reg_ack        (run_reg_ack),
    .reg_rdata      (run_reg_rdata),
    .reg_error      (run_reg_error),
    .pixel_adv_in   (pixel_adv_in),
    .gate_in        (gate_in),
    .trig_in        (trig_in),
    .sync_in        (sync_in),
    .pixel_adv_out  (pixel_adv_out),
    .trig_out       (trig_out),
    .mem_clear      (mem_clear),
    .clearing       (clearing),
    .run_start      (run_start),
    .running        (running),
    .timestamp      (timestamp),
    .pixel_tag      (pixel_tag),
    .sync_gen       (sync_gen),
    .sync_low       (sync_low),
    .gate_inhibit   (gate_inhibit),
    .ext_trigger    (ext_trigger),
    .list_enable    (list_enable),
    .pix_shift      (pix_shift),
    .run_shift      (run_shift),
    .sca_mode       (sca_mode),
    .channel_trigger(trigger_stage),
    .adc_lost       (adc_lost),
    .heartbeat_lost (heartbeat_lost),
    .fifo_error     (sample_fifo_error),
    .phase_warning  (phase_warning),
    .calibrate_done (calibrate_done),
    .calibrate_edge (calibrate_edge),
    .phase_quadrant (phase_quadrant),
    .phase_votes    (phase_votes),
    .rx_edge        (rx_edge),
    .rx_delay       (rx_delay),
    .tag_bank       (tag_bank),
    .drain_start    (drain_start),
    .drain_bank     (drain_bank),
    .drain_busy     (drain_busy),
    .late_increment (late_increment),
    .run_clear      (run_clear),
    .window_load    (window_load),
    .window_index   (window_index),
    .window_low     (window_low),
    .window_high    (window_high),
    .window_loss    (window_loss),
    .marker_valid   (marker_valid),
    .marker_record  (marker_record),
    .list_level     (list_level),
    .list_dropped   (list_dropped),
    .list_flush_cycles(list_flush_cycles),
    .list_flush     (list_flush),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_pixel   (record_pixel),
    .record_full    (record_full),
    .record_merged  (record_merged),
    .record_loss    (record_loss),
    .record_late    (record_late),
    .record_window_loss(record_window_loss),
    .record_length  (record_length),
    .record_start   (record_start),
    .record_drained (record_drained),
    .read_req       (read_req),
    .read_kind      (read_kind),
    .read_channel   (read_channel),
    .status_valid   (status_valid),
    .status_ready   (status_ready),
    .status_code    (status_code)
  );

  // Channels, histograms and trace buffers
  logic [7:0]             channel_reg_req, channel_reg_ack;
  logic [7:0][31:0]       channel_reg_rdata;
  logic [7:0][3:0]        channel_reg_error;
  logic [7:0]             trace_reg_req, trace_reg_ack;
  logic [7:0][31:0]       trace_reg_rdata;
  logic [7:0][3:0]        trace_reg_error;
  logic [7:0]             inh_aligned;
  logic [7:0]             event_valid, event_accept, event_no_cf, accepted;
  logic [7:0][1:0]        event_filter, event_sync_gen;
  logic [7:0][15:0]       event_energy;
  logic [7:0][47:0]       event_time;
  logic [7:0][3:0]        event_pixel_tag;
  logic [7:0][3:0]        count_tag;
  logic [7:0]             count_live, count_input;
  logic [7:0]             hist_over, window_lost;
  logic [7:0][1:0]        channel_window_loss;
  logic [7:0][31:0]       drain_data, run_data, trace_data;
  logic [7:0]             drain_valid, drain_ready, run_valid, run_ready;
  logic [7:0]             spectrum_start;
  logic [7:0]             trace_start, trace_valid, trace_ready;

  // Busy flags are only seen in simulation, the readout waits on valid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             run_read_busy, trace_busy;
  logic                   reply_almost_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   any_trigger;

  assign any_trigger = |channel_trigger;

  // Every signal between the shared core units and a channel, its histogram
  // or its trace buffer passes one register stage, because these units are
  // spread over the whole die. The samples, pins and run timing of a channel
  // all take the same stage, so the channel sees them aligned as before. The
  // trace takes its own trigger and inhibit through the stage too, so that
  // they stay in step with the staged any-channel trigger.
  localparam int TRACE_ALIGN = 10;

  logic [31:0] trace_time [TRACE_ALIGN + 1];

  // Delay the trace timestamp by the stage and the channel's trigger latency
  always_ff @(posedge clk_core) begin
    trace_time[0] <= timestamp[31:0];
    for (int i = 1; i <= TRACE_ALIGN; i++)
      trace_time[i] <= trace_time[i - 1];
  end

  logic [7:0] any_trigger_stage, ext_trigger_stage;

  // Delay the trigger input by the channel's trigger latency as well, so
  // that it marks the sample of the cycle in which the input acts
  logic [TRACE_ALIGN-1:0] ext_trigger_delay;

  always_ff @(posedge clk_core) begin
    trigger_stage     <= channel_trigger;
    any_trigger_stage <= {8{any_trigger}};
    ext_trigger_delay <= {ext_trigger_delay[TRACE_ALIGN-2:0], ext_trigger};
    ext_trigger_stage <= {8{ext_trigger_delay[TRACE_ALIGN-1]}};
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    localparam int ADC = c / 4;

    logic [13:0] sample;
    logic [13:0] trace_sample [TRACE_ALIGN];

    assign sample = adc_samples[ADC][c % 4];

    // Stage the run timing, samples and pins
    logic [13:0] sample_stage;
    logic [47:0] timestamp_stage;
    logic [3:0]  pixel_tag_stage;
    logic [1:0]  sync_gen_stage;
    logic        running_stage, run_start_stage, mem_clear_stage;
    logic        gate_stage, lost_stage, inhibit_stage;

    always_ff @(posedge clk_core) begin
      sample_stage    <= sample;
      timestamp_stage <= timestamp;
      pixel_tag_stage <= pixel_tag;
      sync_gen_stage  <= sync_gen;
      running_stage   <= running;
      run_start_stage <= run_start;
      mem_clear_stage <= mem_clear;
      gate_stage      <= gate_inhibit;
      lost_stage      <= adc_lost[ADC];
      inhibit_stage   <= inhibit[c];
    end

    // Give the trace the sample of the cycle its trigger and inhibit describe
    always_ff @(posedge clk_core) begin
      trace_sample[0] <= sample_stage;
      for (int i = 1; i < TRACE_ALIGN; i++)
        trace_sample[i] <= trace_sample[i - 1];
    end

    // Stage the register port both ways
    logic        channel_req_stage, trace_req_stage, write_stage;
    logic [7:0]  addr_stage;
    logic [31:0] wdata_stage;
    logic        channel_ack, trace_ack, channel_ack_stage, trace_ack_stage;
    logic [31:0] channel_rdata, trace_rdata, channel_rdata_stage, trace_rdata_stage;
    logic [3:0]  channel_error, trace_error, channel_error_stage, trace_error_stage;

    always_ff @(posedge clk_core or posedge core_rst)
      if (core_rst) begin
        channel_req_stage <= 1'b0;
        trace_req_stage   <= 1'b0;
        channel_ack_stage <= 1'b0;
        trace_ack_stage   <= 1'b0;
      end else begin
        channel_req_stage <= channel_reg_req[c];
        trace_req_stage   <= trace_reg_req[c];
        channel_ack_stage <= channel_ack;
        trace_ack_stage   <= trace_ack;
      end

    always_ff @(posedge clk_core) begin
      write_stage         <= unit_write;
      addr_stage          <= unit_addr;
      wdata_stage         <= unit_wdata;
      channel_rdata_stage <= channel_rdata;
      channel_error_stage <= channel_error;
      trace_rdata_stage   <= trace_rdata;
      trace_error_stage   <= trace_error;
    end

    assign channel_reg_ack[c]   = channel_ack_stage;
    assign channel_reg_rdata[c] = channel_rdata_stage;
    assign channel_reg_error[c] = channel_error_stage;
    assign trace_reg_ack[c]     = trace_ack_stage;
    assign trace_reg_rdata[c]   = trace_rdata_stage;
    assign trace_reg_error[c]   = trace_error_stage;

    channel #(.CHANNEL(c)) processing (
      .clk            (clk_core),
      .rst            (core_rst),
      .mem_clear      (mem_clear_stage),
      .run_start      (run_start_stage),
      .running        (running_stage),
      .timestamp      (timestamp_stage),
      .pixel_tag      (pixel_tag_stage),
      .sync_gen       (sync_gen_stage),
      .gate_inhibit   (gate_stage),
      .sample         (sample_stage),
      .adc_lost       (lost_stage),
      .inhibit_pin    (inhibit_stage),
      .hist_over      (hist_over[c]),
      .window_lost    (window_lost[c]),
      .reg_req        (channel_req_stage),
      .reg_write      (write_stage),
      .reg_addr       (addr_stage),
      .reg_wdata      (wdata_stage),
      .reg_ack        (channel_ack),
      .reg_rdata      (channel_rdata),
      .reg_error      (channel_error),
      .trigger        (channel_trigger[c]),
      .inh_aligned    (inh_aligned[c]),
      .event_valid    (event_valid[c]),
      .event_accept   (event_accept[c]),
      .event_filter   (event_filter[c]),
      .event_energy   (event_energy[c]),
      .event_time     (event_time[c]),
      .event_pixel_tag(event_pixel_tag[c]),
      .event_sync_gen (event_sync_gen[c]),
      .event_no_cf    (event_no_cf[c]),
      .count_tag      (count_tag[c]),
      .count_live     (count_live[c]),
      .count_input    (count_input[c])
    );

    assign accepted[c] = event_valid[c] && event_accept[c];

    // Stage the histogram controls and register its outputs as streams
    logic [15:0] tag_bank_stage;
    logic [2:0]  pix_shift_stage, run_shift_stage;
    logic        drain_start_stage, drain_bank_stage, run_clear_stage, spectrum_start_stage;
    logic        busy, late, busy_stage, late_stage;
    logic        sca_stage, window_load_stage;
    logic [3:0]  window_index_stage;
    logic [11:0] window_low_stage, window_high_stage;
    logic [1:0]  loss, loss_stage;
    logic [31:0] drain_word, run_word;
    logic        drain_word_valid, drain_word_ready, run_word_valid, run_word_ready;

    always_ff @(posedge clk_core or posedge core_rst)
      if (core_rst) begin
        drain_start_stage    <= 1'b0;
        run_clear_stage      <= 1'b0;
        spectrum_start_stage <= 1'b0;
        busy_stage           <= 1'b0;
        late_stage           <= 1'b0;
        window_load_stage    <= 1'b0;
        loss_stage           <= '0;
      end else begin
        drain_start_stage    <= drain_start;
        run_clear_stage      <= run_clear[c];
        spectrum_start_stage <= spectrum_start[c];
        busy_stage           <= busy;
        late_stage           <= late;
        window_load_stage    <= window_load;
        loss_stage           <= loss;
      end

    assign drain_busy[c]          = busy_stage;
    assign late_increment[c]      = late_stage;
    assign channel_window_loss[c] = loss_stage;

    always_ff @(posedge clk_core) begin
      tag_bank_stage     <= tag_bank;
      pix_shift_stage    <= pix_shift;
      run_shift_stage    <= run_shift;
      drain_bank_stage   <= drain_bank;
      sca_stage          <= sca_mode;
      window_index_stage <= window_index;
      window_low_stage   <= window_low;
      window_high_stage  <= window_high;
    end

    histogram spectra (
      .clk           (clk_core),
      .rst           (core_rst),
      .mem_clear     (mem_clear),
      .inc_valid     (accepted[c]),
      .inc_energy    (event_energy[c]),
      .inc_pixel_tag (event_pixel_tag[c]),
      .pix_shift     (pix_shift_stage),
      .run_shift     (run_shift_stage),
      .tag_bank      (tag_bank_stage),
      .count_tag     (count_tag[c]),
      .count_live    (count_live[c]),
      .count_input   (count_input[c]),
      .sca_mode      (sca_stage),
      .window_load   (window_load_stage),
      .window_index  (window_index_stage),
      .window_low    (window_low_stage),
      .window_high   (window_high_stage),
      .window_lost   (window_lost[c]),
      .window_loss   (loss),
      .drain_start   (drain_start_stage),
      .drain_bank    (drain_bank_stage),
      .drain_busy    (busy),
      .drain_data    (drain_word),
      .drain_valid   (drain_word_valid),
      .drain_ready   (drain_word_ready),
      .run_read_start(spectrum_start_stage),
      .run_read_busy (run_read_busy[c]),
      .run_data      (run_word),
      .run_valid     (run_word_valid),
      .run_ready     (run_word_ready),
      .run_clear     (run_clear_stage),
      .hist_over     (hist_over[c]),
      .late_increment(late)
    );

    stream_register drain_stage (
      .clk      (clk_core),
      .rst      (core_rst),
      .in_data  (drain_word),
      .in_valid (drain_word_valid),
      .in_ready (drain_word_ready),
      .out_data (drain_data[c]),
      .out_valid(drain_valid[c]),
      .out_ready(drain_ready[c])
    );

    stream_register spectrum_stage (
      .clk      (clk_core),
      .rst      (core_rst),
      .in_data  (run_word),
      .in_valid (run_word_valid),
      .in_ready (run_word_ready),
      .out_data (run_data[c]),
      .out_valid(run_valid[c]),
      .out_ready(run_ready[c])
    );

    // Trace buffer, with its read stream registered
    logic        trace_start_stage;
    logic [31:0] trace_word;
    logic        trace_word_valid, trace_word_ready;
    logic        trace_inhibit;

    always_ff @(posedge clk_core)
      trace_inhibit <= inh_aligned[c];

    always_ff @(posedge clk_core or posedge core_rst)
      if (core_rst)
        trace_start_stage <= 1'b0;
      else
        trace_start_stage <= trace_start[c];

    trace_buffer #(.CHANNEL(c)) trace (
      .clk        (clk_core),
      .rst        (core_rst),
      .sample     (trace_sample[TRACE_ALIGN - 1]),
      .inh        (trace_inhibit),
      .own_trigger(trigger_stage[c]),
      .any_trigger(any_trigger_stage[c]),
      .ext_trigger(ext_trigger_stage[c]),
      .timestamp  ({16'd0, trace_time[TRACE_ALIGN]}),
      .reg_req    (trace_req_stage),
      .reg_write  (write_stage),
      .reg_addr   (addr_stage),
      .reg_wdata  (wdata_stage),
      .reg_ack    (trace_ack),
      .reg_rdata  (trace_rdata),
      .reg_error  (trace_error),
      .read_start (trace_start_stage),
      .read_busy  (trace_busy[c]),
      .read_data  (trace_word),
      .read_valid (trace_word_valid),
      .read_ready (trace_word_ready)
    );

    stream_register trace_stage (
      .clk      (clk_core),
      .rst      (core_rst),
      .in_data  (trace_word),
      .in_valid (trace_word_valid),
      .in_ready (trace_word_ready),
      .out_data (trace_data[c]),
      .out_valid(trace_valid[c]),
      .out_ready(trace_ready[c])
    );
  end

  // Gather the window loss flags of each bank
  always_comb begin
    window_loss = '0;
    for (int c = 0; c < 8; c++)
      window_loss = window_loss | channel_window_loss[c];
  end

  // Stage the accepted events on their way to the event list
  logic [7:0]             list_event_valid, list_event_no_cf;
  logic [7:0][1:0]        list_event_filter, list_event_sync_gen;
  logic [7:0][15:0]       list_event_energy;
  logic [7:0][47:0]       list_event_time;
  logic [7:0][3:0]        list_event_pixel_tag;

  always_ff @(posedge clk_core or posedge core_rst)
    if (core_rst)
      list_event_valid <= '0;
    else
      list_event_valid <= accepted;

  always_ff @(posedge clk_core) begin
    list_event_filter    <= event_filter;
    list_event_energy    <= event_energy;
    list_event_time      <= event_time;
    list_event_pixel_tag <= event_pixel_tag;
    list_event_sync_gen  <= event_sync_gen;
    list_event_no_cf     <= event_no_cf;
  end

  // Event list
  logic [63:0] list_record;
  logic        list_valid, list_ready;

  event_list list (
    .clk            (clk_core),
    .rst            (core_rst),
    .run_start      (run_start),
    .list_enable    (list_enable),
    .timestamp      (timestamp),
    .sync_low       (sync_low),
    .event_valid    (list_event_valid),
    .event_filter   (list_event_filter),
    .event_energy   (list_event_energy),
    .event_time     (list_event_time),
    .event_pixel_tag(list_event_pixel_tag),
    .event_sync_gen (list_event_sync_gen),
    .event_no_cf    (list_event_no_cf),
    .marker_valid   (marker_valid),
    .marker_record  (marker_record),
    .list_record    (list_record),
    .list_valid     (list_valid),
    .list_ready     (list_ready),
    .list_level     (list_level),
    .list_dropped   (list_dropped),
    .flush_cycles   (list_flush_cycles),
    .flush_request  (list_flush),
    .list_block_start(list_block_start),
    .list_send      (list_send),
    .list_priority  (list_priority)
  );

  // Packets into the upstream FIFO
  logic [63:0] up_data;
  logic [1:0]  up_first;
  logic        up_valid, up_ready;

  readout #(.EXTENSION_WORDS(3)) packets (
    .clk           (clk_core),
    .rst           (core_rst),
    .timestamp     (timestamp[31:0]),
    .sca_mode      (sca_mode),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_pixel  (record_pixel),
    .record_full   (record_full),
    .record_merged (record_merged),
    .record_loss   (record_loss),
    .record_late   (record_late),
    .record_window_loss(record_window_loss),
    .record_length (record_length),
    .record_start  (record_start),
    .record_drained(record_drained),
    .drain_data    (drain_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .list_record   (list_record),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_level    (list_level),
    .list_send     (list_send),
    .list_priority (list_priority),
    .list_block_start(list_block_start),
    .read_req      (read_req),
    .read_kind     (read_kind),
    .read_channel  (read_channel),
    .trace_start   (trace_start),
    .trace_data    (trace_data),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .spectrum_start(spectrum_start),
    .spectrum_data (run_data),
    .spectrum_valid(run_valid),
    .spectrum_ready(run_ready),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_code   (status_code),
    .up_data       (up_data),
    .up_first      (up_first),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .quiesce       (core_quiesce),
    .quiesced      (core_quiesced)
  );

  // Core register decode
  logic        core_tgt_req, core_tgt_write, core_tgt_ack;
  logic [15:0] core_tgt_addr;
  logic [31:0] core_tgt_wdata, core_tgt_rdata;
  logic [3:0]  core_tgt_error;

  core_regs core_decode (
    .clk              (clk_core),
    .rst              (core_rst),
    .clearing         (clearing),
    .tgt_req          (core_tgt_req),
    .tgt_write        (core_tgt_write),
    .tgt_addr         (core_tgt_addr),
    .tgt_wdata        (core_tgt_wdata),
    .tgt_ack          (core_tgt_ack),
    .tgt_rdata        (core_tgt_rdata),
    .tgt_error        (core_tgt_error),
    .unit_write       (unit_write),
    .unit_addr        (unit_addr),
    .unit_wdata       (unit_wdata),
    .run_reg_req      (run_reg_req),
    .run_reg_ack      (run_reg_ack),
    .run_reg_rdata    (run_reg_rdata),
    .run_reg_error    (run_reg_error),
    .channel_reg_req  (channel_reg_req),
    .channel_reg_ack  (channel_reg_ack),
    .channel_reg_rdata(channel_reg_rdata),
    .channel_reg_error(channel_reg_error),
    .trace_reg_req    (trace_reg_req),
    .trace_reg_ack    (trace_reg_ack),
    .trace_reg_rdata  (trace_reg_rdata),
    .trace_reg_error  (trace_reg_error)
  );

  // Register accesses from the control clock to core, rx_a and rx_b
  logic [2:0]       bus_req, bus_done;
  logic [2:0][31:0] bus_rdata;
  logic [2:0][3:0]  bus_error;
  logic [15:0]      bus_timeout;
  logic [2:0]       target_rst;
  logic [2:0]       target_clock;
  logic [2:0]       tgt_req, tgt_write, tgt_ack;
  logic [2:0][15:0] tgt_addr;
  logic [2:0][31:0] tgt_wdata, tgt_rdata;
  logic [2:0][3:0]  tgt_error;

  assign target_rst   = {rx_rst[1], rx_rst[0], core_rst};
  assign target_clock = {clk_rx_b, clk_rx_a, clk_core};

  for (genvar t = 0; t < 3; t++) begin : g_handshake
    reg_handshake crossing (
      .ctrl_clk         (clk_ctrl),
      .ctrl_rst         (ctrl_rst),
      .req              (bus_req[t]),
      .write            (ctrl_bus_write),
      .addr             (ctrl_bus_addr),
      .wdata            (ctrl_bus_wdata),
      .done             (bus_done[t]),
      .rdata            (bus_rdata[t]),
      .error            (bus_error[t]),
      .timeout          (bus_timeout),
      .target_clock_lost(target_clock_lost[t]),
      .tgt_clk          (target_clock[t]),
      .tgt_rst          (target_rst[t]),
      .tgt_req          (tgt_req[t]),
      .tgt_write        (tgt_write[t]),
      .tgt_addr         (tgt_addr[t]),
      .tgt_wdata        (tgt_wdata[t]),
      .tgt_ack          (tgt_ack[t]),
      .tgt_rdata        (tgt_rdata[t]),
      .tgt_error        (tgt_error[t])
    );
  end

  assign core_tgt_req   = tgt_req[0];
  assign core_tgt_write = tgt_write[0];
  assign core_tgt_addr  = tgt_addr[0];
  assign core_tgt_wdata = tgt_wdata[0];
  assign tgt_ack[0]     = core_tgt_ack;
  assign tgt_rdata[0]   = core_tgt_rdata;
  assign tgt_error[0]   = core_tgt_error;

  for (genvar a = 0; a < 2; a++) begin : g_rx_regs
    rx_regs status (
      .clk         (rx_clocks[a]),
      .rst         (rx_rst[a]),
      .tgt_req     (tgt_req[a + 1]),
      .tgt_write   (tgt_write[a + 1]),
      .tgt_addr    (tgt_addr[a + 1]),
      .tgt_wdata   (tgt_wdata[a + 1]),
      .tgt_ack     (tgt_ack[a + 1]),
      .tgt_rdata   (tgt_rdata[a + 1]),
      .tgt_error   (tgt_error[a + 1]),
      .aligned     (rx_aligned[a]),
      .align_failed(align_failed[a]),
      .slips       (slips[a]),
      .frame_errors(frame_errors[a]),
      .delay_target(delay_target[a]),
      .delay_tap   (delay_tap[a]),
      .delay_busy  (delay_busy[a]),
      .delay_limit (delay_limit[a])
    );
  end

  // Command execution in the control clock
  logic [31:0] cmd_data, reply_data;
  logic        cmd_first, cmd_valid, cmd_ready;
  logic        reply_first, reply_valid, reply_ready;

  reg_master master (
    .clk        (clk_ctrl),
    .rst        (ctrl_rst),
    .cmd_data   (cmd_data),
    .cmd_first  (cmd_first),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .reply_data (reply_data),
    .reply_first(reply_first),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .bus_req    (bus_req),
    .bus_write  (ctrl_bus_write),
    .bus_addr   (ctrl_bus_addr),
    .bus_wdata  (ctrl_bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error),
    .bus_timeout(bus_timeout),
    .unit_req   ({spi_reg_req, reset_reg_req}),
    .unit_ack   ({spi_reg_ack, reset_reg_ack}),
    .unit_rdata ({spi_reg_rdata, reset_reg_rdata}),
    .unit_error ({spi_reg_error, reset_reg_error})
  );

  // ADC setup port
  logic [1:0] spi_sclk, spi_csn, spi_sdio_out, spi_sdio_oe, spi_sdio_in, adc_pdwn;

  spi_master adc_spi (
    .clk         (clk_ctrl),
    .rst         (ctrl_rst),
    .reg_req     (spi_reg_req),
    .reg_write   (ctrl_bus_write),
    .reg_addr    (ctrl_bus_addr[7:0]),
    .reg_wdata   (ctrl_bus_wdata),
    .reg_ack     (spi_reg_ack),
    .reg_rdata   (spi_reg_rdata),
    .reg_error   (spi_reg_error),
    .adc_sclk    (spi_sclk),
    .adc_csn     (spi_csn),
    .adc_sdio_out(spi_sdio_out),
    .adc_sdio_oe (spi_sdio_oe),
    .adc_sdio_in (spi_sdio_in),
    .adc_pdwn    (adc_pdwn)
  );

  assign adc_a_sclk     = spi_sclk[0];
  assign adc_a_csn      = spi_csn[0];
  assign adc_a_pdwn     = adc_pdwn[0];
  assign adc_a_sdio     = spi_sdio_oe[0] ? spi_sdio_out[0] : 1'bz;
  assign spi_sdio_in[0] = adc_a_sdio;
  assign adc_b_sclk     = spi_sclk[1];
  assign adc_b_csn      = spi_csn[1];
  assign adc_b_pdwn     = adc_pdwn[1];
  assign adc_b_sdio     = spi_sdio_oe[1] ? spi_sdio_out[1] : 1'bz;
  assign spi_sdio_in[1] = adc_b_sdio;

  // Dual-clock FIFOs between core, usb and ctrl
  logic        up_usb_valid, up_usb_first, up_usb_break, up_usb_ready;
  logic [31:0] up_usb_word;
  logic        up_discard_done, writer_stopped;
  logic [15:0] up_discard_count;

  upstream_fifo upstream (
    .core_clk         (clk_core),
    .core_rst         (core_rst),
    .core_quiesce     (core_quiesce),
    .up_data          (up_data),
    .up_first         (up_first),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .usb_clk          (clk_usb),
    .usb_rst          (usb_rst),
    .usb_quiesce      (usb_quiesce),
    .usb_valid        (up_usb_valid),
    .usb_word         (up_usb_word),
    .usb_first        (up_usb_first),
    .usb_break        (up_usb_break),
    .usb_ready        (up_usb_ready),
    .usb_discard_done (up_discard_done),
    .usb_discard_count(up_discard_count),
    .writer_stopped   (writer_stopped),
    .both_reset       (upstream_both_reset)
  );

  logic        command_valid, command_first, command_last, command_ready, command_almost_full;
  logic [31:0] command_word;

  cmd_fifo commands (
    .usb_clk        (clk_usb),
    .usb_rst        (usb_rst),
    .usb_quiesce    (usb_quiesce),
    .usb_valid      (command_valid),
    .usb_word       (command_word),
    .usb_first      (command_first),
    .usb_last       (command_last),
    .usb_ready      (command_ready),
    .usb_almost_full(command_almost_full),
    .ctrl_clk       (clk_ctrl),
    .ctrl_rst       (ctrl_rst),
    .ctrl_quiesce   (1'b0),
    .ctrl_valid     (cmd_valid),
    .ctrl_word      (cmd_data),
    .ctrl_first     (cmd_first),
    .ctrl_ready     (cmd_ready),
    .both_reset     (bridge_both_reset)
  );

  logic        reply_usb_valid, reply_usb_first, reply_usb_ready;
  logic [31:0] reply_usb_word;
  logic        reply_discard_done;
  logic [15:0] reply_discard_count;

  reply_fifo replies (
    .ctrl_clk         (clk_ctrl),
    .ctrl_rst         (ctrl_rst),
    .ctrl_quiesce     (1'b0),
    .ctrl_valid       (reply_valid),
    .ctrl_word        (reply_data),
    .ctrl_first       (reply_first),
    .ctrl_ready       (reply_ready),
    .ctrl_almost_full (reply_almost_full),
    .usb_clk          (clk_usb),
    .usb_rst          (usb_rst),
    .usb_quiesce      (usb_quiesce),
    .usb_valid        (reply_usb_valid),
    .usb_word         (reply_usb_word),
    .usb_first        (reply_usb_first),
    .usb_ready        (reply_usb_ready),
    .usb_discard_done (reply_discard_done),
    .usb_discard_count(reply_discard_count),
    .both_reset       (bridge_both_reset)
  );

  // Bridge pins
  logic [31:0] usb_data_in, usb_data_out;
  logic [3:0]  usb_be_in;
  logic        usb_drive, bridge_active;

  assign usb_data_in = usb_data;
  assign usb_be_in   = usb_be;

  for (genvar i = 0; i < 32; i++) begin : g_data_pin
    assign usb_data[i] = usb_drive ? usb_data_out[i] : 1'bz;
  end

  for (genvar i = 0; i < 4; i++) begin : g_be_pin
    assign usb_be[i] = usb_drive ? 1'b1 : 1'bz;
  end

  usb_bridge bridge (
    .clk                (clk_usb),
    .bridge_clk         (clk_bridge),
    .rst                (usb_rst),
    .quiesce            (usb_quiesce),
    .quiesced           (usb_quiesced),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_be_in          (usb_be_in),
    .usb_drive          (usb_drive),
    .usb_txe_n          (usb_txe_n),
    .usb_rxf_n          (usb_rxf_n),
    .usb_wr_n           (usb_wr_n),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .data_valid         (up_usb_valid),
    .data_word          (up_usb_word),
    .data_first         (up_usb_first),
    .data_break         (up_usb_break),
    .data_ready         (up_usb_ready),
    .data_discard_done  (up_discard_done),
    .data_discard_count (up_discard_count),
    .writer_stopped     (writer_stopped),
    .reply_valid        (reply_usb_valid),
    .reply_word         (reply_usb_word),
    .reply_first        (reply_usb_first),
    .reply_ready        (reply_usb_ready),
    .reply_discard_done (reply_discard_done),
    .reply_discard_count(reply_discard_count),
    .command_valid      (command_valid),
    .command_word       (command_word),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_ready      (command_ready),
    .command_almost_full(command_almost_full),
    .active             (bridge_active)
  );

  bridge_control bridge_pins (
    .clk         (clk_ctrl),
    .rst         (ctrl_rst),
    .usb_reset_n (usb_reset_n),
    .usb_gpio    (usb_gpio),
    .usb_wakeup_n(usb_wakeup_n)
  );

  // Status lights
  logic [1:0] aligned_ctrl;

  sync_two_flop #(.WIDTH(2)) aligned_sync (
    .clk (clk_ctrl),
    .rst (ctrl_rst),
    .d   (rx_aligned),
    .q   (aligned_ctrl)
  );

  // Show a receiver as aligned only once its reset has ended
  logic [1:0] rx_rst_ctrl;

  sync_two_flop #(.WIDTH(2), .RESET_VALUE(2'b11)) rx_reset_sync (
    .clk (clk_ctrl),
    .rst (ctrl_rst),
    .d   (rx_rst),
    .q   (rx_rst_ctrl)
  );

  assign led = {bridge_active, aligned_ctrl[1] & !rx_rst_ctrl[1], aligned_ctrl[0] & !rx_rst_ctrl[0], running};

endmodule
