// Runs against the reference model

  // Stimulus emission
  //
  // Before the run pin is seen every line repeats line 0, which the stimulus
  // holds for its first 64 cycles. Once it is seen, the sample for the next
  // reference edge is line (edges since the pin) + sample_lead, and the pins
  // follow with pin_lead. Calibration sets both leads.
  bit     emit_armed = 1'b0;
  bit     run_seen = 1'b0;
  bit     stop_seen = 1'b0;
  longint run_seen_edge = 0;
  longint stop_seen_edge = 0;
  int     sample_lead = 16;
  int     pin_lead = 2;
  int     stop_lead = 60;
  int     stop_delta = 0;
  longint run_cycle = -1;

  function automatic int clamp_line(input longint line);
    if (line < 0)
      return 0;
    if (line >= stim_samples.size())
      return stim_samples.size() - 1;
    return int'(line);
  endfunction

  always @(negedge ref_clk) begin
    longint offset;
    int     sample_line;
    int     pin_line;
    if (emit_armed && !run_seen && run_pin) begin
      run_seen      = 1'b1;
      run_seen_edge = ref_edges;
    end
    if (run_seen && !stop_seen && !run_pin) begin
      stop_seen      = 1'b1;
      stop_seen_edge = ref_edges;
    end
    run_cycle = run_seen ? ref_edges - run_seen_edge : -1;
    if (stim_samples.size() > 0) begin
      offset      = run_seen ? ref_edges + 1 - run_seen_edge : -longint'(1 << 30);
      sample_line = clamp_line(offset + sample_lead);
      pin_line    = clamp_line(offset + pin_lead);
      sample_a    <= stim_samples[sample_line][55:0];
      sample_b    <= stim_samples[sample_line][111:56];
      inhibit     <= stim_inhibit[pin_line];
      {sync_in, trig_in, gate_in, pixel_adv_in} <= stim_timing[pin_line];
    end
  end

  // Register file and run start

  logic [31:0] run_ctrl_value;
  string       case_name;
  string       case_label;
  string       scenario_tag = "";

  task automatic write_register_file();
    int first;
    int count;
    int index;
    run_ctrl_value = 32'h0;
    index = 0;
    while (index < regs_address.size()) begin
      first = index;
      count = 1;
      while (first + count < regs_address.size() && count < 256
             && regs_address[first + count] == regs_address[first] + count)
        count++;
      for (int word = 0; word < count; word++) begin
        command_data[word] = regs_value[first + word];
        if (regs_address[first + word] == RUN_CTRL)
          run_ctrl_value = regs_value[first + word] & 32'hC;
      end
      register_command(1'b1, regs_address[first], count);
      if (!command_answered || command_error != ERROR_OK || command_done != count)
        check(1'b0, $sformatf("%s: register file write at %04h", case_label, regs_address[first]),
              error_text());
      index = first + count;
    end
  endtask

  // Read the register file back
  task automatic check_register_file();
    int    first;
    int    count;
    int    index;
    string detail;
    detail = "";
    index  = 0;
    while (index < regs_address.size()) begin
      first = index;
      count = 1;
      while (first + count < regs_address.size() && count < 256
             && regs_address[first + count] == regs_address[first] + count)
        count++;
      register_command(1'b0, regs_address[first], count);
      if (!command_answered || command_error != ERROR_OK)
        detail = {detail, $sformatf(" read at %04h: %s;", regs_address[first], error_text())};
      else
        for (int word = 0; word < count; word++)
          if (read_data[word] != regs_value[first + word])
            detail = {detail, $sformatf(" %04h reads %h, written %h;", regs_address[first + word],
                                        read_data[word], regs_value[first + word])};
      index = first + count;
    end
    check(detail == "", $sformatf("%s: register file reads back", case_label), detail);
  endtask

  task automatic clear_received();
    pixel_words.delete();
    pixel_first.delete();
    pixel_length.delete();
    pixel_cut.delete();
    pixel_edge.delete();
    pixel_bridge_edges.delete();
    pixel_refused_edges.delete();
    pixel_list_before.delete();
    list_records.delete();
    list_block_size.delete();
    status_code.delete();
    status_arg1.delete();
    status_arg2.delete();
    status_fills.delete();
    spectrum_channel.delete();
    spectrum_words.delete();
    trace_words.delete();
    trace_first.delete();
    trace_length.delete();
  endtask

  // Load a case, configure, start and wait for the run pin. The run
  // spectra are not cleared by START, so they are cleared here first when
  // they are compared.
  task automatic start_case(input string name, input bit clear_spectra = 1'b0);
    string  directory;
    longint deadline;
    case_name  = name;
    case_label = scenario_tag == "" ? name : {scenario_tag, " ", name};
    directory = {case_root, "/", name};
    drift_a = -drift_a;
    drift_b = -drift_b;
    $display("run %s: %s", case_label, directory);
    emit_armed = 1'b0;
    run_seen   = 1'b0;
    stop_seen  = 1'b0;
    if (!load_stimulus({directory, "/stimulus.stim"}) || !load_registers({directory, "/stimulus.regs"})
        || !load_expected({directory, "/expected"}))
      finish();
    write_register_file();
    check_register_file();
    if (clear_spectra) begin
      register_write(RUN_SPEC_CLEAR, 32'hFF);
      wait_cycles(4200);
    end
    clear_received();
    wait_cycles(8);
    emit_armed = 1'b1;
    register_write(RUN_CTRL, run_ctrl_value | 32'h1);
    deadline = ref_edges + 5000;
    while (!run_seen && ref_edges < deadline)
      @(posedge ref_clk);
    if (!run_seen) begin
      check(1'b0, $sformatf("%s: run pin rises after START", case_label));
      finish();
    end
    $display("run %s: started, %0d cycles to STOP, %0d pixel records and %0d list records expected", case_label,
             stim_stop, expect_pixel_first.size(), expect_list_record.size() + expect_markers.size());
  endtask

  // Send STOP so that it lands near its line, and measure where it landed
  task automatic stop_case();
    longint deadline;
    while (!stop_seen && run_cycle < stim_stop - stop_lead)
      @(posedge ref_clk);
    register_write(RUN_CTRL, run_ctrl_value | 32'h2);
    deadline = ref_edges + 2000;
    while (!stop_seen && ref_edges < deadline)
      @(posedge ref_clk);
    if (!stop_seen) begin
      check(1'b0, $sformatf("%s: run pin falls after STOP", case_label));
      finish();
    end
    stop_delta = int'(stop_seen_edge - run_seen_edge) - stim_stop;
    $display("run %s: STOP landed %0d cycles from its line", case_label, stop_delta);
    check(stop_delta >= -600 && stop_delta <= 900, $sformatf("%s: STOP within the quiet tail", case_label),
          $sformatf("%0d cycles off", stop_delta));
    if (stop_delta >= -48 && stop_delta <= 48)
      stop_lead = stop_lead + stop_delta;
  endtask

  // Wait until every expected record has arrived and the run has ended
  task automatic drain_case(input int missing_pixels = 0, input int missing_records = 0);
    longint      deadline;
    int          list_expected;
    logic [31:0] value;
    list_expected = expect_list_record.size() + expect_markers.size() - missing_records;
    deadline = ref_edges + 20000 * (expect_pixel_first.size() + 2);
    while ((pixel_first.size() < expect_pixel_first.size() - missing_pixels
            || list_records.size() < list_expected) && ref_edges < deadline)
      @(posedge ref_clk);
    check(pixel_first.size() >= expect_pixel_first.size() - missing_pixels
          && list_records.size() >= list_expected,
          $sformatf("%s: records arrive", case_label),
          $sformatf("%0d of %0d pixel records, %0d of %0d list records", pixel_first.size(),
                    expect_pixel_first.size(), list_records.size(), list_expected));
    do begin
      register_read(RUN_CTRL, value);
    end while (command_answered && value[8] && ref_edges < deadline);
    check(command_answered && !value[8], $sformatf("%s: run ends after STOP", case_label),
          $sformatf("RUN_CTRL %h", value));
    wait_cycles(200);
  endtask

  // Write the received list records for a later look, with +dump
  function automatic void dump_received();
    int    file;
    string path;
    if (!$test$plusargs("dump"))
      return;
    path = $sformatf("%s/%s/received_list.txt", case_root, case_name);
    file = $fopen(path, "w");
    foreach (list_records[index])
      $fdisplay(file, "%h", list_records[index]);
    $fclose(file);
    path = $sformatf("%s/%s/received_pixels.txt", case_root, case_name);
    file = $fopen(path, "w");
    foreach (pixel_words[index])
      $fdisplay(file, "%h", pixel_words[index]);
    $fclose(file);
    $display("run %s: received records written next to the case", case_name);
  endfunction

  // Received records of one run when several runs follow back to back:
  // list records from list_window_first up to list_window_last (-1 for the
  // end), pixel records from pixel_window_first
  int list_window_first = 0;
  int list_window_last = -1;
  int pixel_window_first = 0;

  function automatic bit in_list_window(input int index);
    return index >= list_window_first && (list_window_last < 0 || index < list_window_last);
  endfunction

  // List records: each channel in order, markers in order
  task automatic compare_list(input int channel_mask);
    logic [63:0] expected [$];
    logic [63:0] received [$];
    int          mismatch;
    int          swapped;
    string       detail;

    dump_received();
    for (int channel = 0; channel < 8; channel++) begin
      if (!channel_mask[channel])
        continue;
      expected.delete();
      received.delete();
      foreach (expect_list_record[index])
        if (expect_list_channel[index] == channel)
          expected.push_back(expect_list_record[index]);
      foreach (list_records[index])
        if (in_list_window(index) && list_records[index][63:61] == 3'd0 && list_records[index][60:58] == 3'(channel))
          received.push_back(list_records[index]);
      mismatch = -1;
      swapped  = 0;
      for (int index = 0; index < expected.size() && index < received.size(); index++)
        if (received[index] != expected[index]) begin
          if ({received[index][31:0], received[index][63:32]} == expected[index])
            swapped++;
          if (mismatch < 0)
            mismatch = index;
        end
      detail = "";
      if (mismatch >= 0)
        detail = $sformatf("record %0d is %h, expected %h", mismatch, received[mismatch], expected[mismatch]);
      if (swapped > 0)
        detail = {detail, $sformatf(", %0d records with the words swapped", swapped)};
      if (received.size() != expected.size())
        detail = {detail, $sformatf(", %0d records, expected %0d", received.size(), expected.size())};
      check(mismatch < 0 && received.size() == expected.size(),
            $sformatf("%s: list records of channel %0d (%0d)", case_label, channel, expected.size()), detail);
    end

    received.delete();
    foreach (list_records[index])
      if (in_list_window(index) && list_records[index][63:61] != 3'd0)
        received.push_back(list_records[index]);
    mismatch = -1;
    for (int index = 0; index < expect_markers.size() && index < received.size(); index++)
      if (received[index] != expect_markers[index] && mismatch < 0)
        mismatch = index;
    detail = "";
    if (mismatch >= 0)
      detail = $sformatf("marker %0d is %h, expected %h", mismatch, received[mismatch], expect_markers[mismatch]);
    if (received.size() != expect_markers.size())
      detail = {detail, $sformatf(", %0d markers, expected %0d", received.size(), expect_markers.size())};
    check(mismatch < 0 && received.size() == expect_markers.size(),
          $sformatf("%s: list markers in order (%0d)", case_label, expect_markers.size()), detail);
  endtask

  // Received list against the model's list stream, record by record,
  // and LIST_DROPPED against the model's drop count
  task automatic compare_list_stream(input string what, input logic [31:0] dropped);
    int     mismatch;
    int     gaps;
    longint drops;
    string  detail;

    mismatch = -1;
    gaps     = 0;
    drops    = 0;
    foreach (expect_stream[index])
      if (expect_stream[index][63:61] == 3'd2) begin
        gaps++;
        drops += longint'(expect_stream[index][31:0]);
      end
    for (int index = 0; index < expect_stream.size() && index < list_records.size() && mismatch < 0; index++)
      if (list_records[index] != expect_stream[index])
        mismatch = index;
    detail = "";
    if (mismatch >= 0)
      detail = $sformatf(" record %0d is %h, expected %h%s;", mismatch, list_records[mismatch],
                         expect_stream[mismatch], expect_stream[mismatch][63:61] == 3'd2 ? " (gap marker)" : "");
    if (list_records.size() != expect_stream.size())
      detail = {detail, $sformatf(" %0d records, expected %0d;", list_records.size(), expect_stream.size())};
    if (longint'(dropped) != expect_stream_dropped)
      detail = {detail, $sformatf(" LIST_DROPPED %0d, expected %0d;", dropped, expect_stream_dropped)};
    $display("run %s: %0d list records expected, %0d gap markers counting %0d drops, LIST_DROPPED %0d", case_label,
             expect_stream.size(), gaps, drops, expect_stream_dropped);
    check(detail == "", what, detail);
  endtask

  // Find a received, uncut pixel record by its pixel number
  function automatic int find_pixel(input int number);
    foreach (pixel_first[index])
      if (index >= pixel_window_first && pixel_words[pixel_first[index] + 1] == 32'(number) && pixel_cut[index] == 0)
        return index;
    return -1;
  endfunction

  // The model's STOP line and the cycle where STOP landed differ by
  // stop_delta. A record whose pixels reach STOP has its length, and the
  // live time of every channel live in the quiet tail, moved by that much.
  function automatic bit closes_at_stop(input int record);
    int first;
    if (expect_pixel_closed[record] == stim_stop)
      return 1'b1;
    first = expect_pixel_first[record];
    if (expect_pixel_words[first][25])
      return 1'b0;
    for (int next = record + 1; next < expect_pixel_first.size(); next++) begin
      if (!expect_pixel_words[expect_pixel_first[next]][25])
        break;
      if (expect_pixel_closed[next] == stim_stop)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit tail_live(input int channel);
    int line;
    line = clamp_line(stim_stop);
    if (stim_inhibit[line][channel])
      return 1'b0;
    return !(run_ctrl_value[3] && !stim_timing[line][1]);
  endfunction

  // Pixel records: header, spectra and extension words of each
  task automatic compare_pixels(input int channel_mask, input int loss_mask = 0,
                                input int allowed_missing = 0);
    int          missing;
    int          received;
    int          first;
    int          expected_first;
    int          spectrum_words;
    int          extension;
    int          mismatches;
    logic [31:0] want;
    logic [31:0] got;
    string       detail;

    missing = 0;
    foreach (expect_pixel_first[record]) begin
      received = find_pixel(expect_pixel_number[record]);
      if (received < 0) begin
        missing++;
        $display("run %s: pixel %0d not received", case_label, expect_pixel_number[record]);
        continue;
      end
      first          = pixel_first[received];
      expected_first = expect_pixel_first[record];
      spectrum_words = int'(expect_pixel_words[expected_first + 2][31:16]);
      extension      = int'(expect_pixel_words[expected_first + 5][31:16]);

      // Header words
      detail = "";
      for (int word = 0; word < 6; word++) begin
        want = expect_pixel_words[expected_first + word];
        got  = pixel_words[first + word];
        case (word)
          0: begin
            want = want & 32'hFF00_0000;
            got  = got & 32'hFF00_0000;
          end
          2: begin
            want = want & ~32'(loss_mask) & 32'h0000_FFFF;
            got  = got & ~32'(loss_mask) & 32'h0000_FFFF;
          end
          3: if (closes_at_stop(record)) want = want + 32'(stop_delta);
          5: begin
            want = want & 32'h0000_FFFF;
            got  = got & 32'h0000_FFFF;
          end
          default: ;
        endcase
        if (want != got)
          detail = {detail, $sformatf(" word %0d is %h, expected %h;", word, got, want)};
      end
      check(detail == "", $sformatf("%s: pixel %0d header", case_label, expect_pixel_number[record]), detail);

      // Spectra of the compared channels
      mismatches = 0;
      detail = "";
      for (int channel = 0; channel < 8; channel++) begin
        if (!channel_mask[channel])
          continue;
        for (int word = 0; word < spectrum_words; word++) begin
          want = expect_pixel_words[expected_first + 6 + channel * spectrum_words + word];
          if (6 + (channel + 1) * spectrum_words > pixel_length[received])
            got = 32'hxxxx_xxxx;
          else
            got = pixel_words[first + 6 + channel * spectrum_words + word];
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 4)
              detail = {detail, $sformatf(" channel %0d bins %0d-%0d are %h, expected %h;", channel,
                                          2 * word, 2 * word + 1, got, want)};
          end
        end
      end
      if (mismatches > 4)
        detail = {detail, $sformatf(" %0d words differ", mismatches)};
      check(mismatches == 0, $sformatf("%s: pixel %0d spectra", case_label, expect_pixel_number[record]),
            detail);

      // Record length and extension words
      detail = "";
      if (pixel_length[received] != expect_pixel_length[record])
        detail = $sformatf(" length %0d, expected %0d;", pixel_length[received], expect_pixel_length[record]);
      if (pixel_words[first + 5][31:16] != 16'(extension))
        detail = {detail, $sformatf(" %0d extension words per channel, expected %0d;",
                                    pixel_words[first + 5][31:16], extension)};
      if (detail == "")
        for (int channel = 0; channel < 8; channel++) begin
          if (!channel_mask[channel])
            continue;
          for (int word = 0; word < extension; word++) begin
            int offset;
            offset = 6 + 8 * spectrum_words + channel * extension + word;
            want = expect_pixel_words[expected_first + offset];
            if (word == 0 && closes_at_stop(record) && tail_live(channel))
              want = want + 32'(stop_delta);
            got = pixel_words[first + offset];
            if (got != want)
              detail = {detail, $sformatf(" channel %0d extension word %0d is %0d, expected %0d;", channel,
                                          word, got, want)};
          end
        end
      check(detail == "", $sformatf("%s: pixel %0d length and extension words", case_label,
                                    expect_pixel_number[record]), detail);
    end
    check(missing <= allowed_missing, $sformatf("%s: pixel records received", case_label),
          $sformatf("%0d missing, %0d allowed", missing, allowed_missing));
  endtask

  // Channel counters and run registers after the run
  function automatic int counter_offset(input string name);
    case (name)
      "INPUT_COUNT":   return 'h30;
      "OUTPUT_COUNT":  return 'h31;
      "REJ_PILEUP":    return 'h32;
      "REJ_INHIBIT":   return 'h33;
      "REJ_OVERRANGE": return 'h34;
      "REJ_QUEUE":     return 'h35;
      "LIVE_TIME":     return 'h36;
      "REAL_TIME":     return 'h37;
      "HIST_OVER":     return 'h38;
      "WINDOW_LOST":   return 'h39;
      "LIST_DROPPED":  return 'h1011;
      "PIXEL_NUMBER":  return 'h100A;
      "SYNC_COUNT":    return 'h100B;
      default:         return -1;
    endcase
  endfunction

  task automatic compare_counters(input int channel_mask, input bit run_registers = 1'b1);
    string       detail;
    int          offset;
    logic [31:0] value;
    longint      want;

    for (int channel = -1; channel < 8; channel++) begin
      if (channel >= 0 && !channel_mask[channel] || channel < 0 && !run_registers)
        continue;
      detail = "";
      if (channel >= 0) begin
        register_command(1'b0, 'h1130 + 'h40 * channel, 10);
        if (!command_answered || command_error != ERROR_OK) begin
          check(1'b0, $sformatf("%s: counters of channel %0d", case_label, channel), error_text());
          continue;
        end
      end
      foreach (expect_counter_name[index]) begin
        if (expect_counter_channel[index] != channel)
          continue;
        offset = counter_offset(expect_counter_name[index]);
        want   = expect_counter_value[index];
        if (offset < 0) begin
          detail = {detail, $sformatf(" unknown counter %s;", expect_counter_name[index])};
          continue;
        end
        if (channel >= 0) begin
          value = read_data[offset - 'h30];
          if (expect_counter_name[index] == "REAL_TIME"
              || expect_counter_name[index] == "LIVE_TIME" && tail_live(channel))
            want = want + stop_delta;
        end else begin
          register_read(offset, value);
        end
        if (value != 32'(want))
          detail = {detail, $sformatf(" %s is %0d, expected %0d;", expect_counter_name[index], value, want)};
      end
      check(detail == "", channel >= 0 ? $sformatf("%s: counters of channel %0d", case_label, channel)
                                       : $sformatf("%s: run registers", case_label), detail);
    end
  endtask

  // Extension words against the run counters
  //
  // Sums the extension words of the full records received since the run
  // started (pixel_words, from pixel_window_first on) and compares them with
  // LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT read after the run. Every record
  // of the run must have arrived uncut. A record with the late increment bit
  // leaves its output counts short of OUTPUT_COUNT, so the output sum is then
  // reported and not compared.
  localparam int FULL_RECORD_WORDS = 6 + 8 * (1024 + 3);

  task automatic check_record_counters(input string label);
    longint      sums [8][3];
    logic [31:0] counters [8][3];
    logic [31:0] live;
    int          first;
    int          full;
    int          late;
    int          over;
    string       detail;
    string       bound_detail;

    foreach (sums[channel, kind])
      sums[channel][kind] = 0;
    full         = 0;
    late         = 0;
    over         = 0;
    detail       = "";
    bound_detail = "";

    // Sum the full records
    foreach (pixel_first[index]) begin
      if (index < pixel_window_first)
        continue;
      first = pixel_first[index];
      if (pixel_cut[index] != 0) begin
        detail = {detail, $sformatf(" record %0d cut;", index)};
        continue;
      end
      if (pixel_length[index] == 6 && pixel_words[first + 2][31:16] == 16'd0 && pixel_words[first + 5][31:16] == 16'd0)
        continue;
      if (pixel_length[index] != FULL_RECORD_WORDS || pixel_words[first + 2][31:16] != 16'd1024
          || pixel_words[first + 5][31:16] != 16'd3) begin
        detail = {detail, $sformatf(" pixel %0d has %0d words, %0d spectrum and %0d extension words per channel;",
                                    pixel_words[first + 1], pixel_length[index], pixel_words[first + 2][31:16],
                                    pixel_words[first + 5][31:16])};
        continue;
      end
      full++;
      late += int'(pixel_words[first + 2][8]);
      for (int channel = 0; channel < 8; channel++) begin
        for (int kind = 0; kind < 3; kind++)
          sums[channel][kind] += longint'(pixel_words[first + 6 + 8 * 1024 + 3 * channel + kind]);
        live = pixel_words[first + 6 + 8 * 1024 + 3 * channel];
        if (live > pixel_words[first + 3]) begin
          over++;
          if (over <= 4)
            bound_detail = {bound_detail, $sformatf(" pixel %0d channel %0d live time %0d, word 3 %0d;",
                                                    pixel_words[first + 1], channel, live, pixel_words[first + 3])};
        end
      end
    end
    if (full == 0)
      detail = {detail, " no full record;"};

    // Read the run counters
    for (int channel = 0; channel < 8; channel++) begin
      register_command(1'b0, 'h1130 + 'h40 * channel, 9);
      if (!command_answered || command_error != ERROR_OK) begin
        detail = {detail, $sformatf(" counters of channel %0d: %s;", channel, error_text())};
        continue;
      end
      counters[channel][0] = read_data[6];
      counters[channel][1] = read_data[0];
      counters[channel][2] = read_data[1];
      if (sums[channel][0] != longint'(counters[channel][0]))
        detail = {detail, $sformatf(" channel %0d live times sum to %0d, LIVE_TIME %0d;", channel, sums[channel][0],
                                    counters[channel][0])};
      if (sums[channel][1] != longint'(counters[channel][1]))
        detail = {detail, $sformatf(" channel %0d input counts sum to %0d, INPUT_COUNT %0d;", channel,
                                    sums[channel][1], counters[channel][1])};
      if (late == 0 && sums[channel][2] != longint'(counters[channel][2]))
        detail = {detail, $sformatf(" channel %0d output counts sum to %0d, OUTPUT_COUNT %0d;", channel,
                                    sums[channel][2], counters[channel][2])};
    end
    $display("%s: %0d full records, channel 0 sums live %0d, input %0d, output %0d", label, full, sums[0][0],
             sums[0][1], sums[0][2]);
    if (late > 0)
      $display("%s: %0d records carry the late increment bit, so the output counts were not compared", label, late);
    check(detail == "", $sformatf("%s: extension words summed over the run equal %s", label,
                                  late > 0 ? "LIVE_TIME and INPUT_COUNT" : "LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT"),
          detail);
    check(full > 0 && over == 0, $sformatf("%s: live time of every record at most its word 3", label),
          over > 4 ? {bound_detail, $sformatf(" %0d in all", over)} : bound_detail);
  endtask

  // Run spectra through READ_REQ
  task automatic compare_run_spectra(input int channel_mask);
    longint      expected [4096];
    longint      deadline;
    int          block;
    int          mismatches;
    string       detail;
    logic [31:0] got;

    for (int channel = 0; channel < 8; channel++) begin
      if (!channel_mask[channel])
        continue;
      foreach (expected[bin])
        expected[bin] = 0;
      foreach (expect_spectrum_channel[index])
        if (expect_spectrum_channel[index] == channel)
          expected[expect_spectrum_bin[index]] = expect_spectrum_count[index];
      block = spectrum_channel.size();
      register_write(READ_REQ, 32'h2 | (32'(channel) << 4));
      deadline = ref_edges + 40000;
      while (spectrum_channel.size() == block && ref_edges < deadline)
        @(posedge ref_clk);
      if (spectrum_channel.size() == block) begin
        check(1'b0, $sformatf("%s: run spectrum of channel %0d", case_label, channel), "no block");
        continue;
      end
      mismatches = 0;
      detail = "";
      if (spectrum_channel[block] != channel)
        detail = $sformatf(" block for channel %0d;", spectrum_channel[block]);
      for (int bin = 0; bin < 4096; bin++) begin
        got = spectrum_words[4096 * block + bin];
        if (got != 32'(expected[bin])) begin
          mismatches++;
          if (mismatches <= 4)
            detail = {detail, $sformatf(" bin %0d is %0d, expected %0d;", bin, got, expected[bin])};
        end
      end
      check(detail == "", $sformatf("%s: run spectrum of channel %0d", case_label, channel),
            mismatches > 4 ? {detail, $sformatf(" %0d bins differ", mismatches)} : detail);
    end
  endtask

  task automatic check_protocol();
    check(protocol_errors == 0, $sformatf("%s: upstream framing", case_label),
          $sformatf("%0d protocol errors", protocol_errors));
    protocol_errors = 0;
  endtask

  // A whole run compared with the model
  task automatic run_case(input string name, input int channel_mask = 'hFF, input bit spectra = 1'b0);
    start_case(name, spectra);
    stop_case();
    drain_case();
    compare_list(channel_mask);
    compare_pixels(channel_mask);
    compare_counters(channel_mask);
    check_record_counters(case_label);
    if (spectra)
      compare_run_spectra(channel_mask);
    check_protocol();
  endtask
