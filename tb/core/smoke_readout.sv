// Readout smoke test

`timescale 1ns / 1ps

module smoke_readout;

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
  logic [31:0]      timestamp = 32'h1234_5678;
  logic             sca_mode = 1'b0;
  logic             record_valid = 1'b0;
  logic             record_ready;
  logic [31:0]      record_pixel = '0;
  logic             record_full = 1'b0;
  logic             record_merged = 1'b0;
  logic [7:0]       record_loss = '0;
  logic             record_late = 1'b0;
  logic             record_window_loss = 1'b0;
  logic [31:0]      record_length = '0;
  logic [47:0]      record_start = '0;
  logic             record_drained;
  logic [7:0][31:0] drain_data;
  logic [7:0]       drain_valid;
  logic [7:0]       drain_ready;
  logic [63:0]      list_record;
  logic             list_valid;
  logic             list_ready;
  logic [12:0]      list_level;
  logic             list_send = 1'b1;
  logic             list_priority = 1'b0;
  logic             list_block_start;
  logic             read_req = 1'b0;
  logic [3:0]       read_kind = '0;
  logic [2:0]       read_channel = '0;
  logic [7:0]       trace_start;
  logic [7:0][31:0] trace_data;
  logic [7:0]       trace_valid;
  logic [7:0]       trace_ready;
  logic [7:0]       spectrum_start;
  logic [7:0][31:0] spectrum_data;
  logic [7:0]       spectrum_valid;
  logic [7:0]       spectrum_ready;
  logic             status_valid = 1'b0;
  logic             status_ready;
  logic [15:0]      status_code = 16'd5;
  logic [63:0]      up_data;
  logic [1:0]       up_first;
  logic             up_valid;
  logic             up_ready = 1'b1;
  logic             quiesce = 1'b0;
  logic             quiesced;

  readout dut (.*);

  // Histogram drains restart with each full record. Word i of channel c is
  // {c, i}, and its extension word k is 0xC000_0c0k. In SCA mode a drain
  // holds only the 19 extension words, word k being 0xD000_0c0k.
  logic [7:0]       draining = '0;
  logic [7:0][10:0] drain_index;
  logic [10:0]      drain_words;

  assign drain_words = sca_mode ? 11'd19 : 11'd1027;

  for (genvar c = 0; c < 8; c++) begin : g_sources
    assign drain_valid[c] = draining[c];
    assign drain_data[c]  = sca_mode ? 32'hD000_0000 | 32'(c) << 8 | 32'(drain_index[c])
                            : (drain_index[c] < 11'd1024) ? {16'(c), 5'd0, drain_index[c]}
                            : 32'hC000_0000 | 32'(c) << 8 | 32'(drain_index[c] - 11'd1024);

    // Trace buffer and run spectrum: start pulse, then a fixed word count
    int trace_left = 0;
    int trace_index = 0;
    int spectrum_left = 0;
    int spectrum_index = 0;

    assign trace_valid[c]    = trace_left != 0;
    assign trace_data[c]     = (trace_index == 0) ? 32'h0123_0000 : 32'hA000_0000 + trace_index;
    assign spectrum_valid[c] = spectrum_left != 0;
    assign spectrum_data[c]  = 32'hB000_0000 + spectrum_index;

    always @(posedge clk) begin
      if (record_valid && record_ready && record_full) begin
        draining[c]    <= 1'b1;
        drain_index[c] <= '0;
      end else if (drain_ready[c]) begin
        drain_index[c] <= drain_index[c] + 11'd1;
        if (drain_index[c] == drain_words - 11'd1)
          draining[c] <= 1'b0;
      end
      if (trace_start[c]) begin
        trace_left  <= 515;
        trace_index <= 0;
      end else if (trace_ready[c]) begin
        trace_left  <= trace_left - 1;
        trace_index <= trace_index + 1;
      end
      if (spectrum_start[c]) begin
        spectrum_left  <= 4096;
        spectrum_index <= 0;
      end else if (spectrum_ready[c]) begin
        spectrum_left  <= spectrum_left - 1;
        spectrum_index <= spectrum_index + 1;
      end
    end
  end

  // List source: records numbered from 1
  int list_available = 0;
  int list_next = 1;

  assign list_level  = 13'(list_available);
  assign list_valid  = list_available != 0;
  assign list_record = {32'hE000_0000 + 32'(list_next), 32'(list_next)};

  always @(posedge clk)
    if (list_ready) begin
      list_available <= list_available - 1;
      list_next      <= list_next + 1;
    end

  // Capture the upstream words and the cycles of the packet starts
  int          cycle = 0;
  int          list_block_at = 0;
  int          trace_start_at = 0;
  int          record_taken_at = 0;
  int          drained_at = 0;
  logic [31:0] words [0:65535];
  logic        marks [0:65535];
  int          word_total = 0;
  logic        backpressure = 1'b0;
  int          drained_pulses = 0;
  int          block_starts = 0;
  int          block_size_errors = 0;

  always @(posedge clk) begin
    if (up_valid && up_ready) begin
      words[word_total]     <= up_data[31:0];
      words[word_total + 1] <= up_data[63:32];
      marks[word_total]     <= up_first[0];
      marks[word_total + 1] <= up_first[1];
      word_total            <= word_total + 2;
    end
    cycle <= cycle + 1;
    if (record_valid && record_ready)
      record_taken_at <= cycle;
    if (trace_start != 8'd0)
      trace_start_at <= cycle;
    if (record_drained) begin
      drained_pulses <= drained_pulses + 1;
      drained_at     <= cycle;
    end
    if (list_block_start) begin
      list_block_at <= cycle;
      block_starts <= block_starts + 1;
      if (!list_send || list_level == 13'd0)
        block_size_errors <= block_size_errors + 1;
    end
    up_ready <= backpressure ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  task automatic wait_words(input int count);
    int guard = 0;
    while (word_total < count && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  task automatic send_record(input logic full, input logic merged, input logic [31:0] pixel,
                             input logic window_loss = 1'b1);
    record_pixel       <= pixel;
    record_full        <= full;
    record_merged      <= merged;
    record_loss        <= 8'h11;
    record_late        <= 1'b1;
    record_window_loss <= window_loss;
    record_length      <= 32'd65000;
    record_start       <= 48'hABCD_0000_1000;
    record_valid       <= 1'b1;
    @(posedge clk);
    while (!record_ready) @(posedge clk);
    record_valid <= 1'b0;
  endtask

  // Walk the packets from a word index and return the index after them
  int position = 0;

  task automatic expect_packet(input int kind, input int length);
    check($sformatf("packet at %0d has type %0d", position, kind), words[position][31:28] == 4'(kind));
    check($sformatf("packet at %0d has length %0d", position, length), words[position][23:0] == 24'(length));
    check($sformatf("packet at %0d is marked", position), marks[position] == 1'b1);
  endtask

  // Check an SCA record at the current position
  task automatic expect_sca_record(input logic window_loss, input string what);
    int errors = 0;
    expect_packet(2, 158);
    check($sformatf("%s: header", what), words[position] == 32'h2000_009E && marks[position]);
    check($sformatf("%s: word 2", what), words[position + 2] == {22'd0, window_loss, 9'h111});
    check($sformatf("%s: word 5 gives 19 extension words", what), words[position + 5] == 32'h0013_ABCD);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 19; k++)
        if (words[position + 6 + 19 * c + k] != (32'hD000_0000 | 32'(c) << 8 | 32'(k)) ||
            marks[position + 6 + 19 * c + k] != 1'b0)
          errors++;
    check($sformatf("%s: 19 words per channel, channel 0 first", what), errors == 0);
  endtask

  int errors;
  int start;
  logic [3:0] order [5] = '{4'd2, 4'd3, 4'd2, 4'd3, 4'd3};
  logic [3:0] priority_order [3] = '{4'd3, 4'd3, 4'd2};
  logic [3:0] sca_order [3] = '{4'd3, 4'd4, 4'd2};

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("readout: status packet");
    status_valid <= 1'b1;
    @(posedge clk);
    while (!status_ready) @(posedge clk);
    status_valid <= 1'b0;
    wait_words(4);
    expect_packet(5, 4);
    check("status code", words[1] == 32'd5);
    check("status arguments zero", words[2] == 0 && words[3] == 0);
    position = 4;

    $display("readout: short pixel record");
    send_record(1'b0, 1'b0, 32'd7);
    wait_words(position + 6);
    expect_packet(2, 6);
    check("short record flags OVERRUN", words[position][27:24] == 4'b0010);
    check("short record pixel number", words[position + 1] == 32'd7);
    check("short record word 2", words[position + 2] == 32'h0000_0111);
    check("short record length", words[position + 3] == 32'd65000);
    check("short record start", words[position + 4] == 32'h0000_1000 && words[position + 5] == 32'h0000_ABCD);
    position += 6;

    $display("readout: full pixel record under backpressure, window loss ignored");
    backpressure = 1'b1;
    send_record(1'b1, 1'b1, 32'd8);
    wait_words(position + 8222);
    expect_packet(2, 8222);
    check("full record flags MERGED", words[position][27:24] == 4'b0001);
    check("full record word 2", words[position + 2] == 32'h0400_0111);
    check("full record word 5", words[position + 5] == 32'h0003_ABCD);
    errors = 0;
    for (int c = 0; c < 8; c++)
      for (int i = 0; i < 1024; i++)
        if (words[position + 6 + 1024 * c + i] != {16'(c), 16'(i)} ||
            marks[position + 6 + 1024 * c + i] != 1'b0)
          errors++;
    check("spectra in channel order", errors == 0);
    errors = 0;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++)
        if (words[position + 8198 + 3 * c + k] != (32'hC000_0000 | 32'(c) << 8 | 32'(k)) ||
            marks[position + 8198 + 3 * c + k] != 1'b0)
          errors++;
    check("extension words after the spectra, channel 0 first", errors == 0);
    repeat (4) @(posedge clk);
    check("one drain done pulse", drained_pulses == 1);
    check("drain streams empty", draining == 8'd0);
    position += 8222;

    $display("readout: list block waits for list_send");
    list_send = 1'b0;
    list_available = 3;
    repeat (50) @(posedge clk);
    check("no list block before list_send", word_total == position && block_starts == 0);
    list_send = 1'b1;
    wait_words(position + 8);
    expect_packet(3, 8);
    check("list block count and sequence", words[position + 1] == 32'h0000_0003);
    check("list record timestamp word first", words[position + 2] == 32'd1 && words[position + 3] == 32'hE000_0001);
    check("last list record", words[position + 6] == 32'd3);
    check("one list_block_start pulse", block_starts == 1);
    position += 8;

    $display("readout: trace block of channel 5");
    read_kind    <= 4'd1;
    read_channel <= 3'd5;
    read_req     <= 1'b1;
    @(posedge clk);
    read_req <= 1'b0;
    wait_words(position + 516);
    expect_packet(4, 516);
    check("trace word 1 carries the channel", words[position + 1] == 32'h0123_0005);
    check("trace last word", words[position + 515] == 32'hA000_0000 + 514);
    position += 516;

    $display("readout: run spectrum block of channel 2");
    read_kind    <= 4'd2;
    read_channel <= 3'd2;
    read_req     <= 1'b1;
    @(posedge clk);
    read_req <= 1'b0;
    wait_words(position + 4100);
    expect_packet(6, 4100);
    check("spectrum word 1 carries the channel", words[position + 1] == 32'd2);
    check("spectrum first bin", words[position + 4] == 32'hB000_0000);
    check("spectrum last bin", words[position + 4099] == 32'hB000_0000 + 4095);
    position += 4100;

    $display("readout: pixel records and list blocks alternate");
    list_available = 600;
    send_record(1'b1, 1'b0, 32'd9);
    send_record(1'b1, 1'b0, 32'd10);
    wait_words(position + 2 * 8222 + 600 * 2 + 3 * 2);
    errors = 0;
    foreach (order[k]) begin
      if (words[position][31:28] != order[k])
        errors++;
      position += int'(words[position][23:0]);
    end
    check("packet order pixel, list, pixel, list, list", errors == 0);
    check("stream ends on a packet boundary", position == word_total);

    $display("readout: list_priority holds a pixel record back");
    list_priority = 1'b1;
    list_available = 300;
    fork
      send_record(1'b1, 1'b0, 32'd11);
      begin
        while (list_available != 0) @(posedge clk);
        @(posedge clk);
        list_priority = 1'b0;
      end
    join
    wait_words(position + 8222 + 300 * 2 + 2 * 2);
    errors = 0;
    foreach (priority_order[k]) begin
      if (words[position][31:28] != priority_order[k])
        errors++;
      position += int'(words[position][23:0]);
    end
    check("packet order list, list, pixel", errors == 0);
    check("stream ends on a packet boundary after the priority blocks", position == word_total);
    check("list_block_start only with a due block", block_starts == 6 && block_size_errors == 0);

    $display("readout: SCA records under backpressure");
    sca_mode = 1'b1;
    send_record(1'b1, 1'b0, 32'd12, 1'b0);
    wait_words(position + 158);
    expect_sca_record(1'b0, "SCA record without window loss");
    position += 158;
    send_record(1'b1, 1'b0, 32'd13, 1'b1);
    wait_words(position + 158);
    expect_sca_record(1'b1, "SCA record with window loss");
    position += 158;
    send_record(1'b0, 1'b0, 32'd14, 1'b1);
    wait_words(position + 6);
    expect_packet(2, 6);
    check("SCA short record word 2 without window loss", words[position + 2] == 32'h0000_0111);
    check("SCA short record word 5", words[position + 5] == 32'h0000_ABCD);
    position += 6;
    repeat (4) @(posedge clk);
    check("one drain done pulse per SCA record", drained_pulses == 6);
    check("SCA drain streams empty", draining == 8'd0);

    $display("readout: SCA record behind a list block and a trace block");
    backpressure = 1'b0;
    repeat (4) @(posedge clk);
    list_available = 256;
    read_kind      <= 4'd1;
    read_channel   <= 3'd1;
    read_req       <= 1'b1;
    record_pixel   <= 32'd15;
    record_full    <= 1'b1;
    record_merged  <= 1'b0;
    record_valid   <= 1'b1;
    start = cycle;
    @(posedge clk);
    read_req <= 1'b0;
    while (!record_ready) @(posedge clk);
    record_valid <= 1'b0;
    wait_words(position + 514 + 516 + 158);
    repeat (4) @(posedge clk);
    $display("readout: list block at %0d, trace start at %0d, record taken at %0d, drained at %0d",
             list_block_at - start, trace_start_at - start, record_taken_at - start, drained_at - start);
    errors = 0;
    foreach (sca_order[k]) begin
      if (words[position][31:28] != sca_order[k])
        errors++;
      position += int'(words[position][23:0]);
    end
    check("packet order list, trace, SCA record", errors == 0 && position == word_total);
    check("list block of 256 records takes 258 cycles with the idle cycle", trace_start_at - list_block_at == 259);
    check("trace block takes 517 cycles with the idle cycle", record_taken_at - trace_start_at == 516);
    check("SCA record leaves 156 cycles after it is taken", drained_at - record_taken_at == 156);

    $display("readout: quiesce");
    list_available = 200;
    repeat (20) @(posedge clk);
    quiesce <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    start = word_total;
    repeat (20) @(posedge clk);
    check("quiesced asserted", quiesced == 1'b1);
    check("no write while quiesced", word_total == start && up_valid == 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
