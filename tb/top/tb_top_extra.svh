// Stalls, overruns, trace capture and resets in commands

  localparam int SCRATCH      = 16'h0002;
  localparam int BUS_TIMEOUT  = 16'h0012;
  localparam int LIST_STATUS  = 16'h1010;
  localparam int TS_PRESET_HI = 16'h100D;

  localparam logic [31:0] STRAY_WRITE = 32'h2000_0012;
  localparam logic [31:0] STRAY_DATA  = 32'h0000_0777;
  localparam logic [31:0] STRAY_READ  = 32'h1000_0012;

  localparam int TRACE_CHANNEL = 2;
  localparam int TRACE_PRE     = 500;
  localparam int TRACE_ARM_AT  = 700;

  // Host stalls by run cycle, from the host file of a case

  int host_stall_first [$];
  int host_stall_last [$];
  bit stall_schedule = 1'b0;

  always @(posedge ref_clk)
    if (stall_schedule) begin
      bit stalled;
      stalled = 1'b0;
      foreach (host_stall_first[index])
        if (run_cycle >= host_stall_first[index] && run_cycle <= host_stall_last[index])
          stalled = 1'b1;
      stall_hold = run_seen && stalled;
    end

  function automatic bit load_host_file(input string name, input string file_name = "host.txt");
    int    file;
    string line;
    string word;
    int    first;
    int    last;
    host_stall_first.delete();
    host_stall_last.delete();
    file = open_expected({case_root, "/", name, "/", file_name});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%s %d %d", word, first, last) == 3 && word == "stall") begin
        host_stall_first.push_back(first);
        host_stall_last.push_back(last);
      end
    end
    $fclose(file);
    if (host_stall_first.size() == 0)
      check(1'b0, $sformatf("stall lines in %s of %s", file_name, name));
    return host_stall_first.size() > 0;
  endfunction

  // List FIFO reads by run cycle
  //
  // A pixel record holds the readout for its whole drain, so the design can
  // leave the list unread well past the end of a host stall. The windows
  // without a read are kept to compare with the model's list schedule. At
  // the full list rate a block of 256 records leaves about every 2,100
  // cycles, so only longer windows are kept.
  localparam int LIST_UNREAD_MIN   = 3000;
  localparam int LIST_UNREAD_SLACK = 16;

  bit     list_watch = 1'b0;
  longint list_read_last = -1;
  longint list_unread_first [$];
  longint list_unread_last [$];
  int     model_unread_first [$];
  int     model_unread_last [$];

  always @(posedge dut.clk_core)
    if (list_watch && run_seen && dut.list_valid && dut.list_ready) begin
      if (list_read_last >= 0 && run_cycle - list_read_last > LIST_UNREAD_MIN) begin
        list_unread_first.push_back(list_read_last + 1);
        list_unread_last.push_back(run_cycle - 1);
      end
      list_read_last = run_cycle;
    end

  function automatic void watch_list_reads(input bit enable);
    list_watch     = enable;
    list_read_last = -1;
    if (enable) begin
      list_unread_first.delete();
      list_unread_last.delete();
    end
  endfunction

  // List reads by model cycle
  //
  // Cycle 0 is the first core cycle of the run, as in the model, so that the
  // model can be run again with the list read in exactly the cycles in which
  // the design read it.
  bit     read_record = 1'b0;
  longint read_cycle = -1;
  longint read_cycles [$];

  always @(posedge dut.clk_core)
    if (read_record) begin
      if (read_cycle >= 0)
        read_cycle++;
      else if (dut.running)
        read_cycle = 0;
      if (read_cycle >= 0 && dut.list_valid && dut.list_ready)
        read_cycles.push_back(read_cycle);
    end

  function automatic void record_list_reads(input bit enable);
    read_record = enable;
    if (enable) begin
      read_cycle = -1;
      read_cycles.delete();
    end
  endfunction

  // Write the recorded reads as a host file and run the model with it. With
  // +selfcheck the expected drop counts are raised by one in the copy that is
  // compared, which the comparison must catch.
  function automatic bit model_with_design_reads(input string name);
    string  directory;
    string  host_path;
    string  tool;
    int     file;
    int     status;
    longint first;

    directory = {case_root, "/", name};
    host_path = {directory, "/design_reads.host"};
    if (!$value$plusargs("model=%s", tool))
      tool = {case_root, "/../../model/ballast-model"};
    file = $fopen(host_path, "w");
    if (file == 0) begin
      check(1'b0, $sformatf("open %s", host_path));
      return 1'b0;
    end
    $fdisplay(file, "# List reads of the design in the last run of %s, by model cycle, from the top-level testbench",
              name);
    first = 0;
    foreach (read_cycles[index]) begin
      if (index == 0 || read_cycles[index] != read_cycles[index - 1] + 1)
        first = read_cycles[index];
      if (index == read_cycles.size() - 1 || read_cycles[index + 1] != read_cycles[index] + 1)
        $fdisplay(file, "read %0d %0d", first, read_cycles[index]);
    end
    $fclose(file);

    status = $system({$sformatf("%s run --stim %s/stimulus.stim --regs %s/stimulus.regs", tool, directory, directory),
                      $sformatf(" --host %s --out %s/design_reads > %s/design_reads.log 2>&1", host_path, directory,
                                directory)});
    check(status == 0 && read_cycles.size() > 0,
          $sformatf("%s: model run with the %0d list reads of the design", case_label, read_cycles.size()),
          $sformatf("exit status %0d, see %s/design_reads.log", status, directory));
    if (status != 0 || read_cycles.size() == 0 || !load_list_stream({directory, "/design_reads"}))
      return 1'b0;

    if ($test$plusargs("selfcheck")) begin
      expect_stream_dropped++;
      foreach (expect_stream[index])
        if (expect_stream[index][63:61] == 3'd2) begin
          expect_stream[index][31:0] = expect_stream[index][31:0] + 32'd1;
          break;
        end
      $display("run %s: expected drop counts raised by one for the self-check", case_label);
    end
    return 1'b1;
  endfunction

  task automatic check_list_stream(input string name, input string what);
    logic [31:0] dropped;
    register_read(LIST_DROPPED, dropped);
    if (!model_with_design_reads(name))
      check(1'b0, what, "no model run to compare with");
    else
      compare_list_stream(what, dropped);
  endtask

  // Match every window of the model's schedule to the design window that
  // overlaps it most, and require both ends within LIST_UNREAD_SLACK cycles
  task automatic check_unread_windows(input string what);
    string  detail;
    int     best;
    longint overlap;
    longint best_overlap;
    detail = "";
    foreach (list_unread_first[window])
      $display("run %s: list unread at cycles %0d-%0d (%0d cycles)", case_label, list_unread_first[window],
               list_unread_last[window], list_unread_last[window] - list_unread_first[window] + 1);
    if (model_unread_first.size() == 0)
      detail = " no window in the model schedule;";
    foreach (model_unread_first[index]) begin
      best         = -1;
      best_overlap = 0;
      foreach (list_unread_first[window]) begin
        overlap = (list_unread_last[window] < model_unread_last[index] ? list_unread_last[window]
                                                                      : model_unread_last[index])
                - (list_unread_first[window] > model_unread_first[index] ? list_unread_first[window]
                                                                        : model_unread_first[index]) + 1;
        if (overlap > best_overlap) begin
          best         = window;
          best_overlap = overlap;
        end
      end
      if (best < 0) begin
        detail = {detail, $sformatf(" model %0d-%0d: the design reads the list throughout;",
                                    model_unread_first[index], model_unread_last[index])};
      end else if (list_unread_first[best] - model_unread_first[index] > LIST_UNREAD_SLACK
                   || model_unread_first[index] - list_unread_first[best] > LIST_UNREAD_SLACK
                   || list_unread_last[best] - model_unread_last[index] > LIST_UNREAD_SLACK
                   || model_unread_last[index] - list_unread_last[best] > LIST_UNREAD_SLACK) begin
        detail = {detail, $sformatf(" model %0d-%0d, design %0d-%0d;", model_unread_first[index],
                                    model_unread_last[index], list_unread_first[best], list_unread_last[best])};
      end
    end
    check(detail == "", what, detail);
  endtask

  task automatic wait_run_cycle(input longint cycle);
    while (run_cycle < cycle && !stop_seen)
      @(posedge ref_clk);
  endtask

  // Wait until the list FIFO is empty and its last block has arrived
  task automatic wait_list_empty();
    logic [31:0] level;
    longint      deadline;
    deadline = ref_edges + 40000;
    do begin
      wait_cycles(500);
      register_read(LIST_STATUS, level);
    end while (command_answered && level[12:0] != 0 && ref_edges < deadline);
    wait_cycles(500);
  endtask

  // Model outputs beyond the common expected files

  longint      model_event_time [8][$];
  logic [15:0] probe_sample [$];

  function automatic bit load_event_times(input string name);
    int          file;
    string       line;
    int          channel, trigger, cf, decision, accepted, filter, energy, reject, flags, pixel, sync;
    logic [47:0] timestamp;
    for (int c = 0; c < 8; c++)
      model_event_time[c].delete();
    file = open_expected({case_root, "/", name, "/expected/events.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %h", channel, trigger, cf, decision, accepted,
                  filter, energy, reject, flags, pixel, sync, timestamp) != 12 || channel < 0 || channel > 7) begin
        check(1'b0, "parse events.txt", line);
        $fclose(file);
        return 1'b0;
      end
      if (accepted == 1)
        model_event_time[channel].push_back(longint'(timestamp));
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Probe of one channel: bits 13:0 the sample, 14 the aligned inhibit,
  // 15 the trigger, as in a trace sample
  function automatic bit load_probe(input string name);
    int    file;
    string line;
    int    cycle, sample, inhibited, fast, armed, trigger;
    probe_sample.delete();
    file = open_expected({case_root, "/", name, "/expected/probe.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d", cycle, sample, inhibited, fast, armed, trigger) != 6
          || cycle != probe_sample.size()) begin
        check(1'b0, "parse probe.txt", line);
        $fclose(file);
        return 1'b0;
      end
      probe_sample.push_back({trigger[0], inhibited[0], 14'(sample)});
    end
    $fclose(file);
    return probe_sample.size() > 0;
  endfunction

  function automatic logic [31:0] register_file_value(input int address);
    foreach (regs_address[index])
      if (regs_address[index] == address)
        return regs_value[index];
    return 32'h0;
  endfunction

  // Received list against a model run without loss
  //
  // Every received event must appear in its channel's model records in
  // order, and every other marker in the model markers, so a dropped record
  // only leaves a gap. The host rebuilds each event's 48-bit timestamp from
  // the rollover, gap and sync markers before it.
  int          received_events;
  int          received_markers;
  int          received_gaps;
  longint      received_gap_sum;
  int          received_unmatched;
  int          rebuilt_wrong;
  int          rebuilt_before_rollover;
  int          rebuilt_after_rollover;
  int          rollover_markers_received;
  logic [63:0] received_gap_records [$];
  string       received_detail;

  task automatic analyze_lossy_list(input logic [15:0] upper_start);
    logic [63:0] expected [8][$];
    int          next_record [8];
    int          next_marker;
    int          channel;
    int          found;
    logic [15:0] upper;
    logic [15:0] event_upper;
    logic [63:0] record;
    longint      rebuilt;

    dump_received();
    for (int c = 0; c < 8; c++) begin
      expected[c].delete();
      next_record[c] = 0;
    end
    foreach (expect_list_record[index])
      expected[expect_list_channel[index]].push_back(expect_list_record[index]);
    next_marker               = 0;
    upper                     = upper_start;
    received_events           = 0;
    received_markers          = 0;
    received_gaps             = 0;
    received_gap_sum          = 0;
    received_unmatched        = 0;
    rebuilt_wrong             = 0;
    rebuilt_before_rollover   = 0;
    rebuilt_after_rollover    = 0;
    rollover_markers_received = 0;
    received_detail           = "";
    received_gap_records.delete();

    foreach (list_records[index]) begin
      record = list_records[index];
      case (record[63:61])
        3'd0: begin
          channel = int'(record[60:58]);
          found   = -1;
          for (int j = next_record[channel]; j < expected[channel].size() && found < 0; j++)
            if (expected[channel][j] == record)
              found = j;
          if (found < 0) begin
            received_unmatched++;
            if (received_unmatched <= 3)
              received_detail = {received_detail, $sformatf(" record %h of channel %0d not in the model;", record,
                                                            channel)};
            continue;
          end
          next_record[channel] = found + 1;
          received_events++;

          // Rebuild the upper timestamp bits as the host does
          event_upper = record[55] == upper[0] ? upper : upper - 16'd1;
          rebuilt = longint'({event_upper, record[31:0]});
          if (found < model_event_time[channel].size()) begin
            if (rebuilt != model_event_time[channel][found]) begin
              rebuilt_wrong++;
              if (rebuilt_wrong <= 3)
                received_detail = {received_detail, $sformatf(" channel %0d event %0d rebuilt %h, model %h;",
                                                              channel, found, rebuilt,
                                                              model_event_time[channel][found])};
            end else if (event_upper == upper_start) begin
              rebuilt_before_rollover++;
            end else begin
              rebuilt_after_rollover++;
            end
          end else begin
            rebuilt_wrong++;
          end
        end
        3'd2: begin
          received_gaps++;
          received_gap_sum += longint'(record[31:0]);
          received_gap_records.push_back(record);
          upper = record[47:32];
        end
        default: begin
          found = -1;
          for (int j = next_marker; j < expect_markers.size() && found < 0; j++)
            if (expect_markers[j] == record)
              found = j;
          if (found < 0) begin
            received_unmatched++;
            if (received_unmatched <= 3)
              received_detail = {received_detail, $sformatf(" marker %h not in the model;", record)};
            continue;
          end
          next_marker = found + 1;
          received_markers++;
          if (record[63:61] == 3'd1) begin
            rollover_markers_received++;
            upper = record[47:32];
          end else if (record[63:61] == 3'd3) begin
            upper = 16'd0;
          end
        end
      endcase
    end
    $display("run %s: received %0d events and %0d markers of %0d and %0d, %0d gap markers counting %0d drops",
             case_label, received_events, received_markers, expect_list_record.size(), expect_markers.size(),
             received_gaps, received_gap_sum);
  endtask

  // Every model record is either received or counted in a gap marker
  task automatic check_loss_counted(input string what);
    longint expected_total;
    longint accounted;
    expected_total = longint'(expect_list_record.size() + expect_markers.size());
    accounted      = longint'(received_events + received_markers) + received_gap_sum;
    check(received_unmatched == 0 && accounted == expected_total, what,
          $sformatf("%0d received and %0d counted in gap markers, model %0d;%s", received_events + received_markers,
                    received_gap_sum, expected_total, received_detail));
  endtask

  task automatic check_list_dropped(input string what);
    logic [31:0] value;
    register_read(LIST_DROPPED, value);
    check(command_answered && longint'(value) == received_gap_sum, what,
          $sformatf("LIST_DROPPED %0d, gap markers count %0d", value, received_gap_sum));
  endtask

  // Scenario f: host stalls at the full list rate
  //
  // The first 120 us stall meets no pixel drain. The second starts just
  // after a drain begins, which is the case the 128 us budget is set by.
  // The 150 us stall also starts after a drain begins. It takes the level
  // past 2,048 records, so it loses nothing only in the 4,096-record FIFO.
  // The case's model run leaves the list unread over the windows that the
  // design leaves it unread, because the model does not hold the list during
  // a drain. The list itself is compared with a second model run that reads
  // it in exactly the cycles in which the design read it.
  task automatic scenario_list_stalls();
    logic [31:0] dropped_first;
    logic [31:0] dropped_second;
    logic [31:0] dropped_last;
    logic [31:0] level;
    $display("scenario f: host stalls of 120 us and 150 us at the full list rate");
    scenario_tag = "f";
    void'(load_planted("list_blocks_bad.txt"));
    shorten_first_pixel = planted("interleave");
    if (!load_host_file("list_stall", "model_host.txt"))
      return;
    model_unread_first = host_stall_first;
    model_unread_last  = host_stall_last;
    if (!load_host_file("list_stall") || !load_event_times("list_stall"))
      return;
    if (host_stall_first.size() != 3) begin
      check(1'b0, "f: three stalls in the host file");
      return;
    end
    wait_list_empty();
    record_list_reads(1'b1);
    flush_cycles = 6500;
    watch_packets(1'b1);
    watch_blocks(1'b1);
    start_case("list_stall");
    watch_list_reads(1'b1);
    stall_schedule = 1'b1;

    wait_run_cycle(host_stall_last[0] + 5000);
    register_read(LIST_DROPPED, dropped_first);
    $display("run %s: LIST_DROPPED %0d after the stall at cycles %0d-%0d", case_label, dropped_first,
             host_stall_first[0], host_stall_last[0]);
    check(command_answered && dropped_first == 0, "R9 120 us stall without a pixel drain: no list record lost",
          $sformatf("%0d dropped", dropped_first));

    wait_run_cycle(host_stall_first[2] - 1600);
    register_read(LIST_STATUS, level);
    register_read(LIST_DROPPED, dropped_second);
    $display("run %s: LIST_DROPPED %0d and %0d records waiting after the stall at cycles %0d-%0d", case_label,
             dropped_second, level[12:0], host_stall_first[1], host_stall_last[1]);
    check(command_answered && dropped_second == dropped_first,
          "R9 120 us stall from the start of a pixel drain: no list record lost",
          $sformatf("%0d dropped", dropped_second - dropped_first));

    level_peak = 0;
    level_watch = 1'b1;
    wait_run_cycle(host_stall_last[2] + 10000 < stim_stop - 1000 ? host_stall_last[2] + 10000 : stim_stop - 1000);
    level_watch = 1'b0;
    register_read(LIST_DROPPED, dropped_last);
    check(command_answered && dropped_last == dropped_second && level_peak > 2048,
          "L1 150 us stall from the start of a pixel drain: the level passes 2,048 and no list record is lost",
          $sformatf("%0d dropped, level up to %0d", dropped_last - dropped_second, level_peak));

    stop_case();
    stall_schedule = 1'b0;
    stall_hold     = 1'b0;
    drain_case(0, 1 << 30);
    wait_list_empty();
    watch_list_reads(1'b0);
    record_list_reads(1'b0);
    watch_blocks(1'b0);
    watch_packets(1'b0);
    check_block_rule("f", planted("block_size") ? 1 : 0);
    check_block_headers(planted("block_headers") ? 64 : 0);
    check(interleaves == 0 && stray_words == 0, "L3 f: no packet interleaves another at the upstream FIFO",
          $sformatf("%0d cut packets, %0d unmarked words outside a packet;%s", interleaves, stray_words,
                    interleave_detail));

    analyze_lossy_list(register_file_value(TS_PRESET_HI) & 32'hFFFF);
    check_loss_counted("R9: every list record is received or counted in a gap marker");
    check_list_dropped("R9: LIST_DROPPED equals the sum of the gap marker counts");
    check_unread_windows("R9: the model leaves the list unread where the design does");
    check_list_stream("list_stall",
                      "R9: every list record and gap marker in order as the model, with its drop counts");
    compare_pixels('hFF);
    compare_counters('hFF, 1'b0);
    check_record_counters("f");
    check_protocol();
  endtask

  // List block headers at the full rate: blocks of 256 records leave the
  // headers at 0.4% of the list words, and the few smaller blocks after
  // each drain and at STOP must not take them to 1%
  task automatic check_block_headers(input int extra_blocks);
    int records;
    int blocks;
    records = 0;
    foreach (list_block_size[block])
      records += list_block_size[block];
    blocks = list_block_size.size() + extra_blocks;
    $display("run %s: %0d list blocks carry %0d records, %0d of them 256 records", case_label, blocks, records,
             count_full_blocks());
    check(records > 0 && 2 * blocks * 100 < 2 * records,
          "f: list block headers under 1% of the list words at the full list rate",
          $sformatf("%0d blocks, %0d records", blocks, records));
  endtask

  function automatic int count_full_blocks();
    int full;
    full = 0;
    foreach (list_block_size[block])
      full += int'(list_block_size[block] == 256);
    return full;
  endfunction

  // Scenario g: a long stall across a timestamp rollover
  task automatic scenario_rollover_stall();
    logic [15:0] upper_start;
    $display("scenario g: host stall across a timestamp rollover");
    scenario_tag = "g";
    if (!load_host_file("rollover") || !load_event_times("rollover"))
      return;
    wait_list_empty();
    record_list_reads(1'b1);
    start_case("rollover");
    upper_start = 16'(register_file_value(TS_PRESET_HI));
    stall_schedule = 1'b1;

    // The reply waits for the stall to end, but the core answers at once
    wait_run_cycle(host_stall_last[0] - 5000);
    register_command(1'b0, LIST_STATUS, 1, 2000);
    check(command_answered && command_error == ERROR_OK && read_data[0] == 32'd4096,
          "L1 g: LIST_STATUS reads 4,096 in 13 bits with the list FIFO full", $sformatf("%h, %s", read_data[0],
                                                                                     error_text()));
    stop_case();
    stall_schedule = 1'b0;
    stall_hold     = 1'b0;
    drain_case(0, 1 << 30);
    wait_list_empty();
    record_list_reads(1'b0);

    analyze_lossy_list(upper_start);
    $display("run %s: %0d rollover markers received, %0d events before and %0d after the rollover", case_label,
             rollover_markers_received, rebuilt_before_rollover, rebuilt_after_rollover);
    check(received_gap_sum > 0, "R7: the stall across the rollover drops records",
          $sformatf("%0d dropped", received_gap_sum));
    check_loss_counted("R7: every list record is received or counted in a gap marker");
    check_list_dropped("R7: LIST_DROPPED equals the sum of the gap marker counts");
    check_list_stream("rollover",
                      "R7: every list record and gap marker in order as the model, with its drop counts");
    check(rebuilt_wrong == 0 && received_unmatched == 0 && rebuilt_before_rollover > 0 && rebuilt_after_rollover > 0,
          "R7: the host rebuilds the 48-bit timestamp of every received event from the markers",
          $sformatf("%0d wrong, %0d before and %0d after the rollover;%s", rebuilt_wrong, rebuilt_before_rollover,
                    rebuilt_after_rollover, received_detail));
    compare_pixels('hFF);
    compare_counters('hFF, 1'b0);
    check_record_counters("g");
    check_protocol();
  endtask

  // Scenario h: advances faster than a pixel drains, while the host stalls
  task automatic scenario_overrun();
    int    seen [$];
    string detail;
    int    merged;
    int    overrun;
    int    first;
    $display("scenario h: pixel advances during a blocked drain");
    scenario_tag = "h";
    if (!load_host_file("overrun"))
      return;
    start_case("overrun");
    stall_schedule = 1'b1;
    stop_case();
    stall_schedule = 1'b0;
    stall_hold     = 1'b0;
    drain_case();
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    check_record_counters("L5 h overrun");
    check_protocol();

    // One record per pixel number, with the flags of the model
    detail  = "";
    merged  = 0;
    overrun = 0;
    foreach (pixel_first[index])
      seen.push_back(int'(pixel_words[pixel_first[index] + 1]));
    foreach (expect_pixel_number[record]) begin
      int copies;
      int received;
      copies = 0;
      foreach (seen[index])
        if (seen[index] == expect_pixel_number[record])
          copies++;
      if (copies != 1)
        detail = {detail, $sformatf(" pixel %0d received %0d times;", expect_pixel_number[record], copies)};
      first = expect_pixel_first[record];
      merged  += int'(expect_pixel_words[first][24]);
      overrun += int'(expect_pixel_words[first][25]);
      received = find_pixel(expect_pixel_number[record]);
      if (received >= 0 && pixel_words[pixel_first[received]][25:24] != expect_pixel_words[first][25:24])
        detail = {detail, $sformatf(" pixel %0d flags %b, model %b;", expect_pixel_number[record],
                                    pixel_words[pixel_first[received]][25:24], expect_pixel_words[first][25:24])};
    end
    if (seen.size() != expect_pixel_number.size())
      detail = {detail, $sformatf(" %0d records for %0d pixels;", seen.size(), expect_pixel_number.size())};
    if (merged == 0 || overrun == 0)
      detail = {detail, $sformatf(" the model has %0d merged and %0d overrun records;", merged, overrun)};
    check(detail == "", "overrun: exactly one pixel record per advance, MERGED and OVERRUN as the model", detail);

    // Report the drain time that the case leaves free
    if (pixel_edge.size() > 0 && expect_pixel_closed.size() > 0)
      $display("run %s: pixel 0 complete at run cycle %0d, %0d cycles after its swap hold ended", case_label,
               pixel_edge[0] - run_seen_edge, pixel_edge[0] - run_seen_edge - expect_pixel_closed[0] - 1024);
  endtask

  // Scenario i: trace capture on the own channel trigger
  task automatic scenario_trace();
    longint      deadline;
    longint      sent_cycle;
    longint      armed_cycle;
    logic [31:0] status;
    logic [31:0] preset;
    int          block;
    int          trigger;
    int          wrong_samples;
    int          wrong_inhibit;
    int          wrong_trigger;
    int          inhibited;
    int          triggers;
    int          earlier;
    string       detail;
    $display("scenario i: trace capture");
    scenario_tag = "i";
    if (!load_probe("trace"))
      return;
    start_case("trace");
    preset = register_file_value(TS_PRESET_LO);

    // Arm with TRACE_PRE samples before an own-channel trigger
    wait_run_cycle(TRACE_ARM_AT);
    sent_cycle = run_cycle;
    register_write(16'h1104 + 16'h40 * TRACE_CHANNEL, (32'(TRACE_PRE) << 16) | 32'h1, "trace: TRACE_CTRL ARM written");
    armed_cycle = run_cycle;
    deadline = ref_edges + 4000;
    do begin
      wait_cycles(100);
      register_read(16'h1105 + 16'h40 * TRACE_CHANNEL, status);
    end while (!status[1] && ref_edges < deadline);
    check(status[1] && !status[0], "trace: TRACE_STATUS shows done", $sformatf("%h", status));

    block = trace_first.size();
    register_write(READ_REQ, 32'h1 | (32'(TRACE_CHANNEL) << 4));
    deadline = ref_edges + 20000;
    while (trace_first.size() == block && ref_edges < deadline)
      @(posedge ref_clk);
    stop_case();
    drain_case();
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    check_protocol();
    if (trace_first.size() == block) begin
      check(1'b0, "trace: trace block received after READ_REQ");
      return;
    end

    // Header words
    block = trace_first[block];
    detail = "";
    if (trace_words[block] != 32'h4000_0204)
      detail = $sformatf(" header %h;", trace_words[block]);
    if (trace_words[block + 1] != ((32'(TRACE_PRE) << 16) | 32'(TRACE_CHANNEL)))
      detail = {detail, $sformatf(" word 1 %h;", trace_words[block + 1])};
    if (trace_words[block + 3] != 32'h0)
      detail = {detail, $sformatf(" word 3 %h;", trace_words[block + 3])};
    check(detail == "", "trace: header, channel and trigger position", detail);

    // Trigger cycle from the timestamp word
    trigger = int'(trace_words[block + 2] - preset);
    earlier = 0;
    for (longint cycle = armed_cycle + TRACE_PRE; cycle < trigger && cycle < probe_sample.size(); cycle++)
      earlier += int'(probe_sample[cycle][15]);
    check(trigger >= 0 && trigger < probe_sample.size() && probe_sample[trigger][15] && earlier == 0
          && trigger >= sent_cycle + TRACE_PRE,
          "trace: timestamp word is the first own trigger after TRACE_PRE samples",
          $sformatf("trigger cycle %0d, ARM sent at %0d and answered at %0d, %0d model triggers in between", trigger,
                    sent_cycle, armed_cycle, earlier));
    if (trigger - TRACE_PRE < 0 || trigger - TRACE_PRE + 1024 > probe_sample.size())
      return;

    // Samples, inhibit and trigger bits around the trigger
    wrong_samples = 0;
    wrong_inhibit = 0;
    wrong_trigger = 0;
    inhibited     = 0;
    triggers      = 0;
    detail        = "";
    for (int index = 0; index < 1024; index++) begin
      logic [15:0] sample;
      int          cycle;
      cycle  = trigger - TRACE_PRE + index;
      sample = index % 2 == 0 ? trace_words[block + 4 + index / 2][15:0] : trace_words[block + 4 + index / 2][31:16];
      if (sample[13:0] != probe_sample[cycle][13:0]
          || probe_sample[cycle][13:0] != stim_samples[cycle][14 * TRACE_CHANNEL +: 14]) begin
        wrong_samples++;
        if (wrong_samples <= 3)
          detail = {detail, $sformatf(" sample %0d is %0d, stimulus %0d;", index, sample[13:0],
                                      probe_sample[cycle][13:0])};
      end
      if (sample[14] != probe_sample[cycle][14])
        wrong_inhibit++;
      if (sample[15] != probe_sample[cycle][15])
        wrong_trigger++;
      inhibited += int'(probe_sample[cycle][14]);
      triggers  += int'(probe_sample[cycle][15]);
    end
    check(wrong_samples == 0, "trace: the 1,024 samples equal the stimulus around the trigger", detail);
    check(wrong_trigger == 0 && triggers >= 2 && trace_words[block + 4 + TRACE_PRE / 2][15],
          "trace: trigger bit at the trigger position and at every other trigger of the channel",
          $sformatf("%0d samples differ, %0d model triggers in the window", wrong_trigger, triggers));
    check(wrong_inhibit == 0 && inhibited > 0 && inhibited < 1024,
          "trace: aligned inhibit bit where the stimulus inhibits",
          $sformatf("%0d samples differ, %0d inhibited in the model", wrong_inhibit, inhibited));
  endtask

  // Word accounts of the upstream and reply FIFOs
  //
  // Index 0 is the upstream FIFO and 1 the reply FIFO, as in word 3 of
  // UPSTREAM_DISCARD. Every word written into a FIFO must reach the host or
  // be counted in UPSTREAM_DISCARD, so written minus received minus
  // discarded must not change between two points at which both FIFOs and
  // the bridge are empty. The host's words are parsed here again, so that
  // the words of a packet cut by a usb reset count only up to the reset.
  longint      account_written [2] = '{0, 0};
  longint      account_received [2] = '{0, 0};
  longint      account_discarded [2] = '{0, 0};
  longint      account_base [2] = '{0, 0};
  int          account_unknown = 0;
  int          account_usb_resets = 0;
  int          account_both_resets = 0;
  int          account_position = 0;
  int          account_length = 0;
  int          account_source = -1;
  bit          account_cut = 1'b0;
  logic [31:0] account_words [4];
  logic [9:0]  account_commit = '0;
  int          account_idle = 0;

  // Count entries of two words written by the core, and whole replies as
  // the reply FIFO publishes them
  always @(negedge dut.clk_core) begin
    if (dut.upstream.up_valid && dut.upstream.up_ready)
      account_written[0] += 2;
  end

  always @(negedge dut.clk_ctrl) begin
    if (dut.replies.fifo.write_both_rst)
      account_commit = '0;
    account_written[1] += longint'(10'(dut.replies.fifo.commit_ptr - account_commit));
    account_commit = dut.replies.fifo.commit_ptr;
  end

  always @(posedge dut.usb_rst) begin
    account_usb_resets++;
    if (account_position != 0)
      account_cut = 1'b1;
  end

  always @(posedge dut.upstream_both_reset or posedge dut.bridge_both_reset)
    account_both_resets++;

  // Source of a packet from its header: 0 upstream FIFO, 1 reply FIFO, -1
  // the framer, 2 a status packet whose code has not arrived yet
  function automatic int account_source_of(input logic [31:0] header);
    case (header[31:28])
      4'd1:                   return 1;
      4'd2, 4'd3, 4'd4, 4'd6: return 0;
      4'd5:                   return 2;
      default:                return -1;
    endcase
  endfunction

  task automatic account_take(input logic [31:0] word);
    int code;
    if (account_position == 0) begin
      if (word == FILL)
        return;
      account_length = int'(word[23:0]);
      account_source = account_source_of(word);
      account_cut    = 1'b0;
      if (account_length < 2 || account_length >= 16384 || word[31:28] == 4'd15 || word[31:28] == 4'd0) begin
        account_unknown++;
        return;
      end
    end
    if (account_position < 4)
      account_words[account_position] = word;

    // Give a status packet to the FIFO that wrote it once its code is known
    if (account_source == 2 && account_position == 1 && !account_cut) begin
      code = int'(word[15:0]);
      account_source = code == STATUS_COMMAND_DISCARD ? 1 : code == STATUS_CORE_READY ? 0 : -1;
      if (account_source >= 0)
        account_received[account_source]++;
    end
    if (account_source == 2 && account_cut)
      account_unknown++;
    if (account_source inside {0, 1} && !account_cut)
      account_received[account_source]++;
    account_position++;

    // Take the counts of a whole status packet of the framer
    if (account_position == account_length) begin
      if (!account_cut && account_words[0][31:28] == 4'd5) begin
        if (account_words[1][15:0] == 16'(STATUS_UPSTREAM_DISCARD)) begin
          if (account_words[3] <= 1)
            account_discarded[account_words[3]] += longint'(account_words[2]);
          else
            account_unknown++;
        end else if (account_words[1][15:0] == 16'(STATUS_TRUNCATED)) begin
          account_received[account_words[2][31:28] == 4'd1 ? 1 : 0] -= longint'(account_words[3]);
        end
      end
      account_position = 0;
      account_source   = -1;
    end
  endtask

  always @(host_took)
    account_take(host_took_word);

  // Count usb cycles in which both FIFOs are empty, no packet is open, no
  // host word waits and the bridge drives nothing although TXE_N is low
  always @(posedge usb_clk) begin
    if (dut.upstream.write_ptr != dut.upstream.ring.read_ptr
        || dut.replies.fifo.commit_ptr != dut.replies.fifo.ring.read_ptr
        || account_position != 0 || host_queue.size() > 0 || !usb_wr_n || dut.usb_rst)
      account_idle = 0;
    else if (!usb_txe_n)
      account_idle++;
  end

  function automatic longint account_balance(input int source);
    return account_written[source] - account_received[source] - account_discarded[source];
  endfunction

  task automatic account_wait_quiet(output bit quiet);
    longint deadline;
    deadline = ref_edges + 200000;
    while (account_idle < 64 && ref_edges < deadline)
      @(posedge ref_clk);
    quiet = account_idle >= 64;
  endtask

  int account_resets_at_mark = 0;
  int account_both_at_mark = 0;

  task automatic account_mark(input string what);
    bit quiet;
    account_wait_quiet(quiet);
    check(quiet, {what, ": FIFOs and bridge empty before the word accounts start"});
    for (int source = 0; source < 2; source++)
      account_base[source] = account_balance(source);
    account_resets_at_mark = account_usb_resets;
    account_both_at_mark   = account_both_resets;
    account_unknown        = 0;
    $display("%s: word accounts start, upstream %0d written, reply %0d written", what, account_written[0],
             account_written[1]);

    // With +selfcheck or +bridge_uncounted, hold the bridge's count of the
    // words a usb reset takes with it at zero, which the check must catch
    if ($test$plusargs("selfcheck") || $test$plusargs("bridge_uncounted")) begin
      $display("%s: the bridge's lost count is held at zero", what);
      force dut.bridge.framer.lost = '0;
    end
  endtask

  task automatic account_check(input string what);
    bit    quiet;
    string detail;
    account_wait_quiet(quiet);
    release dut.bridge.framer.lost;
    detail = "";
    for (int source = 0; source < 2; source++) begin
      $display("%s: %s FIFO, %0d written = %0d received + %0d discarded %s %0d", what,
               source == 0 ? "upstream" : "reply", account_written[source], account_received[source],
               account_discarded[source], account_balance(source) >= 0 ? "+" : "-",
               account_balance(source) >= 0 ? account_balance(source) : -account_balance(source));
      if (account_balance(source) != account_base[source])
        detail = {detail, $sformatf(" %s FIFO %0d words unexplained;", source == 0 ? "upstream" : "reply",
                                    account_balance(source) - account_base[source])};
    end
    if (!quiet)
      detail = {detail, " FIFOs and bridge never empty;"};
    if (account_unknown != 0)
      detail = {detail, $sformatf(" %0d packets of unknown source;", account_unknown)};
    if (account_usb_resets == account_resets_at_mark)
      detail = {detail, " no usb reset;"};
    if (account_both_resets != account_both_at_mark)
      detail = {detail, " both_reset asserted;"};
    check(detail == "", {"H3 ", what, ": every word written into the upstream and reply FIFOs reached the host ",
                         "or was counted in UPSTREAM_DISCARD"}, detail);
  endtask

  // Scenario j: usb reset between the header and the data of a write
  task automatic scenario_usb_reset_command();
    logic [31:0] value;
    logic [31:0] timeout;
    longint      deadline;
    int          resync_count;
    int          first_reply;
    int          last_reply;
    int          resync;
    string       detail;
    $display("scenario j: usb reset between a write header and its data");
    scenario_tag = "j";
    account_mark("j usb reset in a command");
    register_write(SCRATCH, 32'h600D_0001, "usb reset in a command: SCRATCH written before");
    register_read(BUS_TIMEOUT, timeout);
    resync_count = status_count(STATUS_USB_RESYNC);
    first_reply  = reply_echo.size();

    // Reset the bridge, then send the header of a SCRATCH write at once.
    // With +selfcheck the write and the stray words go complete before the
    // reset, which every check below must catch.
    if ($test$plusargs("selfcheck")) begin
      host_send({4'd2, 8'd0, 4'd0, 16'(SCRATCH)});
      host_send(32'hBAD0_0001);
      host_send(STRAY_WRITE);
      host_send(STRAY_DATA);
      host_send(STRAY_READ);
      wait_cycles(3000);
    end
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h0000_0008);
    host_send({4'd2, 8'd0, 4'd0, 16'(SCRATCH)});
    deadline = ref_edges + 20000;
    while (header_fills < 32 && ref_edges < deadline)
      @(posedge ref_clk);
    check(header_fills >= 32, "usb reset in a command: fill run started after RESET_CTRL");

    // Send the data of the cut write, shaped as a write and a read of
    // BUS_TIMEOUT, while the bridge waits for the host's fill run
    host_send(STRAY_WRITE);
    host_send(STRAY_DATA);
    host_send(STRAY_READ);
    deadline = ref_edges + 40000;
    while (status_count(STATUS_USB_RESYNC) == resync_count && ref_edges < deadline)
      @(posedge ref_clk);
    resync = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_USB_RESYNC)
        resync = index;
    check(status_count(STATUS_USB_RESYNC) == resync_count + 1 && status_fills[resync] == 16384,
          "usb reset in a command: USB_RESYNC after a fill run of 16,384 words",
          resync < 0 ? "no USB_RESYNC" : $sformatf("%0d fill words", status_fills[resync]));
    while (host_queue.size() > 0 && ref_edges < deadline)
      @(posedge ref_clk);
    wait_cycles(200);
    last_reply = reply_echo.size();

    // Read back what the stray words and the cut write would have written
    register_read(BUS_TIMEOUT, value);
    check(command_answered && value == timeout,
          "S2 usb reset between a write header and its data: the data words are never taken as a command",
          $sformatf("BUS_TIMEOUT %h, %h before", value, timeout));
    register_read(SCRATCH, value);
    check(command_answered && value == 32'h600D_0001, "S2 usb reset in a command: the cut write does not take effect",
          $sformatf("SCRATCH %h", value));
    detail = "";
    for (int index = first_reply; index < last_reply; index++) begin
      if (reply_echo[index] == STRAY_WRITE || reply_echo[index] == STRAY_READ)
        detail = {detail, $sformatf(" reply to %h;", reply_echo[index])};
      if (reply_echo[index] == {4'd2, 8'd0, 4'd0, 16'(SCRATCH)} && reply_status[index][15:12] == 4'(ERROR_OK)
          && reply_status[index][8:0] != 0)
        detail = {detail, " the cut write is answered OK;"};
    end
    check(detail == "", "usb reset in a command: no reply to the stray words and no OK for the cut write", detail);
    register_read(BUS_TIMEOUT, value);
    if (value != timeout)
      register_write(BUS_TIMEOUT, timeout);
    account_check("j usb reset in a command");
    check_protocol();
  endtask

  // Dual-clock FIFO enables at a domain reset
  //
  // Each enable is sampled just after every edge of its clock, so the value
  // at a reset edge is the one of the cycle in which the reset asserts.
  localparam int WATCHES = 6;

  bit          watch_armed = 1'b0;
  logic [5:0]  watch_enable = '0;
  int          watch_resets [WATCHES];
  int          watch_violations [WATCHES];
  string       watch_name [WATCHES] = '{"upstream FIFO write at the core reset",
                                        "upstream FIFO read at the usb reset",
                                        "command FIFO write at the usb reset",
                                        "reply FIFO write at the ctrl reset",
                                        "reply FIFO read at the usb reset",
                                        "command FIFO read at the ctrl reset"};

  always @(posedge dut.clk_core) begin
    #0.05;
    watch_enable[0] = dut.upstream.store;
  end

  always @(posedge dut.clk_usb) begin
    #0.05;
    watch_enable[1] = dut.upstream.ring.word_pop || dut.upstream.ring.read_step;
    watch_enable[2] = dut.commands.fifo.write_store;
    watch_enable[4] = dut.replies.fifo.ring.word_pop || dut.replies.fifo.ring.read_step;
  end

  always @(posedge dut.clk_ctrl) begin
    #0.05;
    watch_enable[3] = dut.replies.fifo.write_store;
    watch_enable[5] = dut.commands.fifo.ring.word_pop || dut.commands.fifo.ring.read_step;
  end

  function automatic void watch_reset(input int index);
    if (!watch_armed)
      return;
    watch_resets[index]++;
    if (watch_enable[index]) begin
      watch_violations[index]++;
      check(1'b0, {"S5 assertion: ", watch_name[index], " is low"});
    end
  endfunction

  always @(posedge dut.core_rst)
    watch_reset(0);

  always @(posedge dut.usb_rst) begin
    watch_reset(1);
    watch_reset(2);
    watch_reset(4);
  end

  always @(posedge dut.ctrl_rst) begin
    watch_reset(3);
    watch_reset(5);
  end

  // Scenario k: software resets of usb and core in mid-traffic
  task automatic scenario_reset_enables();
    longint      deadline;
    int          resync_count;
    int          ready_count;
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    $display("scenario k: usb and core resets in mid-traffic, FIFO enables at the reset");
    scenario_tag = "k";
    register_read(RX_PHASE_A, phase_a);
    register_read(RX_PHASE_A + 1, phase_b);
    host_stall_first.delete();
    host_stall_last.delete();
    account_mark("k usb and core resets");
    start_case("rollover");

    // usb reset with list blocks going up and reads queued behind it
    wait_run_cycle(3000);
    resync_count = status_count(STATUS_USB_RESYNC);
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h0000_0008);
    for (int index = 0; index < 48; index++)
      host_send({4'd1, 8'd0, 4'd0, 16'(SCRATCH)});
    deadline = ref_edges + 40000;
    while (status_count(STATUS_USB_RESYNC) == resync_count && ref_edges < deadline)
      @(posedge ref_clk);
    check(status_count(STATUS_USB_RESYNC) == resync_count + 1, "reset enables: USB_RESYNC after the usb reset");
    while (host_queue.size() > 0 && ref_edges < deadline)
      @(posedge ref_clk);

    // With +selfcheck, hold the upstream FIFO write on from the quiesce
    // until the core reset asserts, which the assertion must catch
    if ($test$plusargs("selfcheck"))
      fork
        begin
          @(posedge dut.core_quiesce);
          force dut.upstream.store = 1'b1;
          @(posedge dut.core_rst);
          #1;
          release dut.upstream.store;
        end
      join_none

    // core reset with the run going and reads queued behind it
    ready_count = status_count(STATUS_CORE_READY);
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h0000_0001);
    for (int index = 0; index < 48; index++) begin
      host_send({4'd1, 8'd0, 4'd0, 16'(SCRATCH)});
      host_send({4'd1, 8'd0, 4'd0, 16'(TS_PRESET_LO)});
    end
    deadline = ref_edges + 40000;
    while (status_count(STATUS_CORE_READY) == ready_count && ref_edges < deadline)
      @(posedge ref_clk);
    check(status_count(STATUS_CORE_READY) == ready_count + 1, "reset enables: CORE_READY after the core reset");
    emit_armed = 1'b0;
    wait_cycles(2000);

    for (int index = 0; index < WATCHES; index++)
      $display("reset enables: %s, %0d resets, %0d with the enable high", watch_name[index], watch_resets[index],
               watch_violations[index]);
    check(watch_resets[0] > 0 && watch_violations[0] == 0, "S5: upstream FIFO write low when the core reset asserts",
          $sformatf("%0d resets, %0d with the enable high", watch_resets[0], watch_violations[0]));
    check(watch_resets[1] > 0 && watch_violations[1] == 0 && watch_resets[4] > 0 && watch_violations[4] == 0,
          "S5: upstream and reply FIFO reads low when the usb reset asserts",
          $sformatf("%0d resets, %0d and %0d with an enable high", watch_resets[1], watch_violations[1],
                    watch_violations[4]));
    check(watch_resets[2] > 0 && watch_violations[2] == 0, "S5: command FIFO write low when the usb reset asserts",
          $sformatf("%0d resets, %0d with the enable high", watch_resets[2], watch_violations[2]));

    // Restore the receiver settings of the core and check the latency again
    register_write(RX_PHASE_A, phase_a & 32'h1);
    register_write(RX_PHASE_A + 1, phase_b & 32'h1);
    register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    register_write(RX_CTRL, 32'h0000_0101);
    wait_aligned("reset enables: both receivers realigned");
    run_case("cal");
    account_check("k usb and core resets");
  endtask
