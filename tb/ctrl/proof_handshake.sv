// No-replay proof of the register access crossing

module proof_handshake #(
  parameter int ACCESSES = 3
) (
  input logic        ctrl_clk,
  input logic        tgt_clk,
  input logic        ctrl_reset_request,
  input logic        tgt_reset_request,
  input logic        request,
  input logic        write,
  input logic [31:0] wdata,
  input logic [15:0] timeout,
  input logic        target_clock_lost,
  input logic        tgt_ack,
  input logic [31:0] tgt_rdata,
  input logic [3:0]  tgt_error
);

  // Make both resets as reset_control does, starting in reset
  logic ctrl_rst;
  logic tgt_rst;

  ctrl_reset_sync #(.DEPTH(2)) ctrl_reset (
    .clk      (ctrl_clk),
    .assert_in(ctrl_reset_request),
    .rst      (ctrl_rst)
  );

  ctrl_reset_sync #(.DEPTH(2)) tgt_reset (
    .clk      (tgt_clk),
    .assert_in(tgt_reset_request),
    .rst      (tgt_rst)
  );

  // Number the accesses through their address and keep one outstanding, as
  // the bus master does. Requests stop after ACCESSES, so the record below
  // never wraps.
  logic [1:0] next_id     = 2'd0;
  logic [1:0] current     = 2'd0;
  logic       outstanding = 1'b0;
  logic [3:0] errored     = '0;
  logic [3:0] issued      = '0;

  wire req = request && !outstanding && !ctrl_rst && next_id < 2'(ACCESSES);

  logic        done;
  logic [31:0] rdata;
  logic [3:0]  error;
  logic        tgt_req;
  logic        tgt_write;
  logic [15:0] tgt_addr;
  logic [31:0] tgt_wdata;

  reg_handshake handshake (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .req              (req),
    .write            (write),
    .addr             ({14'd0, next_id}),
    .wdata            (wdata),
    .done             (done),
    .rdata            (rdata),
    .error            (error),
    .timeout          (timeout),
    .target_clock_lost(target_clock_lost),
    .tgt_clk          (tgt_clk),
    .tgt_rst          (tgt_rst),
    .tgt_req          (tgt_req),
    .tgt_write        (tgt_write),
    .tgt_addr         (tgt_addr),
    .tgt_wdata        (tgt_wdata),
    .tgt_ack          (tgt_ack),
    .tgt_rdata        (tgt_rdata),
    .tgt_error        (tgt_error)
  );

  // Record each access as the master and the target see it
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst)
      outstanding <= 1'b0;
    else if (req)
      outstanding <= 1'b1;
    else if (done)
      outstanding <= 1'b0;
  end

  always_ff @(posedge ctrl_clk) begin
    if (req) begin
      current <= next_id;
      next_id <= next_id + 2'd1;
    end
    if (done && error != 4'd0)
      errored[current] <= 1'b1;
  end

  always_ff @(posedge tgt_clk) begin
    if (tgt_req)
      issued[tgt_addr[1:0]] <= 1'b1;
  end

  // Check that no access reaches the target after it failed or a second
  // time, and that every answer belongs to an access
  always_comb begin
    if (tgt_req) begin
      no_replay:   assert (!errored[tgt_addr[1:0]]);
      issued_once: assert (!issued[tgt_addr[1:0]]);
    end
    if (done)
      answer_outstanding: assert (outstanding);
  end

`ifdef PROOF_INVARIANTS
  // Hold the protocol invariants, so that induction needs only a short depth.
  // Positions are compared as step numbers, the Gray code decoded.
  function automatic logic [1:0] step_number(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  wire [1:0] position          = step_number(handshake.position);
  wire [1:0] position_meta     = step_number(handshake.position_meta);
  wire [1:0] target_position   = step_number(handshake.target_position);
  wire [1:0] target_echo       = step_number(handshake.target_echo);
  wire [1:0] echo_meta         = step_number(handshake.echo_meta);
  wire [1:0] echo              = step_number(handshake.echo);
  wire [2:0] freeze_stages     = handshake.freeze_sync.stages;
  wire [1:0] held              = handshake.held_addr[1:0];
  wire [1:0] taken             = tgt_addr[1:0];

  // Each copy of a count lags the one it is taken from, by two steps at most
  // along the whole chain
  wire [1:0] lag_position_meta = position - position_meta;
  wire [1:0] lag_target        = position_meta - target_position;
  wire [1:0] lag_echo_target   = target_position - target_echo;
  wire [1:0] lag_echo_source   = position - target_echo;
  wire [1:0] lag_echo_meta     = target_echo - echo_meta;
  wire [1:0] lag_echo          = echo_meta - echo;
  wire [3:0] span_target       = {2'd0, lag_position_meta} + {2'd0, lag_target} + {2'd0, lag_echo_target};
  wire [3:0] span_control      = {2'd0, lag_echo_source} + {2'd0, lag_echo_meta} + {2'd0, lag_echo};

  // The target can still take the request after its echo, unless it stays
  // frozen until its synchronizer shows the withdrawn position
  wire [1:0] next_request = target_echo + 2'd1;
  wire takeable = !target_echo[0] && !handshake.busy && !handshake.step &&
                  (target_position == next_request || position_meta == next_request ||
                   position == next_request);
  wire blocked  = handshake.hold ||
                  position == target_echo + 2'd2 && freeze_stages[2] &&
                  (!freeze_stages[0] -> position_meta == position) &&
                  (!freeze_stages[1] -> target_position == position);

  always_comb begin
    // Counts and synchronizers
    assert (span_target <= 4'd2);
    assert (span_control <= 4'd2);
    if (position[0])
      assert (lag_echo_source <= 2'd1 && 2'(position - echo) <= 2'd1);

    // Target side
    if (handshake.step)
      assert (target_position != target_echo && !handshake.busy);
    if (handshake.busy)
      assert (target_position != target_echo && !target_echo[0]);
    if (tgt_req)
      assert (handshake.busy);

    // Resets and the freeze
    assert (freeze_stages == 3'b000 || freeze_stages == 3'b100 ||
            freeze_stages == 3'b110 || freeze_stages == 3'b111);
    assert (handshake.closed_sync.stages != 2'b01);
    assert (ctrl_reset.stages != 2'b01 && tgt_reset.stages != 2'b01);
    if (handshake.hold || tgt_rst)
      assert (freeze_stages == 3'b111);
    if (handshake.closed || handshake.closed_meta || handshake.closed_seen)
      assert (handshake.hold);
    if (handshake.closed_sync.stages == 2'b10)
      assert (handshake.closed_meta);
    if (tgt_rst)
      assert (handshake.closed);

    // Control side
    if (handshake.pending && !handshake.issued)
      assert (!position[0] && !handshake.busy);
    if (handshake.pending && handshake.issued && !handshake.cancelled)
      assert (position[0]);
    if (handshake.pending && handshake.cancelled)
      assert (!position[0] && handshake.issued);
    if (handshake.reopened && !handshake.pending)
      assert (!position[0] && !handshake.busy);
    if (done)
      assert (!handshake.pending);

    // Accesses as recorded
    for (int k = 0; k < 4; k++)
      if (k >= next_id)
        assert (!errored[k] && !issued[k]);
    if (outstanding)
      assert (current < next_id);
    if (handshake.pending)
      assert (outstanding && held == current && !done && !errored[held]);
    if (handshake.pending && !handshake.issued)
      assert (!issued[held]);
    if (takeable || handshake.busy || handshake.pending || position != target_echo ||
        position[0] || target_echo[0])
      assert (held < next_id);
    if (handshake.busy)
      assert (taken == held && !errored[taken]);
    if (handshake.busy && !tgt_req)
      assert (issued[taken]);
    if (done && handshake.busy)
      assert (current != taken);
    if (done && takeable)
      assert (blocked || current != held);
    if (takeable && (issued[held] || errored[held]))
      assert (blocked);
    if (takeable && (handshake.pending ? !handshake.issued : handshake.reopened))
      assert (blocked);
  end
`endif

  // Reach every outcome
  always_comb begin
    cover (done && error == 4'd0 && current == 2'd1);
    cover (done && error == 4'd1 && issued[current]);
    cover (done && error == 4'd2);
    cover (done && error == 4'd3 && errored[0]);
  end

endmodule
