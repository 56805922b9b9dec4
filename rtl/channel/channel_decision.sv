// Decision queue, capture queues and filter selection

module channel_decision (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [3:0][9:0]  pre,
  input  logic [3:0][8:0]  post,
  input  logic [3:0][8:0]  cap,
  input  logic [8:0]       decision_wait,    // D_dec - 1
  input  logic             record_valid,
  input  logic [10:0]      record_time,
  input  logic [47:0]      record_stamp,
  input  logic [3:0]       record_tag,
  input  logic [1:0]       record_sync,
  input  logic             record_no_cf,
  input  logic [3:0]       record_over,
  input  logic             run_ahead,        // stage D3
  input  logic             run,              // stage D4 from here on
  input  logic             inh,
  input  logic             trigger,
  input  logic             pile_valid,
  input  logic             pile_up,
  output logic [3:0]       capture,
  output logic [3:0][3:0]  capture_index,
  input  logic [3:0]       amplitude_valid,
  input  logic [3:0][3:0]  amplitude_index,
  input  logic [3:0][22:0] amplitude,
  input  logic [3:0][17:0] gain,
  input  logic [3:0][15:0] offset,
  output logic             event_valid,
  output logic             event_accept,
  output logic [1:0]       event_filter,
  output logic [15:0]      event_energy,
  output logic [47:0]      event_time,
  output logic [3:0]       event_pixel_tag,
  output logic [1:0]       event_sync_gen,
  output logic             event_no_cf,
  output logic             reject_pileup,
  output logic             reject_inhibit,
  output logic             reject_overrange,
  output logic             reject_queue
);

  localparam int RECORD_DEPTH = 64;
  localparam int EVENT_DEPTH  = 64;
  localparam int CAPTURE_DEPTH = 16;

  // Sample index of the current and the next cycle
  logic [10:0] now, now_next;

  assign now_next = run ? now + 11'd1 : now;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      now <= '0;
    else if (!run)
      now <= '0;
    else
      now <= now_next;

  // Sample index of the cycle after the next one, for the compares made one cycle ahead
  logic [10:0] now_after;

  assign now_after = now + 11'({run && run_ahead, run ^ run_ahead});

  // Sample index whose event is decided in the next cycle, now_after - D_dec
  logic [10:0] decide_mark;

  always_ff @(posedge clk)
    decide_mark <= now_after + ~{2'b0, decision_wait};

  // Count up in LUTs. A carry chain costs more cells than it saves below 12 bits.
  function automatic logic [10:0] step(input logic [10:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      step[i] = value[i] ^ carry;
      carry   = carry & value[i];
    end
  endfunction

  // Records in flight from the fast channel. The times wait in a short FIFO for the
  // slow path, and the rest waits in block RAM, by record number, for the decision.
  // At most about 300 records are younger than the oldest undecided event, because
  // events are at least two samples apart, so 512 numbers never wrap onto one in use.
  typedef struct packed {
    logic [47:0] stamp;
    logic [3:0]  tag;
    logic [1:0]  sync;
    logic        no_cf;
    logic [3:0]  over;
  } payload_t;

  logic [10:0] record_head;
  logic [8:0]  record_write, record_read;
  logic [6:0]  record_count;
  logic        entering;

  channel_lutram #(.WIDTH(11), .DEPTH(RECORD_DEPTH)) record_fifo (
    .clk          (clk),
    .write_enable (record_valid),
    .write_address(record_write[5:0]),
    .write_data   (record_time),
    .read_address (record_read[5:0]),
    .read_data    (record_head)
  );

  payload_t   payload_head;
  logic [8:0] payload_address;

  channel_blockram #(.WIDTH($bits(payload_t)), .DEPTH(512), .BYPASS(1'b0)) payload_ram (
    .clk          (clk),
    .write_enable (record_valid),
    .write_address(record_write),
    .write_data   ({record_stamp, record_tag, record_sync, record_no_cf, record_over}),
    .read_address (payload_address),
    .read_data    (payload_head)
  );

  // Compare one cycle ahead. Events are at least two samples apart, so the head
  // that is popped in this cycle can never match in the next one.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      entering <= 1'b0;
    else if (!run)
      entering <= 1'b0;
    else
      entering <= run_ahead && !entering && record_count != 7'd0 && record_head == now_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else if (start) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (record_valid)
        record_write <= 9'(step(11'(record_write)));
      if (entering)
        record_read <= 9'(step(11'(record_read)));
      record_count <= record_count + 7'(record_valid) - 7'(entering);
    end

  // Distance to the previous event and to the last inhibit. The window compares are
  // kept as flags per filter, each set or cleared as its count passes the window
  // length, so that they need equality compares only. The counts saturate at 1023,
  // beyond every window.
  logic       have_previous;
  logic [9:0] since_previous, since_previous_next;
  logic [9:0] since_inhibit, since_inhibit_next;
  logic [3:0] previous_clear, inhibit_before;
  logic [3:0] past_pre, past_post, inhibit_near;

  assign since_previous_next = 10'(step(11'(since_previous)));
  assign since_inhibit_next  = 10'(step(11'(since_inhibit)));

  always_comb
    for (int k = 0; k < 4; k++) begin
      previous_clear[k] = !have_previous || past_pre[k];
      inhibit_before[k] = inh ? pre[k] != 10'd0 : inhibit_near[k] && since_inhibit_next != pre[k];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      have_previous  <= 1'b0;
      since_previous <= '0;
      since_inhibit  <= '0;
      past_pre       <= '0;
      past_post      <= '0;
      inhibit_near   <= '0;
    end else if (!run) begin
      have_previous  <= 1'b0;
      since_previous <= '0;
      since_inhibit  <= '0;
      past_post      <= '0;
      for (int k = 0; k < 4; k++) begin
        past_pre[k]     <= pre[k] == 10'd0;
        inhibit_near[k] <= pre[k] != 10'd0;
      end
    end else begin
      inhibit_near <= inhibit_before;
      if (inh)
        since_inhibit <= '0;
      else if (since_inhibit != 10'h3FF)
        since_inhibit <= since_inhibit_next;
      if (entering) begin
        have_previous  <= 1'b1;
        since_previous <= 10'd1;
        for (int k = 0; k < 4; k++) begin
          past_pre[k]  <= (pre[k] >> 1) == 10'd0;
          past_post[k] <= post[k] == 9'd0;
        end
      end else if (since_previous != 10'h3FF) begin
        since_previous <= since_previous_next;
        for (int k = 0; k < 4; k++) begin
          if (since_previous_next == pre[k])
            past_pre[k] <= 1'b1;
          if (since_previous == {1'b0, post[k]})
            past_post[k] <= 1'b1;
        end
      end
    end

  // Decision queue
  typedef struct packed {
    logic [10:0] time_cf;
    logic [6:0]  group;
    logic [3:0]  held;
    logic [3:0]  inhibit_before;
    logic [8:0]  record;
  } entry_t;

  entry_t     entry_in, entry_head;
  logic [5:0] queue_write, queue_read, queue_read_next;
  logic [6:0] queue_count;
  logic       queued, deciding;
  logic [6:0] group, group_next, entry_group;
  logic       group_open, group_close;
  logic [3:0] held;
  logic [3:0][3:0] held_index;

  assign queued      = entering && queue_count != 7'(EVENT_DEPTH);
  assign group_close = run && inh && group_open;
  assign group_next  = 7'(step(11'(group)));
  assign entry_group = group_close ? group_next : group;

  assign entry_in        = {record_head, entry_group, held, inhibit_before, record_read};
  assign queue_read_next = !run ? 6'd0 : deciding ? 6'(step(11'(queue_read))) : queue_read;

  channel_blockram #(.WIDTH($bits(entry_t)), .DEPTH(EVENT_DEPTH)) event_queue (
    .clk          (clk),
    .write_enable (queued),
    .write_address(queue_write),
    .write_data   (entry_in),
    .read_address (queue_read_next),
    .read_data    (entry_head)
  );

  logic [10:0] head_time_next;
  logic        deciding_next;

  assign head_time_next = (queue_count == 7'd0) ? record_head : entry_head.time_cf;
  assign deciding_next  = run_ahead && !deciding && (queue_count != 7'd0 || queued) &&
                          head_time_next == decide_mark;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      deciding <= 1'b0;
    else if (!run)
      deciding <= 1'b0;
    else
      deciding <= deciding_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (!run) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queued)
        queue_write <= 6'(step(11'(queue_write)));
      queue_read  <= queue_read_next;
      queue_count <= queue_count + 7'(queued) - 7'(deciding);
    end

  // First inhibit after each group of events
  logic [10:0] first_inhibit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group      <= '0;
      group_open <= 1'b0;
    end else if (!run) begin
      group      <= '0;
      group_open <= 1'b0;
    end else begin
      if (group_close)
        group <= group_next;
      if (queued)
        group_open <= 1'b1;
      else if (group_close)
        group_open <= 1'b0;
    end

  logic [5:0] first_inhibit_address;

  channel_lutram #(.WIDTH(11), .DEPTH(EVENT_DEPTH)) inhibit_table (
    .clk          (clk),
    .write_enable (group_close),
    .write_address(group[5:0]),
    .write_data   (now),
    .read_address (first_inhibit_address),
    .read_data    (first_inhibit)
  );

  // Pile-up of the latest and the previous trigger
  logic current_pile, previous_pile, extra_trigger;
  logic current_now, previous_now;

  assign current_now  = pile_valid ? pile_up : current_pile;
  assign previous_now = trigger ? current_now : previous_pile;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_pile  <= 1'b0;
      previous_pile <= 1'b0;
      extra_trigger <= 1'b0;
    end else if (!run) begin
      current_pile  <= 1'b0;
      previous_pile <= 1'b0;
      extra_trigger <= 1'b0;
    end else if (run) begin
      if (trigger) begin
        previous_pile <= current_now;
        current_pile  <= 1'b0;
      end else if (pile_valid)
        current_pile <= pile_up;
      if (entering)
        extra_trigger <= 1'b0;
      else if (trigger)
        extra_trigger <= 1'b1;
    end

  // Next-neighbor window flags and pile-up, written when the next event arrives
  logic       last_queued;
  logic [5:0] last_slot;
  logic [4:0]  late_head;

  channel_lutram #(.WIDTH(5), .DEPTH(EVENT_DEPTH)) late_table (
    .clk          (clk),
    .write_enable (entering && last_queued),
    .write_address(last_slot),
    .write_data   ({past_post, previous_now}),
    .read_address (queue_read),
    .read_data    (late_head)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_queued <= 1'b0;
      last_slot   <= '0;
    end else if (!run) begin
      last_queued <= 1'b0;
      last_slot   <= '0;
    end else if (entering) begin
      last_queued <= queued;
      last_slot   <= queue_write;
    end

  // Capture queues, one per filter. An entry is taken at the constant-fraction time
  // and given back at the decision. The times wait for the capture, the amplitudes
  // for the decision, and the three pointers move in event order.
  for (genvar k = 0; k < 4; k++) begin : g_filter
    logic [4:0]  admit_pointer, capture_pointer, decide_pointer;
    logic [10:0] waiting_time, next_time, capture_mark;
    logic        waiting, full, take, entry_strobe, strobe, strobe_next;
    logic        capture_strobe;

    // Sample index whose capture is taken in the next cycle
    always_ff @(posedge clk)
      capture_mark <= now_after - {2'b0, cap[k]};

    assign full         = admit_pointer[3:0] == decide_pointer[3:0] &&
                          admit_pointer[4] != decide_pointer[4];
    assign take         = queued && previous_clear[k] && !full;
    assign waiting      = admit_pointer != capture_pointer;
    assign entry_strobe = take && cap[k] == 9'd0;
    assign strobe       = capture_strobe || entry_strobe;

    channel_lutram #(.WIDTH(11), .DEPTH(CAPTURE_DEPTH)) time_ram (
      .clk          (clk),
      .write_enable (take),
      .write_address(admit_pointer[3:0]),
      .write_data   (record_head),
      .read_address (capture_pointer[3:0]),
      .read_data    (waiting_time)
    );

    // Compare the oldest waiting time one cycle ahead
    assign next_time   = waiting ? waiting_time : record_head;
    assign strobe_next = run_ahead && !capture_strobe && (waiting || take) &&
                         next_time == capture_mark;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        capture_strobe <= 1'b0;
      else if (!run)
        capture_strobe <= 1'b0;
      else
        capture_strobe <= strobe_next;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        admit_pointer   <= '0;
        capture_pointer <= '0;
        decide_pointer  <= '0;
      end else if (!run) begin
        admit_pointer   <= '0;
        capture_pointer <= '0;
        decide_pointer  <= '0;
      end else begin
        if (take)
          admit_pointer <= 5'(step(11'(admit_pointer)));
        if (strobe)
          capture_pointer <= 5'(step(11'(capture_pointer)));
        if (deciding && entry_head.held[k])
          decide_pointer <= 5'(step(11'(decide_pointer)));
      end

    assign held[k]          = take;
    assign capture[k]       = strobe;
    assign capture_index[k] = capture_pointer[3:0];
    assign held_index[k]    = decide_pointer[3:0];
  end

  // Register the decided event
  logic        valid_1;
  entry_t      entry_1;
  logic        next_absent_1, piled_1, closed_1;
  logic [3:0]  next_far_1;
  logic [3:0][3:0] index_1;
  logic        head_is_last;

  assign head_is_last = last_queued && last_slot == queue_read;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= deciding;

  always_ff @(posedge clk) begin
    entry_1 <= entry_head;
    index_1 <= held_index;
    closed_1 <= group != entry_head.group;
    if (head_is_last) begin
      next_absent_1   <= 1'b1;
      next_far_1      <= '0;
      piled_1         <= (extra_trigger || trigger) ? previous_now : current_now;
    end else begin
      next_absent_1   <= 1'b0;
      next_far_1      <= late_head[4:1];
      piled_1         <= late_head[0];
    end
  end

  // Look up the first inhibit after the event
  assign first_inhibit_address = entry_1.group[5:0];

  logic        valid_2;
  logic [54:0] payload_2;
  logic [3:0]  over_2, held_2, inhibit_before_2;

  assign payload_address = entry_1.record;
  assign payload_2       = {payload_head.stamp, payload_head.tag, payload_head.sync, payload_head.no_cf};
  assign over_2          = payload_head.over;
  logic        next_absent_2, piled_2, closed_2;
  logic [3:0]  next_far_2;
  logic [10:0] inhibit_distance_2;
  logic [3:0][3:0] index_2;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;

  always_ff @(posedge clk) begin
    held_2             <= entry_1.held;
    inhibit_before_2   <= entry_1.inhibit_before;
    next_absent_2      <= next_absent_1;
    next_far_2         <= next_far_1;
    piled_2            <= piled_1;
    closed_2           <= closed_1;
    inhibit_distance_2 <= first_inhibit - entry_1.time_cf;
    index_2            <= index_1;
  end

  // Decide eligibility per filter
  logic [3:0] eligible_2, inhibit_window_2;
  logic [3:0] eligible_3;
  logic       inhibit_3, over_3, valid_3;
  logic [54:0] payload_3;
  logic [3:0][3:0] index_3;

  always_comb
    for (int k = 0; k < 4; k++) begin
      inhibit_window_2[k] = inhibit_before_2[k] ||
                            (closed_2 && inhibit_distance_2 <= {2'b0, post[k]});
      eligible_2[k] = !piled_2 && held_2[k] && !over_2[k] &&
                      !inhibit_window_2[k] &&
                      (next_absent_2 || next_far_2[k]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;

  always_ff @(posedge clk) begin
    eligible_3 <= eligible_2;
    inhibit_3  <= inhibit_window_2[0];
    over_3     <= over_2[0];
    payload_3  <= payload_2;
    index_3    <= index_2;
  end

  // Keep the longest eligible filter. The amplitude of a capture is written at most
  // three cycles after the decision, so one stage of waiting is enough. An entry given
  // back at the decision is taken again one cycle later at the earliest, and its
  // amplitude lands one cycle after this read.
  logic        valid_4, accept_4, inhibit_4, over_4;
  logic [1:0]  filter_3, filter_4;
  logic [3:0]  slot_4;
  logic [54:0] payload_4;

  always_comb
    if (eligible_3[3])
      filter_3 = 2'd3;
    else if (eligible_3[2])
      filter_3 = 2'd2;
    else if (eligible_3[1])
      filter_3 = 2'd1;
    else
      filter_3 = 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;

  always_ff @(posedge clk) begin
    accept_4  <= |eligible_3;
    inhibit_4 <= inhibit_3;
    over_4    <= over_3;
    filter_4  <= filter_3;
    slot_4    <= index_3[filter_3];
    payload_4 <= payload_3;
  end

  // Read the captured amplitude
  logic [3:0][22:0] stored;

  for (genvar k = 0; k < 4; k++) begin : g_amplitude
    channel_lutram #(.WIDTH(23), .DEPTH(CAPTURE_DEPTH)) amplitude_ram (
      .clk          (clk),
      .write_enable (amplitude_valid[k]),
      .write_address(amplitude_index[k]),
      .write_data   (amplitude[k]),
      .read_address (slot_4),
      .read_data    (stored[k])
    );
  end

  // Calibrate the selected filter
  logic [8:5]         valid_pipe, accept_pipe, inhibit_pipe, over_pipe;
  logic [8:5][1:0]    filter_pipe;
  logic [8:5][54:0]   payload_pipe;
  logic signed [22:0] amplitude_5;
  logic [17:0]        gain_5;
  logic signed [15:0] offset_5, offset_6, offset_7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] product_6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [40:15]       product_7;
  logic signed [25:0] scaled_8;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        scaled_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Round and add the offset in one carry chain. Bit 15 of the product enters as the
  // carry into bit 0 through the extra low bit of both operands.
  assign scaled_sum = {product_7[40], product_7[40:16], 1'b1} +
                      {{10{offset_7[15]}}, offset_7, product_7[15]};

  always_ff @(posedge clk) begin
    amplitude_5 <= stored[filter_4];
    gain_5      <= gain[filter_4];
    offset_5    <= offset[filter_4];
    product_6   <= 41'(amplitude_5 * $signed({1'b0, gain_5}));
    offset_6    <= offset_5;
    product_7   <= product_6[40:15];
    offset_7    <= offset_6;
    scaled_8    <= scaled_sum[26:1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[7:5], valid_4};

  always_ff @(posedge clk) begin
    accept_pipe  <= {accept_pipe[7:5], accept_4};
    inhibit_pipe <= {inhibit_pipe[7:5], inhibit_4};
    over_pipe    <= {over_pipe[7:5], over_4};
    filter_pipe  <= {filter_pipe[7:5], filter_4};
    payload_pipe <= {payload_pipe[7:5], payload_4};
  end

  // Register the decision
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid      <= 1'b0;
      reject_pileup    <= 1'b0;
      reject_inhibit   <= 1'b0;
      reject_overrange <= 1'b0;
      reject_queue     <= 1'b0;
    end else begin
      event_valid      <= valid_pipe[8];
      reject_overrange <= valid_pipe[8] && !accept_pipe[8] && over_pipe[8];
      reject_inhibit   <= valid_pipe[8] && !accept_pipe[8] && !over_pipe[8] && inhibit_pipe[8];
      reject_pileup    <= valid_pipe[8] && !accept_pipe[8] && !over_pipe[8] && !inhibit_pipe[8];
      reject_queue     <= entering && !queued;
    end

  always_ff @(posedge clk) begin
    event_accept <= accept_pipe[8];
    event_filter <= accept_pipe[8] ? filter_pipe[8] : 2'd0;
    if (!accept_pipe[8] || scaled_8[25])
      event_energy <= '0;
    else if (|scaled_8[24:16])
      event_energy <= 16'hFFFF;
    else
      event_energy <= scaled_8[15:0];
    {event_time, event_pixel_tag, event_sync_gen, event_no_cf} <= payload_pipe[8];
  end

`ifndef SYNTHESIS
  // Check that every record arrives before its constant-fraction time
  always @(posedge clk)
    if (run && record_count != 7'd0 && record_head != now &&
        11'(now - record_head) < 11'd1024)
      $error("channel_decision: record for t=%0d missed at n=%0d", record_head, now);

  always @(posedge clk)
    if (record_valid && record_count == 7'(RECORD_DEPTH))
      $error("channel_decision: record FIFO overflow");
`endif

endmodule
