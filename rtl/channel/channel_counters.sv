// Run counters

module channel_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [7:0]  event_pulse,   // input, output, four rejects, histogram over, window lost
  input  logic        live_pulse,
  input  logic        real_pulse,
  input  logic [3:0]  read_index,    // register offset minus 0x30
  output logic [31:0] read_value
);

  // Count live and real time in flops. They are cleared on the clock edges while the
  // reset is held, so that the flop reset input serves the run start clear as well.
  logic        reset_held;
  logic [31:0] live_count, real_count;
  logic [32:0] live_next, real_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reset_held <= 1'b1;
    else
      reset_held <= 1'b0;

  assign live_next = {1'b0, live_count} + 33'd1;
  assign real_next = {1'b0, real_count} + 33'd1;

  always_ff @(posedge clk)
    if (reset_held || clear) begin
      live_count <= '0;
      real_count <= '0;
    end else begin
      if (live_pulse && !live_next[32])
        live_count <= live_next[31:0];
      if (real_pulse && !real_next[32])
        real_count <= real_next[31:0];
    end

  // Event counters wait in LUT RAM and take turns at one saturating adder, one row
  // per cycle. Each row collects its pulses in a pending count between turns.
  // No source pulses more than once a cycle, so no pending count passes 7 in the
  // seven cycles between two turns.
  logic [2:0]      slot;
  logic            sweep;
  logic [7:0][2:0] pending;
  logic [7:0]      pulse;

  assign pulse = event_pulse;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot  <= '0;
      sweep <= 1'b1;
    end else if (clear) begin
      slot  <= '0;
      sweep <= 1'b1;
    end else begin
      slot <= slot + 3'd1;
      if (slot == 3'd7)
        sweep <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pending <= '0;
    else if (clear)
      pending <= '0;
    else
      for (int i = 0; i < 8; i++)
        if (slot == 3'(i))
          pending[i] <= '0;
        else
          pending[i] <= pending[i] + 3'(pulse[i]);

  // Add the pending count and the pulse of this cycle. The first turn of each row
  // after a reset or a run start writes the new pulses alone.
  logic [31:0] stored, written;
  logic [32:0] total;
  logic [3:0]  fresh;

  assign total = {1'b0, stored} + 33'(pending[slot]) + 33'(pulse[slot]);
  assign fresh = 4'(pending[slot]) + 4'(pulse[slot]);

  always_comb
    if (sweep)
      written = 32'(fresh);
    else if (total[32])
      written = '1;
    else
      written = total[31:0];

  channel_lutram #(.WIDTH(32), .DEPTH(8)) update_copy (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(slot),
    .write_data   (written),
    .read_address (slot),
    .read_data    (stored)
  );

  // Read the registers from a second copy. A row not yet swept reads as zero.
  logic [2:0]  read_row;
  logic [31:0] read_copy;

  assign read_row = read_index[3] ? {2'b11, read_index[0]} : read_index[2:0];

  channel_lutram #(.WIDTH(32), .DEPTH(8)) read_copy_ram (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(slot),
    .write_data   (written),
    .read_address (read_row),
    .read_data    (read_copy)
  );

  always_comb
    if (read_index == 4'd6)
      read_value = live_count;
    else if (read_index == 4'd7)
      read_value = real_count;
    else if (sweep && read_row >= slot)
      read_value = '0;
    else
      read_value = read_copy;

`ifndef SYNTHESIS
  // Check that no pending count wraps once the first reset has been seen
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge rst)
    reset_seen <= 1'b1;

  always @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (reset_seen && !reset_held && !clear && slot != 3'(i) && pending[i] == 3'd7 && pulse[i])
        $error("channel_counters: pending count of row %0d wraps", i);
`endif

endmodule
