// Scenarios

  localparam int RESET_CTRL   = 16'h0004;
  localparam int RESET_STATUS = 16'h0005;
  localparam int RX_CTRL      = 16'h0020;
  localparam int RX_ALIGN_A   = 16'h0100;
  localparam int RX_ALIGN_B   = 16'h0200;

  localparam int ACCESS_PAIRS = 160;

  string normal_case;
  int    rx_delay_a = 3;
  int rx_delay_b = 3;

  function automatic bit wanted(input string name);
    string item;
    item = "";
    for (int index = 0; index <= scenarios.len(); index++) begin
      if (index == scenarios.len() || scenarios[index] == ",") begin
        if (item == name)
          return 1'b1;
        item = "";
      end else begin
        item = {item, scenarios[index]};
      end
    end
    return 1'b0;
  endfunction

  // Wait for both receivers to report alignment
  task automatic wait_aligned(input string what, input int limit_cycles = 40000);
    logic [31:0] align_a;
    logic [31:0] align_b;
    longint      deadline;
    deadline = ref_edges + limit_cycles;
    do begin
      wait_cycles(200);
      register_command(1'b0, RX_ALIGN_A, 1);
      align_a = command_answered && command_error == ERROR_OK ? read_data[0] : 32'h0;
      register_command(1'b0, RX_ALIGN_B, 1);
      align_b = command_answered && command_error == ERROR_OK ? read_data[0] : 32'h0;
    end while (!(align_a[0] && align_b[0]) && ref_edges < deadline);
    check(align_a[0] && align_b[0], what, $sformatf("RX_ALIGN A %h, B %h", align_a, align_b));
  endtask

  // Clear the receiver loss flags of RUN_STATUS once both ADCs are aligned. A
  // flag is set again in every cycle up to 256 core cycles after the first
  // sample of the realigned ADC, so a clear is repeated until it holds.
  task automatic clear_lost_flags(input string what);
    logic [31:0] value;
    longint      deadline;
    int          writes;
    deadline = ref_edges + 20000;
    writes   = 0;
    do begin
      if (!planted("lost_flags_kept"))
        register_write(RUN_STATUS, 32'hFF);
      writes++;
      register_read(RUN_STATUS, value);
      if (value[7:0] != 8'h00)
        wait_cycles(200);
    end while (value[7:0] != 8'h00 && ref_edges < deadline);
    if (writes > 1)
      $display("%s: RUN_STATUS cleared after %0d writes", what, writes);
    check(value[7:0] == 8'h00, {what, ": RUN_STATUS bits 7:0 clear once the receivers have restarted"},
          $sformatf("%h", value));
  endtask

  // Print the receiver state
  task automatic report_receivers(input string label);
    logic [31:0] values [5];
    int          addresses [5];
    addresses = '{RX_ALIGN_A, RX_ALIGN_B, RX_CORE_STATUS, RUN_STATUS, 16'h0021};
    foreach (addresses[index]) begin
      register_command(1'b0, addresses[index], 1);
      values[index] = command_answered && command_error == ERROR_OK ? read_data[0] : 32'hxxxx_xxxx;
    end
    $display("%s: RX_ALIGN A %h, B %h, RX_CORE_STATUS %h, RUN_STATUS %h, RX_LOSS_COUNT %h", label, values[0],
             values[1], values[2], values[3], values[4]);
  endtask

  // Power-up: fill run, USB_RESYNC, CORE_READY, ID and alignment
  task automatic power_up();
    longint      deadline;
    logic [31:0] value;
    int          resync;

    $display("power-up: waiting for the fill run and USB_RESYNC");
    deadline = ref_edges + 100000;
    while (status_count(STATUS_USB_RESYNC) == 0 && ref_edges < deadline)
      @(posedge ref_clk);
    resync = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_USB_RESYNC && resync < 0)
        resync = index;
    check(resync >= 0 && status_fills[resync] == 16384,
          "power-up: USB_RESYNC after a fill run of 16,384 words",
          resync < 0 ? "no USB_RESYNC" : $sformatf("%0d fill words", status_fills[resync]));
    if (resync < 0)
      finish();

    deadline = ref_edges + 50000;
    while (status_count(STATUS_CORE_READY) == 0 && ref_edges < deadline)
      @(posedge ref_clk);
    check(status_count(STATUS_CORE_READY) == 1, "power-up: one CORE_READY status");

    register_read(16'h0000, value);
    check(command_answered && value == 32'h0BA1_1A57, "power-up: ID register reads 0x0BA11A57",
          $sformatf("%h", value));
    register_read(16'h0001, value);
    check(command_answered && value == 32'h0001_0000, "power-up: VERSION register reads 0x00010000",
          $sformatf("%h", value));
    register_write(16'h0002, 32'h5A5A_1234);
    register_read(16'h0002, value);
    check(value == 32'h5A5A_1234, "power-up: SCRATCH write and read back", $sformatf("%h", value));
    wait_aligned("power-up: both receivers aligned", 200000);
  endtask

  // Pick each ADC's capture edge from the phase detector and realign
  task automatic calibrate_edges(input string label);
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    register_write(RX_CTRL, 32'h0000_0202, {label, ": RX_CTRL calibrate written"});
    wait_cycles(6000);
    register_read(RX_PHASE_A, phase_a);
    register_read(RX_PHASE_A + 1, phase_b);
    $display("%s: RX_PHASE_A %h, RX_PHASE_B %h", label, phase_a, phase_b);
    register_write(RX_CTRL, 32'h0000_0101);
    wait_aligned({label, ": both receivers realigned after calibration"});
    report_receivers(label);
  endtask

  // Measure the offset of each ADC and of the pins from the model with the
  // pulser case. Only events before its sync are used, since the sync moves
  // the timestamps by the pin offset.
  logic [31:0] sync_marker_expected;
  int          offset_a;
  int          offset_b;
  int          offset_pins;
  bit          offsets_valid;

  task automatic measure_offsets();
    logic [31:0] expected_ts [8][$];
    logic [31:0] received_ts [8][$];
    int          offsets [8];
    bit          found [8];
    int          channel;

    start_case("cal");
    stop_case();
    drain_case();
    offsets_valid = 1'b1;
    for (int c = 0; c < 8; c++) begin
      expected_ts[c].delete();
      received_ts[c].delete();
      found[c] = 1'b0;
    end
    foreach (expect_list_record[index])
      expected_ts[expect_list_channel[index]].push_back(expect_list_record[index][31:0]);
    foreach (list_records[index])
      if (list_records[index][63:61] == 3'd0) begin
        channel = int'(list_records[index][60:58]);
        received_ts[channel].push_back(list_records[index][31:0]);
      end
    if ($test$plusargs("verbose")) begin
      foreach (list_records[index])
        $display("calibration: list record %h", list_records[index]);
      for (int word = 0; word < 6 && pixel_words.size() > 6; word++)
        $display("calibration: pixel word %0d %h", word, pixel_words[word]);
    end
    for (int c = 0; c < 8; c++) begin
      if (expected_ts[c].size() == 0 || received_ts[c].size() == 0) begin
        offsets_valid = 1'b0;
        continue;
      end
      offsets[c] = int'(received_ts[c][0]) - int'(expected_ts[c][0]);
      found[c]   = 1'b1;
    end
    offset_a = offsets[0];
    offset_b = offsets[4];
    for (int c = 0; c < 8; c++)
      if (!found[c] || offsets[c] != (c < 4 ? offset_a : offset_b))
        offsets_valid = 1'b0;

    offset_pins = 0;
    foreach (expect_markers[index])
      if (expect_markers[index][63:61] == 3'd3)
        foreach (list_records[received])
          if (list_records[received][63:61] == 3'd3)
            offset_pins = int'(list_records[received][31:0]) - int'(expect_markers[index][31:0]);
    $display("calibration: ADC A %0d, ADC B %0d, pins %0d cycles from the model%s", offset_a, offset_b,
             offset_pins, offsets_valid ? "" : " (channels disagree)");
  endtask

  // Bring both ADCs to the sample lead in use by RX_DELAY, as a user
  // would with a pulser split to every channel
  task automatic align_latency(input string label, input bit move_lead);
    for (int attempt = 0; attempt < 3; attempt++) begin
      measure_offsets();
      if (!offsets_valid)
        break;
      if (offset_a == 0 && offset_b == 0 && offset_pins == 0)
        break;
      if (move_lead) begin
        sample_lead = sample_lead + offset_a;
        rx_delay_b  = rx_delay_b - (offset_b - offset_a);
      end else begin
        rx_delay_a = rx_delay_a - offset_a;
        rx_delay_b = rx_delay_b - offset_b;
      end
      pin_lead = pin_lead + offset_pins;
      if (rx_delay_a < 0 || rx_delay_a > 7 || rx_delay_b < 0 || rx_delay_b > 7) begin
        check(1'b0, {label, ": RX_DELAY within 0 to 7"}, $sformatf("A %0d, B %0d", rx_delay_a, rx_delay_b));
        rx_delay_a = rx_delay_a < 0 ? 0 : rx_delay_a > 7 ? 7 : rx_delay_a;
        rx_delay_b = rx_delay_b < 0 ? 0 : rx_delay_b > 7 ? 7 : rx_delay_b;
      end
      $display("%s: sample lead %0d, pin lead %0d, RX_DELAY A %0d, B %0d", label, sample_lead, pin_lead,
               rx_delay_a, rx_delay_b);
      register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    end
    check(offsets_valid && offset_a == 0 && offset_b == 0 && offset_pins == 0,
          {label, ": both ADCs and the pins at the target latency"},
          $sformatf("A %0d, B %0d, pins %0d", offset_a, offset_b, offset_pins));
    if (offsets_valid && offset_a == 0 && offset_b == 0 && offset_pins == 0) begin
      compare_list('hFF);
      compare_pixels('hFF);
      compare_counters('hFF);
      check_protocol();
    end
  endtask

  // Scenario a: list mode, several pixels, host stalls
  task automatic scenario_normal();
    $display("scenario a: normal run with list mode and stalls");
    scenario_tag = "a";
    stall_chance = 24;
    stall_max    = 16;
    run_case(normal_case, 'hFF, 1'b1);
    stall_chance = 0;
  endtask

  // Scenario d: list records read as little-endian 64-bit words, checked on
  // the records of the last run. The energy is left out here because it has
  // its own check in every run.
  task automatic scenario_word_order();
    int          compared;
    int          matched;
    int          swapped;
    $display("scenario d: list record word order");
    scenario_tag = "d";
    if (case_name != normal_case)
      run_case(normal_case);
    compared = expect_list_record.size();
    matched  = 0;
    swapped  = 0;
    foreach (expect_list_record[expected]) begin
      bit straight;
      bit reversed;
      straight = 1'b0;
      reversed = 1'b0;
      foreach (list_records[index]) begin
        straight |= list_records[index] == expect_list_record[expected];
        reversed |= {list_records[index][31:0], list_records[index][63:32]} == expect_list_record[expected];
      end
      matched += int'(straight);
      swapped += int'(reversed && !straight);
    end
    check(compared == expect_list_record.size() && matched == compared && compared > 0,
          "R3: timestamp word first on the bus, so each record reads as a little-endian 64-bit word with the energy word in bits 63:32",
          $sformatf("%0d of %0d records found, %0d only with the words swapped", matched, compared, swapped));
  endtask

  // Scenario e: sync together with an advance, and a timestamp rollover
  task automatic scenario_sync_advance();
    $display("scenario e: sync with a pixel advance");
    scenario_tag = "e";
    stall_chance = 40;
    run_case("sync_advance");
    stall_chance = 0;
  endtask

`ifndef TB_TOP_NETLIST
  // The word account reaches into the RTL hierarchy, which a netlist lacks
  // Words written into the upstream FIFO (0) and the reply FIFO (1) while
  // scenario b1 watches, with their first-word marks
  bit          usb_reset_watch = 1'b0;
  logic [31:0] written_words [2][$];
  bit          written_first [2][$];

  always @(negedge dut.clk_core)
    if (usb_reset_watch && dut.up_valid && dut.up_ready) begin
      written_words[0].push_back(dut.up_data[31:0]);
      written_first[0].push_back(dut.up_first[0]);
      written_words[0].push_back(dut.up_data[63:32]);
      written_first[0].push_back(dut.up_first[1]);
    end

  always @(negedge dut.clk_ctrl)
    if (usb_reset_watch && dut.reply_valid && dut.reply_ready) begin
      written_words[1].push_back(dut.reply_data);
      written_first[1].push_back(dut.reply_first);
    end

  // Wait until no word has moved to the host for 200 cycles and both FIFOs
  // offer nothing, so that no packet is open on either side
  task automatic wait_upstream_idle(input string what);
    longint deadline;
    int     quiet;
    deadline = ref_edges + 40000;
    quiet    = 0;
    while (quiet < 200 && ref_edges < deadline) begin
      @(posedge usb_clk);
      if (!usb_wr_n || dut.up_usb_valid || dut.reply_usb_valid || packet.size() != 0)
        quiet = 0;
      else
        quiet++;
    end
    check(quiet >= 200, what);
  endtask

  // Match the packets that the host took to the packets written into each
  // FIFO, in order. Every word written must have reached the host or be
  // counted in an UPSTREAM_DISCARD status of its FIFO.
  task automatic check_usb_reset_words(input string label = "usb reset");
    int     host_first [2][$];
    int     host_length [2][$];
    int     discarded [2];
    int     position;
    string  detail;
    position  = 0;
    discarded = '{0, 0};
    detail    = "";

    // Split the host's words into packets. Status packets other than
    // COMMAND_DISCARD and CORE_READY come from the bridge itself.
    while (position < raw_words.size()) begin
      int length;
      int kind;
      int code;
      if (raw_words[position] == FILL) begin
        position++;
        continue;
      end
      length = int'(raw_words[position][23:0]);
      if (length < 2 || position + length > raw_words.size()) begin
        detail = {detail, $sformatf(" host word %0d is no whole packet (%h);", position, raw_words[position])};
        break;
      end
      kind = int'(raw_words[position][31:28]);
      code = int'(raw_words[position + 1][15:0]);
      if (kind == 5 && code == STATUS_UPSTREAM_DISCARD && raw_words[position + 3] <= 1)
        discarded[raw_words[position + 3]] += int'(raw_words[position + 2]);
      if (kind == 1 || (kind == 5 && code == STATUS_COMMAND_DISCARD)) begin
        host_first[1].push_back(position);
        host_length[1].push_back(length);
      end else if (kind != 5 || code == STATUS_CORE_READY) begin
        host_first[0].push_back(position);
        host_length[0].push_back(length);
      end
      position += length;
    end

    for (int fifo = 0; fifo < 2; fifo++) begin
      int starts [$];
      int next;
      int words;
      int missed;
      string name;
      name = fifo == 0 ? "upstream" : "reply";
      for (int index = 0; index < written_first[fifo].size(); index++)
        if (written_first[fifo][index])
          starts.push_back(index);
      words  = written_words[fifo].size();
      missed = 0;
      next   = 0;

      // A written packet that the host never saw is skipped whole. A cut
      // packet keeps a prefix of the written words, then fill words.
      for (int item = 0; item < host_first[fifo].size(); item++) begin
        int first;
        int length;
        int kept;
        first  = host_first[fifo][item];
        length = host_length[fifo][item];
        while (next < starts.size()
               && !(written_words[fifo][starts[next]] == raw_words[first]
                    && (raw_words[first + 1] == written_words[fifo][starts[next] + 1]
                        || raw_words[first + 1] == FILL))) begin
          missed += length_of(written_words[fifo][starts[next]]);
          $display("%s: %s packet %h lost whole in the bridge or the FIFO", label, name,
                   written_words[fifo][starts[next]]);
          next++;
        end
        if (next == starts.size()) begin
          detail = {detail, $sformatf(" %s packet %h at host word %0d was never written;", name,
                                      raw_words[first], first)};
          break;
        end
        kept = 0;
        while (kept < length && starts[next] + kept < words
               && raw_words[first + kept] == written_words[fifo][starts[next] + kept])
          kept++;
        for (int word = kept; word < length; word++)
          if (raw_words[first + word] != FILL) begin
            detail = {detail, $sformatf(" %s packet %h differs at word %0d;", name, raw_words[first], word)};
            break;
          end
        if (kept < length) begin
          missed += length - kept;
          $display("%s: %s packet %h cut after %0d of %0d words", label, name, raw_words[first], kept, length);
        end
        next++;
      end
      for (; next < starts.size(); next++)
        missed += length_of(written_words[fifo][starts[next]]);
      $display("%s: %s FIFO, %0d words written, %0d of them never reached the host, %0d counted in UPSTREAM_DISCARD",
               label, name, words, missed, discarded[fifo]);
      if (missed != discarded[fifo])
        detail = {detail, $sformatf(" %s FIFO: %0d words missed, %0d counted;", name, missed, discarded[fifo])};
    end
    check(detail == "", {label, ": every word written into the upstream and reply FIFOs reached the host or was counted in UPSTREAM_DISCARD"},
          detail);
  endtask

  function automatic int length_of(input logic [31:0] header);
    return int'(header[23:0]);
  endfunction
`endif

  // Scenario b1: usb reset inside a pixel record
  task automatic scenario_usb_reset();
    longint deadline;
    int     cut;
    int     resync;
    $display("scenario b: usb reset inside a pixel record");
    scenario_tag = "b usb reset";
`ifndef TB_TOP_NETLIST
    wait_upstream_idle("usb reset: no packet open when the word count starts");
    for (int fifo = 0; fifo < 2; fifo++) begin
      written_words[fifo].delete();
      written_first[fifo].delete();
    end
    raw_words.delete();
    raw_watch       = 1'b1;
    usb_reset_watch = 1'b1;
`endif
    stall_chance = 30;
    start_case(normal_case);
    deadline = ref_edges + 40000;
    while (!(packet.size() > 3000 && packet[0][31:28] == 4'd2) && ref_edges < deadline)
      @(posedge ref_clk);
    check(packet.size() > 3000, "usb reset: host inside a pixel record before the reset");
    $display("usb reset: RESET_CTRL usb written after %0d words of pixel record %0d", packet.size(), packet[1]);
    // The reply is lost with the bridge, so the command is sent without waiting
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h0000_0008);
    stall_chance = 0;
    deadline = ref_edges + 60000;
    while (status_count(STATUS_USB_RESYNC) == 0 && ref_edges < deadline)
      @(posedge ref_clk);
    cut = -1;
    foreach (pixel_cut[index])
      if (pixel_cut[index] > 0)
        cut = index;
    resync = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_USB_RESYNC)
        resync = index;
    check(cut >= 0 && resync >= 0 && pixel_cut[cut] + status_fills[resync] == 16384,
          "R4 usb reset: the fill run completes the cut pixel record and USB_RESYNC follows 16,384 fill words",
          cut < 0 || resync < 0 ? "no cut record or no USB_RESYNC"
                                : $sformatf("%0d + %0d fill words", pixel_cut[cut], status_fills[resync]));
    if (cut >= 0) begin
      int number;
      int expected;
      int good;
      number   = int'(pixel_words[pixel_first[cut] + 1]);
      expected = -1;
      foreach (expect_pixel_number[index])
        if (expect_pixel_number[index] == number)
          expected = index;
      good = expected >= 0;
      for (int word = 2; good && word < pixel_length[cut] - pixel_cut[cut]; word++)
        if (pixel_words[pixel_first[cut] + word] != expect_pixel_words[expect_pixel_first[expected] + word])
          good = 0;
      check(good, $sformatf("usb reset: words of pixel %0d before the cut match the model", number));
    end
    stop_case();
    wait_cycles(2000);
    drain_case(1);
`ifndef TB_TOP_NETLIST
    wait_upstream_idle("usb reset: every packet sent when the word count ends");
    raw_watch       = 1'b0;
    usb_reset_watch = 1'b0;
`endif
    check(upstream_discards(0) == 1 && upstream_discards(1) <= 1,
          "usb reset: one UPSTREAM_DISCARD status for the upstream FIFO, at most one for the reply FIFO",
          $sformatf("%0d and %0d", upstream_discards(0), upstream_discards(1)));
`ifndef TB_TOP_NETLIST
    check_usb_reset_words();
`endif
    compare_list('hFF);
    compare_pixels('hFF, 0, 1);
    compare_counters('hFF);
    check_protocol();
    stall_chance = 0;
  endtask

  function automatic int upstream_discards(input int fifo);
    int count;
    count = 0;
    foreach (status_code[index])
      if (status_code[index] == STATUS_UPSTREAM_DISCARD && status_arg2[index] == 32'(fifo))
        count++;
    return count;
  endfunction

  // Scenario b2: core reset in the middle of a pixel drain, then accesses
  // from the first cycle after the release on
  task automatic scenario_core_reset();
    longint      deadline;
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    int          errors [$];
    int          first_error;
    int          first_good;
    int          first_reply;
    int          stage;
    int          stage_next;
    bit          order_ok;
    bit          readback_ok;
    int          truncated;
    $display("scenario b: core reset during a run");
    scenario_tag = "b core reset";
    register_read(RX_PHASE_A, phase_a);
    register_read(RX_PHASE_A + 1, phase_b);
    start_case("resets");
    deadline = ref_edges + 40000;
    while (!(packet.size() > 600 && packet[0][31:28] == 4'd2) && ref_edges < deadline)
      @(posedge ref_clk);
    check(packet.size() > 600, "core reset: pixel record in flight before the reset");

    // Queue the core reset and, behind it, pairs of a write and a read of
    // TS_PRESET_LO, so that the accesses follow the reset without waiting
    // for replies, which queue behind the padded record. Every access must
    // end with OK before the reset, then RESET, then BUSY, then OK. A read
    // that succeeds must see either its own pair's write or, when that write
    // failed, the reset value, so no failed write is replayed.
    first_reply = reply_echo.size();
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h1);
    for (int pair = 0; pair < ACCESS_PAIRS; pair++) begin
      host_send({4'd2, 8'd0, 4'd0, 16'(TS_PRESET_LO)});
      host_send(32'hC0DE_0000 | 32'(pair));
      host_send({4'd1, 8'd0, 4'd0, 16'(TS_PRESET_LO)});
    end
    deadline = ref_edges + 60000;
    while (reply_echo.size() < first_reply + 1 + 2 * ACCESS_PAIRS && ref_edges < deadline)
      @(posedge ref_clk);
    check(reply_echo.size() == first_reply + 1 + 2 * ACCESS_PAIRS,
          "R5 core reset: every access queued behind the reset is answered",
          $sformatf("%0d of %0d replies", reply_echo.size() - first_reply, 1 + 2 * ACCESS_PAIRS));
    order_ok    = reply_status[first_reply][15:12] == 4'(ERROR_OK);
    readback_ok = 1'b1;
    first_error = -1;
    first_good  = -1;
    stage       = 0;
    for (int index = first_reply + 1; index < reply_echo.size(); index++) begin
      int code;
      int pair;
      code = int'(reply_status[index][15:12]);
      pair = (index - first_reply - 1) / 2;
      errors.push_back(code);
      if (code != ERROR_OK && first_error < 0)
        first_error = pair;
      case (code)
        ERROR_OK:    stage_next = stage == 0 ? 0 : 3;
        ERROR_RESET: stage_next = 1;
        ERROR_BUSY:  stage_next = 2;
        default:     stage_next = 9;
      endcase
      if (stage_next < stage || stage_next == 9)
        order_ok = 1'b0;
      stage = stage_next;
      if (reply_echo[index][31:28] == 4'd1 && code == ERROR_OK && stage == 3) begin
        logic [31:0] want;
        want = reply_status[index - 1][15:12] == 4'(ERROR_OK) ? (32'hC0DE_0000 | 32'(pair)) : 32'h0;
        if (reply_data[reply_first[index]] != want)
          readback_ok = 1'b0;
        if (first_good < 0) begin
          first_good = pair;
          $display("core reset: first good read in pair %0d reads %h", pair, reply_data[reply_first[index]]);
        end
      end
    end
    $display("core reset: access errors %p", errors);
    check(first_error >= 0 && first_error < 4,
          "R5 core reset: the accesses right behind the reset end with an error",
          $sformatf("first error in pair %0d", first_error));
    check(order_ok && first_good >= 0, "R8 core reset: OK, then RESET, then BUSY until the clear ends, then OK",
          $sformatf("first good pair after the errors %0d", first_good));
    check(readback_ok, "R5 core reset: no failed write replayed after the release");

    deadline = ref_edges + 20000;
    while (status_count(STATUS_CORE_READY) == 0 && ref_edges < deadline)
      @(posedge ref_clk);
    check(status_count(STATUS_CORE_READY) == 1, "core reset: one CORE_READY status");
    truncated = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_TRUNCATED)
        truncated = index;
    check(truncated >= 0 && status_arg1[truncated][31:28] == 4'd2 && pixel_cut.size() > 0
          && pixel_cut[pixel_cut.size() - 1] == int'(status_arg2[truncated]),
          "R4 core reset: the cut pixel record is padded with fill words and followed by TRUNCATED",
          truncated < 0 ? "no TRUNCATED status" : $sformatf("TRUNCATED %h %0d", status_arg1[truncated],
                                                             status_arg2[truncated]));
    check_protocol();

    // Restore the receiver settings of the core and check the latency again
    register_write(RX_PHASE_A, phase_a & 32'h1);
    register_write(RX_PHASE_A + 1, phase_b & 32'h1);
    register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    register_write(RX_CTRL, 32'h0000_0101);
    wait_aligned("core reset: both receivers realigned");
    run_case("cal");
  endtask

  // Scenario b3: ADC A stops its DCO during a run. Its channels are flagged,
  // the others must match the model exactly.
  task automatic scenario_dco_stop();
    logic [31:0] value;
    longint      started;
    int          flagged;
    $display("scenario b: DCO of ADC A stopped during a run");
    scenario_tag = "b DCO stop";
    stall_chance = 30;
    start_case("resets");
    while (run_cycle < 6000)
      @(posedge ref_clk);
    dco_stop_a = 1'b1;
    started = ref_edges;
    wait_cycles(40);
    register_command(1'b0, RX_ALIGN_A, 1);
    check(command_answered && command_error inside {ERROR_RESET, ERROR_CLOCK_LOST, ERROR_TIMEOUT},
          "R5 rx_a stopped: RX_ALIGN_A read ends with an error and no hang", error_text());
    while (ref_edges < started + 1500)
      @(posedge ref_clk);
    dco_stop_a = 1'b0;
    stop_case();
    drain_case(0, 1 << 30);
    compare_list('hF0);
    compare_pixels('hF0, 'h0F);
    compare_counters('hF0);
    check_record_counters("L4 rx_a loss");
    check_lost_live('h0F, 1000);
    flagged = 0;
    foreach (pixel_first[index])
      flagged |= int'(pixel_words[pixel_first[index] + 2][7:0]);
    check(flagged == 'h0F, "rx_a loss: channels 0 to 3 flagged in the pixel records, 4 to 7 not",
          $sformatf("%02h", flagged));
    register_read(RUN_STATUS, value);
    check(value[7:0] == 8'h0F, "rx_a loss: RUN_STATUS flags channels 0 to 3", $sformatf("%h", value));
    register_read(16'h0021, value);
    check(value[15:0] >= 1 && value[31:16] == 0, "rx_a loss: RX_LOSS_COUNT counts ADC A only",
          $sformatf("%h", value));
    check_protocol();
    stall_chance = 0;
    wait_aligned("rx_a loss: ADC A realigned");
    clear_lost_flags("rx_a loss");
    run_case("cal");
  endtask

  // The channels of a lost ADC lose live time against the model in the
  // pixel of the loss, and never gain in any pixel. A DCO stopped for 1,500
  // cycles inhibits them for longer, but the inhibit pins of the stimulus
  // can already cover part of that time, so a smaller shortfall is asked.
  task automatic check_lost_live(input int channel_mask, input int outage);
    int          received;
    int          offset;
    int          short_pixels;
    logic [31:0] want;
    logic [31:0] got;
    string       detail;
    detail       = "";
    short_pixels = 0;
    foreach (expect_pixel_first[record]) begin
      bit short_all;
      received = find_pixel(expect_pixel_number[record]);
      if (received < 0 || expect_pixel_words[expect_pixel_first[record] + 5][31:16] != 16'd3
          || pixel_length[received] != expect_pixel_length[record])
        continue;
      short_all = 1'b1;
      for (int channel = 0; channel < 8; channel++) begin
        if (!channel_mask[channel])
          continue;
        offset = 6 + 8 * 1024 + 3 * channel;
        want = expect_pixel_words[expect_pixel_first[record] + offset];
        if (closes_at_stop(record) && tail_live(channel))
          want = want + 32'(stop_delta);
        got = pixel_words[pixel_first[received] + offset];
        if (got > want)
          detail = {detail, $sformatf(" pixel %0d channel %0d live time %0d, model %0d;", expect_pixel_number[record],
                                      channel, got, want)};
        if (got + 32'(outage) > want)
          short_all = 1'b0;
      end
      short_pixels += int'(short_all);
    end
    check(detail == "" && short_pixels >= 1,
          $sformatf("L4 receiver loss: live time of the lost channels at least %0d cycles short in one pixel, never above the model", outage),
          {detail, $sformatf(" %0d pixels short on every lost channel", short_pixels)});
  endtask

  // Scenario c: coincident pulses on ADC A and ADC B over ADC phases, with
  // skew, drift and realignments. After each phase is calibrated, the
  // coincident case must match the model exactly after every realignment.
  task automatic coincidence_run(input string label);
    logic [63:0] channel_a [$];
    logic [63:0] channel_b [$];
    int          worst;
    int          difference;
    run_case("coincident");
    for (int pair = 0; pair < 2; pair++) begin
      channel_a.delete();
      channel_b.delete();
      foreach (list_records[index])
        if (list_records[index][63:61] == 3'd0)
          if (list_records[index][60:58] == 3'(pair))
            channel_a.push_back(list_records[index]);
          else if (list_records[index][60:58] == 3'(pair + 4))
            channel_b.push_back(list_records[index]);
      worst = channel_a.size() == channel_b.size() && channel_a.size() > 0 ? 0 : 1 << 30;
      for (int index = 0; index < channel_a.size() && index < channel_b.size(); index++) begin
        difference = int'(channel_a[index][31:0]) - int'(channel_b[index][31:0]);
        if (difference < 0)
          difference = -difference;
        if (difference > worst)
          worst = difference;
      end
      check(worst <= 1, $sformatf("R1 %s: channels %0d and %0d timestamps within one sample", label, pair,
                                  pair + 4),
            $sformatf("%0d and %0d events, largest difference %0d", channel_a.size(), channel_b.size(), worst));
    end
  endtask

  task automatic scenario_coincidence(input bit full);
    int          phases_a [$];
    int          skews [$];
    string       label;
    logic [31:0] value;

    // Phases of ADC A across the period, ADC B 1 ns later (the review case)
    // or 0.15 ns later. The CI run takes two phases half a period apart.
    if (full) begin
      for (int step = 0; step < 16; step++) begin
        phases_a.push_back(200 + step * 961);
        skews.push_back(step % 2 == 0 ? 1000 : 150);
      end
    end else begin
      phases_a = '{700, 8300};
      skews    = '{1000, 150};
    end
    drift_a = 12;
    drift_b = -9;
    foreach (phases_a[index]) begin
      label = $sformatf("phase %0d ps, skew %0d ps", phases_a[index], skews[index]);
      $display("scenario c: %s", label);
      scenario_tag = $sformatf("c %0d", index);
      phase_a_ps = phases_a[index];
      phase_b_ps = phases_a[index] + skews[index];
      register_write(RESET_CTRL, 32'h6);
      wait_aligned({label, ": aligned after the phase change"});
      calibrate_edges(label);
      align_latency(label, 1'b0);
      coincidence_run({label, ", calibrated"});

      // Realign through RX_CTRL or through an rx reset of each ADC
      if (full || index % 2 == 0) begin
        register_write(RX_CTRL, 32'h0000_0101);
        wait_aligned({label, ": realigned"});
        coincidence_run({label, ", after RX_CTRL realign"});
      end
      if (full || index % 2 == 1) begin
        register_write(RESET_CTRL, 32'h6);
        wait_aligned({label, ": aligned after rx resets"});
        coincidence_run({label, ", after rx resets"});
      end
    end
    register_read(RX_CORE_STATUS, value);
    $display("scenario c: RX_CORE_STATUS %h", value);
    drift_a = 4;
    drift_b = -3;
  endtask

  // Another harness can bring its own sequence
`ifdef TB_TOP_SEQUENCE
  `include `TB_TOP_SEQUENCE
`else
  initial begin
    #1;
    if (!$value$plusargs("normal_case=%s", normal_case))
      normal_case = "normal";
    power_up();
`ifndef TB_TOP_NETLIST
    watch_armed = 1'b1;
    port_watch  = 1'b1;
`endif
    register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    calibrate_edges("setup");
    scenario_tag = "setup";
    align_latency("setup", 1'b1);
    clear_lost_flags("setup");
    register_write(RX_CORE_STATUS, 32'h3C);
    if (wanted("a"))
      scenario_normal();
    if (wanted("d"))
      scenario_word_order();
    if (wanted("e"))
      scenario_sync_advance();
    if (wanted("b")) begin
      scenario_usb_reset();
      scenario_dco_stop();
      scenario_core_reset();
    end
    if (wanted("c"))
      scenario_coincidence($test$plusargs("full"));
    if (wanted("l"))
      scenario_adc_setup();
`ifndef TB_TOP_NETLIST
    if (wanted("f"))
      scenario_list_stalls();
    if (wanted("g"))
      scenario_rollover_stall();
    if (wanted("h"))
      scenario_overrun();
    if (wanted("i"))
      scenario_trace();
    if (wanted("j"))
      scenario_usb_reset_command();
    if (wanted("k"))
      scenario_reset_enables();
    if (wanted("m"))
      scenario_trace_sources();
    if (wanted("n"))
      scenario_ctrl_reset();
    if (wanted("o"))
      scenario_register_errors();
    if (wanted("p"))
      scenario_pll_losses();
    if (wanted("q"))
      scenario_receiver_resets();
    if (wanted("r"))
      scenario_gate_inhibit();
    if (wanted("s"))
      scenario_advances();
    if (wanted("t"))
      scenario_stall_overrun();
    if (wanted("u"))
      scenario_stop_flush();
    if (wanted("v"))
      scenario_receiver_loss();
    if (wanted("bridge_write"))
      scenario_bridge_write();
    if (wanted("bridge_record"))
      scenario_bridge_record();
    if (wanted("cal_edge"))
      scenario_cal_edge();
    if (wanted("bridge_stop"))
      scenario_bridge_stop();
    if (wanted("bridge_read_stop"))
      scenario_bridge_read_stop();
    if (wanted("bridge_drain"))
      scenario_bridge_drain();
    sca_scenarios();
    check_all_ports();
`endif
    finish();
  end
`endif
