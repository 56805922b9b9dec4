// Rate runs

  localparam int STALL_SETTLE = 13000;

  // Limit run settings
  localparam int  LIMIT_LEVEL      = 255;
  localparam int  LIMIT_BEFORE     = 300;
  localparam int  LIMIT_AFTER      = 400;
  localparam real LIMIT_MCPS       = 8.0;
  localparam real LIMIT_TOLERANCE  = 0.03;
  localparam real LIMIT_LIST_MBPS  = 65.0;
  localparam int  LIMIT_SETTLE     = 30000;

  // Slowest drain that the list stall budget admits, 289 us for 8,222 words.
  // The host then takes 57 words every 200 bridge edges (28.5 M words/s).
  localparam real DRAIN_SHORTEST_US = 287.5;
  localparam real DRAIN_LONGEST_US  = 289.0;

  // SCA runs
  localparam int SCA_HOLD      = 1024;
  localparam int SCA_BUDGET    = 1024;
  localparam int SCA_CHANNEL   = 19;
  localparam int SCA_RECORD    = 6 + 8 * SCA_CHANNEL;
  localparam int DWELL_REGISTER = 16'h1003;

  // Host flow control
  //
  // The host accepts on host_accept of every host_period bridge edges, 70%
  // for 280 MB/s. TXE_N is raised for the other edges in one block, because
  // the bridge never raises it for a single edge. Every block costs the
  // bridge two more edges to restart, so a short period takes less than 70%.
  // Stalls from the host file and the limit stall add to the pattern.
  int host_period = 100;
  int host_accept = 70;
  int host_phase = 0;
  bit rate_stalls = 1'b0;

  // Slow drain of the pixel record that waits behind the limit stall
  bit      drain_armed = 1'b0;
  bit      drain_active = 1'b0;
  int      drain_period = 200;
  int      drain_accept = 59;
  int      saved_period = 100;
  int      saved_accept = 70;
  realtime drain_held_time = -1;
  longint  drain_held_pixel = -1;

  // Limit stall, started by the header of the next run spectrum block
  bit     limit_armed = 1'b0;
  longint limit_first = -1;
  int     limit_cycles = 8320;
  int     limit_level = -1;
  bit     limit_pixel_waiting = 1'b0;

  // Bridge traffic by packet type
  //
  // The window runs from the first advance up to the last one, so it holds
  // a whole number of dwells and the records of exactly those pixels.
  bit      monitor_on = 1'b0;
  longint  window_first = 0;
  longint  window_last = 0;
  longint  window_edges = 0;
  longint  window_accepting = 0;
  longint  window_words [16];
  longint  window_record_words = 0;
  longint  window_blocks = 0;
  realtime window_start = 0;
  realtime window_end = 0;
  int      monitor_type = 0;
  int      monitor_left = 0;
  int      monitor_length = 0;
  int      monitor_index = 0;
  realtime pixel_started = 0;
  realtime drain_shortest = 0;
  realtime drain_longest = 0;
  int      drains = 0;

  // Every packet that crossed, with its first and last run cycle and its
  // word 1 (the pixel number of a pixel record)
  int          bridge_type [$];
  longint      bridge_first [$];
  longint      bridge_last [$];
  logic [31:0] bridge_word [$];

  always @(negedge usb_clk) begin
    bit active;
    bit scheduled;

    // Count the words that the bridge takes at the next edge
    active = monitor_on && run_seen && run_cycle >= window_first && run_cycle < window_last;
    if (active) begin
      if (window_edges == 0)
        window_start = $realtime;
      window_end = $realtime;
      window_edges++;
      if (!usb_txe_n)
        window_accepting++;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      if (monitor_left == 0 && usb_data != FILL) begin
        monitor_type   = int'(usb_data[31:28]);
        monitor_left   = int'(usb_data[23:0]);
        monitor_length = monitor_left;
        monitor_index  = 0;
        pixel_started  = $realtime;
        if (active && monitor_type == 3)
          window_blocks++;
        if (monitor_on) begin
          bridge_type.push_back(monitor_type);
          bridge_first.push_back(run_cycle);
          bridge_last.push_back(run_cycle);
          bridge_word.push_back(32'h0);
        end

        // Hold the host from the header of the run spectrum block on
        if (limit_armed && monitor_type == 6) begin
          limit_armed         = 1'b0;
          limit_first         = run_cycle;
          limit_level         = int'(dut.list_level);
          limit_pixel_waiting = dut.record_valid;
        end

        // Slow the host for the pixel record that follows that block
        if (drain_armed && limit_first >= 0 && monitor_type == 2 && monitor_left > 6) begin
          drain_armed  = 1'b0;
          drain_active = 1'b1;
          saved_period = host_period;
          saved_accept = host_accept;
          host_period  = drain_period;
          host_accept  = drain_accept;
          host_phase   = 0;
        end
      end
      if (monitor_left > 0) begin
        if (active) begin
          window_words[monitor_type]++;
          if (monitor_type == 3 && monitor_index >= 2)
            window_record_words++;
        end
        if (monitor_on && bridge_last.size() > 0) begin
          bridge_last[bridge_last.size() - 1] = run_cycle;
          if (monitor_index == 1)
            bridge_word[bridge_word.size() - 1] = usb_data;
        end
        monitor_index++;
        monitor_left--;
        if (monitor_left == 0 && monitor_type == 2 && monitor_length > 6 && monitor_on) begin
          if (drains == 0 || $realtime - pixel_started < drain_shortest)
            drain_shortest = $realtime - pixel_started;
          if (drains == 0 || $realtime - pixel_started > drain_longest)
            drain_longest = $realtime - pixel_started;
          drains++;
        end
        if (monitor_left == 0 && monitor_type == 2 && drain_active) begin
          drain_active     = 1'b0;
          drain_held_time  = $realtime - pixel_started;
          drain_held_pixel = bridge_word.size() > 0 ? longint'(bridge_word[bridge_word.size() - 1]) : -1;
          host_period      = saved_period;
          host_accept      = saved_accept;
          host_phase       = 0;
        end
      end
    end

    // Raise TXE_N for the pattern, the host file and the limit stall
    scheduled = 1'b0;
    if (rate_stalls && run_seen && !stop_seen)
      foreach (host_stall_first[index])
        if (run_cycle >= host_stall_first[index] && run_cycle <= host_stall_last[index])
          scheduled = 1'b1;
    if (limit_first >= 0 && run_cycle >= limit_first && run_cycle < limit_first + limit_cycles)
      scheduled = 1'b1;
    host_phase = (host_phase + 1) % host_period;
    stall_hold = host_phase >= host_accept || scheduled;
  end

  // Drain ends of full records by run cycle, for the SCA record budget
  longint drained_cycles [$];

  always @(posedge dut.clk_core)
    if (monitor_on && run_seen && dut.record_drained)
      drained_cycles.push_back(run_cycle);

  // Highest list FIFO level after the limit stall began
  int rate_level_peak = 0;

  always @(posedge dut.clk_core)
    if (limit_first >= 0 && run_cycle < limit_first + limit_cycles + LIMIT_SETTLE
        && int'(dut.list_level) > rate_level_peak)
      rate_level_peak = int'(dut.list_level);

  task automatic clear_monitor();
    foreach (window_words[index])
      window_words[index] = 0;
    window_edges        = 0;
    window_accepting    = 0;
    window_record_words = 0;
    window_blocks       = 0;
    drains              = 0;
    bridge_type.delete();
    bridge_first.delete();
    bridge_last.delete();
    bridge_word.delete();
    drained_cycles.delete();
  endtask

  function automatic real megabytes_per_second(input longint words);
    if (window_end <= window_start)
      return 0.0;
    return real'(words) * 4.0 * 1000.0 / (window_end - window_start + 10.0);
  endfunction

  // Bandwidth at the bridge against what the model's records give
  real list_bridge_mbps = 0.0;
  real model_list_mcps = 0.0;

  task automatic report_bandwidth();
    real    run_ms;
    real    window_ms;
    longint model_records;
    longint model_pixel_words;
    run_ms            = real'(stim_stop) / 65000.0;
    window_ms         = (window_end - window_start + 10.0) / 1.0e6;
    model_records     = longint'(expect_list_record.size() + expect_markers.size());
    model_list_mcps   = real'(model_records) / run_ms / 1000.0;
    list_bridge_mbps  = megabytes_per_second(window_words[3]);
    model_pixel_words = 0;
    foreach (expect_pixel_closed[index])
      if (expect_pixel_closed[index] < window_last)
        model_pixel_words += expect_pixel_length[index];
    $display("rate %s: window of %.3f ms from run cycle %0d to %0d, host accepting on %.1f%% of bridge edges",
             case_label, window_ms, window_first, window_last,
             100.0 * real'(window_accepting) / real'(window_edges > 0 ? window_edges : 1));
    $display("rate %s: pixel records %.2f MB/s, list blocks %.2f MB/s, trace blocks %.2f MB/s, run spectra %.2f MB/s, replies and status %.2f MB/s, total %.2f MB/s",
             case_label, megabytes_per_second(window_words[2]), list_bridge_mbps,
             megabytes_per_second(window_words[4]), megabytes_per_second(window_words[6]),
             megabytes_per_second(window_words[1] + window_words[5]),
             megabytes_per_second(window_words[1] + window_words[2] + window_words[3] + window_words[4]
                                  + window_words[5] + window_words[6]));
    $display("rate %s: list records %.2f MB/s inside the blocks, %0d blocks, %.2f records a block", case_label,
             megabytes_per_second(window_record_words), window_blocks,
             real'(window_record_words) / 2.0 / real'(window_blocks > 0 ? window_blocks : 1));
    $display("rate %s: model: %0d list records in the %.3f ms run (%.3f Mcps, %.2f MB/s), pixel records of the window %.2f MB/s",
             case_label, model_records, run_ms, model_list_mcps, model_list_mcps * 8.0,
             real'(model_pixel_words) * 4.0 / (real'(window_last - window_first) / 65000.0) / 1000.0);
    $display("rate %s: %0d full pixel records crossed in %.1f to %.1f us each", case_label, drains,
             drain_shortest / 1000.0, drain_longest / 1000.0);
  endtask

  // Every pixel of the window crossed inside it
  task automatic check_pixel_window();
    longint want;
    want = 0;
    foreach (expect_pixel_closed[index])
      if (expect_pixel_closed[index] < window_last)
        want += expect_pixel_length[index];
    check(window_words[2] == want, $sformatf("%s: pixel records cross the bridge within the window", case_label),
          $sformatf("%0d words, expected %0d", window_words[2], want));
  endtask

  // The model's records, in the model's order
  task automatic check_pixel_order();
    string detail;
    detail = "";
    if (pixel_first.size() != expect_pixel_first.size())
      detail = $sformatf(" %0d records, expected %0d;", pixel_first.size(), expect_pixel_first.size());
    foreach (pixel_first[index]) begin
      if (index >= expect_pixel_first.size())
        break;
      if (pixel_words[pixel_first[index] + 1] != 32'(expect_pixel_number[index])
          || pixel_length[index] != expect_pixel_length[index] || pixel_cut[index] != 0)
        detail = {detail, $sformatf(" record %0d is pixel %0d of %0d words, expected pixel %0d of %0d words;",
                                    index, pixel_words[pixel_first[index] + 1], pixel_length[index],
                                    expect_pixel_number[index], expect_pixel_length[index])};
    end
    check(detail == "", $sformatf("%s: every pixel record complete and in order", case_label), detail);
  endtask

  task automatic check_no_overrun();
    logic [31:0] status;
    int          flagged;
    flagged = 0;
    foreach (pixel_first[index])
      if (pixel_words[pixel_first[index]][25:24] != 2'b00)
        flagged++;
    register_read(RUN_STATUS, status);
    check(flagged == 0 && status[9:0] == 10'h0, $sformatf("%s: no overrun", case_label),
          $sformatf("%0d records MERGED or OVERRUN, RUN_STATUS %h", flagged, status));
  endtask

  // Overrun run: the records and flags of the model, and no advance lost
  task automatic check_overrun_records();
    logic [31:0] status;
    int          merged;
    int          overrun;
    int          first;
    int          received;
    string       detail;
    detail  = "";
    merged  = 0;
    overrun = 0;
    foreach (expect_pixel_first[record]) begin
      first    = expect_pixel_first[record];
      merged  += int'(expect_pixel_words[first][24]);
      overrun += int'(expect_pixel_words[first][25]);
      received = find_pixel(expect_pixel_number[record]);
      if (received < 0)
        detail = {detail, $sformatf(" pixel %0d missing;", expect_pixel_number[record])};
      else if (pixel_words[pixel_first[received]][25:24] != expect_pixel_words[first][25:24]
               || pixel_words[pixel_first[received] + 3] != expect_pixel_words[first + 3])
        detail = {detail, $sformatf(" pixel %0d flags %b and word 3 %0d, model %b and %0d;",
                                    expect_pixel_number[record], pixel_words[pixel_first[received]][25:24],
                                    pixel_words[pixel_first[received] + 3], expect_pixel_words[first][25:24],
                                    expect_pixel_words[first + 3])};
    end
    if (pixel_first.size() != expect_pixel_first.size())
      detail = {detail, $sformatf(" %0d records, model %0d;", pixel_first.size(), expect_pixel_first.size())};
    $display("rate %s: %0d records, %0d MERGED and %0d OVERRUN in the model", case_label, expect_pixel_first.size(),
             merged, overrun);
    check(detail == "", $sformatf("%s: every pixel record with its MERGED and OVERRUN flags and word 3 as the model",
                                  case_label), detail);
    check(merged > 0 && overrun >= 10, $sformatf("%s: the stall merges at least ten pixels", case_label),
          $sformatf("%0d MERGED and %0d OVERRUN records in the model", merged, overrun));
    register_read(RUN_STATUS, status);
    check(status[9:0] == 10'h0, $sformatf("%s: RUN_STATUS clear, no advance dropped or discarded", case_label),
          $sformatf("%h", status));
  endtask

  // The STOP flush sends every list record ahead of the run's last pixel record
  task automatic check_list_before_last_pixel();
    int last_pixel;
    int last_list;
    last_pixel = -1;
    last_list  = -1;
    foreach (bridge_type[index]) begin
      if (bridge_type[index] == 2)
        last_pixel = index;
      if (bridge_type[index] == 3)
        last_list = index;
    end
    check(last_pixel >= 0 && last_list >= 0 && last_list < last_pixel,
          $sformatf("%s: every list block of the run crosses ahead of its last pixel record", case_label),
          $sformatf("last list block is packet %0d, last pixel record packet %0d", last_list, last_pixel));
  endtask

  // Gap markers of the model run with the same host file
  logic [63:0] rate_model_gaps [$];

  function automatic bit load_rate_model_gaps(input string name);
    int          file;
    string       line;
    int          cycle;
    int          channel;
    logic [63:0] record;
    rate_model_gaps.delete();
    file = open_expected({case_root, "/", name, "/expected/list_merged.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %h", cycle, channel, record) != 3) begin
        check(1'b0, "parse list_merged.txt", line);
        $fclose(file);
        return 1'b0;
      end
      if (channel < 0 && record[63:61] == 3'd2)
        rate_model_gaps.push_back(record);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Compare the energy words only, since the two drop different records
  task automatic check_rate_gap_words(input string what);
    string detail;
    detail = "";
    if (rate_model_gaps.size() == 0)
      detail = " the model writes no gap marker;";
    if (received_gap_records.size() == 0)
      detail = {detail, " no gap marker received;"};
    foreach (received_gap_records[index])
      if (rate_model_gaps.size() > 0 && received_gap_records[index][63:32] != rate_model_gaps[0][63:32])
        detail = {detail, $sformatf(" gap marker %h, model %h;", received_gap_records[index], rate_model_gaps[0])};
    check(detail == "", what, detail);
  endtask

  function automatic longint rate_model_dropped();
    foreach (expect_counter_name[index])
      if (expect_counter_name[index] == "LIST_DROPPED")
        return expect_counter_value[index];
    return -1;
  endfunction

  // List FIFO write cycles of the model run
  int model_writes [$];

  function automatic bit load_model_writes(input string name);
    int          file;
    string       line;
    int          cycle;
    int          channel;
    logic [63:0] record;
    model_writes.delete();
    file = open_expected({case_root, "/", name, "/expected/list_merged.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %h", cycle, channel, record) != 3) begin
        check(1'b0, "parse list_merged.txt", line);
        $fclose(file);
        return 1'b0;
      end
      model_writes.push_back(cycle);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Limit stall
  //
  // The limit case pauses its pulses around the end of one swap hold, so
  // that the list FIFO holds 255 records there and nothing is written. A
  // trace read and a run spectrum read are sent to land before that swap
  // hold ends. The trace block goes first, and because the arbiter's turn
  // then passes to the run spectrum, that block goes ahead of the pixel
  // record, which has become ready by then. The host stalls from the header
  // of the run spectrum block on.
  int limit_lead = 330;
  int limit_channel = 5;

  task automatic limit_stall(input int ready);
    int     first_reply;
    int     answered;
    longint deadline;
    longint trace_cycle;
    logic [31:0] header;

    header = {4'd2, 8'd0, 4'd0, 16'(READ_REQ)};
    wait_run_cycle(ready - limit_lead);
    first_reply = reply_echo.size();
    host_send(header);
    host_send(32'h1);
    host_send(header);
    host_send(32'h2 | (32'(limit_channel) << 4));
    limit_armed = 1'b1;
    trace_cycle = -1;
    deadline = ref_edges + 20000;
    while (limit_first < 0 && ref_edges < deadline) begin
      @(posedge dut.clk_core);
      if (trace_cycle < 0 && dut.packets.trace_start != 8'd0)
        trace_cycle = run_cycle;
    end
    limit_armed = 1'b0;
    deadline = ref_edges + limit_cycles + 8000;
    answered = 0;
    while (answered < 2 && ref_edges < deadline) begin
      @(posedge ref_clk);
      answered = 0;
      for (int index = first_reply; index < reply_echo.size(); index++)
        if (reply_echo[index] == header && reply_status[index][15:12] == 4'(ERROR_OK) && reply_status[index][8:0] == 1)
          answered++;
    end
    $display("rate %s: trace block began %0d cycles and the run spectrum block crossed %0d cycles after the swap hold end",
             case_label, trace_cycle - ready, limit_first - ready);
    $display("rate %s: limit stall of %.1f us from run cycle %0d, %0d records waiting, pixel record waiting %0d",
             case_label, real'(limit_cycles) / 65.0, limit_first, limit_level,
             limit_pixel_waiting);
    check(limit_first >= 0 && limit_level == LIMIT_LEVEL && limit_pixel_waiting && trace_cycle >= 0
          && trace_cycle < ready && answered == 2,
          $sformatf("%s: the stall begins with a run spectrum block, 255 records below a block and a pixel record waiting",
                    case_label),
          limit_first < 0 ? $sformatf("no run spectrum block crossed, %0d of 2 reads answered", answered)
                          : $sformatf("level %0d, pixel record waiting %0d, trace block began %0d cycles after the swap hold end, %0d of 2 reads answered",
                                      limit_level, limit_pixel_waiting, trace_cycle - ready, answered));
  endtask

  // The list waits for the stall, the rest of the run spectrum block and the
  // whole drain of the pixel record that waited at the stall start
  int limit_pixel = -1;

  task automatic check_limit_order();
    int    spectrum;
    int    pixel;
    int    list;
    string detail;
    spectrum = -1;
    pixel    = -1;
    list     = -1;
    foreach (bridge_type[index])
      if (bridge_first[index] >= limit_first) begin
        if (spectrum < 0 && bridge_type[index] == 6)
          spectrum = index;
        else if (spectrum >= 0 && pixel < 0 && bridge_type[index] == 2)
          pixel = index;
        if (spectrum >= 0 && list < 0 && bridge_type[index] == 3)
          list = index;
      end
    detail = "";
    if (spectrum < 0 || pixel < 0 || list < 0)
      detail = $sformatf("packets %0d, %0d and %0d", spectrum, pixel, list);
    else begin
      for (int index = spectrum + 1; index < pixel; index++)
        if (bridge_type[index] != 1)
          detail = {detail, $sformatf(" packet of type %0d between the blocks;", bridge_type[index])};
      if (list < pixel)
        detail = {detail, " a list block before the pixel record;"};
      if (bridge_word[pixel] != 32'(limit_pixel))
        detail = {detail, $sformatf(" pixel record %0d follows, not %0d;", bridge_word[pixel], limit_pixel)};
      $display("rate %s: run spectrum block crossed in cycles %0d-%0d, pixel record %0d-%0d, first list block from %0d",
               case_label, bridge_first[spectrum], bridge_last[spectrum], bridge_first[pixel], bridge_last[pixel],
               bridge_first[list]);
      $display("rate %s: list held from the stall start for %.1f us, highest level %0d of 4,096", case_label,
               real'(bridge_first[list] - limit_first) / 65.0, rate_level_peak);
    end
    check(detail == "", $sformatf("%s: the list waits for the stall, the run spectrum block and the waiting pixel record",
                                  case_label), detail);
  endtask

  // Find the swap hold end in the quiet window of the limit case
  function automatic int limit_ready();
    int ready;
    int earlier;
    int written;
    foreach (expect_pixel_closed[index]) begin
      if (expect_pixel_closed[index] >= stim_stop)
        continue;
      ready  = expect_pixel_closed[index] + 1024;
      earlier = 0;
      written = 0;
      foreach (model_writes[write])
        if (model_writes[write] < ready - LIMIT_BEFORE)
          earlier++;
        else if (model_writes[write] <= ready + LIMIT_AFTER)
          written++;
      if (written == 0) begin
        $display("rate %s: swap hold of pixel %0d ends at run cycle %0d, %0d model records before it (%0d below a block)",
                 case_label, expect_pixel_number[index], ready, earlier, earlier % 256);
        if (earlier % 256 == LIMIT_LEVEL) begin
          limit_pixel = expect_pixel_number[index];
          return ready;
        end
      end
    end
    return -1;
  endfunction

  // The pixel record that waited behind the limit stall crossed at the
  // slowest rate that the list stall budget admits
  task automatic check_drain_held();
    $display("rate %s: pixel record %0d crossed in %.2f us with the host taking %0d of every %0d bridge edges",
             case_label, drain_held_pixel, drain_held_time / 1000.0, drain_accept, drain_period);
    check(drain_held_pixel == longint'(limit_pixel) && drain_held_time >= DRAIN_SHORTEST_US * 1000.0
          && drain_held_time <= DRAIN_LONGEST_US * 1000.0,
          $sformatf("%s: the pixel record behind the stall takes %.1f to %.1f us to cross", case_label,
                    DRAIN_SHORTEST_US, DRAIN_LONGEST_US),
          $sformatf("pixel %0d in %.2f us", drain_held_pixel, drain_held_time / 1000.0));
  endtask

  // Trace reads in an SCA run
  //
  // Every few pixels a trace read is sent so that its block is being sent
  // when the swap hold ends, and the record must wait for it.
  int sca_trace_every = 4;
  int sca_trace_lead = 330;
  int sca_read_kind = 1;
  int sca_trace_reads = 0;

  task automatic sca_read_during_run();
    int    ready;
    string kind;
    kind = sca_read_kind == 1 ? "trace" : "run spectrum";
    sca_trace_reads = 0;
    foreach (expect_pixel_closed[index]) begin
      ready = expect_pixel_closed[index] + SCA_HOLD;
      if (index % sca_trace_every != 1 || ready + 8000 > stim_stop)
        continue;
      wait_run_cycle(ready - sca_trace_lead);
      register_write(READ_REQ, 32'(sca_read_kind) | (32'(sca_trace_reads % 8) << 4));
      sca_trace_reads++;
    end
    $display("rate %s: %0d %s reads sent %0d cycles before a swap hold end", case_label, sca_trace_reads, kind,
             sca_trace_lead);
  endtask

  // Every full record leaves the readout within 1,024 cycles of its swap
  // hold end, so before the next advance
  task automatic check_sca_budget();
    longint latest;
    longint latency;
    int     full;
    int     late;
    string  detail;
    full   = 0;
    late   = 0;
    latest = 0;
    detail = "";
    foreach (expect_pixel_closed[index]) begin
      if (expect_pixel_closed[index] >= stim_stop)
        continue;
      if (full >= drained_cycles.size()) begin
        detail = {detail, $sformatf(" %0d drains seen;", drained_cycles.size())};
        break;
      end
      latency = drained_cycles[full] - (expect_pixel_closed[index] + SCA_HOLD);
      if (latency > latest)
        latest = latency;
      if (latency > SCA_BUDGET || latency < 0) begin
        late++;
        if (late <= 4)
          detail = {detail, $sformatf(" pixel %0d drained %0d cycles after its swap hold end;",
                                      expect_pixel_number[index], latency)};
      end
      full++;
    end
    $display("rate %s: %0d SCA records drained at most %0d cycles after their swap hold end", case_label, full,
             latest);
    check(detail == "" && full > 0,
          $sformatf("%s: every SCA record leaves the readout within 1,024 cycles of its swap hold end", case_label),
          late > 4 ? {detail, $sformatf(" %0d in all", late)} : detail);
  endtask

  // SCA stall run
  //
  // The model runs without the stalls' hold on the drains, so it merges
  // nothing. The design must merge the pixels whose advance finds the other
  // bank still draining, and a MERGED record then equals the sum of the
  // model's records of its pixel and of the pixels whose OVERRUN records
  // follow it, word by word.
  task automatic check_sca_merges();
    int          record;
    int          count;
    int          first;
    int          model;
    int          merged;
    int          overrun;
    int          mismatches;
    bit          at_stop;
    longint      want [SCA_RECORD];
    logic [31:0] got;
    logic [31:0] status;
    bit          outside;
    string       detail;
    string       groups;
    string       strays;

    detail  = "";
    groups  = "";
    strays  = "";
    merged  = 0;
    overrun = 0;
    mismatches = 0;
    if (pixel_first.size() != expect_pixel_first.size())
      detail = $sformatf(" %0d records, one a pixel expected, %0d;", pixel_first.size(), expect_pixel_first.size());
    record = 0;
    while (record < pixel_first.size()) begin
      first = pixel_first[record];
      count = 1;
      while (record + count < pixel_first.size() && pixel_words[pixel_first[record + count]][25])
        count++;

      // Sum the model's records of the group
      foreach (want[word])
        want[word] = 0;
      for (int member = 0; member < count; member++) begin
        model = expected_record(int'(pixel_words[first + 1]) + member);
        if (model < 0 || expect_pixel_length[model] != SCA_RECORD) begin
          detail = {detail, $sformatf(" no SCA record of pixel %0d in the model;", pixel_words[first + 1] + member)};
          continue;
        end
        for (int word = 0; word < SCA_RECORD; word++)
          if (member == 0 || word == 3 || word >= 6)
            want[word] += longint'(expect_pixel_words[expect_pixel_first[model] + word]);
          else if (word == 2)
            want[word] |= longint'(expect_pixel_words[expect_pixel_first[model] + word]);
        if (member > 0) begin
          got = pixel_words[pixel_first[record + member] + 1];
          if (pixel_length[record + member] != 6 || got != pixel_words[first + 1] + 32'(member)
              || pixel_words[pixel_first[record + member] + 3] != expect_pixel_words[expect_pixel_first[model] + 3]
              || pixel_words[pixel_first[record + member] + 4] != expect_pixel_words[expect_pixel_first[model] + 4])
            detail = {detail, $sformatf(" OVERRUN record %0d is pixel %0d of %0d words, word 3 %0d, word 4 %h;",
                                        record + member, got, pixel_length[record + member],
                                        pixel_words[pixel_first[record + member] + 3],
                                        pixel_words[pixel_first[record + member] + 4])};
        end
      end
      if (count > 1) begin
        want[0] = longint'(32'h2100_0000 | 32'(SCA_RECORD));
        merged++;
        overrun += count - 1;
        groups = {groups, $sformatf(" %0d-%0d", pixel_words[first + 1], pixel_words[first + 1] + count - 1)};

        // The first merged advance lies in a stall or in the dwell after it
        model = expected_record(int'(pixel_words[first + 1]));
        outside = 1'b1;
        if (model >= 0)
          foreach (host_stall_first[stall])
            if (expect_pixel_closed[model] >= host_stall_first[stall]
                && expect_pixel_closed[model] <= host_stall_last[stall] + int'(register_file_value(DWELL_REGISTER)))
              outside = 1'b0;
        if (outside)
          strays = {strays, $sformatf(" pixel %0d;", pixel_words[first + 1] + 1)};
      end

      // Compare every word of the full record with the sums
      model   = expected_record(int'(pixel_words[first + 1]) + count - 1);
      at_stop = model >= 0 && closes_at_stop(model);
      if (pixel_length[record] != SCA_RECORD || pixel_cut[record] != 0) begin
        detail = {detail, $sformatf(" record %0d of pixel %0d has %0d words;", record, pixel_words[first + 1],
                                    pixel_length[record])};
      end else begin
        for (int word = 0; word < SCA_RECORD; word++) begin
          got = pixel_words[first + word];
          if (at_stop && (word == 3 || word >= 6 && (word - 6) % SCA_CHANNEL == 0
                                        && tail_live((word - 6) / SCA_CHANNEL)))
            want[word] += stop_delta;
          if (got != 32'(want[word])) begin
            mismatches++;
            if (mismatches <= 4)
              detail = {detail, $sformatf(" pixel %0d word %0d is %0d, the model's records sum to %0d;",
                                          pixel_words[first + 1], word, got, 32'(want[word]))};
          end
        end
      end
      record += count;
    end
    $display("rate %s: %0d MERGED records holding %0d OVERRUN pixels, pixels%s", case_label, merged, overrun,
             groups == "" ? " none" : groups);
    check(detail == "",
          $sformatf("%s: every record, MERGED ones included, equals the sum of the model's records of its pixels",
                    case_label),
          mismatches > 4 ? {detail, $sformatf(" %0d words differ", mismatches)} : detail);
    check(merged > 0 && merged <= host_stall_first.size() && strays == "",
          $sformatf("%s: the stalls merge pixels, each merge beginning in a stall or the dwell after it", case_label),
          $sformatf("%0d MERGED records for %0d stalls;%s", merged, host_stall_first.size(),
                    strays == "" ? "" : {" merged away from a stall:", strays}));
    register_read(RUN_STATUS, status);
    check(status[9:0] == 10'h0, $sformatf("%s: RUN_STATUS clear, no advance dropped", case_label),
          $sformatf("%h", status));
  endtask

  // One run compared with the model
  //
  // plain: no host stall, every list record as the model
  // budget: host stalls inside the list stall budget, nothing may be lost
  // loss: host stalls beyond it, every loss counted in a gap marker
  // limit: 128 us from a run spectrum block at 8 Mcps, nothing may be lost
  // limit_loss: the same with a longer stall, every loss counted
  // drain: limit, and the pixel record behind the stall drains in 289 us
  // overrun: a host stall over many advances, records and flags as the model
  // sca: SCA records at the 2,048-cycle dwell with trace reads, window sums
  // sca_stall: SCA records with host stalls that merge pixels
  bit sca_no_clear = 1'b0;

  task automatic rate_run(input string name, input string mode);
    bit          stalls;
    bit          loss;
    bit          limit;
    bit          sca;
    int          ready;
    logic [31:0] dropped;
    logic [31:0] level;
    longint      dropped_before;
    string       detail;

    stalls = mode inside {"budget", "loss", "overrun", "sca_stall"};
    limit  = mode inside {"limit", "limit_loss", "drain"};
    loss   = mode inside {"loss", "limit_loss", "overrun"};
    sca    = mode inside {"sca", "sca_stall"};
    scenario_tag = mode;
    host_stall_first.delete();
    host_stall_last.delete();
    if (stalls && !load_host_file(name))
      finish();
    if (loss && (!load_rate_model_gaps(name) || !load_event_times(name)))
      finish();
    if (limit && !load_model_writes(name))
      finish();

    // The run spectra are cleared, and the clear has ended, before START
    wait_list_empty();
    record_list_reads(1'b1);
    if (sca_no_clear)
      $display("rate %s: no RUN_SPEC_CLEAR before START", mode);
    start_case(name, !sca_no_clear);
    window_first = expect_pixel_closed.size() > 2 ? expect_pixel_closed[0] : 0;
    window_last  = expect_pixel_closed.size() > 2 ? expect_pixel_closed[expect_pixel_closed.size() - 2] : 0;

    // Measure the overrun run from the end of its stall to STOP
    if (mode == "overrun" && host_stall_last.size() > 0) begin
      window_first = host_stall_last[0] + 1;
      window_last  = stim_stop;
    end
    if (window_last <= window_first)
      check(1'b0, $sformatf("%s: at least three pixels for the bandwidth window", case_label));
    clear_monitor();
    monitor_on  = 1'b1;
    rate_stalls = stalls;

    // Stall from a run spectrum block at the swap hold end in the pause
    if (limit) begin
      drain_armed = mode == "drain";
      ready = limit_ready();
      check(ready >= 0, $sformatf("%s: a swap hold ends in a pause of the list with 255 records below a block",
                                  case_label));
      if (ready >= 0) begin
        limit_stall(ready);
        wait_run_cycle(limit_first + limit_cycles + LIMIT_SETTLE);
        register_read(LIST_DROPPED, dropped);
        register_read(LIST_STATUS, level);
        $display("rate %s: %0d records dropped, %0d waiting %0d cycles after the stall", case_label, dropped,
                 level[12:0], LIMIT_SETTLE);
        if (mode != "limit_loss")
          check(dropped == 0, $sformatf("%s: no list record dropped in the %.0f us stall", case_label,
                                        real'(limit_cycles) / 65.0),
                $sformatf("%0d dropped", dropped));
        else
          check(dropped > 0, $sformatf("%s: the %.0f us stall drops records", case_label,
                                       real'(limit_cycles) / 65.0), "none dropped");
      end
    end

    if (mode == "sca")
      sca_read_during_run();

    // Read the drops after each stall has settled
    detail = "";
    dropped_before = 0;
    foreach (host_stall_first[index]) begin
      wait_run_cycle(host_stall_last[index] + STALL_SETTLE);
      register_read(LIST_DROPPED, dropped);
      register_read(LIST_STATUS, level);
      $display("rate %s: stall at cycles %0d-%0d (%.1f us): %0d records dropped, %0d waiting %0d cycles after it",
               case_label, host_stall_first[index], host_stall_last[index],
               real'(host_stall_last[index] - host_stall_first[index] + 1) / 65.0,
               longint'(dropped) - dropped_before, level[12:0], STALL_SETTLE);
      if (longint'(dropped) != dropped_before)
        detail = {detail, $sformatf(" %0d in the stall at %0d;", longint'(dropped) - dropped_before,
                                    host_stall_first[index])};
      dropped_before = longint'(dropped);
    end
    if (mode inside {"budget", "sca_stall"})
      check(detail == "", $sformatf("%s: no list record dropped in any stall", case_label), detail);

    stop_case();
    rate_stalls = 1'b0;
    drain_case(0, loss ? 1 << 30 : 0);
    wait_list_empty();
    record_list_reads(1'b0);
    monitor_on = 1'b0;

    // Traffic
    report_bandwidth();
    if (limit) begin
      check(model_list_mcps >= LIMIT_MCPS * (1.0 - LIMIT_TOLERANCE)
            && model_list_mcps <= LIMIT_MCPS * (1.0 + LIMIT_TOLERANCE),
            $sformatf("%s: the model's list records come at 8 Mcps within 3%%", case_label),
            $sformatf("%.3f Mcps", model_list_mcps));
      check(list_bridge_mbps <= LIMIT_LIST_MBPS,
            $sformatf("%s: list blocks at most 65 MB/s at the bridge at the full list rate", case_label),
            $sformatf("%.2f MB/s", list_bridge_mbps));
      if (limit_first >= 0)
        check_limit_order();
      if (mode == "drain")
        check_drain_held();
    end
    check_list_before_last_pixel();

    // Pixel records
    if (sca)
      check_layout($sformatf("%s: every full record is an SCA record of 158 words", case_label), 1'b1);
    if (mode == "overrun") begin
      check_overrun_records();
    end else if (mode == "sca_stall") begin
      check_sca_merges();
    end else begin
      check_pixel_window();
      check_no_overrun();
    end
    if (mode == "sca")
      check_sca_budget();
    if (mode != "sca_stall")
      check_pixel_order();

    // List records
    if (loss) begin
      analyze_lossy_list(register_file_value(TS_PRESET_HI) & 32'hFFFF);
      check(received_gap_sum > 0, $sformatf("%s: the stalls beyond the budget drop records", case_label),
            "no gap marker counts a drop");
      check_loss_counted($sformatf("%s: every list record is received or counted in a gap marker", case_label));
      check_list_dropped($sformatf("%s: LIST_DROPPED equals the sum of the gap marker counts", case_label));
      if (!limit)
        check_rate_gap_words($sformatf("%s: gap markers carry the sync count and timestamp bits 47:32 of the model",
                                       case_label));
      check(rebuilt_wrong == 0 && received_events > 0,
            $sformatf("%s: the host rebuilds the 48-bit timestamp of every received event", case_label),
            $sformatf("%0d of %0d wrong", rebuilt_wrong, received_events));
      if (limit)
        $display("rate %s: the design dropped %0d records in %0d gap markers", case_label, received_gap_sum,
                 received_gap_records.size());
      else
        $display("rate %s: the design dropped %0d records in %0d gap markers, the model with the host file %0d in %0d",
                 case_label, received_gap_sum, received_gap_records.size(), rate_model_dropped(),
                 rate_model_gaps.size());
    end else begin
      compare_list('hFF);
      register_read(LIST_DROPPED, dropped);
      check(command_answered && dropped == 0, $sformatf("%s: no list record dropped", case_label),
            $sformatf("LIST_DROPPED %0d", dropped));
    end
    check_list_stream(name, {case_label,
                             ": every list record and gap marker in order as the model, with its drop counts"});

    // Records, counters and spectra against the model
    if (mode != "sca_stall")
      compare_pixels('hFF);
    compare_counters('hFF, !loss);
    if (sca) begin
      late_lost = '{default: 0};
      check_record_sums(case_label);
      read_run_spectra(case_label);
      compare_read_spectra($sformatf("%s: run spectrum of every channel as the model after a completed clear",
                                     case_label), 1'b0);
      check_window_sums($sformatf("%s: window sums equal the run spectrum over each window", case_label), 1'b0);
    end else begin
      check_record_counters(case_label);
      compare_run_spectra('hFF);
    end
    check_protocol();
  endtask

  initial begin
    string name;
    string mode;
    int    stall_us;
    #1;
    if (!$value$plusargs("rate_case=%s", name))
      name = "rate";
    if (!$value$plusargs("rate_mode=%s", mode))
      mode = "plain";
    if (!$value$plusargs("host_period=%d", host_period))
      host_period = 100;
    if (!$value$plusargs("host_accept=%d", host_accept))
      host_accept = host_period * 7 / 10;
    if (!$value$plusargs("limit_stall_us=%d", stall_us))
      stall_us = mode == "limit_loss" ? 400 : 128;
    void'($value$plusargs("limit_lead=%d", limit_lead));
    void'($value$plusargs("drain_period=%d", drain_period));
    void'($value$plusargs("drain_accept=%d", drain_accept));
    void'($value$plusargs("sca_trace_every=%d", sca_trace_every));
    void'($value$plusargs("sca_trace_lead=%d", sca_trace_lead));
    void'($value$plusargs("sca_read_kind=%d", sca_read_kind));
    sca_no_clear = $test$plusargs("sca_no_clear");
    limit_cycles = 65 * stall_us;
    if (!(mode inside {"plain", "budget", "loss", "limit", "limit_loss", "drain", "overrun", "sca", "sca_stall"})
        || host_accept < 1 || host_accept > host_period - 2 || drain_accept < 3 || drain_accept > drain_period - 2
        || sca_trace_every < 1 || !(sca_read_kind inside {1, 2})) begin
      check(1'b0, "rate run settings", $sformatf("mode %s, host accepting %0d of %0d, %0d of %0d in the drain",
                                                  mode, host_accept, host_period, drain_accept, drain_period));
      finish();
    end
    $display("rate: case %s, mode %s, host accepting on %0d of every %0d bridge edges", name, mode, host_accept,
             host_period);

    // Bring up and calibrate as the top-level scenarios do
    power_up();
    watch_armed = 1'b1;
    register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    calibrate_edges("setup");
    scenario_tag = "setup";
    align_latency("setup", 1'b1);
    register_write(RUN_STATUS, 32'h3FF);
    register_write(RX_CORE_STATUS, 32'h3C);

    // Slow the phase drift to 1 fs a frame, so the ADC phases move by 1.3 ns
    // over the run. At the testbench's 4 fs a frame an ADC A frame starts a
    // whole bit before its reference edge after about 17 ms, and the ADC
    // model then sends two bits on one DCO edge.
    drift_a = 1;
    drift_b = -1;
    rate_run(name, mode);
    finish();
  end
