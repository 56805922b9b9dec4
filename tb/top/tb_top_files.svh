// Stimulus and expected files

  // Stimulus lines
  logic [111:0] stim_samples [$];
  logic [7:0]   stim_inhibit [$];
  logic [3:0]   stim_timing [$];
  int           stim_stop;

  // Register file
  int           regs_address [$];
  logic [31:0]  regs_value [$];

  // Expected outputs
  logic [31:0]  expect_pixel_words [$];
  int           expect_pixel_first [$];
  int           expect_pixel_length [$];
  int           expect_pixel_number [$];
  int           expect_pixel_closed [$];
  int           expect_list_channel [$];
  int           expect_list_cycle [$];
  logic [63:0]  expect_list_record [$];
  logic [63:0]  expect_markers [$];
  int           expect_counter_channel [$];
  string        expect_counter_name [$];
  longint       expect_counter_value [$];
  int           expect_spectrum_channel [$];
  int           expect_spectrum_bin [$];
  longint       expect_spectrum_count [$];

  function automatic bit comment_line(input string line);
    return line.len() == 0 || line[0] == "#" || line[0] == "\n";
  endfunction

  function automatic bit load_stimulus(input string path);
    int    file;
    string line;
    int    cycle;
    int    x [8];
    int    inhibit_pins, timing_pins, control;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("open %s", path));
      return 1'b0;
    end
    stim_samples.delete();
    stim_inhibit.delete();
    stim_timing.delete();
    stim_stop = -1;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %h %h %h %h %h %h %h %h %h %h %h", cycle, x[0], x[1], x[2], x[3], x[4],
                  x[5], x[6], x[7], inhibit_pins, timing_pins, control) != 12
          || cycle != stim_samples.size()) begin
        check(1'b0, $sformatf("parse %s line for cycle %0d", path, stim_samples.size()), line);
        $fclose(file);
        return 1'b0;
      end
      stim_samples.push_back({14'(x[7]), 14'(x[6]), 14'(x[5]), 14'(x[4]),
                              14'(x[3]), 14'(x[2]), 14'(x[1]), 14'(x[0])});
      stim_inhibit.push_back(8'(inhibit_pins));
      stim_timing.push_back(4'(timing_pins));
      if ((control & 1) != 0 && stim_stop < 0)
        stim_stop = cycle;
    end
    $fclose(file);
    if (stim_stop < 0)
      check(1'b0, $sformatf("STOP in %s", path));
    return stim_stop >= 0;
  endfunction

  function automatic bit load_registers(input string path);
    int    file;
    string line;
    int    address;
    int    value;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("open %s", path));
      return 1'b0;
    end
    regs_address.delete();
    regs_value.delete();
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, value) != 2) begin
        check(1'b0, $sformatf("parse %s", path), line);
        $fclose(file);
        return 1'b0;
      end
      regs_address.push_back(address);
      regs_value.push_back(value);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic int open_expected(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      check(1'b0, $sformatf("open %s", path));
    return file;
  endfunction

  function automatic bit load_expected(input string directory);
    int          file;
    string       line;
    int          number, words, opened, closed;
    int          channel, cycle;
    logic [63:0] record;
    logic [31:0] word;
    string       name;
    longint      value;
    int          bin;
    bit          good;

    good = 1'b1;
    expect_pixel_words.delete();
    expect_pixel_first.delete();
    expect_pixel_length.delete();
    expect_pixel_number.delete();
    expect_pixel_closed.delete();
    expect_list_channel.delete();
    expect_list_cycle.delete();
    expect_list_record.delete();
    expect_markers.delete();
    expect_counter_channel.delete();
    expect_counter_name.delete();
    expect_counter_value.delete();
    expect_spectrum_channel.delete();
    expect_spectrum_bin.delete();
    expect_spectrum_count.delete();

    // Pixel records, each introduced by its comment line
    file = open_expected({directory, "/pixels.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "# pixel %d words %d opened %d closed %d", number, words, opened, closed) == 4) begin
        expect_pixel_first.push_back(expect_pixel_words.size());
        expect_pixel_length.push_back(words);
        expect_pixel_number.push_back(number);
        expect_pixel_closed.push_back(closed);
      end else if (!comment_line(line)) begin
        if ($sscanf(line, "%h", word) != 1) begin
          check(1'b0, "parse pixels.txt", line);
          good = 1'b0;
          break;
        end
        expect_pixel_words.push_back(word);
      end
    end
    $fclose(file);

    file = open_expected({directory, "/list_channels.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %h", channel, cycle, record) != 3) begin
        check(1'b0, "parse list_channels.txt", line);
        good = 1'b0;
        break;
      end
      expect_list_channel.push_back(channel);
      expect_list_cycle.push_back(cycle);
      expect_list_record.push_back(record);
    end
    $fclose(file);

    file = open_expected({directory, "/list_markers.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %h", cycle, record) != 2) begin
        check(1'b0, "parse list_markers.txt", line);
        good = 1'b0;
        break;
      end
      expect_markers.push_back(record);
    end
    $fclose(file);

    file = open_expected({directory, "/counters.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if (line[0] == "-") begin
        channel = -1;
        if ($sscanf(line, "- %s %d", name, value) != 2) begin
          check(1'b0, "parse counters.txt", line);
          good = 1'b0;
          break;
        end
      end else if ($sscanf(line, "%d %s %d", channel, name, value) != 3) begin
        check(1'b0, "parse counters.txt", line);
        good = 1'b0;
        break;
      end
      expect_counter_channel.push_back(channel);
      expect_counter_name.push_back(name);
      expect_counter_value.push_back(value);
    end
    $fclose(file);

    file = open_expected({directory, "/run_spectrum.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %d", channel, bin, value) != 3) begin
        check(1'b0, "parse run_spectrum.txt", line);
        good = 1'b0;
        break;
      end
      expect_spectrum_channel.push_back(channel);
      expect_spectrum_bin.push_back(bin);
      expect_spectrum_count.push_back(value);
    end
    $fclose(file);
    return good;
  endfunction

  // List stream of a model run, in the order the list FIFO was written
  logic [63:0] expect_stream [$];
  longint      expect_stream_dropped;

  function automatic bit load_list_stream(input string directory);
    int          file;
    string       line;
    int          cycle, channel;
    logic [63:0] record;
    string       name;
    longint      value;
    bit          good;

    good = 1'b1;
    expect_stream.delete();
    expect_stream_dropped = -1;
    file = open_expected({directory, "/list_merged.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%d %d %h", cycle, channel, record) != 3) begin
        check(1'b0, {"parse ", directory, "/list_merged.txt"}, line);
        good = 1'b0;
        break;
      end
      expect_stream.push_back(record);
    end
    $fclose(file);

    file = open_expected({directory, "/counters.txt"});
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "- %s %d", name, value) == 2 && name == "LIST_DROPPED")
        expect_stream_dropped = value;
    $fclose(file);
    if (expect_stream_dropped < 0) begin
      check(1'b0, {"LIST_DROPPED in ", directory, "/counters.txt"});
      good = 1'b0;
    end
    return good;
  endfunction
