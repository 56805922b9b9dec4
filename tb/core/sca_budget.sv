// SCA record drain budget

`timescale 1ns / 1ps

module sca_budget;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  localparam int DWELL  = 2048;
  localparam int PIXELS = 4;

  // Run control
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [7:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0]       reg_error;
  logic             pixel_adv_out, trig_out;
  logic             mem_clear, clearing, run_start, running;
  logic [47:0]      timestamp;
  logic [3:0]       pixel_tag;
  logic [1:0]       sync_gen;
  logic [7:0]       sync_low;
  logic             gate_inhibit, ext_trigger, list_enable;
  logic [2:0]       pix_shift, run_shift;
  logic             sca_mode;
  logic [1:0]       rx_edge;
  logic [1:0][2:0]  rx_delay;
  logic [15:0]      tag_bank;
  logic             drain_start, drain_bank;
  logic [7:0]       drain_busy, late_increment, run_clear;
  logic             window_load;
  logic [3:0]       window_index;
  logic [11:0]      window_low, window_high;
  logic [1:0]       window_loss;
  logic             marker_valid;
  logic [63:0]      marker_record;
  logic [16:0]      list_flush_cycles;
  logic             list_flush;
  logic             record_valid, record_ready, record_full, record_merged, record_late;
  logic             record_window_loss, record_drained;
  logic [31:0]      record_pixel, record_length;
  logic [7:0]       record_loss;
  logic [47:0]      record_start;
  logic             read_req;
  logic [3:0]       read_kind;
  logic [2:0]       read_channel;
  logic             status_valid, status_ready;
  logic [15:0]      status_code;

  // Event list stand-in: a block is due once 256 records wait
  int          list_available = 0;
  logic        trace_request = 1'b0;
  logic [63:0] list_record;
  logic        list_valid, list_ready, list_send, list_block_start;
  logic [12:0] list_level;

  assign list_level  = 13'(list_available);
  assign list_valid  = list_available != 0;
  assign list_send   = list_available >= 256;
  assign list_record = 64'(list_available);

  always @(posedge clk)
    if (list_ready)
      list_available <= list_available - 1;

  run_control run (
    .clk(clk), .rst(rst),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .pixel_adv_in(1'b0), .gate_in(1'b1), .trig_in(1'b0), .sync_in(1'b0),
    .pixel_adv_out(pixel_adv_out), .trig_out(trig_out),
    .mem_clear(mem_clear), .clearing(clearing), .run_start(run_start), .running(running),
    .timestamp(timestamp), .pixel_tag(pixel_tag), .sync_gen(sync_gen), .sync_low(sync_low),
    .gate_inhibit(gate_inhibit), .ext_trigger(ext_trigger), .list_enable(list_enable),
    .pix_shift(pix_shift), .run_shift(run_shift), .sca_mode(sca_mode),
    .channel_trigger(8'd0), .adc_lost(2'd0), .heartbeat_lost(2'd0), .fifo_error(2'd0),
    .phase_warning(2'd0), .calibrate_done(2'd0), .calibrate_edge(2'd0),
    .phase_quadrant('0), .phase_votes('0), .rx_edge(rx_edge), .rx_delay(rx_delay),
    .tag_bank(tag_bank), .drain_start(drain_start), .drain_bank(drain_bank),
    .drain_busy(drain_busy), .late_increment(late_increment), .run_clear(run_clear),
    .window_load(window_load), .window_index(window_index), .window_low(window_low),
    .window_high(window_high), .window_loss(window_loss),
    .marker_valid(marker_valid), .marker_record(marker_record),
    .list_level(list_level), .list_dropped(32'd0), .list_flush_cycles(list_flush_cycles),
    .list_flush(list_flush),
    .record_valid(record_valid), .record_ready(record_ready), .record_pixel(record_pixel),
    .record_full(record_full), .record_merged(record_merged), .record_loss(record_loss),
    .record_late(record_late), .record_window_loss(record_window_loss),
    .record_length(record_length), .record_start(record_start),
    .record_drained(record_drained), .read_req(read_req), .read_kind(read_kind),
    .read_channel(read_channel), .status_valid(status_valid), .status_ready(status_ready),
    .status_code(status_code)
  );

  // Accepted events: one per channel every 5 to 60 cycles, energies over the
  // whole range and a little beyond. Tags and counter pulses take the pixel
  // of two cycles earlier, as the staged tag_bank needs.
  logic [1:0][3:0]  tag_delay;
  logic [1:0][31:0] pixel_delay;
  logic [1:0]       running_delay;

  always @(posedge clk) begin
    tag_delay     <= {tag_delay[0], pixel_tag};
    pixel_delay   <= {pixel_delay[0], run.pixel_number};
    running_delay <= {running_delay[0], running};
  end

  logic [7:0]       event_valid = '0;
  logic [7:0][15:0] event_energy;

  // Expected words per pixel and channel: live time, input, output, 16 windows
  logic [31:0] expected [0:PIXELS][0:7][0:18];
  logic [11:0] bounds_low [16];
  logic [11:0] bounds_high [16];

  initial
    for (int p = 0; p <= PIXELS; p++)
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 19; k++)
          expected[p][c][k] = '0;

  for (genvar c = 0; c < 8; c++) begin : g_events
    int wait_left = 10 + 7 * c;

    always @(posedge clk) begin
      event_valid[c] <= 1'b0;
      if (running_delay[1]) begin
        int pixel;
        int bin;
        pixel = pixel_delay[1];
        expected[pixel][c][0] = expected[pixel][c][0] + 1;
        if (wait_left == 0) begin
          event_valid[c]  <= 1'b1;
          event_energy[c] <= 16'($urandom_range(0, 17000));
          wait_left = $urandom_range(4, 59);
        end else
          wait_left--;
      end
      if (event_valid[c]) begin
        int pixel;
        int bin;
        pixel = pixel_delay[1];
        bin   = event_energy[c] >> 2;
        expected[pixel][c][1] = expected[pixel][c][1] + 1;
        expected[pixel][c][2] = expected[pixel][c][2] + 1;
        for (int w = 0; w < 16; w++)
          if (bin < 4096 && bin >= bounds_low[w] && bin <= bounds_high[w])
            expected[pixel][c][3 + w] = expected[pixel][c][3 + w] + 1;
      end
    end
  end

  // Histograms, trace buffer of channel 1 and their register stages, as in
  // the top level
  logic [7:0][31:0] drain_data, trace_data;
  logic [7:0]       drain_valid, drain_ready, trace_valid, trace_ready;
  logic [7:0]       trace_start, spectrum_start, spectrum_ready, spectrum_valid;
  logic [7:0][31:0] spectrum_data;
  logic [7:0][1:0]  channel_window_loss;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        drain_start_stage, busy, busy_stage, late, late_stage;
    logic        window_load_stage, sca_stage, drain_bank_stage;
    logic [3:0]  window_index_stage;
    logic [11:0] window_low_stage, window_high_stage;
    logic [1:0]  loss, loss_stage;
    logic [15:0] tag_bank_stage;
    logic [2:0]  pix_shift_stage, run_shift_stage;
    logic        spectrum_start_stage;
    logic [31:0] drain_word, run_word;
    logic        drain_word_valid, drain_word_ready, run_word_valid, run_word_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        window_lost, hist_over, run_read_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        drain_start_stage <= 1'b0;
        spectrum_start_stage <= 1'b0;
        busy_stage        <= 1'b0;
        late_stage        <= 1'b0;
        window_load_stage <= 1'b0;
        loss_stage        <= '0;
      end else begin
        drain_start_stage <= drain_start;
        spectrum_start_stage <= spectrum_start[c];
        busy_stage        <= busy;
        late_stage        <= late;
        window_load_stage <= window_load;
        loss_stage        <= loss;
      end

    always_ff @(posedge clk) begin
      tag_bank_stage     <= tag_bank;
      pix_shift_stage    <= pix_shift;
      run_shift_stage    <= run_shift;
      drain_bank_stage   <= drain_bank;
      sca_stage          <= sca_mode;
      window_index_stage <= window_index;
      window_low_stage   <= window_low;
      window_high_stage  <= window_high;
    end

    assign drain_busy[c]          = busy_stage;
    assign late_increment[c]      = late_stage;
    assign channel_window_loss[c] = loss_stage;

    histogram spectra (
      .clk(clk), .rst(rst), .mem_clear(mem_clear),
      .inc_valid(event_valid[c]), .inc_energy(event_energy[c]), .inc_pixel_tag(tag_delay[1]),
      .pix_shift(pix_shift_stage), .run_shift(run_shift_stage), .tag_bank(tag_bank_stage),
      .count_tag(tag_delay[1]), .count_live(running_delay[1]), .count_input(event_valid[c]),
      .sca_mode(sca_stage), .window_load(window_load_stage), .window_index(window_index_stage),
      .window_low(window_low_stage), .window_high(window_high_stage),
      .window_lost(window_lost), .window_loss(loss),
      .drain_start(drain_start_stage), .drain_bank(drain_bank_stage), .drain_busy(busy),
      .drain_data(drain_word), .drain_valid(drain_word_valid), .drain_ready(drain_word_ready),
      .run_read_start(spectrum_start_stage), .run_read_busy(run_read_busy), .run_data(run_word),
      .run_valid(run_word_valid), .run_ready(run_word_ready), .run_clear(1'b0),
      .hist_over(hist_over), .late_increment(late)
    );

    stream_register drain_stage (
      .clk(clk), .rst(rst),
      .in_data(drain_word), .in_valid(drain_word_valid), .in_ready(drain_word_ready),
      .out_data(drain_data[c]), .out_valid(drain_valid[c]), .out_ready(drain_ready[c])
    );

    stream_register spectrum_stage (
      .clk(clk), .rst(rst),
      .in_data(run_word), .in_valid(run_word_valid), .in_ready(run_word_ready),
      .out_data(spectrum_data[c]), .out_valid(spectrum_valid[c]), .out_ready(spectrum_ready[c])
    );
  end

  always_comb begin
    window_loss = '0;
    for (int c = 0; c < 8; c++)
      window_loss = window_loss | channel_window_loss[c];
  end

  logic        trace_start_stage;
  logic [31:0] trace_word;
  logic        trace_word_valid, trace_word_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trace_reg_ack, trace_busy;
  logic [31:0] trace_reg_rdata;
  logic [3:0]  trace_reg_error;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst)
      trace_start_stage <= 1'b0;
    else
      trace_start_stage <= trace_start[1];

  trace_buffer #(.CHANNEL(1)) trace (
    .clk(clk), .rst(rst), .sample(14'd0), .inh(1'b0), .own_trigger(1'b0),
    .any_trigger(1'b0), .ext_trigger(1'b0), .timestamp(48'd0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ack(trace_reg_ack), .reg_rdata(trace_reg_rdata), .reg_error(trace_reg_error),
    .read_start(trace_start_stage), .read_busy(trace_busy), .read_data(trace_word),
    .read_valid(trace_word_valid), .read_ready(trace_word_ready)
  );

  stream_register trace_stage (
    .clk(clk), .rst(rst),
    .in_data(trace_word), .in_valid(trace_word_valid), .in_ready(trace_word_ready),
    .out_data(trace_data[1]), .out_valid(trace_valid[1]), .out_ready(trace_ready[1])
  );

  for (genvar c = 0; c < 8; c++) begin : g_trace_idle
    if (c != 1) begin : g_idle
      assign trace_data[c]  = '0;
      assign trace_valid[c] = 1'b0;
    end
  end

  // Readout into an upstream FIFO that always has room
  logic [63:0] up_data;
  logic [1:0]  up_first;
  logic        up_valid, quiesced;

  readout #(.EXTENSION_WORDS(3)) packets (
    .clk(clk), .rst(rst), .timestamp(timestamp[31:0]), .sca_mode(sca_mode),
    .record_valid(record_valid), .record_ready(record_ready), .record_pixel(record_pixel),
    .record_full(record_full), .record_merged(record_merged), .record_loss(record_loss),
    .record_late(record_late), .record_window_loss(record_window_loss),
    .record_length(record_length), .record_start(record_start),
    .record_drained(record_drained),
    .drain_data(drain_data), .drain_valid(drain_valid), .drain_ready(drain_ready),
    .list_record(list_record), .list_valid(list_valid), .list_ready(list_ready),
    .list_level(list_level), .list_send(list_send), .list_priority(1'b0),
    .list_block_start(list_block_start),
    .read_req(read_req | trace_request), .read_kind(trace_request ? 4'd1 : read_kind),
    .read_channel(trace_request ? 3'd1 : read_channel),
    .trace_start(trace_start), .trace_data(trace_data), .trace_valid(trace_valid),
    .trace_ready(trace_ready), .spectrum_start(spectrum_start), .spectrum_data(spectrum_data),
    .spectrum_valid(spectrum_valid), .spectrum_ready(spectrum_ready),
    .status_valid(status_valid), .status_ready(status_ready), .status_code(status_code),
    .up_data(up_data), .up_first(up_first), .up_valid(up_valid), .up_ready(1'b1),
    .quiesce(1'b0), .quiesced(quiesced)
  );

  // Collect the packets
  logic [31:0] words [0:65535];
  int          word_total = 0;

  always @(posedge clk)
    if (up_valid) begin
      words[word_total]     <= up_data[31:0];
      words[word_total + 1] <= up_data[63:32];
      word_total            <= word_total + 2;
    end

  // Time each drain from the end of the swap hold to the bank being free
  int cycle = 0;
  int hold_end_at [0:1];
  int drain_go_at = 0;
  int drain_cycles [0:15];
  int record_cycles [0:15];
  int drain_wait [0:15];
  int drain_total = 0;
  int list_at_hold_end = 0;

  int spectrum_pick_at = 0;
  int idle_at = 0;
  int list_pick_at = 0;
  int trace_pick_at = 0;
  int record_pick_at = 0;
  int drained_at = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 2; b++)
      if (run.bank_busy[b] && run.hold_count[b] == 11'd1)
        hold_end_at[b] <= cycle + 1;
    if (run.drain_go)
      drain_go_at <= cycle;
    if (list_block_start)
      list_pick_at <= cycle;
    if (trace_start != 8'd0)
      trace_pick_at <= cycle - 1;
    if (record_valid && record_ready && record_full)
      record_pick_at <= cycle;
    if (record_drained)
      drained_at <= cycle;
    if (spectrum_start != 8'd0)
      spectrum_pick_at <= cycle - 1;
    if (packets.state == 4'd0 && spectrum_pick_at > idle_at)
      idle_at <= cycle;
    if (run.drain_done) begin
      int hold_end;
      hold_end = hold_end_at[run.drain_bank];
      drain_cycles[drain_total]  <= cycle + 1 - hold_end;
      record_cycles[drain_total] <= drained_at - record_pick_at;
      drain_wait[drain_total]    <= drain_go_at - hold_end;
      drain_total                <= drain_total + 1;
      $display("sca_budget: drain %0d, from the hold end: drain %0d, list %0d, trace %0d, record %0d, drained %0d, bank free %0d",
               drain_total, drain_go_at - hold_end, list_pick_at - hold_end, trace_pick_at - hold_end,
               record_pick_at - hold_end, drained_at - hold_end, cycle + 1 - hold_end);
    end
  end

  // Put a due list block and a trace read ahead of every record: the block
  // is due in the cycle that the hold ends, and the trace request comes in
  // the next cycle
  always @(posedge clk) begin
    trace_request <= 1'b0;
    for (int b = 0; b < 2; b++)
      if (run.bank_busy[b] && run.hold_count[b] == 11'd1) begin
        list_available   <= list_available + 256;
        list_at_hold_end <= list_at_hold_end + 1;
      end
    if (run.drain_go)
      trace_request <= 1'b1;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    @(posedge clk);
  endtask

  int position;
  int records;
  int errors;
  int longest;
  int start_words;

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    $display("sca_budget: clear after reset");
    @(posedge clk);
    while (clearing) @(posedge clk);
    repeat (4) @(posedge clk);
    word_total = 0;

    $display("sca_budget: windows, then an SCA run at %0d-cycle dwell", DWELL);
    for (int w = 0; w < 16; w++) begin
      bounds_low[w]  = 12'(256 * w);
      bounds_high[w] = 12'(256 * w + 200 + 10 * w);
      if (w == 15)
        {bounds_low[w], bounds_high[w]} = {12'd100, 12'd3000};
      access(1'b1, 8'(8'h20 + w), {4'd0, bounds_high[w], 4'd0, bounds_low[w]});
    end
    access(1'b1, 8'h12, 32'h0202);
    access(1'b1, 8'h03, DWELL);
    access(1'b1, 8'h02, 32'hA);
    access(1'b1, 8'h00, 32'h1);
    while (!running) @(posedge clk);
    repeat (PIXELS * DWELL - 700) @(posedge clk);
    $display("sca_budget: STOP after %0d pixels", PIXELS);
    access(1'b1, 8'h00, 32'h2);
    repeat (3000) @(posedge clk);

    $display("sca_budget: check the records");
    position = 0;
    records  = 0;
    errors   = 0;
    while (position < word_total) begin
      if (words[position][31:28] == 4'd2) begin
        int pixel;
        pixel = words[position + 1];
        if (words[position] != 32'h2000_009E || words[position + 5][31:16] != 16'd19 ||
            words[position + 2][31:9] != '0) begin
          errors++;
          $display("record of pixel %0d: header %h, word 2 %h, word 5 %h", pixel, words[position],
                   words[position + 2], words[position + 5]);
        end else
          for (int c = 0; c < 8; c++)
            for (int k = 0; k < 19; k++)
              if (words[position + 6 + 19 * c + k] != expected[pixel][c][k]) begin
                if (errors < 10)
                  $display("pixel %0d channel %0d word %0d: %0d, expected %0d", pixel, c, k,
                           words[position + 6 + 19 * c + k], expected[pixel][c][k]);
                errors++;
              end
        records++;
      end
      position += int'(words[position][23:0]);
    end
    check("every packet whole", position == word_total);
    check("one full SCA record per pixel, none merged", records == PIXELS && errors == 0);
    check("a list block and a trace block ahead of every record", list_at_hold_end == PIXELS);

    longest = 0;
    for (int i = 0; i < drain_total; i++)
      if (drain_cycles[i] > longest)
        longest = drain_cycles[i];
    $display("sca_budget: %0d drains, the longest frees its bank %0d cycles after the hold ends",
             drain_total, longest);
    check("every bank free within 1,024 cycles of its hold end", drain_total == PIXELS && longest <= 1024);
    errors = 0;
    for (int i = 0; i < drain_total; i++)
      if (record_cycles[i] > 156)
        errors++;
    check("every SCA record drained within 156 cycles of its pick", drain_total == PIXELS && errors == 0);
    errors = 0;
    for (int i = 0; i < drain_total; i++)
      if (drain_wait[i] != ((i == drain_total - 1) ? 3 : 0))
        errors++;
    check("drains start at the hold end, the STOP drain three cycles after it", errors == 0);

    $display("sca_budget: run spectrum block of channel 2");
    start_words = word_total;
    access(1'b1, 8'h18, 32'h22);
    repeat (4200) @(posedge clk);
    $display("sca_budget: the run spectrum block takes %0d cycles with its idle cycle",
             idle_at - spectrum_pick_at);
    check("run spectrum block whole", word_total == start_words + 4100 && words[start_words] == 32'h6000_1004);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
