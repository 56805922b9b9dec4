// Bridge resets and the calibrated capture edge

  localparam logic [31:0] LONG_WRITE        = 32'h2FF0_1188;
  localparam int          LONG_WRITE_FIRST  = 16'h1188;
  localparam int          LONG_WRITE_WORDS  = 256;
  localparam int          LONG_WRITE_HELD   = 32;
  localparam logic [31:0] ID_READ           = 32'h1000_0000;
  localparam int          USB_PORT_MASK     = (1 << PORT_COMMAND_WRITE) | (1 << PORT_REPLY_READ)
                                              | (1 << PORT_UPSTREAM_READ) | (1 << PORT_BRIDGE_PINS);

  // Words of both bridge FIFOs are matched from here to bridge_watch_end
  task automatic bridge_watch_start(input string label);
    wait_upstream_idle({label, ": no packet open when the word count starts"});
    for (int fifo = 0; fifo < 2; fifo++) begin
      written_words[fifo].delete();
      written_first[fifo].delete();
    end
    raw_words.delete();
    raw_watch       = 1'b1;
    usb_reset_watch = 1'b1;
  endtask

  task automatic bridge_watch_end(input string label);
    wait_upstream_idle({label, ": every packet sent when the word count ends"});
    raw_watch       = 1'b0;
    usb_reset_watch = 1'b0;
    check_usb_reset_words(label);
  endtask

  // Stop the bridge clock as the bridge does while it is in reset, then
  // wait for the usb reset to end. The clock holds the level it had after
  // its last rising edge, high or low, and TXE_N, RXF_N and the bus keep
  // their levels. +bridge_stop_on_fall holds every stop low from the next
  // falling edge. The usb clock is stopped when the reset asserts, so the
  // FIFO enables keep their last values and the S5 assertion is disarmed.
  longint bridge_stop_edge = 0;

  task automatic stop_bridge_clock(input string label, input int stop_ns, input bit hold_high = 1'b1);
    longint deadline;
    bit     held;
    int     flushed;
    ports_mark();
    watch_armed = 1'b0;

    // Give the last edge and hold the level
    if ($test$plusargs("bridge_stop_on_fall")) begin
      @(negedge usb_clk);
      force usb_clk = 1'b0;
    end else if (hold_high) begin
      if (usb_clk !== 1'b1)
        @(host_edge);
      force usb_clk = 1'b1;
    end else begin
      if (usb_clk !== 1'b0)
        @(negedge usb_clk);
      force usb_clk = 1'b0;
    end
    bridge_stop_edge = usb_edges;

    // The bridge empties its own FIFOs in reset
    flushed = host_queue.size();
    host_queue.delete();
    $display("%s: bridge clock held %s after usb edge %0d, %0d host words flushed at %t", label,
             usb_clk ? string'("high") : string'("low"), bridge_stop_edge, flushed, $time);

    #(real'(stop_ns) - 100.0);
    held = dut.usb_rst;
    #100;
    release usb_clk;
    check(held && !dut.ctrl_rst && !dut.core_rst, {label, ": the stopped bridge clock resets usb alone"},
          $sformatf("usb %b ctrl %b core %b", held, dut.ctrl_rst, dut.core_rst));
    deadline = ref_edges + 4000;
    while (dut.usb_rst && ref_edges < deadline)
      @(posedge ref_clk);
    watch_armed = 1'b1;
    $display("%s: bridge clock stopped for %0d ns, usb reset ends at %t", label, stop_ns, $time);
  endtask

  task automatic wait_usb_resync(input string label, input int resync_before);
    longint deadline;
    deadline = ref_edges + 40000;
    while (status_count(STATUS_USB_RESYNC) == resync_before && ref_edges < deadline)
      @(posedge ref_clk);
    check(status_count(STATUS_USB_RESYNC) == resync_before + 1, {label, ": one USB_RESYNC after the bridge clock returns"},
          $sformatf("%0d", status_count(STATUS_USB_RESYNC) - resync_before));
  endtask

  // Words counted in UPSTREAM_DISCARD for one FIFO since a status index
  function automatic int discards_since(input int first_status, input int fifo);
    int count;
    count = 0;
    for (int index = first_status; index < status_code.size(); index++)
      if (status_code[index] == STATUS_UPSTREAM_DISCARD && status_arg2[index] == 32'(fifo))
        count += int'(status_arg1[index]);
    return count;
  endfunction

  // Scenario bridge_write: the bridge resets while a 256-register write to
  // channel 2 is being made. Offset 0x28 is a hole, so the write can make
  // at most 32 accesses.
  task automatic bridge_write_run(input int delay_ns, input int stop_ns);
    logic [31:0] previous [LONG_WRITE_HELD];
    logic [31:0] written [LONG_WRITE_HELD];
    logic [31:0] status;
    logic [31:0] value;
    longint      deadline;
    longint      last_word;
    int          first_reply;
    int          first_status;
    int          resync_before;
    int          made_at_stop;
    int          write_reply;
    int          write_replies;
    int          id_reply;
    int          counted;
    int          held;
    int          prefix;
    bit          others_kept;
    string       label;
    label = $sformatf("bridge_write %0d ns", delay_ns);
    scenario_tag = label;
    $display("%s: bridge clock stopped %0d ns after the last word of the write, for %0d ns", label, delay_ns,
             stop_ns);

    // Pick a value for each register that differs from what it holds
    register_command(1'b0, LONG_WRITE_FIRST, LONG_WRITE_HELD);
    check(command_answered && command_error == ERROR_OK, {label, ": channel 2 registers 0x08 to 0x27 read before"},
          error_text());
    for (int index = 0; index < LONG_WRITE_HELD; index++) begin
      previous[index]  = read_data[index];
      written[index] = read_data[index] ^ 32'h1;
    end
    bridge_watch_start(label);

    // Send the write and stop the bridge clock after its last word
    first_reply   = reply_echo.size();
    first_status  = status_code.size();
    resync_before = status_count(STATUS_USB_RESYNC);
    last_word     = words_down + 1 + LONG_WRITE_WORDS;
    host_send(LONG_WRITE);
    for (int index = 0; index < LONG_WRITE_WORDS; index++)
      host_send(index < LONG_WRITE_HELD ? written[index] : 32'hD0D0_0000 | 32'(index));
    deadline = ref_edges + 20000;
    while (words_down < last_word && ref_edges < deadline)
      @(negedge usb_clk);
    check(words_down == last_word, {label, ": the bridge takes every word of the write"});
    #(delay_ns);
    made_at_stop = int'(dut.master.made);
    check(dut.master.command == LONG_WRITE && made_at_stop < LONG_WRITE_HELD,
          {label, ": the write's accesses are being made when the bridge clock stops"},
          $sformatf("command %h, %0d accesses made", dut.master.command, made_at_stop));
    stop_bridge_clock(label, stop_ns);

    // The host answers USB_RESYNC with its fill words, then reads ID
    wait_usb_resync(label, resync_before);
    register_read(16'h0000, value);
    check(command_answered && value == 32'h0BA1_1A57, {label, ": the ID read after the fill runs ends OK"},
          $sformatf("%h", value));
    bridge_watch_end(label);

    write_reply   = -1;
    write_replies = 0;
    id_reply      = -1;
    for (int index = first_reply; index < reply_echo.size(); index++) begin
      if (reply_echo[index] == LONG_WRITE) begin
        write_replies++;
        if (write_reply < 0)
          write_reply = index;
      end else if (reply_echo[index] == ID_READ && id_reply < 0) begin
        id_reply = index;
      end
    end
    counted = discards_since(first_status, 1);
    status  = write_reply >= 0 ? reply_status[write_reply] : FILL;
    $display("%s: %0d accesses made at the stop, %0d replies to the write, status %h, %0d reply words counted", label,
             made_at_stop, write_replies, status, counted);
    check(id_reply >= 0 && (write_replies == 1 && write_reply < id_reply || write_replies == 0 && counted >= 4),
          {label, ": the write gets exactly one reply ahead of the ID reply, or its words are counted in UPSTREAM_DISCARD"},
          $sformatf("%0d replies to the write, %0d reply words counted, ID reply at %0d, write reply at %0d",
                    write_replies, counted, id_reply, write_reply));

    // The registers holding the written values must be the accesses that
    // the reply reports, made in order from offset 0x08
    register_command(1'b0, LONG_WRITE_FIRST, LONG_WRITE_HELD);
    held        = 0;
    prefix      = 0;
    others_kept = command_answered && command_error == ERROR_OK;
    for (int index = 0; index < LONG_WRITE_HELD; index++) begin
      if (read_data[index] == written[index]) begin
        held++;
        if (prefix == index)
          prefix++;
      end else if (read_data[index] != previous[index]) begin
        others_kept = 1'b0;
      end
    end
    check(others_kept && held == prefix && status != FILL && held == int'(status[8:0]),
          {label, ": the registers holding the written values are the accesses that the reply reports"},
          $sformatf("%0d registers written from offset 0x08, %0d in all, reply %s", prefix, held,
                    status == FILL ? "has no status word" : $sformatf("code %0d after %0d accesses", status[15:12],
                                                                    status[8:0])));
    check_ports({"F7 ", label, ": no usb port takes a transfer while usb is in reset"}, USB_PORT_MASK);

    // Put the registers back
    for (int index = 0; index < LONG_WRITE_HELD; index++)
      command_data[index] = previous[index];
    register_command(1'b1, LONG_WRITE_FIRST, LONG_WRITE_HELD);
    check(command_answered && command_error == ERROR_OK && command_done == LONG_WRITE_HELD,
          {label, ": channel 2 registers restored"}, error_text());
    check_protocol();
  endtask

  task automatic scenario_bridge_write();
    $display("scenario bridge_write: bridge reset during a long register write");
    bridge_write_run(500, 5000);
    bridge_write_run(1500, 8000);
    bridge_write_run(2800, 4000);
  endtask

  // Scenario bridge_record: the bridge resets inside the first full pixel
  // record. Every word of it must reach the host before the fill run or be
  // counted, and every later record must arrive whole.
  task automatic bridge_record_run(input string name, input int cut_words, input int stop_ns);
    longint deadline;
    int     record;
    int     record_words;
    int     first_status;
    int     resync_before;
    int     cut;
    int     received;
    int     counted;
    int     resync;
    int     later;
    string  label;
    string  detail;
    label = $sformatf("bridge_record %0d", cut_words);
    scenario_tag = label;
    $display("%s: bridge clock stopped after %0d words of the first pixel record, for %0d ns", label, cut_words,
             stop_ns);
    bridge_watch_start(label);
    start_case(name);

    // Stop the clock inside the first pixel record
    deadline = ref_edges + 40000;
    while (!(pixel_first.size() == 0 && packet.size() >= cut_words && packet[0][31:28] == 4'd2)
           && ref_edges < deadline)
      @(host_edge);
    check(pixel_first.size() == 0 && packet.size() >= cut_words,
          {label, ": host inside the first pixel record before the bridge clock stops"});
    record        = int'(packet[1]);
    record_words  = packet_length;
    first_status  = status_code.size();
    resync_before = status_count(STATUS_USB_RESYNC);
    stop_bridge_clock(label, stop_ns);
    wait_usb_resync(label, resync_before);

    // Words of the cut record received before the fill run and counted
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

    // The run goes on and is stopped. The discard count is reported once
    // the next packet reaches the FIFO, so it is taken after the drain.
    stop_case();
    drain_case();
    bridge_watch_end(label);
    counted = discards_since(first_status, 0);
    $display("%s: pixel %0d cut after %0d of %0d words, %0d counted in UPSTREAM_DISCARD", label, record, received,
             record_words, counted);
    check(cut >= 0 && received + counted == record_words,
          {label, ": every word of the cut record reaches the host before the fill run or is counted in UPSTREAM_DISCARD"},
          $sformatf("%0d received + %0d counted, record of %0d words", received, counted, record_words));

    // Every later record arrives whole, and all are compared with the model
    detail = "";
    later  = 0;
    foreach (expect_pixel_number[index])
      if (expect_pixel_number[index] > record) begin
        later++;
        if (find_pixel(expect_pixel_number[index]) < 0)
          detail = {detail, $sformatf(" pixel %0d missing or cut;", expect_pixel_number[index])};
      end
    check(detail == "" && later > 0, {label, ": every record after the cut one arrives whole"},
          later == 0 ? "no later record" : detail);
    compare_list('hFF);
    compare_pixels('hFF, 0, 1);
    compare_counters('hFF);
    check_ports({"F7 ", label, ": no usb port takes a transfer while usb is in reset"}, USB_PORT_MASK);
    check_protocol();
  endtask

  task automatic scenario_bridge_record();
    $display("scenario bridge_record: bridge reset inside a pixel record");
    bridge_record_run("gate", 2000, 5000);
    bridge_record_run("gate", 5000, 7000);
  endtask

  // Scenario cal_edge: a calibration that moves the stored capture edge of
  // ADC A raises no phase warning, and a window whose winner is adjacent to
  // the stored edge does. ADC A is held at fixed phases, with its drift so
  // far taken off, whose detector winners are quadrants 3 and 1.
  localparam int CAL_PHASE_WINNER_3 = 13638;
  localparam int CAL_PHASE_WINNER_1 = CAL_PHASE_WINNER_3 - 7692;

  task automatic cal_edge_run(input string label, input int quadrant, input bit stored_edge);
    logic [31:0] status;
    logic [31:0] phase;
    longint      sent;
    string       edge_name;
    sent = ref_edges;
    register_write(RX_CTRL, 32'h0000_0002, {label, ": RX_CTRL calibrate A written"});
    while (ref_edges < sent + 4696)
      @(posedge ref_clk);
    sent = ref_edges;
    register_write(RX_CORE_STATUS, 32'h3C);
    while (ref_edges < sent + 4200)
      @(posedge ref_clk);
    register_read(RX_CORE_STATUS, status);
    register_read(RX_PHASE_A, phase);
    $display("%s: RX_PHASE_A %h, RX_CORE_STATUS %h", label, phase, status);
    check(int'(phase[5:4]) == quadrant && phase[31:20] == 12'd4095,
          $sformatf("%s: the detector's winner is quadrant %0d with 4,095 votes", label, quadrant),
          $sformatf("quadrant %0d with %0d votes", phase[5:4], phase[31:20]));
    edge_name = stored_edge ? string'("core_180") : string'("core");
    check(phase[0] == stored_edge, $sformatf("%s: calibration stores %s", label, edge_name),
          $sformatf("EDGE %0d", phase[0]));
    check(!status[4], {label, ": no phase warning after the calibration"}, $sformatf("RX_CORE_STATUS %h", status));
  endtask

  task automatic move_adc_a(input int phase_ps);
    phase_a_ps = phase_ps - int'(adc_a.drift_fs / 1000.0);
    wait_cycles(2000);
    register_write(RX_CTRL, 32'h0000_0001);
    wait_aligned($sformatf("cal_edge: ADC A realigned at %0d ps", phase_ps));
  endtask

  task automatic scenario_cal_edge();
    logic [31:0] phase_before;
    logic [31:0] status;
    logic [31:0] phase;
    int          saved_phase;
    int          saved_drift;
    $display("scenario cal_edge: phase warning around a calibration of ADC A");
    scenario_tag = "cal_edge";
    register_read(RX_PHASE_A, phase_before);
    saved_phase = phase_a_ps;
    saved_drift = drift_a;
    drift_a     = 0;

    // Winner 3 with EDGE at core, then winner 1 with EDGE at core_180
    register_write(RX_PHASE_A, 32'h0);
    move_adc_a(CAL_PHASE_WINNER_3);
    cal_edge_run("cal_edge winner 3", 3, 1'b1);
    move_adc_a(CAL_PHASE_WINNER_1);
    cal_edge_run("cal_edge winner 1", 1, 1'b0);

    // Store the edge adjacent to winner 1 by hand, which must warn
    register_write(RX_PHASE_A, 32'h1);
    register_write(RX_CORE_STATUS, 32'h3C);
    wait_cycles(8400);
    register_read(RX_CORE_STATUS, status);
    register_read(RX_PHASE_A, phase);
    check(status[4] && phase[0] && phase[5:4] == 2'd1,
          "cal_edge: a window whose winner is adjacent to the stored edge sets the phase warning",
          $sformatf("RX_PHASE_A %h, RX_CORE_STATUS %h", phase, status));

    // Restore ADC A and check the latency with the pulser case
    phase_a_ps = saved_phase;
    drift_a    = saved_drift;
    register_write(RX_PHASE_A, phase_before & 32'h1);
    register_write(RX_CTRL, 32'h0000_0001);
    wait_aligned("cal_edge: ADC A realigned at its earlier phase");
    clear_lost_flags("cal_edge");
    register_write(RX_CORE_STATUS, 32'h3C);
    run_case("cal");
  endtask
