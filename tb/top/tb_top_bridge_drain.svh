// Pixel drain at a refusing host

  localparam int DRAIN_REFUSED    = 3;
  localparam int DRAIN_RECORDS    = 2;
  localparam int DRAIN_EDGE_LIMIT = 2 * FULL_RECORD_WORDS + 10;

  // Scenario bridge_drain: a spectrum run whose pixel records drain while
  // the host holds TXE_N high at edges 7, 8 and 9 of every ten and sends no
  // command
  task automatic scenario_bridge_drain();
    string  label;
    string  detail;
    int     refused;
    int     words;
    longint edges;
    longint high;
    real    rate;
    label = "bridge_drain";
    if (!load_planted("bridge_stop_bad.txt"))
      return;
    refused = planted("drain_refused", 4) ? 4 : DRAIN_REFUSED;
    $display("scenario bridge_drain: pixel records taken by a host that refuses %0d of every 10 bridge edges",
             refused);
    scenario_tag = "";
    stall_chance = 0;
    stall_hold   = 1'b0;
    bridge_watch_start(label);

    // Run with the host refusing edges
    refused_per_ten = refused;
    start_case("bridge_drain");
    stop_case();
    drain_case();
    refused_per_ten = 0;
    bridge_watch_end(label);

    // Measure the first records
    for (int record = 0; record < DRAIN_RECORDS; record++) begin
      if (record >= pixel_first.size()) begin
        check(1'b0, $sformatf("List stall budget, %s pixel %0d: the record takes at most %0d bridge edges from its header word to its last word",
                              label, record, DRAIN_EDGE_LIMIT), "not received");
        continue;
      end
      words = pixel_length[record];
      edges = pixel_bridge_edges[record];
      high  = pixel_refused_edges[record];
      rate  = 10.0 * real'(words) / real'(edges);
      $display("%s: pixel %0d, %0d words in %0d bridge edges from its header word to its last word, %0d refused, %.3f words per 10 edges",
               label, pixel_words[pixel_first[record] + 1], words, edges, high, rate);
      check(DRAIN_REFUSED * edges - 10 * high <= 10 * DRAIN_REFUSED
            && 10 * high - DRAIN_REFUSED * edges <= 10 * DRAIN_REFUSED,
            $sformatf("%s pixel %0d: the host holds TXE_N high at %0d of every 10 bridge edges during the record",
                      label, record, DRAIN_REFUSED),
            $sformatf("%0d of %0d edges", high, edges));
      detail = $sformatf("%0d words in %0d edges, %.3f words per 10 edges", words, edges, rate);
      check(pixel_words[pixel_first[record] + 1] == 32'(record) && words == FULL_RECORD_WORDS && pixel_cut[record] == 0
            && edges <= DRAIN_EDGE_LIMIT,
            $sformatf("List stall budget, %s pixel %0d: the record takes at most %0d bridge edges from its header word to its last word",
                      label, record, DRAIN_EDGE_LIMIT), detail);
    end

    // Records, counters and framing against the model
    compare_pixels('hFF);
    compare_counters('hFF);
    check_record_counters(case_label);
    if (planted("drain_discard"))
      status_code.push_back(STATUS_UPSTREAM_DISCARD);
    check(status_count(STATUS_UPSTREAM_DISCARD) == 0 && status_count(STATUS_TRUNCATED) == 0,
          {"UPSTREAM_DISCARD, ", label, ": no word discarded and no packet truncated"},
          $sformatf("%0d UPSTREAM_DISCARD, %0d TRUNCATED", status_count(STATUS_UPSTREAM_DISCARD),
                    status_count(STATUS_TRUNCATED)));
    check_protocol();
  endtask
