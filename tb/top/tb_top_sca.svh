// SCA mapping and late increments

  localparam int          SCA_WINDOW       = 16'h1020;
  localparam int          SCA_WINDOWS      = 16;
  localparam int          SCA_WORDS        = 3 + SCA_WINDOWS;
  localparam int          SCA_RECORD_WORDS = 6 + 8 * SCA_WORDS;
  localparam int          HIST_SHIFT       = 16'h1012;
  localparam logic [31:0] WINDOW_OFF       = 32'h0000_0FFF;
  localparam logic [31:0] WINDOW_ALL       = 32'h0FFF_0000;

  // Windows

  // Window of the loaded register file, or its reset value when the file
  // leaves it there
  function automatic logic [31:0] case_window(input int window);
    foreach (regs_address[index])
      if (regs_address[index] == SCA_WINDOW + window)
        return regs_value[index];
    return WINDOW_OFF;
  endfunction

  function automatic bit in_window(input logic [31:0] window, input int bin);
    return bin >= int'(window[11:0]) && bin <= int'(window[27:16]);
  endfunction

  // Write all 16 windows of the loaded register file. The file holds only
  // the windows that are not off, so the others are written back to their
  // reset value, which an earlier run may have changed.
  task automatic write_case_windows(input string label);
    for (int window = 0; window < SCA_WINDOWS; window++)
      command_data[window] = case_window(window);
    register_command(1'b1, SCA_WINDOW, SCA_WINDOWS);
    check(command_answered && command_error == ERROR_OK && command_done == SCA_WINDOWS,
          {label, ": the 16 windows are written while no run is active"}, error_text());
  endtask

  // Read the 16 windows and compare them with the loaded register file
  task automatic check_windows(input string what, input bit plant = 1'b0);
    string detail;
    detail = "";
    register_command(1'b0, SCA_WINDOW, SCA_WINDOWS);
    if (!command_answered || command_error != ERROR_OK) begin
      check(1'b0, what, error_text());
      return;
    end
    if (plant)
      read_data[5] = read_data[5] ^ 32'h1;
    for (int window = 0; window < SCA_WINDOWS; window++)
      if (read_data[window] != case_window(window))
        detail = {detail, $sformatf(" window %0d reads %h, written %h;", window, read_data[window],
                                    case_window(window))};
    check(detail == "", what, detail);
  endtask

  // Case set-up
  //
  // Load a case and write its registers and all 16 windows without starting
  // it, so that the START can be sent together with other commands.
  task automatic open_case(input string name, input bit clear_spectra = 1'b0);
    string directory;
    case_name  = name;
    case_label = scenario_tag == "" ? name : {scenario_tag, " ", name};
    directory  = {case_root, "/", name};
    drift_a = -drift_a;
    drift_b = -drift_b;
    $display("run %s: %s", case_label, directory);
    emit_armed = 1'b0;
    run_seen   = 1'b0;
    stop_seen  = 1'b0;
    if (!load_stimulus({directory, "/stimulus.stim"}) || !load_registers({directory, "/stimulus.regs"})
        || !load_expected({directory, "/expected"}))
      finish();
    write_case_windows(case_label);
    write_register_file();
    check_register_file();
    if (clear_spectra) begin
      $display("run %s: RUN_SPEC_CLEAR of every channel, then 4,200 cycles for the clear to end", case_label);
      register_write(RUN_SPEC_CLEAR, 32'hFF);
      wait_cycles(4200);
    end
    clear_received();
    list_window_first  = 0;
    list_window_last   = -1;
    pixel_window_first = 0;
    wait_cycles(8);
    emit_armed = 1'b1;
  endtask

  task automatic wait_run_pin();
    longint deadline;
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

  task automatic start_run();
    register_write(RUN_CTRL, run_ctrl_value | 32'h1);
    wait_run_pin();
  endtask

  // Write the loaded register file except the windows, which are refused
  // while a run is active. Every other register is latched at START, so the
  // writes act at the next run.
  task automatic write_registers_for_next(input string label);
    int first;
    int count;
    int index;
    index = 0;
    while (index < regs_address.size()) begin
      if (regs_address[index] >= SCA_WINDOW && regs_address[index] < SCA_WINDOW + SCA_WINDOWS) begin
        index++;
        continue;
      end
      first = index;
      count = 1;
      while (first + count < regs_address.size() && count < 256
             && regs_address[first + count] == regs_address[first] + count
             && !(regs_address[first + count] >= SCA_WINDOW && regs_address[first + count] < SCA_WINDOW + SCA_WINDOWS))
        count++;
      for (int word = 0; word < count; word++)
        command_data[word] = regs_value[first + word];
      register_command(1'b1, regs_address[first], count);
      if (!command_answered || command_error != ERROR_OK || command_done != count)
        check(1'b0, $sformatf("%s: register write at %04h during the run", label, regs_address[first]),
              error_text());
      index = first + count;
    end
  endtask

  // Wait until RUN_CTRL shows neither a run nor a start
  task automatic wait_run_end(input string label);
    longint deadline;
    deadline = ref_edges + 200000;
    do
      register_command(1'b0, RUN_CTRL, 1);
    while (command_answered && read_data[0][9:8] != 2'b00 && ref_edges < deadline);
    check(command_answered && read_data[0][9:8] == 2'b00, {label, ": run ends after STOP"},
          $sformatf("RUN_CTRL %h", read_data[0]));
  endtask

  // Start the next case as soon as the run before it has ended. Its
  // registers were written during that run, and its stimulus is loaded
  // only now, because the earlier run decides its last events from the
  // samples after its STOP.
  task automatic start_next_case(input string name);
    string directory;
    case_name  = name;
    case_label = {scenario_tag, " ", name};
    directory  = {case_root, "/", name};
    drift_a = -drift_a;
    drift_b = -drift_b;
    $display("run %s: %s, started as soon as the run before has ended", case_label, directory);
    if (!load_stimulus({directory, "/stimulus.stim"}) || !load_registers({directory, "/stimulus.regs"})
        || !load_expected({directory, "/expected"}))
      finish();
    run_ctrl_value     = register_file_value(RUN_CTRL) & 32'hC;
    pixel_window_first = pixel_first.size();
    list_window_first  = list_records.size();
    list_window_last   = -1;
    run_seen  = 1'b0;
    stop_seen = 1'b0;
    start_run();
  endtask

  // Wait until the records of the run in the windows have arrived
  task automatic wait_records(input string label);
    longint deadline;
    int     list_expected;
    list_expected = expect_list_record.size() + expect_markers.size();
    deadline = ref_edges + 40000;
    while ((pixel_first.size() - pixel_window_first < expect_pixel_first.size()
            || list_records.size() - list_window_first < list_expected) && ref_edges < deadline)
      @(posedge ref_clk);
    check(pixel_first.size() - pixel_window_first >= expect_pixel_first.size()
          && list_records.size() - list_window_first >= list_expected, {label, ": records arrive"},
          $sformatf("%0d of %0d pixel records, %0d of %0d list records", pixel_first.size() - pixel_window_first,
                    expect_pixel_first.size(), list_records.size() - list_window_first, list_expected));
  endtask

  // Record checks

  // Every full record received from pixel_window_first on must have the
  // layout of its run, and every record its length
  task automatic check_layout(input string what, input bit sca, input bit plant = 1'b0);
    string detail;
    int    first;
    int    spectrum;
    int    extension;
    int    full;
    detail = "";
    full   = 0;
    foreach (pixel_first[index]) begin
      if (index < pixel_window_first)
        continue;
      first     = pixel_first[index];
      spectrum  = int'(pixel_words[first + 2][31:16]);
      extension = int'(pixel_words[first + 5][31:16]);
      if (plant && index == pixel_window_first)
        spectrum = 1024 - spectrum;
      if (pixel_length[index] == 6 && spectrum == 0 && extension == 0)
        continue;
      full++;
      if (sca ? pixel_length[index] != SCA_RECORD_WORDS || spectrum != 0 || extension != SCA_WORDS
              : pixel_length[index] != FULL_RECORD_WORDS || spectrum != 1024 || extension != 3)
        detail = {detail, $sformatf(" pixel %0d has %0d words, %0d spectrum and %0d extension words a channel;",
                                    pixel_words[first + 1], pixel_length[index], spectrum, extension)};
    end
    check(detail == "" && full > 0, what, full == 0 ? " no full record" : detail);
  endtask

  // Sums of the extension words of the full records from pixel_window_first
  // on, records of either layout, against the counters read after the run.
  // late_lost holds the late increments that a run makes by force, which
  // leave the output counts of the records short of OUTPUT_COUNT.
  longint window_sum [8][SCA_WINDOWS];
  int     late_lost [8];
  int     records_late;
  int     records_window_loss;

  task automatic check_record_sums(input string label);
    longint      sums [8][3];
    logic [31:0] counters [8][4];
    logic [31:0] live;
    int          first;
    int          spectrum;
    int          extension;
    int          full;
    int          over;
    int          lost_total;
    string       detail;
    string       bound_detail;
    string       lost_detail;

    foreach (sums[channel, kind])
      sums[channel][kind] = 0;
    foreach (window_sum[channel, window])
      window_sum[channel][window] = 0;
    full                = 0;
    over                = 0;
    records_late        = 0;
    records_window_loss = 0;
    detail              = "";
    bound_detail        = "";
    lost_detail         = "";

    // Sum the full records
    foreach (pixel_first[index]) begin
      if (index < pixel_window_first)
        continue;
      first     = pixel_first[index];
      spectrum  = int'(pixel_words[first + 2][31:16]);
      extension = int'(pixel_words[first + 5][31:16]);
      if (pixel_cut[index] != 0) begin
        detail = {detail, $sformatf(" record %0d cut;", index)};
        continue;
      end
      if (pixel_length[index] == 6 && spectrum == 0 && extension == 0)
        continue;
      if (!(pixel_length[index] == FULL_RECORD_WORDS && spectrum == 1024 && extension == 3)
          && !(pixel_length[index] == SCA_RECORD_WORDS && spectrum == 0 && extension == SCA_WORDS)) begin
        detail = {detail, $sformatf(" pixel %0d has %0d words, %0d spectrum and %0d extension words a channel;",
                                    pixel_words[first + 1], pixel_length[index], spectrum, extension)};
        continue;
      end
      full++;
      records_late        += int'(pixel_words[first + 2][8]);
      records_window_loss += int'(pixel_words[first + 2][9]);
      for (int channel = 0; channel < 8; channel++) begin
        int base;
        base = first + 6 + 8 * spectrum + extension * channel;
        for (int kind = 0; kind < 3; kind++)
          sums[channel][kind] += longint'(pixel_words[base + kind]);
        if (extension == SCA_WORDS)
          for (int window = 0; window < SCA_WINDOWS; window++)
            window_sum[channel][window] += longint'(pixel_words[base + 3 + window]);
        live = pixel_words[base];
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
    if (planted("record_sums") && scenario_tag == "x" && full > 0) begin
      sums[1][0] += 1;
      $display("selfcheck: live time of channel 1 summed one too high");
    end

    // Read the run counters, WINDOW_LOST included
    lost_total = 0;
    for (int channel = 0; channel < 8; channel++) begin
      register_command(1'b0, 'h1130 + 'h40 * channel, 10);
      if (!command_answered || command_error != ERROR_OK) begin
        detail = {detail, $sformatf(" counters of channel %0d: %s;", channel, error_text())};
        lost_detail = {lost_detail, $sformatf(" channel %0d unread;", channel)};
        continue;
      end
      counters[channel][0] = read_data[6];
      counters[channel][1] = read_data[0];
      counters[channel][2] = read_data[1];
      counters[channel][3] = read_data[9];
      if (planted("window_lost") && scenario_tag == "x" && channel == 3)
        counters[channel][3] = 32'd1;
      if (sums[channel][0] != longint'(counters[channel][0]))
        detail = {detail, $sformatf(" channel %0d live times sum to %0d, LIVE_TIME %0d;", channel, sums[channel][0],
                                    counters[channel][0])};
      if (sums[channel][1] != longint'(counters[channel][1]))
        detail = {detail, $sformatf(" channel %0d input counts sum to %0d, INPUT_COUNT %0d;", channel,
                                    sums[channel][1], counters[channel][1])};
      if (sums[channel][2] + longint'(late_lost[channel]) != longint'(counters[channel][2]))
        detail = {detail, $sformatf(" channel %0d output counts sum to %0d with %0d late, OUTPUT_COUNT %0d;", channel,
                                    sums[channel][2], late_lost[channel], counters[channel][2])};
      if (counters[channel][3] != 32'd0)
        lost_detail = {lost_detail, $sformatf(" channel %0d reads %0d;", channel, counters[channel][3])};
      lost_total += late_lost[channel];
    end
    $display("%s: %0d full records, %0d with the late bit, %0d with WINDOW_LOSS, channel 0 sums live %0d, input %0d, output %0d",
             label, full, records_late, records_window_loss, sums[0][0], sums[0][1], sums[0][2]);
    check(detail == "", lost_total > 0
          ? $sformatf("%s: extension words summed over the run equal LIVE_TIME and INPUT_COUNT, and OUTPUT_COUNT less the late events", label)
          : $sformatf("%s: extension words summed over the run equal LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT", label),
          detail);
    check(full > 0 && over == 0, $sformatf("%s: live time of every record at most its word 3", label),
          over > 4 ? {bound_detail, $sformatf(" %0d in all", over)} : bound_detail);
    check(lost_detail == "", $sformatf("%s: WINDOW_LOST reads 0 in every channel", label), lost_detail);
  endtask

  function automatic int expected_record(input int number);
    foreach (expect_pixel_number[index])
      if (expect_pixel_number[index] == number)
        return index;
    return -1;
  endfunction

  // Live time of the channels of a lost ADC, for records of either layout:
  // at least outage cycles short of the model in one record, never above it
  task automatic check_lost_live_records(input string what, input int channel_mask, input int outage);
    int          received;
    int          offset;
    int          spectrum;
    int          extension;
    int          short_records;
    logic [31:0] want;
    logic [31:0] got;
    string       detail;
    detail        = "";
    short_records = 0;
    foreach (expect_pixel_first[record]) begin
      bit short_all;
      received  = find_pixel(expect_pixel_number[record]);
      spectrum  = int'(expect_pixel_words[expect_pixel_first[record] + 2][31:16]);
      extension = int'(expect_pixel_words[expect_pixel_first[record] + 5][31:16]);
      if (received < 0 || extension == 0 || pixel_length[received] != expect_pixel_length[record])
        continue;
      short_all = 1'b1;
      for (int channel = 0; channel < 8; channel++) begin
        if (!channel_mask[channel])
          continue;
        offset = 6 + 8 * spectrum + extension * channel;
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
      short_records += int'(short_all);
    end
    check(detail == "" && short_records >= 1, what,
          {detail, $sformatf(" %0d records short on every lost channel", short_records)});
  endtask

  // Run spectra
  longint spectrum_read [8][4096];
  longint spectrum_before [8][4096];

  // Read the run spectrum of every channel through READ_REQ
  task automatic read_run_spectra(input string label);
    longint deadline;
    int     block;
    string  detail;
    detail = "";
    for (int channel = 0; channel < 8; channel++) begin
      block = spectrum_channel.size();
      register_write(READ_REQ, 32'h2 | (32'(channel) << 4));
      deadline = ref_edges + 40000;
      while (spectrum_channel.size() == block && ref_edges < deadline)
        @(posedge ref_clk);
      if (spectrum_channel.size() == block || spectrum_channel[block] != channel) begin
        detail = {detail, $sformatf(" no block for channel %0d;", channel)};
        continue;
      end
      for (int bin = 0; bin < 4096; bin++)
        spectrum_read[channel][bin] = longint'(spectrum_words[4096 * block + bin]);
    end
    check(detail == "", {label, ": run spectrum block of every channel"}, detail);
  endtask

  // The run spectra read against the model's, plus what an earlier run left
  // in them when the run started without a clear
  task automatic compare_read_spectra(input string what, input bit add_before, input bit plant = 1'b0);
    longint expected [8][4096];
    int     mismatches;
    string  detail;
    foreach (expected[channel, bin])
      expected[channel][bin] = add_before ? spectrum_before[channel][bin] : 0;
    foreach (expect_spectrum_channel[index])
      expected[expect_spectrum_channel[index]][expect_spectrum_bin[index]] += expect_spectrum_count[index];
    if (plant)
      foreach (expected[channel, bin])
        expected[channel][bin] = add_before ? expected[channel][bin] - spectrum_before[channel][bin] : expected[channel][bin];
    mismatches = 0;
    detail     = "";
    foreach (expected[channel, bin])
      if (spectrum_read[channel][bin] != expected[channel][bin]) begin
        mismatches++;
        if (mismatches <= 4)
          detail = {detail, $sformatf(" channel %0d bin %0d is %0d, expected %0d;", channel, bin,
                                      spectrum_read[channel][bin], expected[channel][bin])};
      end
    check(mismatches == 0, what, mismatches > 4 ? {detail, $sformatf(" %0d bins differ", mismatches)} : detail);
  endtask

  // Window sums of the records against the run spectra read after the run,
  // summed over each window's bins. With difference set, the read before
  // the run is taken off first.
  task automatic check_window_sums(input string what, input bit difference, input bit plant = 1'b0);
    longint      expected;
    longint      nonzero;
    logic [31:0] window;
    int          mismatches;
    string       detail;
    mismatches = 0;
    nonzero    = 0;
    detail     = "";
    if (records_late != 0 || records_window_loss != 0)
      detail = $sformatf(" %0d records with the late bit and %0d with WINDOW_LOSS, so the sums need not match;",
                         records_late, records_window_loss);
    if (plant)
      $display("selfcheck: window 0 of channel 2 taken as one count above the run spectrum");
    for (int channel = 0; channel < 8; channel++)
      for (int index = 0; index < SCA_WINDOWS; index++) begin
        window   = case_window(index);
        expected = 0;
        for (int bin = int'(window[11:0]); bin <= int'(window[27:16]); bin++)
          expected += spectrum_read[channel][bin] - (difference ? spectrum_before[channel][bin] : 0);
        if (plant && channel == 2 && index == 0)
          expected += 1;
        nonzero += window_sum[channel][index];
        if (window_sum[channel][index] != expected) begin
          mismatches++;
          if (mismatches <= 4)
            detail = {detail, $sformatf(" channel %0d window %0d sums to %0d, the run spectrum over %0d-%0d holds %0d;",
                                        channel, index, window_sum[channel][index], window[11:0], window[27:16],
                                        expected)};
        end
      end
    if (nonzero == 0)
      detail = {detail, " every window sum is zero;"};
    check(detail == "" && mismatches == 0, what,
          mismatches > 4 ? {detail, $sformatf(" %0d sums differ", mismatches)} : detail);
  endtask

  // Channels 4 to 7 of the records of pixels before the one with the loss,
  // which the receiver loss cannot reach
  task automatic compare_before_loss(input string what, input int loss_pixel);
    int          received;
    int          first;
    int          offset;
    int          compared;
    logic [31:0] want;
    logic [31:0] got;
    string       detail;
    detail   = "";
    compared = 0;
    foreach (expect_pixel_first[record]) begin
      if (expect_pixel_number[record] >= loss_pixel || expect_pixel_length[record] != SCA_RECORD_WORDS)
        continue;
      received = find_pixel(expect_pixel_number[record]);
      if (received < 0 || pixel_length[received] != SCA_RECORD_WORDS) begin
        detail = {detail, $sformatf(" pixel %0d missing or cut;", expect_pixel_number[record])};
        continue;
      end
      first = pixel_first[received];
      for (int channel = 4; channel < 8; channel++)
        for (int word = 0; word < SCA_WORDS; word++) begin
          offset = 6 + SCA_WORDS * channel + word;
          want   = expect_pixel_words[expect_pixel_first[record] + offset];
          got    = pixel_words[first + offset];
          compared++;
          if (got != want)
            detail = {detail, $sformatf(" pixel %0d channel %0d word %0d is %0d, expected %0d;",
                                        expect_pixel_number[record], channel, word, got, want)};
        end
    end
    check(detail == "" && compared > 0, what, compared == 0 ? " no record compared" : detail);
  endtask

  // Scenario w: SCA run on external advances with the gate, inhibit pulses,
  // two advances 64 cycles apart and a receiver loss in mid-pixel
  task automatic scenario_sca_map();
    logic [31:0] value;
    longint      started;
    int          merged;
    int          flagged;
    $display("scenario w: SCA run with the gate, inhibit pulses, close advances and a loss of ADC B");
    scenario_tag = "w";
    void'(load_planted("sca_bad.txt"));
    register_write(RUN_STATUS, 32'h3FF);
    open_case("sca_map");
    start_run();

    // The case must give a MERGED SCA record and windows that count
    merged = 0;
    foreach (expect_pixel_first[record])
      if (expect_pixel_words[expect_pixel_first[record]][24]
          && expect_pixel_length[record] == (planted("model_sanity") ? FULL_RECORD_WORDS : SCA_RECORD_WORDS))
        merged++;
    check(merged == 1 && expect_pixel_first.size() == 5,
          "w: the model gives one MERGED SCA record for the advances 64 cycles apart, five records in all",
          $sformatf("%0d merged, %0d records", merged, expect_pixel_first.size()));

    wait_run_cycle(22000);
    $display("scenario w: DCO of ADC B stopped for 1,500 cycles in pixel 4");
    dco_stop_b = 1'b1;
    started = ref_edges;
    while (ref_edges < started + 1500)
      @(posedge ref_clk);
    dco_stop_b = 1'b0;
    stop_case();
    drain_case(0, 1 << 30);

    if (planted("window_word")) begin
      int record;
      record = find_pixel(0);
      if (record >= 0)
        pixel_words[pixel_first[record] + 6 + 3] += 32'd1;
      $display("selfcheck: window 0 of channel 0 in pixel 0 raised by one");
    end
    if (planted("window_loss_bit")) begin
      int record;
      record = find_pixel(1);
      if (record >= 0)
        pixel_words[pixel_first[record] + 2][9] = 1'b1;
      $display("selfcheck: WINDOW_LOSS set in the header of pixel 1");
    end
    if (planted("loss_channel_word")) begin
      int record;
      record = find_pixel(2);
      if (record >= 0)
        pixel_words[pixel_first[record] + 6 + SCA_WORDS * 6 + 5] += 32'd1;
      $display("selfcheck: window 2 of channel 6 in pixel 2 raised by one");
    end
    check_layout("w: every full record of the run is an SCA record of 158 words", 1'b1);
    compare_list('h0F);
    compare_pixels('h0F, 'hF0);
    compare_before_loss("w: channels 4 to 7 of every SCA record closed before the loss of ADC B, word by word", 4);
    compare_counters('h0F);
    late_lost = '{default: 0};
    check_record_sums("w sca_map");
    if (planted("lost_live")) begin
      int record;
      record = find_pixel(4);
      if (record >= 0 && expected_record(4) >= 0)
        pixel_words[pixel_first[record] + 6 + SCA_WORDS * 5] =
            expect_pixel_words[expect_pixel_first[expected_record(4)] + 6 + SCA_WORDS * 5]
            + (tail_live(5) ? 32'(stop_delta) : 32'd0);
      $display("selfcheck: live time of channel 5 in pixel 4 set to the model's");
    end
    check_lost_live_records("w: live time of the lost channels at least 1,000 cycles short in one SCA record, never above the model",
                            'hF0, 1000);
    flagged = 0;
    foreach (pixel_first[index])
      flagged |= int'(pixel_words[pixel_first[index] + 2][7:0]);
    check(flagged == 'hF0, "w: channels 4 to 7 flagged in the SCA records, 0 to 3 not", $sformatf("%02h", flagged));
    register_read(RUN_STATUS, value);
    check(value[7:0] == 8'hF0, "w: RUN_STATUS flags channels 4 to 7", $sformatf("%h", value));
    check_protocol();
    wait_aligned("w: ADC B realigned");
    clear_lost_flags("w");
    run_case("cal");
  endtask

  // Scenario x: window writes refused from the access after START until
  // the run has ended, and accepted after it
  task automatic scenario_window_writes();
    int          first_reply;
    longint      deadline;
    logic [31:0] header_start;
    logic [31:0] header_first;
    logic [31:0] header_second;
    logic [31:0] header_read;
    int          code;
    string       detail;
    $display("scenario x: SCA window writes around a run");
    scenario_tag = "x";
    void'(load_planted("sca_bad.txt"));
    open_case("sca_dwell");
    check_windows("x: the windows read back as written with no run active");

    // START, and queued right behind it a window write, which is the first
    // access after the START write, a second one and a RUN_CTRL read. A
    // command can hold no START and window write together, because
    // TIMESTAMP_LO and unused addresses lie between the two registers.
    header_start  = {4'd2, 8'd0, 4'd0, 16'(RUN_CTRL)};
    header_first  = {4'd2, 8'd0, 4'd0, 16'(SCA_WINDOW)};
    header_second = {4'd2, 8'd0, 4'd0, 16'(SCA_WINDOW + 7)};
    header_read   = {4'd1, 8'd0, 4'd0, 16'(RUN_CTRL)};
    first_reply = reply_echo.size();
    host_send(header_start);
    host_send(run_ctrl_value | 32'h1);
    host_send(header_first);
    host_send(WINDOW_ALL);
    host_send(header_second);
    host_send(WINDOW_ALL);
    host_send(header_read);
    deadline = ref_edges + 20000;
    while (reply_echo.size() < first_reply + 4 && ref_edges < deadline)
      @(posedge ref_clk);
    if (reply_echo.size() < first_reply + 4) begin
      check(1'b0, "x: replies to START, two window writes and a RUN_CTRL read",
            $sformatf("%0d of 4 replies", reply_echo.size() - first_reply));
      finish();
    end
    check(reply_echo[first_reply] == header_start && reply_status[first_reply][15:12] == 4'(ERROR_OK),
          "x: START ends OK", $sformatf("%h %h", reply_echo[first_reply], reply_status[first_reply]));
    code = int'(reply_status[first_reply + 1][15:12]);
    if (planted("first_access"))
      code = ERROR_OK;
    check(reply_echo[first_reply + 1] == header_first && code == ERROR_BUSY
          && reply_status[first_reply + 1][8:0] == 9'd0,
          "x: a window write in the first access after START ends BUSY",
          $sformatf("%h %h", reply_echo[first_reply + 1], reply_status[first_reply + 1]));
    detail = "";
    if (reply_echo[first_reply + 3] != header_read || reply_status[first_reply + 3][15:12] != 4'(ERROR_OK))
      detail = " RUN_CTRL unread;";
    else if (!reply_data[reply_first[first_reply + 3]][9] || planted("start_phase"))
      detail = $sformatf(" RUN_CTRL %h after it, not starting;", reply_data[reply_first[first_reply + 3]]);
    check(detail == "" && reply_echo[first_reply + 2] == header_second
          && reply_status[first_reply + 2][15:12] == 4'(ERROR_BUSY) && reply_status[first_reply + 2][8:0] == 9'd0,
          "x: a window write in the start phase ends BUSY",
          {detail, $sformatf(" %h %h", reply_echo[first_reply + 2], reply_status[first_reply + 2])});
    wait_run_pin();

    // A write of three windows in mid-run ends at its first access
    wait_run_cycle(5000);
    for (int word = 0; word < 3; word++)
      command_data[word] = WINDOW_ALL;
    register_command(1'b1, SCA_WINDOW + 3, 3);
    check(command_answered && command_error == ERROR_BUSY && command_done == 0,
          "x: a write of three windows during the run ends BUSY at its first access", error_text());
    check_windows("x: every window reads back as written before START after the refused writes",
                  planted("readback"));

    // Between STOP and the end of the run
    stop_case();
    register_command(1'b0, RUN_CTRL, 1);
    detail = command_answered && read_data[0][8] ? "" : $sformatf(" RUN_CTRL %h", read_data[0]);
    command_data[0] = WINDOW_ALL;
    register_command(1'b1, SCA_WINDOW + 15, 1);
    check(detail == "" && command_answered && command_error == ERROR_BUSY && command_done == 0,
          "x: a window write after STOP, with the run not yet ended, ends BUSY", {detail, " ", error_text()});
    drain_case();

    // Every record as the model, which counts with the windows of START
    check_layout("x: every full record of the run is an SCA record of 158 words", 1'b1);
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    late_lost = '{default: 0};
    check_record_sums("x sca_dwell");
    check_protocol();

    // Accepted once the run has ended
    wait_run_end("x");
    command_data[0] = WINDOW_ALL;
    register_command(1'b1, SCA_WINDOW + 15, 1);
    code = command_answered ? command_error : -1;
    if (planted("after_run"))
      code = ERROR_BUSY;
    register_command(1'b0, SCA_WINDOW + 15, 1);
    check(code == ERROR_OK && command_answered && read_data[0] == WINDOW_ALL,
          "x: a window write is accepted once the run has ended, and reads back",
          $sformatf("error %0d, reads %h", code, read_data[0]));
    write_case_windows("x");
  endtask

  // Scenario y: a spectrum run, at once an SCA run, then a spectrum run
  // again, each run's records in its own layout
  task automatic scenario_mode_changes();
    logic [31:0] run_ctrl_first;
    $display("scenario y: spectrum, SCA and spectrum runs back to back");
    scenario_tag = "y";
    void'(load_planted("sca_bad.txt"));

    // The windows of the SCA run can be written only while no run is active
    if (!load_registers({case_root, "/sca_dwell/stimulus.regs"}))
      finish();
    write_case_windows("y");

    // Run 1 in spectrum mode, with the registers of run 2 written during it
    start_case("mode_spectrum");
    list_window_first  = 0;
    list_window_last   = -1;
    pixel_window_first = 0;
    run_ctrl_first = run_ctrl_value;
    if (!load_registers({case_root, "/sca_dwell/stimulus.regs"}))
      finish();
    write_registers_for_next("y run 1");
    run_ctrl_value = run_ctrl_first;
    stop_case();
    wait_run_end("y run 1");
    wait_records("y run 1");
    list_window_last = list_records.size();
    check_layout("y run 1: every full record is a spectrum record of 8,222 words", 1'b0);
    compare_list('hFF);
    compare_pixels('hFF);

    // Run 2 in SCA mode, started at once, with the registers of run 3
    // written during it
    start_next_case("sca_dwell");
    run_ctrl_first = run_ctrl_value;
    if (!load_registers({case_root, "/mode_spectrum/stimulus.regs"}))
      finish();
    write_registers_for_next("y run 2");
    run_ctrl_value = run_ctrl_first;
    stop_case();
    drain_case(-pixel_window_first, -list_window_first);
    check_layout("y run 2: every full record is an SCA record of 158 words", 1'b1, planted("layout"));
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    late_lost = '{default: 0};
    check_record_sums("y run 2");

    // Run 3 in spectrum mode, started after the counter reads of run 2
    start_next_case("mode_spectrum");
    stop_case();
    drain_case(-pixel_window_first, -list_window_first);
    check_layout("y run 3: every full record is a spectrum record of 8,222 words", 1'b0);
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    check_record_sums("y run 3");
    list_window_first  = 0;
    list_window_last   = -1;
    pixel_window_first = 0;
    check_protocol();
  endtask

  // Scenario z: window sums against the run spectra over three SCA runs,
  // the first two after a completed RUN_SPEC_CLEAR, the third without one
  task automatic sca_sums_run(input string name, input string label, input bit clear);
    open_case(name, clear);
    case_label = label;
    start_run();
    stop_case();
    drain_case();
    check_layout({label, ": every full record is an SCA record of 158 words"}, 1'b1);
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    late_lost = '{default: 0};
    check_record_sums(label);
    read_run_spectra(label);
  endtask

  task automatic scenario_window_sums();
    $display("scenario z: window sums of SCA runs against the run spectra, with and without a clear");
    scenario_tag = "z";
    void'(load_planted("sca_bad.txt"));

    sca_sums_run("sca_dwell", "M1 z run A", 1'b1);
    compare_read_spectra("M1 z run A: run spectrum of every channel as the model after a completed clear", 1'b0);
    check_window_sums("M1 z run A: window sums equal the run spectrum over each window", 1'b0);
    spectrum_before = spectrum_read;

    sca_sums_run("sca_sums", "M1 z run B", 1'b1);
    compare_read_spectra("M1 z run B: run spectrum of every channel as the model after a completed clear", 1'b0);
    check_window_sums("M1 z run B: window sums equal the run spectrum over each window", 1'b0,
                      planted("spectrum_sum"));
    spectrum_before = spectrum_read;

    sca_sums_run("sca_dwell", "M1 z run C", 1'b0);
    compare_read_spectra("M1 z run C: the run spectrum read holds the run B read plus the model's spectrum of run C",
                         1'b1, planted("accumulate"));
    check_window_sums("M1 z run C: window sums equal the difference of the two run spectrum reads over each window",
                      !planted("no_difference"));
    check_protocol();
  endtask

  // Late increments
  //
  // No register setting decides an event after its swap hold, so the
  // scenario forces run control's swap hold count to zero 64 cycles after
  // the first advance. The closed bank then drains while the events of its
  // pixel triggered just before the advance are still undecided, and their
  // increments come late. The model cannot see the force, so it is run
  // again with the cycle in which that bank began to drain and the cycle in
  // which its header left, both taken from the design.
  bit     late_watch = 1'b0;
  longint late_cycle = -1;
  int     late_pulses [8];
  longint late_first = -1;
  longint late_last = -1;
  longint drain_cycle [$];
  longint pop_cycle [$];
  int     pop_pixel [$];

  // Cycle 0 is the first running core cycle, as in the model
  always @(posedge dut.clk_core)
    if (late_watch) begin
      if (late_cycle >= 0)
        late_cycle++;
      else if (dut.running)
        late_cycle = 0;
      if (late_cycle >= 0) begin
        for (int channel = 0; channel < 8; channel++)
          if (dut.late_increment[channel]) begin
            late_pulses[channel]++;
            if (late_first < 0)
              late_first = late_cycle;
            late_last = late_cycle;
          end
        if (dut.drain_start)
          drain_cycle.push_back(late_cycle);
        if (dut.record_valid && dut.record_ready) begin
          pop_cycle.push_back(late_cycle);
          pop_pixel.push_back(int'(dut.record_pixel));
        end
      end
    end

  // Accepted events of the model, each channel in decision order
  longint late_event_decision [8][$];
  int     late_event_pixel [8][$];

  function automatic bit load_accepted_events(input string name);
    int    file;
    string line;
    int    channel, trigger, cf, decision, accepted, filter, energy, reject, flags, pixel;
    for (int c = 0; c < 8; c++) begin
      late_event_decision[c].delete();
      late_event_pixel[c].delete();
    end
    file = open_expected({case_root, "/", name, "/expected/events.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d", channel, trigger, cf, decision, accepted, filter, energy,
                  reject, flags, pixel) != 10 || channel < 0 || channel > 7) begin
        check(1'b0, "parse events.txt", line);
        $fclose(file);
        return 1'b0;
      end
      if (accepted == 1) begin
        late_event_decision[channel].push_back(decision);
        late_event_pixel[channel].push_back(pixel);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Lookup of an event's bank in the histogram, in cycles after its
  // decision, as the model counts it
  localparam int LATE_LOOKUP = 92;

  // Output counts that the model's records leave out, per channel
  function automatic int model_late_events(input int channel);
    longint output_count;
    longint summed;
    int     spectrum;
    int     extension;
    int     first;
    output_count = -1;
    foreach (expect_counter_name[index])
      if (expect_counter_channel[index] == channel && expect_counter_name[index] == "OUTPUT_COUNT")
        output_count = expect_counter_value[index];
    summed = 0;
    foreach (expect_pixel_first[record]) begin
      first     = expect_pixel_first[record];
      spectrum  = int'(expect_pixel_words[first + 2][31:16]);
      extension = int'(expect_pixel_words[first + 5][31:16]);
      if (extension != 0)
        summed += longint'(expect_pixel_words[first + 6 + 8 * spectrum + extension * channel + 2]);
    end
    return output_count < 0 ? -1 : int'(output_count - summed);
  endfunction

  // Pixel numbers of the model's records with the late bit
  function automatic string model_late_records();
    string numbers;
    numbers = "";
    foreach (expect_pixel_first[record])
      if (expect_pixel_words[expect_pixel_first[record] + 2][8])
        numbers = {numbers, $sformatf(" %0d", expect_pixel_number[record])};
    return numbers;
  endfunction

  // Write the design's drain and header cycles of pixel 0 as a host file and
  // run the model with it into expected_late
  function automatic bit model_with_design_drain(input string name, input longint drain, input longint leave);
    string directory;
    string host_path;
    string tool;
    int    file;
    int    status;
    string run_tag;
    // The self-check runs beside the plain run in CI, so it writes files of its own
    run_tag   = $test$plusargs("selfcheck") ? "_selfcheck" : "";
    directory = {case_root, "/", name};
    host_path = {directory, "/design_drain", run_tag, ".host"};
    if (!$value$plusargs("model=%s", tool))
      tool = {case_root, "/../../model/ballast-model"};
    file = $fopen(host_path, "w");
    if (file == 0) begin
      check(1'b0, $sformatf("open %s", host_path));
      return 1'b0;
    end
    $fdisplay(file, "# Drain and header of pixel 0 in the forced run of %s, by model cycle, from the top-level testbench",
              name);
    if (drain >= 0) begin
      $fdisplay(file, "drain 0 %0d", drain);
      $fdisplay(file, "leave 0 %0d", leave);
    end
    $fclose(file);
    status = $system({$sformatf("%s run --stim %s/stimulus.stim --regs %s/stimulus.regs", tool, directory, directory),
                      $sformatf(" --host %s --out %s/expected_late%s > %s/expected_late%s.log 2>&1", host_path,
                                directory, run_tag, directory, run_tag)});
    check(status == 0, $sformatf("%s: model run with drain %0d and leave %0d of pixel 0", case_label, drain, leave),
          $sformatf("exit status %0d, see %s/expected_late%s.log", status, directory, run_tag));
    return status == 0 && load_expected({directory, "/expected_late", run_tag});
  endfunction

  task automatic late_run(input string name, input bit spectrum_block, input int record_expected);
    longint deadline;
    longint advance;
    longint drain;
    longint leave;
    int     closed;
    int     pop_first;
    int     pop_next;
    int     record;
    int     request_reply;
    string  label;
    string  detail;

    late_pulses = '{default: 0};
    late_first  = -1;
    late_last   = -1;
    late_cycle  = -1;
    drain_cycle.delete();
    pop_cycle.delete();
    pop_pixel.delete();
    open_case(name);
    label = case_label;
    if (!load_accepted_events(name))
      finish();
    detail = model_late_records();
    check(detail == "", {label, ": the model without the force sets no late bit"}, {" pixels", detail});
    late_watch = 1'b1;
    start_run();

    // Request a run spectrum block that holds the readout across the forced
    // drain. The reply to the request waits for the block, so it is taken
    // only after the run.
    closed = expect_pixel_closed[0];
    request_reply = reply_echo.size();
    if (spectrum_block) begin
      wait_run_cycle(closed - 600);
      $display("%s: run spectrum read of channel 0, so that the readout is busy when the drain begins", label);
      host_send({4'd2, 8'd0, 4'd0, 16'(READ_REQ)});
      host_send(32'h2);
    end

    // Force the end of the swap hold of pixel 0
    deadline = ref_edges + longint'(closed) + 20000;
    while (!pixel_adv_out && ref_edges < deadline)
      @(posedge ref_clk);
    if (!pixel_adv_out) begin
      check(1'b0, {label, ": advance seen at pixel_adv_out"});
      finish();
    end
    advance = run_cycle;
    if (advance > closed + 16) begin
      check(1'b0, {label, ": the advance that closes pixel 0 seen at pixel_adv_out"},
            $sformatf("first seen at run cycle %0d, the model's advance is at %0d", advance, closed));
      finish();
    end
    repeat (64)
      @(posedge dut.clk_core);
    @(negedge dut.clk_core);
    $display("%s: FORCE run control's swap hold count to zero at model cycle %0d, 64 cycles after the advance at %0d",
             label, late_cycle, advance);
    force dut.run.hold_count = '0;
    @(posedge dut.clk_core);
    #1;
    release dut.run.hold_count;

    stop_case();
    drain_case();
    late_watch = 1'b0;
    if (spectrum_block) begin
      detail = " no reply";
      for (int index = request_reply; index < reply_echo.size(); index++)
        if (reply_echo[index] == {4'd2, 8'd0, 4'd0, 16'(READ_REQ)})
          detail = reply_status[index][15:12] == 4'(ERROR_OK) ? "" : $sformatf(" status %h", reply_status[index]);
      check(detail == "" && spectrum_channel.size() == 1 && spectrum_channel[0] == 0,
            {label, ": the run spectrum read of channel 0 ends OK and sends one block"}, detail);
    end

    // Drain and header of pixel 0 in the design
    pop_first = -1;
    foreach (pop_pixel[index])
      if (pop_first < 0 && pop_pixel[index] == 0)
        pop_first = index;
    if (drain_cycle.size() == 0 || pop_first < 0) begin
      check(1'b0, {label, ": drain and header of pixel 0 seen"});
      return;
    end
    drain = drain_cycle[0];
    leave = pop_cycle[pop_first];
    $display("%s: pixel 0 began to drain at model cycle %0d (model without the force %0d), its header left at %0d",
             label, drain, closed + 1025, leave);
    if (drain_cycle.size() > 1)
      $display("%s: the bank closed by STOP began to drain at model cycle %0d, its swap hold ended at %0d (STOP %0d cycles off its line)",
               label, drain_cycle[1], stim_stop + stop_delta + 1027, stop_delta);
    $display("%s: late increments at model cycles %0d to %0d, pulses per channel %p", label, late_first, late_last,
             late_pulses);
    check(drain > closed + 32 && drain < closed + 128 && (spectrum_block ? leave > drain + 1000 : leave == drain),
          spectrum_block ? {label, ": the drain begins after the forced hold end, and the header waits for the run spectrum block"}
                         : {label, ": the drain begins after the forced hold end, and the header leaves in its first cycle"},
          $sformatf("drain %0d, leave %0d, advance %0d", drain, leave, closed));

    // The late bit goes to the first header taken after the late increments,
    // and no header may be taken while they arrive
    pop_next = -1;
    detail   = "";
    foreach (pop_cycle[index]) begin
      if (pop_cycle[index] >= late_first - 4 && pop_cycle[index] <= late_last + 4)
        detail = {detail, $sformatf(" header of pixel %0d taken among the late increments;", pop_pixel[index])};
      if (pop_next < 0 && pop_cycle[index] > late_last)
        pop_next = index;
    end
    if (pop_next < 0)
      detail = {detail, " no record leaves after the late increments;"};
    else if (pop_pixel[pop_next] != record_expected)
      detail = {detail, $sformatf(" pixel %0d leaves next, not pixel %0d;", pop_pixel[pop_next], record_expected)};
    check(detail == "" && late_first >= 0, $sformatf("%s: the record of pixel %0d is the next to leave after the late increments",
                                                     label, record_expected), detail);

    // Model run with the design's cycles. A planted fault runs the model
    // without them, or moves the header to the other side of the late
    // increments.
    if (planted("late_placement", int'(spectrum_block)))
      leave = spectrum_block ? drain : late_last + 8;
    if (planted("late_kept", int'(spectrum_block)))
      drain = -1;
    if (!model_with_design_drain(name, drain, leave))
      return;

    // The late events are the accepted events of pixel 0 whose lookup falls
    // in or after the drain cycle, the last one of each channel, and the
    // design's late pulses and the model's missing output counts agree
    detail = "";
    for (int channel = 0; channel < 8; channel++) begin
      int in_pixel;
      int late;
      in_pixel = 0;
      late     = 0;
      foreach (late_event_pixel[channel][index])
        if (late_event_pixel[channel][index] == 0) begin
          in_pixel++;
          if (late_event_decision[channel][index] + LATE_LOOKUP >= drain)
            late++;
        end
      if (in_pixel == 0)
        detail = {detail, $sformatf(" channel %0d has no event in pixel 0;", channel)};
      else if (late_event_decision[channel][in_pixel - 1] + LATE_LOOKUP < drain + 16
               || in_pixel > 1 && late_event_decision[channel][in_pixel - 2] + LATE_LOOKUP > drain - 16)
        detail = {detail, $sformatf(" channel %0d events of pixel 0 looked up within 16 cycles of the drain;", channel)};
      if (late != 1 || late_pulses[channel] != 1 || model_late_events(channel) != 1)
        detail = {detail, $sformatf(" channel %0d: %0d late by lookup, %0d late pulses, %0d output counts left out by the model;",
                                    channel, late, late_pulses[channel], model_late_events(channel))};
      late_lost[channel] = late_pulses[channel];
    end
    if (planted("model_sanity"))
      detail = {detail, " planted;"};
    check(detail == "", {label, ": the forced hold end makes exactly the last event of pixel 0 in every channel late"},
          detail);

    // The model names the record that carries the late bit
    detail = model_late_records();
    check(detail == $sformatf(" %0d", record_expected),
          $sformatf("%s: the model sets the late bit in pixel %0d and no other", label, record_expected),
          {" pixels", detail});

    if (planted("late_bit_missing", int'(spectrum_block))) begin
      record = find_pixel(record_expected);
      if (record >= 0)
        pixel_words[pixel_first[record] + 2][8] = 1'b0;
      $display("selfcheck: late bit cleared in the received header of pixel %0d", record_expected);
    end

    // Exactly one received record with the late bit
    detail = "";
    foreach (pixel_first[index])
      if (pixel_words[pixel_first[index] + 2][8] && pixel_words[pixel_first[index] + 1] != 32'(record_expected))
        detail = {detail, $sformatf(" pixel %0d;", pixel_words[pixel_first[index] + 1])};
    check(detail == "" && find_pixel(record_expected) >= 0
          && pixel_words[pixel_first[find_pixel(record_expected)] + 2][8],
          $sformatf("%s: the late increment bit is set in the header of pixel %0d and no other", label, record_expected),
          detail == "" ? "" : {" also in", detail});

    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    if (planted("late_sums"))
      late_lost = '{default: 0};
    check_record_sums(label);
    late_lost = '{default: 0};
    check_protocol();
  endtask

  task automatic scenario_late();
    $display("scenario late: late increments made by forcing the end of a swap hold");
    scenario_tag = "H2";
    void'(load_planted("sca_bad.txt"));
    late_run("late_spectrum", 1'b0, 1);
    late_run("late_sca", 1'b1, 0);
  endtask

  task automatic sca_scenarios();
    if (wanted("w"))
      scenario_sca_map();
    if (wanted("x"))
      scenario_window_writes();
    if (wanted("y"))
      scenario_mode_changes();
    if (wanted("z"))
      scenario_window_sums();
    if (wanted("late"))
      scenario_late();
  endtask
