// Fast channel

module channel_fast (
  input  logic                clk,
  input  logic                rst,
  input  logic [4:0]          pointer,        // cycle count, shared
  input  logic [2:0]          fast_rise,
  input  logic [3:0]          fast_gap,
  input  logic [3:0]          cf_delay,
  input  logic [7:0]          cf_frac,
  input  logic [7:0]          fast_maxw,
  input  logic [15:0]         fast_thr,
  input  logic [15:0]         fast_hyst,
  input  logic [3:0][18:0]    ovr_limit,
  input  logic                enable,
  input  logic [13:0]         x,              // stage 2
  input  logic                run,            // stage 2, running
  input  logic                live,           // stage 2, from sample 0 to the next run start
  input  logic [47:0]         timestamp,      // stage 2
  input  logic [3:0]          pixel_tag,      // stage 2
  input  logic [1:0]          sync_gen,       // stage 2
  input  logic                inh,            // stage 6
  output logic                trigger,        // stage 9 from here on
  output logic                busy,
  output logic                inh_out,
  output logic [13:0]         x_out,
  output logic                run_out,
  output logic                live_out,
  output logic                pile_valid,
  output logic                pile_up,
  output logic                record_valid,   // stage 10
  output logic [10:0]         record_time,
  output logic [47:0]         record_stamp,
  output logic [3:0]          record_tag,
  output logic [1:0]          record_sync,
  output logic                record_no_cf,
  output logic [3:0]          record_over
);

  // Derive the filter lengths
  logic [4:0]         rise_length;
  logic [4:0]         rise_gap;
  logic [5:0]         search_limit;
  logic signed [17:0] rearm_level;

  always_ff @(posedge clk) begin
    case (fast_rise)
      3'd0, 3'd1: rise_length <= 5'd2;
      3'd2:       rise_length <= 5'd4;
      3'd3:       rise_length <= 5'd8;
      default:    rise_length <= 5'd16;
    endcase
    rise_gap     <= rise_length + {1'b0, fast_gap};
    search_limit <= {rise_length, 1'b0} + {2'b0, fast_gap};
    rearm_level  <= $signed({2'b0, fast_thr}) - $signed({2'b0, fast_hyst});
  end

  // Address the delay lines
  logic [4:0] delay_pointer;

  assign delay_pointer = pointer;

  // Take x[n - Rf]
  logic [13:0] x_old;

  channel_lutram #(.WIDTH(14), .DEPTH(16)) sample_delay (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(delay_pointer[3:0]),
    .write_data   (x),
    .read_address (delay_pointer[3:0] - rise_length[3:0]),
    .read_data    (x_old)
  );

  // Difference and running sum
  logic signed [14:0] step_3;
  logic [17:0]        sum_4;
  logic [5:0]         run_pipe, live_pipe;

  always_ff @(posedge clk) begin
    step_3 <= $signed({1'b0, x}) - $signed({1'b0, x_old});
    if (!live_pipe[0])
      sum_4 <= '0;
    else
      sum_4 <= 18'($signed({1'b0, sum_4}) + 19'(step_3));
  end

  // Take Sf[n - Rf - Gf]
  logic [17:0] sum_old;

  channel_lutram #(.WIDTH(18), .DEPTH(32)) sum_delay (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(delay_pointer),
    .write_data   (sum_4),
    .read_address (delay_pointer - rise_gap),
    .read_data    (sum_old)
  );

  logic signed [18:0] fast_5;

  always_ff @(posedge clk)
    fast_5 <= $signed({1'b0, sum_4}) - $signed({1'b0, sum_old});

  // Take F[n - D]
  logic signed [18:0] fast_old;

  channel_lutram #(.WIDTH(19), .DEPTH(16)) fast_delay (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(delay_pointer[3:0]),
    .write_data   (fast_5),
    .read_address (delay_pointer[3:0] - cf_delay),
    .read_data    (fast_old)
  );

  // Compare with the threshold and form the fraction
  logic signed [18:0] fast_6, fast_7, fast_8;
  logic signed [18:0] delayed_6, delayed_7;
  logic               above_6, above_7;
  logic               below_6, below_7, below_8;
  logic signed [27:0] fraction_7;
  logic               cf_ok_8;

  always_ff @(posedge clk) begin
    fast_6     <= fast_5;
    delayed_6  <= (cf_delay == 4'd0) ? fast_5 : fast_old;
    above_6    <= fast_5 >= $signed({3'b0, fast_thr});
    below_6    <= fast_5 < 19'(rearm_level);
    fast_7     <= fast_6;
    delayed_7  <= delayed_6;
    above_7    <= above_6;
    below_7    <= below_6;
    fraction_7 <= 28'(fast_6 * $signed({1'b0, cf_frac}));
    fast_8     <= fast_7;
    below_8    <= below_7;
    cf_ok_8    <= 28'($signed({delayed_7, 8'h00})) >= fraction_7;
  end

  // Align the sample, the run and the tags to stage 8
  logic [5:0][13:0] x_pipe;
  logic [5:0][47:0] stamp_pipe;
  logic [5:0][5:0]  tag_pipe;
  logic [1:0]       inh_pipe;

  always_ff @(posedge clk) begin
    x_pipe     <= {x_pipe[4:0], x};
    stamp_pipe <= {stamp_pipe[4:0], timestamp};
    tag_pipe   <= {tag_pipe[4:0], {sync_gen, pixel_tag}};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_pipe  <= '0;
      live_pipe <= '0;
      inh_pipe  <= '0;
    end else begin
      run_pipe  <= {run_pipe[4:0], run};
      live_pipe <= {live_pipe[4:0], live};
      inh_pipe <= {inh_pipe[0], inh};
    end

  logic        run_8, live_8;
  logic        inh_8;
  logic [47:0] stamp_8;
  logic [3:0]  tag_8;
  logic [1:0]  sync_8;

  // run, inhibit and threshold of stage 8 together, registered a stage early so
  // that the trigger is one LUT deep
  logic fire_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fire_ready <= 1'b0;
    else
`ifdef CHANNEL_FAST_BROKEN_READY
      // Leave the inhibit out. The proof must fail with this.
      fire_ready <= run_pipe[4] && above_7;
`else
      fire_ready <= run_pipe[4] && !inh_pipe[0] && above_7;
`endif

  assign run_8   = run_pipe[5];
  assign live_8  = live_pipe[5];
  assign inh_8   = inh_pipe[1];
  assign stamp_8 = stamp_pipe[5];
  assign tag_8   = tag_pipe[5][3:0];
  assign sync_8  = tag_pipe[5][5:4];

  // Count up in LUTs, which is cheaper than a short carry chain
  function automatic logic [8:0] step(input logic [8:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      step[i] = value[i] ^ carry;
      carry   = carry & value[i];
    end
  endfunction

  // Count sample indices
  logic [10:0] time_8;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      time_8 <= '0;
    else if (!live_8)
      time_8 <= '0;
    else if (live_8)
      time_8 <= time_8 + 11'd1;

  // Trigger, re-arm and constant-fraction search
  logic        armed, searching, pile_open, past_top;
  logic [5:0]  next_index;
  logic [8:0]  width;
  logic [10:0] top_time, prev_time;
  logic [18:0] top_fast, prev_fast;
  logic [47:0] top_stamp, prev_stamp;
  logic [5:0]  trigger_tags;

  logic        fire, rearm, active, found, limit_end, rearm_end, late_end;
  logic        at_limit, at_top;
  logic [8:0]  width_now;
  logic        resolve, piled_now;

  always_comb begin
    fire      = fire_ready && armed && enable;
    rearm     = live_8 && !armed && below_8;
    // The index of this sample (0 at the trigger) against the search limit and Rf
    at_limit  = fire ? search_limit == 6'd0 : next_index == search_limit;
    at_top    = fire ? rise_length == 5'd0 : next_index == {1'b0, rise_length};
    active    = live_8 && (fire || (searching && !rearm));
    found     = active && cf_ok_8;
    limit_end = active && !cf_ok_8 && at_limit;
    rearm_end = live_8 && searching && rearm;
    late_end  = limit_end || (rearm_end && past_top);
    width_now = step(width);
    resolve   = 1'b0;
    piled_now = 1'b0;
    if (live_8 && pile_open && !fire) begin
      if (width == {1'b0, fast_maxw}) begin
        resolve   = 1'b1;
        piled_now = 1'b1;
      end else if (rearm)
        resolve = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      armed     <= 1'b1;
      searching <= 1'b0;
      pile_open <= 1'b0;
    end else if (!live_8) begin
      armed     <= 1'b1;
      searching <= 1'b0;
      pile_open <= 1'b0;
    end else begin
      if (fire)
        armed <= 1'b0;
      else if (rearm)
        armed <= 1'b1;
      searching <= active && !found && !limit_end;
      if (fire)
        pile_open <= 1'b1;
      else if (resolve)
        pile_open <= 1'b0;
    end

  // next_index is one more than the index of the last searched sample, so no
  // count lies between the trigger and the search end. Keep index >= Rf as a
  // flag, because the index counts up by one from 0.
  always_ff @(posedge clk) begin
    if (active)
`ifdef CHANNEL_FAST_BROKEN_INDEX
      // Restart the count at 0 on a trigger. The proof must fail with this.
      next_index <= fire ? 6'd0 : 6'(step(9'(next_index)));
`else
      next_index <= fire ? 6'd1 : 6'(step(9'(next_index)));
`endif
    if (fire)
      past_top <= 1'b0;
    else if (active && at_top)
      past_top <= 1'b1;
    if (fire)
      width <= '0;
    else if (pile_open)
      width <= width_now;
    if (fire)
      trigger_tags <= {sync_8, tag_8};
    if (active && at_top) begin
      top_time  <= time_8;
      top_fast  <= fast_8;
      top_stamp <= stamp_8;
    end
    prev_time  <= time_8;
    prev_fast  <= fast_8;
    prev_stamp <= stamp_8;
  end

`ifdef FORMAL
  // The trigger and search-end terms equal those of the plain form, which
  // compares run_8, inh_8 and above_8 and counts a search index from the
  // trigger (tb/channel/proof_fast.sby)
  logic       above_8_ref;
  logic [5:0] index_ref;
  logic       fired;

  always_ff @(posedge clk) begin
    above_8_ref <= above_7;
    if (active)
      index_ref <= fire ? 6'd0 : 6'(step(9'(index_ref)));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fired <= 1'b0;
    else if (active && fire)
      fired <= 1'b1;

  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb
    if (first_cycle)
      assume (rst);

  logic [5:0] index_now_ref;
  assign index_now_ref = fire ? 6'd0 : 6'(step(9'(index_ref)));

  always_comb
    if (!rst) begin
      assert (fire == (run_8 && armed && !inh_8 && above_8_ref && enable));
      assert (!searching || fired);
      assert (!fired || next_index == 6'(step(9'(index_ref))));
      assert (!active || at_limit == (index_now_ref == search_limit));
      assert (!active || at_top == (index_now_ref == {1'b0, rise_length}));
    end
`endif

  // Register the stage 9 outputs
  logic [18:0] record_fast;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trigger      <= 1'b0;
      busy         <= 1'b0;
      inh_out      <= 1'b0;
      run_out      <= 1'b0;
      live_out     <= 1'b0;
      pile_valid   <= 1'b0;
      pile_up      <= 1'b0;
    end else begin
      trigger      <= fire;
      busy         <= live_8 && (fire || (!armed && !rearm));
      inh_out      <= inh_8;
      run_out      <= run_8;
      live_out     <= live_8;
      pile_valid   <= resolve;
      pile_up      <= piled_now;
    end

  logic        event_9;
  logic [10:0] time_9;
  logic [47:0] stamp_9;
  logic [5:0]  tags_9;
  logic        no_cf_9;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      event_9 <= 1'b0;
    else
      event_9 <= found || limit_end || rearm_end;

  always_ff @(posedge clk) begin
    x_out   <= x_pipe[5];
    no_cf_9 <= !found;
    tags_9  <= fire ? {sync_8, tag_8} : trigger_tags;
    if (found) begin
      time_9      <= time_8;
      record_fast <= fast_8;
      stamp_9     <= stamp_8;
    end else if (late_end) begin
      time_9      <= top_time;
      record_fast <= top_fast;
      stamp_9     <= top_stamp;
    end else begin
      time_9      <= prev_time;
      record_fast <= prev_fast;
      stamp_9     <= prev_stamp;
    end
  end

  // Compare F[t] with the over-range limits
  always_ff @(posedge clk or posedge rst)
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= event_9;

  always_ff @(posedge clk) begin
    record_time  <= time_9;
    record_stamp <= stamp_9;
    record_tag   <= tags_9[3:0];
    record_sync  <= tags_9[5:4];
    record_no_cf <= no_cf_9;
    for (int k = 0; k < 4; k++)
      record_over[k] <= 20'($signed(record_fast)) > $signed({1'b0, ovr_limit[k]});
  end

endmodule
