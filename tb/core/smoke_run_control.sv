// Run control smoke test

`timescale 1ns / 1ps

module smoke_run_control;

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

  // Unit under test
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [7:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0]       reg_error;
  logic             pixel_adv_in = 1'b0;
  logic             gate_in = 1'b1;
  logic             trig_in = 1'b0;
  logic             sync_in = 1'b0;
  logic             pixel_adv_out;
  logic             trig_out;
  logic             mem_clear;
  logic             clearing;
  logic             run_start;
  logic             running;
  logic [47:0]      timestamp;
  logic [3:0]       pixel_tag;
  logic [1:0]       sync_gen;
  logic [7:0]       sync_low;
  logic             gate_inhibit;
  logic             ext_trigger;
  logic             list_enable;
  logic [2:0]       pix_shift;
  logic [2:0]       run_shift;
  logic             sca_mode;
  logic [7:0]       channel_trigger = '0;
  logic [1:0]       adc_lost = '0;
  logic [1:0]       heartbeat_lost = '0;
  logic [1:0]       fifo_error = '0;
  logic [1:0]       phase_warning = '0;
  logic [1:0]       calibrate_done = '0;
  logic [1:0]       calibrate_edge = '0;
  logic [1:0][1:0]  phase_quadrant = '0;
  logic [1:0][11:0] phase_votes = '0;
  logic [1:0]       rx_edge;
  logic [1:0][2:0]  rx_delay;
  logic [15:0]      tag_bank;
  logic             drain_start;
  logic             drain_bank;
  logic [7:0]       drain_busy;
  logic [7:0]       late_increment = '0;
  logic [7:0]       run_clear;
  logic             window_load;
  logic [3:0]       window_index;
  logic [11:0]      window_low;
  logic [11:0]      window_high;
  logic [1:0]       window_loss;
  logic             marker_valid;
  logic [63:0]      marker_record;
  logic [12:0]      list_level = 13'd4101;
  logic [31:0]      list_dropped = 32'd9;
  logic [16:0]      list_flush_cycles;
  logic             list_flush;
  logic             record_valid;
  logic             record_ready;
  logic [31:0]      record_pixel;
  logic             record_full;
  logic             record_merged;
  logic [7:0]       record_loss;
  logic             record_late;
  logic             record_window_loss;
  logic [31:0]      record_length;
  logic [47:0]      record_start;
  logic             record_drained;
  logic             read_req;
  logic [3:0]       read_kind;
  logic [2:0]       read_channel;
  logic             status_valid;
  logic             status_ready = 1'b0;
  logic [15:0]      status_code;

  run_control dut (.*);

  // Readout and histogram model: take each short record at once and each
  // full one 8 cycles after it is offered, then drain a full one for 300
  // cycles. The histograms are busy from drain_start until shortly after.
  // Their window loss flags are set by the test and cleared 2 cycles after
  // the drain of their bank starts, while the record still waits.
  int          record_total = 0;
  logic [31:0] records_pixel [0:63];
  logic        records_full [0:63];
  logic        records_merged [0:63];
  logic [31:0] records_length [0:63];
  logic [47:0] records_start [0:63];
  logic [7:0]  records_loss [0:63];
  logic        records_window_loss [0:63];
  int          drain_left = 0;
  int          busy_left = 0;
  int          offer_wait = 0;
  logic        drain_seen_bank [0:7];
  int          drain_total = 0;
  logic [1:0]  loss_set = '0;
  logic [1:0]  loss_flags = '0;

  assign record_ready = record_valid && drain_left == 0 && (!record_full || offer_wait == 8);
  assign drain_busy   = (busy_left != 0) ? 8'hFF : 8'h00;
  assign window_loss  = loss_flags;

  always @(posedge clk) begin
    record_drained <= 1'b0;
    offer_wait     <= (record_valid && record_full && !record_ready) ? offer_wait + 1 : 0;
    if (record_valid && record_ready) begin
      records_pixel[record_total]       <= record_pixel;
      records_full[record_total]        <= record_full;
      records_merged[record_total]      <= record_merged;
      records_length[record_total]      <= record_length;
      records_start[record_total]       <= record_start;
      records_loss[record_total]        <= record_loss;
      records_window_loss[record_total] <= record_window_loss;
      record_total                      <= record_total + 1;
      if (record_full)
        drain_left <= 300;
    end else if (drain_left != 0) begin
      drain_left <= drain_left - 1;
      if (drain_left == 1)
        record_drained <= 1'b1;
    end
    if (drain_start) begin
      busy_left                    <= 310;
      drain_seen_bank[drain_total] <= drain_bank;
      drain_total                  <= drain_total + 1;
    end else if (busy_left != 0)
      busy_left <= busy_left - 1;
    for (int b = 0; b < 2; b++)
      if (loss_set[b])
        loss_flags[b] <= 1'b1;
      else if (busy_left == 309 && drain_bank == 1'(b))
        loss_flags[b] <= 1'b0;
  end

  // Collect the window broadcast and count the start clear
  logic [27:0] loads [0:63];
  int          load_total = 0;
  int          loads_outside = 0;
  int          start_clear = 0;

  always @(posedge clk) begin
    if (window_load) begin
      loads[load_total] <= {window_index, window_high, window_low};
      load_total        <= load_total + 1;
      if (!mem_clear || clearing)
        loads_outside <= loads_outside + 1;
    end
    if (mem_clear && !clearing)
      start_clear <= start_clear + 1;
  end

  // Watch the run: pixel starts, STOP, list_flush, drains and advance pulses
  int   cycle = 0;
  int   pixel_begin [0:15];
  int   stop_at = 0;
  int   flush_total = 0;
  int   flush_at = 0;
  int   drain_at = 0;
  int   close_at [0:1];
  logic close_by_stop [0:1];
  int   advance_drain_delay [0:7];
  int   advance_drain_total = 0;
  int   stop_drain_delay = 0;
  int   advance_out_total = 0;
  logic running_last = 1'b0;
  logic advance_out_last = 1'b0;
  logic [3:0] tag_last = '0;

  always @(posedge clk) begin
    cycle            <= cycle + 1;
    running_last     <= running;
    tag_last         <= pixel_tag;
    advance_out_last <= pixel_adv_out;
    if (running && !running_last)
      pixel_begin[0] <= cycle;
    else if (running && pixel_tag != tag_last)
      pixel_begin[pixel_tag] <= cycle;
    if (!running && running_last)
      stop_at <= cycle - 1;
    if (list_flush) begin
      flush_total <= flush_total + 1;
      flush_at    <= cycle;
    end
    if (dut.close_pixel && (dut.stop_take || !dut.overrun)) begin
      close_at[dut.current_bank]      <= cycle;
      close_by_stop[dut.current_bank] <= dut.stop_take;
    end
    if (drain_start) begin
      drain_at <= cycle;
      if (close_by_stop[drain_bank])
        stop_drain_delay <= cycle - close_at[drain_bank];
      else begin
        advance_drain_delay[advance_drain_total] <= cycle - close_at[drain_bank];
        advance_drain_total                      <= advance_drain_total + 1;
      end
    end
    if (pixel_adv_out && !advance_out_last)
      advance_out_total <= advance_out_total + 1;
  end

  // Collect markers
  logic [63:0] markers [0:63];
  int          marker_total = 0;

  always @(posedge clk)
    if (marker_valid) begin
      markers[marker_total] <= marker_record;
      marker_total          <= marker_total + 1;
    end

  // Register access, one cycle request and answer one cycle later
  logic [31:0] read_data;
  logic [3:0]  read_error;

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    @(posedge clk);
    check($sformatf("register %h answers after one cycle", address), reg_ack);
    read_data  = reg_rdata;
    read_error = reg_error;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Check that the last 16 loads copy each window once, as in expected
  logic [23:0] expected [16];
  logic [15:0] loaded;

  task automatic check_broadcast(input string what);
    int errors = 0;
    loaded = '0;
    for (int k = load_total - 16; k < load_total; k++) begin
      if (k < 0 || loaded[loads[k][27:24]] || loads[k][23:0] != expected[loads[k][27:24]])
        errors++;
      else
        loaded[loads[k][27:24]] = 1'b1;
    end
    check(what, errors == 0 && loaded == 16'hFFFF && loads_outside == 0);
  endtask

  // Write a window and expect the given error
  task automatic window_write(input int window, input logic [31:0] data, input logic [3:0] error,
                              input string what);
    access(1'b1, 8'(8'h20 + window), data);
    check(what, read_error == error);
  endtask

  // Write STOP in the cycle in which the pin rises, so that the pin edge and
  // the write reach the run state in the same cycle. With waiting set, two
  // pin pulses come first instead. The first advance is taken and the second
  // waits for the spacing of 64 cycles.
  task automatic stop_with_advances(input logic waiting);
    if (waiting)
      repeat (2) begin
        pixel_adv_in <= 1'b1;
        wait_cycles(4);
        pixel_adv_in <= 1'b0;
        wait_cycles(4);
      end
    else
      pixel_adv_in <= 1'b1;
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= 8'h00;
    reg_wdata <= 32'h2;
    @(posedge clk);
    reg_req <= 1'b0;
    wait_cycles(4);
    pixel_adv_in <= 1'b0;
  endtask

  int base_records;
  int errors;
  int base_markers;
  int base_advances;
  int clear_cycles;
  int trig_cycles;
  logic [47:0] preset = 48'h0000_FFFF_F800;

  initial begin
    wait_cycles(3);
    rst <= 1'b0;

    $display("run_control: clear after reset");
    clear_cycles = 0;
    @(posedge clk);
    while (mem_clear) begin
      clear_cycles++;
      @(posedge clk);
    end
    check("post-reset clear lasts 4,096 cycles", clear_cycles == 4095 || clear_cycles == 4096);
    check("clearing follows the clear", !clearing);
    wait_cycles(2);
    check("CORE_READY requested", status_valid && status_code == 16'd5);
    status_ready <= 1'b1;
    @(posedge clk);
    status_ready <= 1'b0;
    @(posedge clk);
    check("CORE_READY taken once", !status_valid);

    $display("run_control: registers");
    access(1'b0, 8'h03, 0);
    check("PIX_DWELL resets to 65000", read_data == 32'd65000);
    access(1'b0, 8'h12, 0);
    check("HIST_SHIFT resets to 0x0202", read_data == 32'h0202);
    access(1'b0, 8'h11, 0);
    check("LIST_DROPPED reads the list", read_data == 32'd9);
    access(1'b0, 8'h10, 0);
    check("LIST_STATUS reads all 13 bits of the level", read_data == 32'd4101);
    access(1'b0, 8'h13, 0);
    check("LIST_FLUSH resets to 100, 6,500 cycles", read_data == 32'd100 &&
                                                    list_flush_cycles == 17'd6500);
    access(1'b1, 8'h13, 32'hFFFF_FFFF);
    access(1'b0, 8'h13, 0);
    check("LIST_FLUSH reads back 1,023 as written, nothing latched before START",
          read_data == 32'h3FF && list_flush_cycles == 17'd6500);
    access(1'b1, 8'h08, 0);
    check("TIMESTAMP_LO is read-only", read_error == 4'd6);
    access(1'b0, 8'h1F, 0);
    check("unmapped offset ends with DECODE", read_error == 4'd5);
    adc_lost <= 2'b10;
    @(posedge clk);
    adc_lost <= 2'b00;
    access(1'b1, 8'h01, 32'h0F);
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS holds ADC B loss after clearing other bits", read_data == 32'hF0);
    adc_lost <= 2'b01;
    access(1'b1, 8'h01, 32'h0F);
    adc_lost <= 2'b00;
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS hardware set wins over clear", read_data[3:0] == 4'hF);

    $display("run_control: SCA windows while idle");
    access(1'b0, 8'h02, 0);
    check("PIX_CTRL resets to 0x2", read_data == 32'h2);
    errors = 0;
    for (int w = 0; w < 16; w++) begin
      access(1'b0, 8'(8'h20 + w), 0);
      if (read_data != 32'h0000_0FFF || read_error != 4'd0)
        errors++;
    end
    check("every window resets off, 0x00000FFF", errors == 0);
    errors = 0;
    for (int w = 0; w < 15; w++) begin
      expected[w] = {12'(100 * w + 60), 12'(100 * w)};
      access(1'b1, 8'(8'h20 + w), {4'hA, 12'(100 * w + 60), 4'hB, 12'(100 * w)});
      if (read_error != 4'd0)
        errors++;
    end
    expected[15] = 24'h000_FFF;
    check("window write accepted when idle", errors == 0);
    errors = 0;
    for (int w = 0; w < 16; w++) begin
      access(1'b0, 8'(8'h20 + w), 0);
      if (read_data != {4'd0, expected[w][23:12], 4'd0, expected[w][11:0]})
        errors++;
    end
    check("windows read back bits 27:16 and 11:0 as written", errors == 0);
    check("no window load while idle", load_total == 0);

    $display("run_control: start an SCA run, window writes refused from the START write on");
    access(1'b1, 8'h02, 32'hB);
    access(1'b0, 8'h02, 0);
    check("PIX_CTRL reads back SCA", read_data == 32'hB);
    check("sca_mode waits for START", !sca_mode);
    access(1'b1, 8'h03, 32'd3000);
    access(1'b1, 8'h0C, preset[31:0]);
    access(1'b1, 8'h0D, 32'(preset[47:32]));
    start_clear = 0;

    // Write a window in the cycle after the START write, before run_state moves
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= 8'h00;
    reg_wdata <= 32'h5;
    @(posedge clk);
    reg_addr  <= 8'h23;
    reg_wdata <= 32'h0123_0456;
    @(posedge clk);
    reg_req <= 1'b0;
    @(posedge clk);
    check("window write with START in flight refused with BUSY", reg_ack && reg_error == 4'd4);
    check("run_start pulse", run_start && mem_clear);
    window_write(4, 32'h0777_0111, 4'd4, "window write in the start phase refused with BUSY");
    access(1'b0, 8'h23, 0);
    check("refused writes leave window 3", read_data == {4'd0, expected[3][23:12], 4'd0, expected[3][11:0]});
    access(1'b0, 8'h24, 0);
    check("refused writes leave window 4", read_data == {4'd0, expected[4][23:12], 4'd0, expected[4][11:0]});
    access(1'b0, 8'h00, 0);
    check("RUN_CTRL starting bit set during the refusals", read_data[9:8] == 2'b10);
    while (!running)
      @(posedge clk);
    check("start clear lasts 512 cycles", start_clear == 512);
    check("start broadcast copies the 16 windows as written", load_total == 16);
    check_broadcast("start broadcast gives each window its bounds once, inside the start phase");
    check("sca_mode latched at START", sca_mode);
    check("timestamp starts at TS_PRESET", timestamp == preset);
    check("list enabled", list_enable);
    check("LIST_FLUSH above 1,000 is used as 1,000", list_flush_cycles == 17'd65000);
    access(1'b1, 8'h02, 32'h3);
    window_write(6, 32'h0777_0111, 4'd4, "window write while running refused with BUSY");
    check("sca_mode kept through a PIX_CTRL write in the run", sca_mode);

    $display("run_control: timer advance, then an overrun from the advance input");
    wait_cycles(3000 + 400);
    pixel_adv_in <= 1'b1;
    wait_cycles(10);
    pixel_adv_in <= 1'b0;
    wait_cycles(10);
    check("pixel 2 shares bank 1", pixel_tag == 4'd2 && tag_bank[2:1] == 2'b11);

    adc_lost <= 2'b01;
    @(posedge clk);
    adc_lost <= 2'b00;

    $display("run_control: window loss in bank 1");
    loss_set <= 2'b10;
    @(posedge clk);
    loss_set <= 2'b00;

    $display("run_control: sync during the run");
    wait_cycles(200);
    sync_in <= 1'b1;
    wait_cycles(4);
    check("sync clears the timestamp", timestamp < 48'd3);
    check("sync generation", sync_gen == 2'd1);
    sync_in <= 1'b0;

    $display("run_control: trigger output");
    channel_trigger <= 8'h04;
    @(posedge clk);
    channel_trigger <= 8'h00;
    trig_cycles = 0;
    repeat (8) begin
      @(posedge clk);
      if (trig_out) trig_cycles++;
    end
    check("trig_out lasts 4 cycles", trig_cycles == 4);

    $display("run_control: next timer advance after the drain, then stop");
    wait_cycles(3200);
    check("pixel 3 opened in bank 0", pixel_tag == 4'd3 && tag_bank[3] == 1'b0);
    wait_cycles(500);
    access(1'b1, 8'h00, 32'h2);
    wait_cycles(3);
    check("running ends at STOP", !running);
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS bit 9 clear after a STOP without an advance", read_data[9] == 1'b0);
    access(1'b0, 8'h00, 0);
    check("stopping while records drain", read_data[8] == 1'b1);
    window_write(6, 32'h0777_0111, 4'd4, "window write while stopping refused with BUSY");
    wait_cycles(3000);
    access(1'b0, 8'h00, 0);
    check("run finished after the last drain", read_data[9:8] == 2'b00);
    access(1'b0, 8'h26, 0);
    check("refused writes leave window 6", read_data == {4'd0, expected[6][23:12], 4'd0, expected[6][11:0]});
    expected[6] = 24'h777_111;
    window_write(6, 32'h0777_0111, 4'd0, "window write accepted once the run has ended");
    access(1'b0, 8'h26, 0);
    check("window 6 takes the write after the run", read_data == 32'h0777_0111);

    $display("run_control: records and markers");
    check("four records", record_total == 4);
    check("record pixel numbers", records_pixel[0] == 0 && records_pixel[1] == 1 &&
                                  records_pixel[2] == 2 && records_pixel[3] == 3);
    check("pixel 0 full, started at TS_PRESET, 3,000 cycles",
          records_full[0] && !records_merged[0] && records_start[0] == preset &&
          records_length[0] == 32'd3000);
    check("pixel 1 full and MERGED", records_full[1] && records_merged[1]);
    check("receiver loss flags only pixel 2", records_loss[0] == 8'h00 &&
                                              records_loss[1] == 8'h00 && records_loss[2] == 8'h0F);
    check("pixel 2 short", !records_full[2] && !records_merged[2]);
    check("pixel 3 full", records_full[3] && !records_merged[3]);
    check("window loss only on the full record of its bank",
          !records_window_loss[0] && records_window_loss[1] && !records_window_loss[2] &&
          !records_window_loss[3]);
    check("pixel 1 starts where pixel 0 ends",
          records_start[1] == preset + 48'd3000);
    $display("run_control: pixels begin at %0d, %0d, %0d and %0d, STOP at %0d", pixel_begin[0],
             pixel_begin[1], pixel_begin[2], pixel_begin[3], stop_at);
    check("pixel 0 length from its cycles", records_length[0] == 32'(pixel_begin[1] - pixel_begin[0]));
    check("MERGED pixel 1 length sums pixels 1 and 2",
          records_length[1] == 32'(pixel_begin[3] - pixel_begin[1]));
    check("short pixel 2 keeps its own length",
          records_length[2] == 32'(pixel_begin[3] - pixel_begin[2]));
    check("STOP pixel 3 length runs to the STOP cycle",
          records_length[3] == 32'(stop_at + 1 - pixel_begin[3]));
    check("drains bank 0, 1, 0", drain_total == 3 && drain_seen_bank[0] == 1'b0 &&
                                 drain_seen_bank[1] == 1'b1 && drain_seen_bank[2] == 1'b0);
    check("rollover marker after bit 32 changes",
          markers[0][63:61] == 3'd1 && markers[0][47:32] == 16'd1 && markers[0][31:0] == 32'd0);
    check("pixel marker for pixel 1 at its start",
          markers[1][63:61] == 3'd4 && markers[1][51:48] == 4'd1 && markers[1][47:32] == 16'd1 &&
          markers[1][31:0] == records_start[1][31:0] && markers[1][55] == records_start[1][32]);
    check("pixel marker for pixel 2", markers[2][63:61] == 3'd4 && markers[2][47:32] == 16'd2);
    check("sync marker keeps the old timestamp",
          markers[3][63:61] == 3'd3 && markers[3][60:53] == 8'd1 && markers[3][47:32] == 16'd1);
    check("pixel marker for pixel 3", markers[4][63:61] == 3'd4 && markers[4][47:32] == 16'd3);
    check("five markers", marker_total == 5);

    $display("run_control: list_flush %0d cycles after STOP, last drain %0d cycles after it",
             flush_at - stop_at, drain_at - flush_at);
    $display("run_control: drain_start %0d and %0d cycles after an advance closes the bank, %0d after STOP",
             advance_drain_delay[0], advance_drain_delay[1], stop_drain_delay);
    check("one list_flush pulse, 1,025 cycles after the STOP cycle",
          flush_total == 1 && flush_at == stop_at + 1025);
    check("last full record valid three cycles after list_flush", drain_at == flush_at + 3);
    check("drain_start 1,025 cycles after an advance closes the bank",
          advance_drain_total == 2 && advance_drain_delay[0] == 1025 && advance_drain_delay[1] == 1025);
    check("STOP drain starts three cycles later than an advance's", stop_drain_delay == 1028);

    $display("run_control: second run, advance in the STOP cycle");
    access(1'b1, 8'h13, 32'd0);
    access(1'b1, 8'h00, 32'h1);
    while (!running)
      @(posedge clk);
    check("second run copies the windows of its START", load_total == 32);
    check_broadcast("second run broadcast holds the window written after the first run");
    check("second run without SCA", !sca_mode);
    access(1'b0, 8'h13, 0);
    check("LIST_FLUSH of 0 reads back 0 and is used as 1 us, 65 cycles",
          read_data == 32'd0 && list_flush_cycles == 17'd65);
    wait_cycles(100);
    base_records  = record_total;
    base_markers  = marker_total;
    base_advances = advance_out_total;
    stop_with_advances(1'b0);
    wait_cycles(10);
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS bit 9 set by an advance in the STOP cycle", read_data[9] == 1'b1);
    check("RUN_STATUS bit 8 stays clear", read_data[8] == 1'b0);
    wait_cycles(2000);
    access(1'b0, 8'h00, 0);
    check("second run finished", read_data[9:8] == 2'b00);
    check("the advance in the STOP cycle gives no record, marker or pulse",
          record_total == base_records + 1 && marker_total == base_markers &&
          advance_out_total == base_advances);
    check("second run STOP record length runs to the STOP cycle",
          records_full[base_records] && records_length[base_records] == 32'(stop_at + 1 - pixel_begin[0]));
    check("second run flush 1,025 cycles after STOP", flush_total == 2 && flush_at == stop_at + 1025);
    access(1'b1, 8'h01, 32'h200);
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS bit 9 clears on a write of 1", read_data[9] == 1'b0);

    $display("run_control: third run, an advance waiting at STOP");
    access(1'b1, 8'h13, 32'd37);
    access(1'b1, 8'h00, 32'h1);
    while (!running)
      @(posedge clk);
    check("LIST_FLUSH of 37 is used as 2,405 cycles", list_flush_cycles == 17'd2405);
    wait_cycles(100);
    base_records  = record_total;
    base_advances = advance_out_total;
    stop_with_advances(1'b1);
    wait_cycles(10);
    access(1'b0, 8'h01, 0);
    check("RUN_STATUS bit 9 set by an advance waiting at STOP", read_data[9] == 1'b1);
    wait_cycles(2000);
    access(1'b0, 8'h00, 0);
    check("third run finished", read_data[9:8] == 2'b00);
    check("the waiting advance is discarded", record_total == base_records + 2 &&
                                              advance_out_total == base_advances + 1);

    $display("run_control: core reset after windows were written");
    rst <= 1'b1;
    wait_cycles(3);
    rst <= 1'b0;
    wait_cycles(20);
    window_write(6, 32'h0555_0222, 4'd4, "window write during the clear after reset refused with BUSY");
    while (clearing)
      @(posedge clk);
    errors = 0;
    for (int w = 0; w < 16; w++) begin
      access(1'b0, 8'(8'h20 + w), 0);
      if (read_data != 32'h0000_0FFF)
        errors++;
    end
    check("every window off again after a core reset", errors == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
