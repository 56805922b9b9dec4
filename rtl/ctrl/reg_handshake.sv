// Register access crossing

module reg_handshake #(
  parameter int GRACE_CYCLES = 16
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [3:0]  error,
  input  logic [15:0] timeout,
  input  logic        target_clock_lost,
  input  logic        tgt_clk,
  input  logic        tgt_rst,
  output logic        tgt_req,
  output logic        tgt_write,
  output logic [15:0] tgt_addr,
  output logic [31:0] tgt_wdata,
  input  logic        tgt_ack,
  input  logic [31:0] tgt_rdata,
  input  logic [3:0]  tgt_error
);

  localparam logic [3:0] ERROR_RESET      = 4'd1;
  localparam logic [3:0] ERROR_CLOCK_LOST = 4'd2;
  localparam logic [3:0] ERROR_TIMEOUT    = 4'd3;

  // Step a two-bit Gray count 00, 01, 11, 10
  function automatic logic [1:0] gray_next(input logic [1:0] value);
    return (value[1] ^ value[0]) ? {~value[1], value[0]} : {value[1], ~value[0]};
  endfunction

  // The control side counts a position in Gray code and the target side
  // echoes the last position it has dealt with. Odd positions are requests
  // and even positions close them. Each side moves one step at a time and
  // neither count is ever reset, so both cross safely through plain
  // synchronizers. A request that the target has not taken is withdrawn by
  // stepping past it, and the target skips it. A target that does not confirm
  // a withdrawal within the grace time has a stopped clock, so its side is
  // frozen until the withdrawn position has refilled its synchronizer.

  // Start from configuration values and never reset
  /* verilator lint_off PROCASSINIT */
  logic [1:0] position        = 2'b00;
  logic [1:0] position_meta   = 2'b00;
  logic [1:0] target_position = 2'b00;
  logic [1:0] target_echo     = 2'b00;
  logic [1:0] echo_meta       = 2'b00;
  logic [1:0] echo            = 2'b00;
  logic       hold            = 1'b1;
  logic       closed_meta     = 1'b1;
  logic       closed_seen     = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Target answers, read in the control clock only after the echo moves
  logic        result_acked;
  logic [31:0] result_rdata;
  logic [3:0]  result_error;

  // Request held for the target
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // ---------------------------------------------------------------------------
  // Control side

  // Close at once on a target reset, and see the close through a
  // synchronizer, because it asserts in the middle of a control cycle
  /* verilator lint_off SYNCASYNCNET */
  logic closed;
  /* verilator lint_on SYNCASYNCNET */

  ctrl_reset_sync #(.DEPTH(2)) closed_sync (
    .clk      (ctrl_clk),
    .assert_in(tgt_rst),
    .rst      (closed)
  );

  always_ff @(posedge ctrl_clk) begin
    closed_meta <= closed;
    closed_seen <= closed_meta;
  end

  // Synchronize the echo
  always_ff @(posedge ctrl_clk) begin
    echo_meta <= target_echo;
    echo      <= echo_meta;
  end

  logic        pending;
  logic        issued;
  logic        cancelled;
  logic        reopened;
  logic [3:0]  reason;
  logic [15:0] elapsed;
  logic        advance;

  wire request_open = position[1] ^ position[0];
  wire settled      = !request_open && echo == position;
  wire answered     = echo == position || gray_next(echo) == position;
  wire expired      = elapsed >= timeout;
  wire abandon      = !req && pending && !closed_seen && cancelled && !answered &&
                      elapsed == 16'(GRACE_CYCLES);
  wire accept       = req && reopened && !closed_seen;

  wire finish_with_result = !req && pending && !closed_seen && issued &&
                            (cancelled ? answered : echo == position);

  // Step the position to issue, close or withdraw
  always_comb begin
    advance = 1'b0;
    if (!pending || closed_seen)
      advance = request_open;
    else if (!issued)
      advance = settled && !target_clock_lost && !expired;
    else if (!cancelled)
      advance = echo == position || target_clock_lost || expired;
  end

  always_ff @(posedge ctrl_clk) begin
    if (advance)
      position <= gray_next(position);
  end

  // Freeze the target side from a target reset, or from an abandoned
  // withdrawal, until every open request has been withdrawn
  always_ff @(posedge ctrl_clk or posedge closed) begin
    if (closed)
      hold <= 1'b1;
    else if (abandon)
      hold <= 1'b1;
    else if (!closed_meta && !closed_seen && !pending && !request_open)
      hold <= 1'b0;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      pending   <= 1'b0;
      issued    <= 1'b0;
      cancelled <= 1'b0;
      reopened  <= 1'b0;
      reason    <= '0;
      elapsed   <= '0;
      done      <= 1'b0;
      error     <= '0;
    end else begin
      done <= 1'b0;

      // Reopen once the target side has caught up
      if (closed_seen)
        reopened <= 1'b0;
      else if (!hold && settled)
        reopened <= 1'b1;

      if (req) begin
        if (!accept) begin
          done  <= 1'b1;
          error <= ERROR_RESET;
        end else begin
          pending   <= 1'b1;
          issued    <= 1'b0;
          cancelled <= 1'b0;
          reason    <= '0;
          elapsed   <= '0;
        end
      end else if (pending) begin
        if (elapsed != '1)
          elapsed <= elapsed + 16'd1;

        if (closed_seen) begin
          pending <= 1'b0;
          done    <= 1'b1;
          if (reason != '0)
            error <= reason;
          else if (target_clock_lost)
            error <= ERROR_CLOCK_LOST;
          else
            error <= ERROR_RESET;
        end else if (!issued) begin
          if (target_clock_lost || expired) begin
            pending <= 1'b0;
            done    <= 1'b1;
            error   <= target_clock_lost ? ERROR_CLOCK_LOST : ERROR_TIMEOUT;
          end else if (settled) begin
            issued <= 1'b1;
          end
        end else if (finish_with_result) begin
          // A withdrawn request may still have been taken, so report what
          // the target did
          pending <= 1'b0;
          done    <= 1'b1;
          error   <= result_acked ? result_error : reason;
        end else if (abandon) begin
          pending <= 1'b0;
          done    <= 1'b1;
          error   <= reason;
        end else if (!cancelled && (target_clock_lost || expired)) begin
`ifdef REG_HANDSHAKE_EARLY_TIMEOUT
          // Answer before the target confirms the withdrawal. The no-replay
          // proof must fail with this variant.
          pending <= 1'b0;
          done    <= 1'b1;
          error   <= target_clock_lost ? ERROR_CLOCK_LOST : ERROR_TIMEOUT;
`else
          cancelled <= 1'b1;
          reason    <= target_clock_lost ? ERROR_CLOCK_LOST : ERROR_TIMEOUT;
          elapsed   <= '0;
`endif
        end
      end
    end
  end

  // Capture the request and the answer
  always_ff @(posedge ctrl_clk) begin
    if (accept) begin
      held_write <= write;
      held_addr  <= addr;
      held_wdata <= wdata;
    end

    if (finish_with_result && result_acked)
      rdata <= result_rdata;
    else
      rdata <= '0;
  end

  // ---------------------------------------------------------------------------
  // Target side

  // Release the target side one cycle later than the position needs to
  // cross, so that a position bit that went metastable has settled on the
  // withdrawn value first
  logic freeze;

  ctrl_reset_sync #(.DEPTH(3)) freeze_sync (
    .clk      (tgt_clk),
    .assert_in(tgt_rst | hold),
    .rst      (freeze)
  );

  // Synchronize the position
  always_ff @(posedge tgt_clk) begin
    position_meta   <= position;
    target_position <= position_meta;
  end

  logic busy;
  logic step;

  wire [1:0] echo_next  = gray_next(target_echo);
  wire       next_opens = echo_next[1] ^ echo_next[0];
  wire       moved      = !busy && !step && target_position != target_echo;
  wire       take       = moved && next_opens && target_position == echo_next;
  wire       skip       = moved && next_opens && target_position != echo_next;
  wire       answer     = busy && tgt_ack;

  // Take a request, skip a withdrawn one or follow a close. The echo steps
  // one cycle after the answer is written, so the answer is stable when the
  // control side sees the echo move.
  always_ff @(posedge tgt_clk or posedge freeze) begin
    if (freeze) begin
      busy    <= 1'b0;
      step    <= 1'b0;
      tgt_req <= 1'b0;
    end else begin
      tgt_req <= take;
      step    <= answer || skip || (moved && !next_opens);
      if (take)
        busy <= 1'b1;
      else if (answer)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge tgt_clk) begin
    if (step)
      target_echo <= echo_next;

    if (answer)
      result_acked <= 1'b1;
    else if (skip)
      result_acked <= 1'b0;

    if (take) begin
      tgt_write <= held_write;
      tgt_addr  <= held_addr;
      tgt_wdata <= held_wdata;
    end

    if (answer) begin
      result_rdata <= tgt_rdata;
      result_error <= tgt_error;
    end
  end

endmodule
