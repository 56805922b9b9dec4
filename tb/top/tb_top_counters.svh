// Pixel counters, list blocks and STOP

  localparam int LIST_FLUSH    = 16'h1013;
  localparam int BLOCK_RECORDS = 256;

  // Packets at the upstream FIFO write port
  //
  // Each 64-bit word carries two bus words, low half first, each with its
  // first-word mark. A marked word inside an open packet means that another
  // packet began before this one ended.
  bit          packet_watch = 1'b0;
  longint      core_cycle = 0;
  int          packet_open_type = 0;
  int          packet_open_length = 0;
  int          packet_open_count = 0;
  longint      packet_open_start = 0;
  int          interleaves = 0;
  int          stray_words = 0;
  string       interleave_detail = "";
  int          upstream_type [$];
  longint      upstream_start [$];
  longint      upstream_end [$];
  bit          shorten_first_pixel = 1'b0;

  function automatic void packet_word(input logic [31:0] word, input bit mark);
    if (packet_open_count < packet_open_length) begin
      if (mark) begin
        interleaves++;
        if (interleaves <= 3)
          interleave_detail = {interleave_detail, $sformatf(" type %0d packet of %0d words cut after %0d by header %h;",
                                                            packet_open_type, packet_open_length, packet_open_count,
                                                            word)};
        packet_open_length = 0;
      end else begin
        packet_open_count++;
        if (packet_open_count == packet_open_length) begin
          upstream_type.push_back(packet_open_type);
          upstream_start.push_back(packet_open_start);
          upstream_end.push_back(core_cycle);
        end
        return;
      end
    end
    if (word == FILL)
      return;
    if (!mark) begin
      stray_words++;
      return;
    end
    packet_open_type   = int'(word[31:28]);
    packet_open_length = int'(word[23:0]);
    packet_open_count  = 1;
    packet_open_start  = core_cycle;
    if (shorten_first_pixel && packet_open_type == 2) begin
      packet_open_length -= 2;
      shorten_first_pixel = 1'b0;
    end
  endfunction

  always @(posedge dut.clk_core) begin
    core_cycle++;
    if (packet_watch && dut.up_valid && dut.up_ready) begin
      packet_word(dut.up_data[31:0], dut.up_first[0]);
      packet_word(dut.up_data[63:32], dut.up_first[1]);
    end
  end

  function automatic void watch_packets(input bit enable);
    packet_watch       = enable;
    packet_open_length = 0;
    packet_open_count  = 0;
    if (enable) begin
      interleaves       = 0;
      stray_words       = 0;
      interleave_detail = "";
      upstream_type.delete();
      upstream_start.delete();
      upstream_end.delete();
    end
  endfunction

  // List FIFO writes, reads and block starts
  //
  // A record counts in the FIFO level from the cycle after the arbiter
  // accepts it, so the accept cycle is taken as its write. Records leave in
  // write order, so the wait of each is the cycle of its read less the
  // cycle of its write. The flush timer is rebuilt from the rule of the
  // functional specification, to find the reason for each block start.
  bit     block_watch = 1'b0;
  longint write_cycles [$];
  int     write_flush [$];
  longint wait_write [$];
  longint wait_read [$];
  int     wait_flush [$];
  int     flush_cycles = 6500;
  bit     timer_running = 1'b0;
  longint timer_start = 0;
  longint block_start_cycle [$];
  int     block_start_level [$];
  int     block_start_reason [$];

  localparam int REASON_FULL     = 0;
  localparam int REASON_TIMER    = 1;
  localparam int REASON_PRIORITY = 2;
  localparam int REASON_NONE     = 3;

  always @(posedge dut.clk_core) begin
    bit written;
    int level;
    written = dut.list.accept;
    if (block_watch) begin
      level = int'(dut.packets.list_level);

      // Block start, with the level and the due reason of that cycle
      if (dut.packets.list_block_start) begin
        block_start_cycle.push_back(core_cycle);
        block_start_level.push_back(level);
        block_start_reason.push_back(dut.packets.list_priority ? REASON_PRIORITY
                                     : level >= BLOCK_RECORDS ? REASON_FULL
                                     : timer_running && core_cycle - timer_start >= flush_cycles - 4 ? REASON_TIMER
                                     : REASON_NONE);
      end

      // Flush timer of the specification
      if (dut.packets.list_block_start && level <= BLOCK_RECORDS) begin
        timer_running = written;
        timer_start   = core_cycle;
      end else if (written && !timer_running) begin
        timer_running = 1'b1;
        timer_start   = core_cycle;
      end

      if (written) begin
        write_cycles.push_back(core_cycle);
        write_flush.push_back(flush_cycles);
      end
      if (dut.list_valid && dut.list_ready && write_cycles.size() > 0) begin
        wait_write.push_back(write_cycles.pop_front());
        wait_flush.push_back(write_flush.pop_front());
        wait_read.push_back(core_cycle);
      end
    end
  end

  // Highest list FIFO level while level_watch is set
  bit level_watch = 1'b0;
  int level_peak = 0;

  always @(posedge dut.clk_core)
    if (level_watch && int'(dut.packets.list_level) > level_peak)
      level_peak = int'(dut.packets.list_level);

  function automatic void watch_blocks(input bit enable);
    block_watch = enable;
    if (enable) begin
      timer_running = 1'b0;
      write_cycles.delete();
      write_flush.delete();
      wait_write.delete();
      wait_read.delete();
      wait_flush.delete();
      block_start_cycle.delete();
      block_start_level.delete();
      block_start_reason.delete();
    end
  endfunction

  // Every block takes min(level, 256) records at its start, and begins only
  // when due: 256 records, the flush timer run out, or the STOP flush
  task automatic check_block_rule(input string label, input int skew = 0);
    string detail;
    int    wrong_size;
    int    not_due;
    int    count;
    int    size;
    detail     = "";
    wrong_size = 0;
    not_due    = 0;
    count      = block_start_level.size() < list_block_size.size() ? block_start_level.size()
                                                                   : list_block_size.size();
    for (int block = 0; block < count; block++) begin
      size = block_start_level[block] < BLOCK_RECORDS ? block_start_level[block] : BLOCK_RECORDS;
      if (list_block_size[block] != size + (block == 0 ? skew : 0)) begin
        wrong_size++;
        if (wrong_size <= 3)
          detail = {detail, $sformatf(" block %0d carries %0d records, level %0d at its start;", block,
                                      list_block_size[block], block_start_level[block])};
      end
      if (block_start_reason[block] == REASON_NONE) begin
        not_due++;
        if (not_due <= 3)
          detail = {detail, $sformatf(" block %0d began in core cycle %0d at level %0d, not due;", block,
                                      block_start_cycle[block], block_start_level[block])};
      end
    end
    if (block_start_level.size() != list_block_size.size())
      detail = {detail, $sformatf(" %0d block starts, %0d blocks received;", block_start_level.size(),
                                  list_block_size.size())};
    if (count == 0)
      detail = {detail, " no list block;"};
    check(detail == "", $sformatf("%s: every list block is due when it begins and takes min(level, 256) records",
                                  label), detail);
  endtask

  // Wait of each record from its FIFO write to its read, against the flush
  // time of its run plus the longest other packet at the upstream port in
  // between and a margin for its own block (258 words) and the arbiter
  localparam int WAIT_MARGIN = 300;

  task automatic check_record_waits(input string label, input longint extra = 0);
    longint longest;
    longint allowed;
    longint worst;
    int     over;
    string  detail;
    over   = 0;
    worst  = 0;
    detail = "";
    if (wait_write.size() == 0)
      detail = " no record read;";
    foreach (wait_write[index]) begin
      longint waited;
      waited = wait_read[index] - wait_write[index] + (index == 0 ? extra : 0);
      longest = 0;
      foreach (upstream_type[packet])
        if (upstream_type[packet] != 3 && upstream_end[packet] >= wait_write[index]
            && upstream_start[packet] <= wait_read[index]
            && upstream_end[packet] - upstream_start[packet] + 1 > longest)
          longest = upstream_end[packet] - upstream_start[packet] + 1;
      allowed = longint'(wait_flush[index]) + longest + WAIT_MARGIN;
      if (waited > worst)
        worst = waited;
      if (waited > allowed) begin
        over++;
        if (over <= 3)
          detail = {detail, $sformatf(" record written in cycle %0d waited %0d cycles, allowed %0d;",
                                      wait_write[index], waited, allowed)};
      end
    end
    $display("%s: %0d records, longest wait in the list FIFO %0d cycles", label, wait_write.size(), worst);
    check(detail == "",
          $sformatf("%s: no record waits longer than the flush time plus the longest packet ahead", label), detail);
  endtask

  // Scenario r: gate, inhibit pulses with their hold and the first pixel
  task automatic scenario_gate_inhibit();
    logic [31:0] status;
    int          short_live;
    string       detail;
    $display("scenario r: gate and inhibit pulses against the pixel counters");
    scenario_tag = "r";
    void'(load_planted("counters_bad.txt"));
    register_write(RUN_STATUS, 32'h300);
    start_case("gate");
    stop_case();
    drain_case();

    // The case must move live time away from real time in every pixel
    detail = "";
    foreach (expect_pixel_first[record]) begin
      short_live = 0;
      for (int channel = 0; channel < 8; channel++)
        if (expect_pixel_words[expect_pixel_first[record] + 6 + 8 * 1024 + 3 * channel]
            + (planted("model_sanity") ? 32'd20000 : 32'd500) <= expect_pixel_words[expect_pixel_first[record] + 3])
          short_live++;
      if (short_live != 8)
        detail = {detail, $sformatf(" pixel %0d: %0d channels lose 500 cycles;", expect_pixel_number[record],
                                    short_live)};
    end
    check(detail == "" && expect_pixel_first.size() == 3,
          "r gate: the model's live time of every channel and pixel is at least 500 cycles short of word 3", detail);

    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    if (planted("record_counters")) begin
      pixel_words[pixel_first[1] + 6 + 8 * 1024 + 1] += 32'd1;
      $display("selfcheck: input count of channel 0 in the second record raised by one");
    end
    check_record_counters("L4 r gate");
    register_read(RUN_STATUS, status);
    if (planted("status_bit9"))
      status[9] = 1'b1;
    check(!status[9], "r gate: RUN_STATUS bit 9 clear after a STOP with no advance waiting", $sformatf("%h", status));
    check_protocol();
  endtask

  // Scenario s: advances 64 cycles apart and sooner, a sync in mid-pixel,
  // an advance during the run start, and advances waiting at STOP
  task automatic scenario_advances();
    logic [31:0] status;
    int          merged;
    $display("scenario s: close advances, a sync and advances waiting at STOP");
    scenario_tag = "s";
    void'(load_planted("counters_bad.txt"));
    register_write(RUN_STATUS, 32'h300);
    run_case("advances");
    merged = -1;
    foreach (expect_pixel_first[record])
      if (expect_pixel_words[expect_pixel_first[record]][24])
        merged = record;
    check(merged >= 0 && expect_pixel_number.size() == 7
          && expect_pixel_words[expect_pixel_first[merged] + 3] == (planted("model_sanity") ? 32'd11064 : 32'd11000),
          "s advances: the model merges the two advances 64 cycles apart and the waiting one into a record of 11,000 cycles",
          $sformatf("%0d records, merged record %0d", expect_pixel_number.size(), merged));

    // RUN_STATUS bit 9 and its clear
    register_read(RUN_STATUS, status);
    if (planted("status_bit9"))
      status[9] = 1'b0;
    check(status[9] && !status[8], "s advances: RUN_STATUS bit 9 set by the advances waiting at STOP, bit 8 clear",
          $sformatf("%h", status));
    register_write(RUN_STATUS, 32'h200);
    register_read(RUN_STATUS, status);
    if (planted("status_bit9"))
      status[9] = 1'b1;
    check(!status[9], "s advances: RUN_STATUS bit 9 cleared by writing 1", $sformatf("%h", status));
  endtask

  // Scenario t: advances at the 2,048-cycle minimum dwell while a host stall
  // holds the drain of pixel 0
  task automatic scenario_stall_overrun();
    int merged;
    int overrun;
    $display("scenario t: overruns at the minimum dwell during a host stall");
    scenario_tag = "t";
    void'(load_planted("counters_bad.txt"));
    if (!load_host_file("stall_overrun"))
      return;
    start_case("stall_overrun");
    stall_schedule = 1'b1;
    stop_case();
    stall_schedule = 1'b0;
    stall_hold     = 1'b0;
    drain_case();
    merged  = 0;
    overrun = 0;
    foreach (expect_pixel_first[record]) begin
      merged  += int'(expect_pixel_words[expect_pixel_first[record]][24]);
      overrun += int'(expect_pixel_words[expect_pixel_first[record]][25]);
    end
    if (planted("model_sanity"))
      overrun = 0;
    check(merged == 1 && overrun >= 8, "t stall overrun: the model merges at least eight pixels into one record",
          $sformatf("%0d merged, %0d overrun records", merged, overrun));
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    if (planted("live_bound")) begin
      int record;
      record = find_pixel(1);
      if (record >= 0)
        pixel_words[pixel_first[record] + 6 + 8 * 1024 + 3 * 2] = pixel_words[pixel_first[record] + 3] + 32'd1;
      $display("selfcheck: live time of channel 2 in the merged record set above its word 3");
    end
    check_record_counters("L5 t stall overrun");
    check_protocol();
  endtask

  // Scenario u: STOP with events in the decision queue at three flush
  // times, each run followed by a START as soon as RUN_CTRL shows the end
  task automatic immediate_start(input string label);
    longint deadline;
    deadline = ref_edges + 200000;
    do
      register_command(1'b0, RUN_CTRL, 1);
    while (command_answered && read_data[0][8] && ref_edges < deadline);
    check(command_answered && !read_data[0][8], {label, ": run ends after STOP"});
    run_seen  = 1'b0;
    stop_seen = 1'b0;
    command_data[0] = run_ctrl_value | 32'h1;
    register_command(1'b1, RUN_CTRL, 1);
    check(command_answered && command_error == ERROR_OK, {label, ": START written as soon as the run ended"},
          error_text());
    deadline = ref_edges + 5000;
    while (!run_seen && ref_edges < deadline)
      @(posedge ref_clk);
    if (!run_seen) begin
      check(1'b0, {label, ": run pin rises after the immediate START"});
      finish();
    end
  endtask

  task automatic scenario_stop_flush();
    int    flush_us [4] = '{1, 100, 1000, 100};
    int    runs;
    int    pixels;
    int    last_record;
    int    list_before;
    int    late;
    int    skew;
    string label;
    logic [31:0] value;
    $display("scenario u: STOP flush at LIST_FLUSH of 1, 100 and 1,000 us, each run followed at once by the next");
    scenario_tag = "u";
    void'(load_planted("counters_bad.txt"));
    skew = planted("boundary") ? 1 : 0;

    // LIST_FLUSH reads back as written
    register_write(LIST_FLUSH, 32'hFFFF_FFFF);
    register_read(LIST_FLUSH, value);
    if (planted("flush_readback"))
      value = value ^ 32'h1;
    check(value == 32'h3FF, "u: LIST_FLUSH keeps bits 9:0 of a write and reads them back", $sformatf("%h", value));
    register_write(LIST_FLUSH, 32'(flush_us[0]));

    wait_list_empty();
    runs = 4;
    shorten_first_pixel = planted("interleave");
    flush_cycles = 65 * flush_us[0];
    watch_packets(1'b1);
    watch_blocks(1'b1);
    start_case("stop_flush");

    // Events must be in the decision queues at STOP
    late = 0;
    foreach (expect_list_cycle[index])
      if (expect_list_cycle[index] >= stim_stop)
        late++;
    if (planted("model_sanity"))
      late = 0;
    check(late >= 8, "u: the model decides list events after STOP", $sformatf("%0d records", late));
    pixels = expect_pixel_first.size();
    list_before = 0;

    for (int run = 0; run < runs; run++) begin
      label = $sformatf("u LIST_FLUSH %0d us, run %0d", flush_us[run], run + 1);
      if (run + 1 < runs)
        register_write(LIST_FLUSH, 32'(flush_us[run + 1]));
      stop_case();
      if (run + 1 < runs) begin
        immediate_start(label);
        flush_cycles = 65 * flush_us[run + 1];
      end

      // Every record of the run before its last pixel record
      last_record = (run + 1) * pixels - 1;
      while (pixel_first.size() <= last_record && ref_edges < run_seen_edge + 400000)
        @(posedge ref_clk);
      if (pixel_first.size() <= last_record) begin
        check(1'b0, {label, ": pixel records arrive"});
        break;
      end
      list_window_first  = list_before;
      list_window_last   = pixel_list_before[last_record] - (run == 0 ? skew : 0);
      pixel_window_first = run * pixels;
      check(list_window_last - list_window_first == expect_list_record.size() + expect_markers.size(),
            {"L2 ", label, ": exactly the list records of the run arrive after the last pixel record before it and ahead of its own"},
            $sformatf("%0d list records, %0d expected", list_window_last - list_window_first,
                      expect_list_record.size() + expect_markers.size()));
      compare_list('hFF);
      compare_pixels('hFF);
      list_before = list_window_last;
    end

    // The last run's list comes whole before its last pixel record too
    drain_case(-(runs - 1) * pixels, -(runs - 1) * (expect_list_record.size() + expect_markers.size()));
    list_window_last = list_records.size() + (planted("boundary") ? 1 : 0);
    check(list_window_last == list_before,
          "L2 u: no list record after the last pixel record of the last run",
          $sformatf("%0d after it", list_window_last - list_before));
    compare_counters('hFF);
    check_record_counters("u last run");
    list_window_first  = 0;
    list_window_last   = -1;
    pixel_window_first = 0;

    watch_blocks(1'b0);
    watch_packets(1'b0);
    check(interleaves == 0 && stray_words == 0, "L3 u: no packet interleaves another at the upstream FIFO",
          $sformatf("%0d cut packets, %0d unmarked words outside a packet;%s", interleaves, stray_words,
                    interleave_detail));
    check_block_rule("u", planted("block_size") ? 1 : 0);
    check_record_waits("u", planted("wait_bound") ? 66000 : 0);
    register_write(LIST_FLUSH, 32'd100);
    check_protocol();
  endtask

  // Scenario v: ADC B loses its DCO in mid-pixel and realigns
  task automatic scenario_receiver_loss();
    logic [31:0] value;
    longint      started;
    int          record;
    $display("scenario v: DCO of ADC B stopped in mid-pixel, pixel counters of the lost channels");
    scenario_tag = "v";
    void'(load_planted("counters_bad.txt"));
    start_case("gate");
    wait_run_cycle(16000);
    dco_stop_b = 1'b1;
    started = ref_edges;
    while (ref_edges < started + 1500)
      @(posedge ref_clk);
    dco_stop_b = 1'b0;
    stop_case();
    drain_case(0, 1 << 30);
    compare_list('h0F);
    compare_pixels('h0F, 'hF0);
    compare_counters('h0F);
    check_record_counters("L4 v rx_b loss");
    if (planted("lost_live")) begin
      record = find_pixel(1);
      if (record >= 0)
        pixel_words[pixel_first[record] + 6 + 8 * 1024 + 3 * 5] =
            expect_pixel_words[expect_pixel_first[1] + 6 + 8 * 1024 + 3 * 5];
      $display("selfcheck: live time of channel 5 in pixel 1 set to the model's");
    end
    check_lost_live('hF0, 1000);
    register_read(RUN_STATUS, value);
    if (planted("status_bit9"))
      value[7] = 1'b0;
    check(value[7:0] == 8'hF0, "v rx_b loss: RUN_STATUS flags channels 4 to 7", $sformatf("%h", value));
    check_protocol();
    wait_aligned("v rx_b loss: ADC B realigned");
    clear_lost_flags("v rx_b loss");
    run_case("cal");
  endtask
