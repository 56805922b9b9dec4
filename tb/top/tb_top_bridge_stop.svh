// Bridge clock stops at random points

  localparam logic [31:0] READ_STOP_WRITE   = 32'h21F0_1188;
  localparam int          READ_STOP_FIRST   = 16'h1188;
  localparam int          READ_STOP_HELD    = 32;
  localparam int          CHANNEL_2_FIRST   = 16'h1180;
  localparam int          CHANNEL_2_LOW     = 7;
  localparam int          CHANNEL_3_FIRST   = 16'h11C8;

  // Stop points drawn from the test seed alone, so that a run is repeated
  // by its seed whatever else draws random numbers
  longint unsigned stop_random_state = 0;

  function automatic int stop_random(input int low, input int high);
    longint unsigned mixed;
    if (stop_random_state == 0)
      stop_random_state = longint'(seed) << 32 | 32'h5EED;
    stop_random_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = stop_random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return low + int'(mixed % longint'(high - low + 1));
  endfunction

  function automatic int pll_coast();
    int periods;
    if (!$value$plusargs("pll_coast=%d", periods))
      periods = 8;
    return periods;
  endfunction

  // Scenario bridge_stop: the bridge stops its clock at a random word of
  // the first full pixel record of a spectrum run and starts it again 4 to
  // 8 us later
  task automatic bridge_stop_run(input int run);
    longint deadline;
    int     stop_word;
    int     stop_ns;
    bit     hold_high;
    bit     txe_low;
    int     record;
    int     first_status;
    int     resync_before;
    int     cut;
    int     resync;
    int     received;
    int     counted;
    int     seen;
    int     found;
    string  label;
    string  detail;
    label     = $sformatf("bridge_stop run %0d", run);
    stop_word = stop_random(1, FULL_RECORD_WORDS - 1);
    hold_high = stop_random(0, 1) == 1;
    stop_ns   = stop_random(4000, 8000);
    scenario_tag = label;
    $display("%s: bridge clock stops after word %0d of the first full pixel record, held %s for %0d ns", label,
             stop_word, hold_high ? string'("high") : string'("low"), stop_ns);
    stall_chance = 0;
    stall_hold   = 1'b0;
    bridge_watch_start(label);
    start_case("bridge_stop");

    // Give the last edge with the chosen word
    deadline = ref_edges + 40000;
    while (!(pixel_first.size() == 0 && packet.size() >= stop_word && packet[0][31:28] == 4'd2)
           && ref_edges < deadline)
      @(host_edge);
    check(pixel_first.size() == 0 && packet.size() == stop_word && packet_length == FULL_RECORD_WORDS,
          {label, ": host inside the first full pixel record at the stop word"},
          $sformatf("%0d pixel records, %0d of %0d words", pixel_first.size(), packet.size(), packet_length));
    record        = int'(packet[1]);
    first_status  = status_code.size();
    resync_before = status_count(STATUS_USB_RESYNC);
    txe_low       = !usb_txe_n;
    stop_bridge_clock(label, stop_ns, hold_high);
    check(txe_low, {label, ": the host takes every word, so TXE_N is low when the clock stops"});
    wait_usb_resync(label, resync_before);

    // Words of the cut record that the host took before the fill run
    cut = -1;
    foreach (pixel_first[index])
      if (pixel_words[pixel_first[index] + 1] == 32'(record) && pixel_cut[index] > 0 && cut < 0)
        cut = index;
    resync = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_USB_RESYNC)
        resync = index;
    received = cut >= 0 ? pixel_length[cut] - pixel_cut[cut] : 0;
    check(cut >= 0 && resync >= 0 && pixel_cut[cut] + status_fills[resync] == 16384,
          {label, ": the fill run completes the cut pixel record and USB_RESYNC follows 16,384 fill words"},
          cut < 0 ? "no cut record" : $sformatf("%0d + %0d fill words", pixel_cut[cut], status_fills[resync]));

    // Let the run go on and stop it. The discard count is reported once the
    // next packet reaches the FIFO, so it is taken after the drain.
    stop_case();
    drain_case();
    bridge_watch_end(label);
    counted = discards_since(first_status, 0);
    if (planted("received_short", run))
      received--;
    $display("%s: stop after word %0d of pixel %0d, %0d received + %0d counted in UPSTREAM_DISCARD = %0d of %0d",
             label, stop_word, record, received, counted, received + counted, FULL_RECORD_WORDS);
    check(cut >= 0 && received + counted == FULL_RECORD_WORDS,
          {"UPSTREAM_DISCARD, ", label, ": every word of the cut record reaches the host before the fill run ",
           "or is counted with word 3 = 0"},
          $sformatf("%0d received + %0d counted, record of %0d words", received, counted, FULL_RECORD_WORDS));

    // One record per pixel the model closes, each whole but the cut one.
    // Overruns change which records are full, so only the lengths are tied.
    detail = "";
    seen   = 0;
    foreach (expect_pixel_number[index]) begin
      if (expect_pixel_number[index] == record)
        continue;
      found = 0;
      foreach (pixel_first[item])
        if (pixel_words[pixel_first[item] + 1] == 32'(expect_pixel_number[index]) && pixel_cut[item] == 0
            && pixel_length[item] inside {6, FULL_RECORD_WORDS}
            && !(planted("record_missing", run) && item == pixel_first.size() - 1))
          found++;
      if (found != 1)
        detail = {detail, $sformatf(" pixel %0d arrives %0d times whole;", expect_pixel_number[index], found)};
      seen++;
    end
    if (pixel_first.size() != expect_pixel_number.size())
      detail = {detail, $sformatf(" %0d records for %0d pixels;", pixel_first.size(), expect_pixel_number.size())};
    check(detail == "" && seen > 0,
          {"Resets of one domain, usb, ", label, ": upstream data waits in the FIFO, so every record after the ",
           "cut one arrives whole"}, seen == 0 ? "no later record" : detail);
    compare_counters('hFF);
    check_ports({"F7 ", label, ": no usb port takes a transfer while usb is in reset"}, USB_PORT_MASK);
    check_protocol();
  endtask

  task automatic scenario_bridge_stop();
    int runs;
    if (!$value$plusargs("bridge_stop_runs=%d", runs))
      runs = 3;
    $display("scenario bridge_stop: bridge clock stopped inside a pixel record, %0d runs", runs);
    if (!load_planted("bridge_stop_bad.txt"))
      return;
    for (int run = 0; run < runs; run++)
      bridge_stop_run(run);
  endtask

  // Scenario bridge_read_stop: the bridge stops its clock while a write of
  // 32 registers to channel 2 crosses it, before its last word or a few
  // edges after it
  int read_stop_further [$];
  bit read_stop_cut [$];
  bit read_stop_done [$];

  function automatic bit same_words(input logic [31:0] first [$], input logic [31:0] second [$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[index])
      if (first[index] !== second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic read_registers(input int address, input int count, output logic [31:0] values [$],
                                output bit ok);
    register_command(1'b0, address, count);
    ok = command_answered && command_error == ERROR_OK;
    values.delete();
    for (int index = 0; index < count; index++)
      values.push_back(read_data[index]);
  endtask

  task automatic bridge_read_stop_case(input int number, input int cut_words, input int further_edges,
                                       input bit hold_high);
    logic [31:0] previous [$];
    logic [31:0] written [$];
    logic [31:0] after [$];
    logic [31:0] low_before [$];
    logic [31:0] low_after [$];
    logic [31:0] next_before [$];
    logic [31:0] next_after [$];
    logic [31:0] scratch_before;
    logic [31:0] scratch_after;
    logic [31:0] value;
    logic [31:0] status;
    longint      deadline;
    longint      last_word;
    longint      last_edge;
    int          stop_ns;
    int          first_reply;
    int          resync_before;
    int          write_replies;
    int          strays;
    int          held;
    int          changed;
    int          further;
    bit          ok;
    bit          neighbours_ok;
    bit          executed;
    bit          lost;
    string       label;
    string       hold;
    string       outcome;
    hold    = hold_high ? string'("high") : string'("low");
    label   = cut_words > 0 ? $sformatf("bridge_read_stop cut %0d %s", cut_words, hold)
                            : $sformatf("bridge_read_stop edges %0d %s", further_edges, hold);
    stop_ns = stop_random(4000, 8000);
    scenario_tag = label;
    $display("%s: the write loses its last %0d words, %0d bridge edges follow its last word, clock held %s for %0d ns",
             label, cut_words, further_edges, hold, stop_ns);

    // Values before, and a new value for each register
    read_registers(READ_STOP_FIRST, READ_STOP_HELD, previous, ok);
    check(ok, {label, ": channel 2 registers 0x08 to 0x27 read before"}, error_text());
    read_registers(CHANNEL_2_FIRST, CHANNEL_2_LOW, low_before, neighbours_ok);
    read_registers(CHANNEL_3_FIRST, READ_STOP_HELD, next_before, ok);
    neighbours_ok &= ok;
    register_read(SCRATCH, scratch_before);
    foreach (previous[index])
      written.push_back(previous[index] ^ 32'h1);
    bridge_watch_start(label);

    // Send the write and give the last bridge edge
    first_reply   = reply_echo.size();
    resync_before = status_count(STATUS_USB_RESYNC);
    last_word     = words_down + 1 + READ_STOP_HELD - cut_words;
    host_send(READ_STOP_WRITE);
    foreach (written[index])
      host_send(written[index]);
    deadline = ref_edges + 20000;
    while (words_down < last_word && ref_edges < deadline)
      @(host_edge);
    check(words_down == last_word, {label, ": the bridge takes the words of the write up to the stop"},
          $sformatf("%0d words short", last_word - words_down));
    last_edge = down_edge;
    repeat (further_edges)
      @(host_edge);
    stop_bridge_clock(label, stop_ns, hold_high);
    further = int'(bridge_stop_edge - last_edge);

    // The host answers USB_RESYNC with its fill words, then reads ID
    wait_usb_resync(label, resync_before);
    register_read(16'h0000, value);
    check(command_answered && value == 32'h0BA1_1A57, {label, ": the ID read after the fill run is answered"},
          $sformatf("%h, %s", value, error_text()));
    if (planted("unlisted_command", number))
      register_read(SCRATCH, value);
    if (planted("cut_completed", number) && cut_words > 0) begin
      foreach (written[index])
        command_data[index] = written[index];
      register_command(1'b1, READ_STOP_FIRST, READ_STOP_HELD);
    end
    bridge_watch_end(label);

    // Replies since the write
    write_replies = 0;
    strays        = 0;
    status        = FILL;
    for (int index = first_reply; index < reply_echo.size(); index++) begin
      if (reply_echo[index] == READ_STOP_WRITE) begin
        write_replies++;
        status = reply_status[index];
      end else if (reply_echo[index] != ID_READ) begin
        strays++;
        $display("%s: reply to %h, which the host did not send", label, reply_echo[index]);
      end
    end

    // Planted changes after the write
    if (planted("partial_write", number)) begin
      register_read(READ_STOP_FIRST + 5, value);
      register_write(READ_STOP_FIRST + 5, value == written[5] ? previous[5] : written[5]);
    end
    if (planted("crossed_undone", number) && cut_words == 0) begin
      foreach (previous[index])
        command_data[index] = previous[index];
      register_command(1'b1, READ_STOP_FIRST, READ_STOP_HELD);
    end
    if (planted("neighbour_write", number))
      register_write(CHANNEL_3_FIRST, next_before[0] ^ 32'h1);

    // Registers after
    read_registers(READ_STOP_FIRST, READ_STOP_HELD, after, ok);
    check(ok, {label, ": channel 2 registers 0x08 to 0x27 read after"}, error_text());
    held    = 0;
    changed = 0;
    foreach (after[index]) begin
      if (after[index] == written[index])
        held++;
      if (after[index] != previous[index])
        changed++;
    end
    executed = write_replies == 1 && status[15:12] == 4'(ERROR_OK) && status[8:0] == 9'(READ_STOP_HELD)
               && held == READ_STOP_HELD;
    lost     = write_replies == 0 && changed == 0;
    read_stop_further.push_back(further);
    read_stop_cut.push_back(cut_words > 0);
    read_stop_done.push_back(executed);
    outcome  = executed ? string'("executed") : lost ? string'("lost") : string'("partly made");
    $display("%s: last word at usb edge %0d, %0d further bridge edges, write %s (%0d replies, %0d registers new, %0d changed)",
             label, last_edge, further, outcome, write_replies, held, changed);

    check(executed || lost,
          {"245 FIFO mode, ", label, ": the write is all or nothing, one OK reply with the 32 registers written ",
           "or no reply and none changed"},
          $sformatf("%0d replies, status %h, %0d registers hold the new value, %0d changed", write_replies, status,
                    held, changed));
    if (cut_words > 0)
      check(lost, {"245 FIFO mode, ", label, ": a write cut before its last word crossed has no reply and no effect"},
            $sformatf("%0d replies, %0d registers changed", write_replies, changed));
    else if (pll_coast() > 0)
      check(executed, {"Resets of one domain, usb, ", label, ": a write whose 33 words crossed the bridge is ",
                       "executed and answered"},
            $sformatf("%0d replies, %0d registers changed", write_replies, changed));
    else
      $display("%s: not checked that the write is executed, the usb PLL stops with the bridge clock", label);
    check(strays == 0, {label, ": no reply to a command the host did not send"}, $sformatf("%0d replies", strays));

    // No word the host did not send acts as a command
    read_registers(CHANNEL_2_FIRST, CHANNEL_2_LOW, low_after, ok);
    neighbours_ok &= ok;
    read_registers(CHANNEL_3_FIRST, READ_STOP_HELD, next_after, ok);
    neighbours_ok &= ok;
    register_read(SCRATCH, scratch_after);
    check(neighbours_ok && same_words(low_after, low_before) && same_words(next_after, next_before)
          && scratch_after == scratch_before,
          {label, ": channel 2 offsets 0x00 to 0x06, channel 3 offsets 0x08 to 0x27 and SCRATCH keep their values"});

    // Put the registers back
    foreach (previous[index])
      command_data[index] = previous[index];
    register_command(1'b1, READ_STOP_FIRST, READ_STOP_HELD);
    check(command_answered && command_error == ERROR_OK && command_done == READ_STOP_HELD,
          {label, ": channel 2 registers restored"}, error_text());
    if (!same_words(next_after, next_before)) begin
      foreach (next_before[index])
        command_data[index] = next_before[index];
      register_command(1'b1, CHANNEL_3_FIRST, READ_STOP_HELD);
    end
    check_ports({"F7 ", label, ": no usb port takes a transfer while usb is in reset"}, USB_PORT_MASK);
    check_protocol();
  endtask

  // Cases of +bridge_read_cases, each cutK:high, cutK:low, edgesE:high or
  // edgesE:low, or full for cut 1 to 4 and edges 0 to 7 at both levels
  task automatic scenario_bridge_read_stop();
    string cases;
    string item;
    string hold;
    int    amount;
    int    number;
    int    lowest_done;
    int    highest_lost;
    bit    all_done;
    $display("scenario bridge_read_stop: bridge clock stopped around the last word of a register write");
    if (!$value$plusargs("bridge_read_cases=%s", cases))
      cases = "cut1:high,cut3:low,edges0:low,edges1:high,edges3:low";
    if (cases == "full") begin
      cases = "";
      for (int level = 1; level >= 0; level--) begin
        for (int count = 1; count <= 4; count++)
          cases = {cases, $sformatf("cut%0d:%s,", count, level ? "high" : "low")};
        for (int count = 0; count <= 7; count++)
          cases = {cases, $sformatf("edges%0d:%s,", count, level ? "high" : "low")};
      end
    end
    if (!load_planted("bridge_stop_bad.txt"))
      return;
    read_stop_further.delete();
    read_stop_cut.delete();
    read_stop_done.delete();

    // Run each case of the list
    number = 0;
    item   = "";
    for (int index = 0; index <= cases.len(); index++) begin
      if (index < cases.len() && cases[index] != ",") begin
        item = {item, cases[index]};
        continue;
      end
      if (item == "")
        continue;
      hold = "";
      if ($sscanf(item, "cut%d:%s", amount, hold) == 2 && amount > 0 && amount <= READ_STOP_HELD
          && (hold == "high" || hold == "low"))
        bridge_read_stop_case(number, amount, 0, hold == "high");
      else if ($sscanf(item, "edges%d:%s", amount, hold) == 2 && amount >= 0 && (hold == "high" || hold == "low"))
        bridge_read_stop_case(number, 0, amount, hold == "high");
      else
        check(1'b0, "bridge_read_stop: case list parses", item);
      number++;
      item = "";
    end
    check(number > 0, "bridge_read_stop: at least one case runs", cases);

    // Further bridge edges after the last word against the outcome
    lowest_done  = -1;
    highest_lost = -1;
    for (int edges = 63; edges >= 0; edges--) begin
      int runs;
      int done;
      runs = 0;
      done = 0;
      foreach (read_stop_further[index])
        if (!read_stop_cut[index] && read_stop_further[index] == edges) begin
          runs++;
          done += read_stop_done[index];
        end
      if (runs == 0)
        continue;
      $display("bridge_read_stop: %0d further bridge edges, executed in %0d of %0d cases", edges, done, runs);
      all_done = done == runs;
      if (done < runs && highest_lost < 0)
        highest_lost = edges;
      if (all_done && highest_lost < 0)
        lowest_done = edges;
    end
    $display("bridge_read_stop: usb PLL coast %0d periods, whole writes executed in every case from %0d further bridge edges, lost at up to %0d",
             pll_coast(), lowest_done, highest_lost);
  endtask
