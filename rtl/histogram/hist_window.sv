// SCA window engine

module hist_window #(
  parameter int BIN_BITS   = 12,
  parameter int COUNT_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mem_clear,
  input  logic                  window_load,
  input  logic [3:0]            window_index,
  input  logic [11:0]           window_low,
  input  logic [11:0]           window_high,
  input  logic                  entry_valid,
  input  logic [BIN_BITS-1:0]   entry_bin,
  input  logic                  entry_bank,
  output logic                  entry_lost,
  output logic                  entry_late,
  output logic [1:0]            window_loss,
  input  logic                  drain_begin,
  input  logic                  drain_bank,
  input  logic                  drain_end,
  input  logic                  drain_read,
  input  logic [3:0]            drain_window,
  output logic [COUNT_BITS-1:0] drain_word
);

  localparam int LANES      = 4;
  localparam int ENTRY_BITS = BIN_BITS + 2;

  // Flip a bank's epoch bit when its drain begins, so that an entry queued
  // before then can be told apart when it is taken
  logic       held_bank;
  logic [1:0] epoch;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      epoch <= '0;
    else if (drain_begin)
      epoch[drain_bank] <= !epoch[drain_bank];

  always_ff @(posedge clk)
    if (drain_begin)
      held_bank <= drain_bank;

  // Stage each entry with its bank's epoch of the cycle in which it was
  // judged not late
  logic                  stage_valid;
  logic [ENTRY_BITS-1:0] stage;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= entry_valid && !mem_clear;

  always_ff @(posedge clk)
    stage <= {epoch[entry_bank], entry_bank, entry_bin};

  // Queue of 16 entries. An entry keeps its place until the engine has
  // compared its last group, so the engine's entry is one of the 16.
  logic [ENTRY_BITS-1:0] queue [16];
  logic [ENTRY_BITS-1:0] head;
  logic [4:0]            write_ptr, read_ptr, occupancy;
  logic                  queue_full, push, take, finish;
  logic                  head_bank, head_late;

  assign queue_full = occupancy[4];
  assign push       = stage_valid && !queue_full;
  assign head       = queue[read_ptr[3:0]];
  assign head_bank  = head[BIN_BITS];
  assign head_late  = head[ENTRY_BITS-1] != epoch[head_bank] || (drain_begin && drain_bank == head_bank);

  always_ff @(posedge clk)
    if (push)
      queue[write_ptr[3:0]] <= stage;

  // Step the engine through four groups of four windows per entry. It
  // waits in every cycle in which the drain reads a window.
  logic                busy;
  logic [1:0]          group;
  logic [BIN_BITS-1:0] bin;
  logic                bank, late;

  assign finish = busy && group == 2'd3 && !drain_read;
  assign take   = write_ptr != read_ptr && !drain_read && (!busy || group == 2'd3);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      occupancy <= '0;
      busy      <= 1'b0;
      group     <= '0;
    end else if (mem_clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      occupancy <= '0;
      busy      <= 1'b0;
      group     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (take)
        read_ptr <= read_ptr + 1'b1;
      occupancy <= occupancy + 5'(push) - 5'(finish);

      if (take)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;

      if (busy && !drain_read)
        group <= group + 1'b1;
    end

  always_ff @(posedge clk)
    if (take)
      {late, bank, bin} <= {head_late, head[BIN_BITS:0]};

  // Report lost and late entries, and keep a loss flag per bank until the
  // bank's drain ends
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_lost  <= 1'b0;
      entry_late  <= 1'b0;
      window_loss <= '0;
    end else begin
      entry_lost <= stage_valid && queue_full && !mem_clear;
      entry_late <= take && head_late && !mem_clear;
      for (int b = 0; b < 2; b++)
        if (mem_clear)
          window_loss[b] <= 1'b0;
        else if (stage_valid && queue_full && stage[BIN_BITS] == 1'(b))
          window_loss[b] <= 1'b1;
        else if (drain_end && held_bank == 1'(b))
          window_loss[b] <= 1'b0;
    end

  // Window counts. Lane l holds windows l, l+4, l+8 and l+12, with their
  // counts in rows {bank, group}. A row is read in one cycle and written
  // back in the next, which never meets a read of the same row because the
  // group changes every cycle.
  logic [2:0] row, row_written;
  logic       count_step, count_write;
  logic [7:0] stale;
  logic       row_stale;

  assign count_step = busy && !late && !drain_read;
  assign row        = drain_read ? {held_bank, drain_window[3:2]} : {bank, group};
  assign row_stale  = stale[row];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_write <= 1'b0;
    else
      count_write <= count_step && !mem_clear;

  always_ff @(posedge clk)
    row_written <= row;

  // A group is stale once the drain has read its last window, and after
  // mem_clear. Its lanes then read a zero row, so the next count step
  // writes 0 or 1 into every lane and the group is fresh again.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stale <= '1;
    else if (mem_clear)
      stale <= '1;
    else begin
      if (count_write)
        stale[row_written] <= 1'b0;
      if (drain_read && drain_window[1:0] == 2'd3)
        stale[row] <= 1'b1;
    end

  logic [LANES-1:0][COUNT_BITS-1:0] lane_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0]           bounds [4];
    logic [11:0]           low, high;
    logic                  hit;
    logic [COUNT_BITS-1:0] counts [16];
    logic [3:0]            read_row;
    logic [COUNT_BITS:0]   sum;

    // Rows 8 to 15 are never written and hold zero from configuration, so
    // reading one of them stands in for a cleared row without a gate in the
    // count path.
    initial
      for (int i = 0; i < 16; i++)
        counts[i] = '0;

    always_ff @(posedge clk)
      if (window_load && window_index[1:0] == 2'(lane))
        bounds[window_index[3:2]] <= {window_high, window_low};

    assign {high, low} = bounds[group];
    assign read_row    = {row_stale || (drain_read && drain_window[1:0] != 2'(lane)), row};

    // Read the count and compare the bin
    always_ff @(posedge clk) begin
      lane_count[lane] <= counts[read_row];
      hit              <= 12'(bin) >= low && 12'(bin) <= high;
    end

    // Add the hit and write back, skipping the write that would wrap
    assign sum = {1'b0, lane_count[lane]} + (COUNT_BITS+1)'(hit);

    always_ff @(posedge clk)
      if (count_write && !sum[COUNT_BITS])
        counts[{1'b0, row_written}] <= sum[COUNT_BITS-1:0];
  end

  // The drain reads one lane and points the others at a zero row
  always_comb begin
    drain_word = '0;
    for (int lane = 0; lane < LANES; lane++)
      drain_word = drain_word | lane_count[lane];
  end

`ifndef SYNTHESIS
  // Check that no count of the draining bank is written once its drain
  // has read a window
  logic draining, reading;

  always @(posedge clk or posedge rst)
    if (rst) begin
      draining <= 1'b0;
      reading  <= 1'b0;
    end else if (drain_begin) begin
      draining <= 1'b1;
      reading  <= 1'b0;
    end else if (drain_end) begin
      draining <= 1'b0;
      reading  <= 1'b0;
    end else if (drain_read) begin
      reading <= 1'b1;
    end

  always @(posedge clk)
    if (draining && (reading || drain_read) && count_write && row_written[2] == held_bank)
      $error("hist_window: window count of bank %0d written after its drain began reading", held_bank);

  // Check that a bank's drain never begins while an entry of its previous
  // drain waits. The epoch bit would flip back and count that late entry.
  always @(posedge clk or posedge rst)
    if (!rst && !mem_clear && drain_begin) begin
      if (stage_valid && stage[BIN_BITS] == drain_bank && stage[ENTRY_BITS-1] != epoch[drain_bank])
        $error("hist_window: drain of bank %0d began with a late entry in the stage", drain_bank);
      for (int slot = 0; slot < 16; slot++)
        if (5'(4'(slot) - read_ptr[3:0]) < write_ptr - read_ptr && queue[slot][BIN_BITS] == drain_bank
            && queue[slot][ENTRY_BITS-1] != epoch[drain_bank])
          $error("hist_window: drain of bank %0d began with a late entry in the queue", drain_bank);
    end
`endif

endmodule
