// Domain resets and sequencing

module reset_control #(
  parameter int MICROSECOND_CYCLES = 50,
  parameter int QUIESCE_CYCLES     = 65536,
  parameter int HOLD_CYCLES        = 16,
  parameter int ALIGN_CYCLES       = 4096,
  parameter int SETTLE_CYCLES      = 64
) (
  input  logic        ctrl_clk,
  input  logic        core_clk,
  input  logic        usb_clk,
  input  logic [1:0]  rx_clk,

  // PLL locks, asynchronous
  input  logic        ctrl_locked,
  input  logic        core_locked,
  input  logic        usb_locked,

  // Domain resets, each released in its own clock
  /* verilator lint_off SYNCASYNCNET */
  output logic        ctrl_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic        core_rst,
  output logic        usb_rst,
  output logic [1:0]  rx_rst,

  // Both sides of the upstream FIFO, and of the command and reply FIFOs,
  // asynchronous
  output logic        upstream_both_reset,
  output logic        bridge_both_reset,

  // Quiesce before a software reset
  output logic        core_quiesce,
  input  logic        core_quiesced,
  output logic        usb_quiesce,
  input  logic        usb_quiesced,

  // Receivers, ADC A (0) and ADC B (1)
  output logic [1:0]  eclk_stop,
  output logic [1:0]  divider_reset,
  input  logic [1:0]  rx_aligned,
  input  logic [1:0]  rx_loss,
  input  logic [1:0]  heartbeat_lost,
  input  logic [1:0]  sample_fifo_error,
  input  logic [1:0]  samples_valid,
  output logic [1:0]  adc_lost,
  output logic [1:0]  fifo_restart,
  output logic [1:0]  calibrate,

  // Handshake targets core (0), rx_a (1) and rx_b (2)
  output logic [2:0]  target_clock_lost,

  // Registers RESET_CTRL (0x04), RESET_STATUS (0x05), RX_CTRL (0x20), RX_LOSS_COUNT (0x21)
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  reg_error
);

  localparam logic [3:0] ERROR_DECODE    = 4'd5;
  localparam logic [3:0] ERROR_READ_ONLY = 4'd6;

  logic core_hold;
  logic usb_hold;
  logic [1:0] rx_hold;
  logic [1:0] lock_quiesce;
  logic [1:0] lock_hold;
  logic       ctrl_down;

  // ---------------------------------------------------------------------------
  // Domain and FIFO resets

  ctrl_reset_sync ctrl_reset (
    .clk      (ctrl_clk),
    .assert_in(!ctrl_locked),
    .rst      (ctrl_rst)
  );

  // Hold every other domain from configuration until the control domain
  // first leaves reset. The flag keeps its value through later control
  // resets, so those leave the other domains running. It samples the control
  // reset, whose release is already synchronous.
  /* verilator lint_off PROCASSINIT */
  logic cold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst)
      cold <= 1'b0;
  end

  ctrl_reset_sync core_reset (
    .clk      (core_clk),
    .assert_in(cold || core_hold || lock_hold[0] || (ctrl_down && !core_locked)),
    .rst      (core_rst)
  );

  ctrl_reset_sync usb_reset (
    .clk      (usb_clk),
    .assert_in(cold || usb_hold || lock_hold[1] || (ctrl_down && !usb_locked)),
    .rst      (usb_rst)
  );

  for (genvar i = 0; i < 2; i++) begin : rx_reset
    ctrl_reset_sync reset (
      .clk      (rx_clk[i]),
      .assert_in(rx_hold[i]),
      .rst      (rx_rst[i])
    );
  end

  // Reset both sides of a FIFO together only at configuration, and the
  // command and reply FIFOs with their control side. A core or usb reset of
  // any source leaves the pointers, so the readers count what is lost.
  assign upstream_both_reset = cold;
  assign bridge_both_reset   = cold || !ctrl_locked;

  // Quiesce a core or usb domain whose PLL lost lock before its reset
  // asserts. The PLL output may still run, and an unquiesced reset could land
  // on a pointer step or a word count. Without the control clock the reset
  // follows the lock at once, until the control side sees the lock again.
  logic [1:0]      lock_seen;
  logic [1:0][2:0] lock_timer;
  logic [3:0]      ctrl_starting;

  ctrl_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) lock_loss_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in ({usb_locked, core_locked}),
    .out(lock_seen)
  );

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      ctrl_starting <= '1;
      lock_quiesce  <= '0;
      lock_hold     <= '0;
      lock_timer    <= '0;
    end else begin
      ctrl_starting <= {ctrl_starting[2:0], 1'b0};
      for (int d = 0; d < 2; d++) begin
        lock_quiesce[d] <= !lock_seen[d];
        if (lock_seen[d]) begin
          lock_timer[d] <= '0;
          lock_hold[d]  <= 1'b0;
        end else if (!lock_hold[d]) begin
          lock_timer[d] <= lock_timer[d] + 1'b1;
          if (&lock_timer[d] || ctrl_starting[3])
            lock_hold[d] <= 1'b1;
        end
      end
    end
  end

  assign ctrl_down = ctrl_rst || ctrl_starting[3];

  // ---------------------------------------------------------------------------
  // Status seen in the control clock

  logic [2:0] locked;
  logic [3:0] in_reset;

  ctrl_bit_sync #(.WIDTH(3)) lock_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in ({ctrl_locked, usb_locked, core_locked}),
    .out(locked)
  );

  ctrl_bit_sync #(.WIDTH(4), .RESET_VALUE(4'hF)) reset_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in ({usb_rst, rx_rst, core_rst}),
    .out(in_reset)
  );

  // ---------------------------------------------------------------------------
  // Software resets of the core and usb domains

  logic       core_quiesce_request;
  logic       usb_quiesce_request;
  logic       core_acked;
  logic       usb_acked;
  logic       core_busy;
  logic       usb_busy;
  logic [3:0] reset_pulse;
  logic [1:0] realign_pulse;

  ctrl_bit_sync core_quiesce_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in (core_quiesce_request || lock_quiesce[0]),
    .out(core_quiesce)
  );

  ctrl_bit_sync usb_quiesce_sync (
    .clk(usb_clk),
    .rst(usb_rst),
    .in (usb_quiesce_request || lock_quiesce[1]),
    .out(usb_quiesce)
  );

  ctrl_bit_sync #(.WIDTH(2)) quiesced_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in ({usb_quiesced, core_quiesced}),
    .out({usb_acked, core_acked})
  );

  reset_sequencer #(
    .QUIESCE_CYCLES(QUIESCE_CYCLES),
    .HOLD_CYCLES   (HOLD_CYCLES)
  ) core_sequencer (
    .clk     (ctrl_clk),
    .rst     (ctrl_rst),
    .start   (reset_pulse[0]),
    .in_reset(in_reset[0]),
    .quiesced(core_acked),
    .quiesce (core_quiesce_request),
    .hold    (core_hold),
    .busy    (core_busy)
  );

  reset_sequencer #(
    .QUIESCE_CYCLES(QUIESCE_CYCLES),
    .HOLD_CYCLES   (HOLD_CYCLES)
  ) usb_sequencer (
    .clk     (ctrl_clk),
    .rst     (ctrl_rst),
    .start   (reset_pulse[3]),
    .in_reset(in_reset[3]),
    .quiesced(usb_acked),
    .quiesce (usb_quiesce_request),
    .hold    (usb_hold),
    .busy    (usb_busy)
  );

  // ---------------------------------------------------------------------------
  // Receiver loss and realignment

  logic [1:0]  rx_loss_seen;
  logic [1:0]  rx_aligned_seen;
  logic [1:0]  core_loss;
  logic [1:0]  core_loss_seen;
  logic [1:0]  heartbeat_lost_seen;
  logic [1:0]  adc_restarting;
  logic [1:0]  lost_seen;
  logic [1:0]  lost_last;
  logic [1:0][15:0] loss_count;

  for (genvar i = 0; i < 2; i++) begin : adc
    logic rx_loss_held;

    // Hold a loss report until the rx reset clears it
    always_ff @(posedge rx_clk[i] or posedge rx_rst[i]) begin
      if (rx_rst[i])
        rx_loss_held <= 1'b0;
      else if (rx_loss[i])
        rx_loss_held <= 1'b1;
    end

    ctrl_bit_sync #(.WIDTH(2)) rx_status_sync (
      .clk(ctrl_clk),
      .rst(ctrl_rst),
      .in ({rx_loss_held, rx_aligned[i]}),
      .out({rx_loss_seen[i], rx_aligned_seen[i]})
    );

    adc_restart #(
      .MICROSECOND_CYCLES(MICROSECOND_CYCLES),
      .ALIGN_CYCLES      (ALIGN_CYCLES),
      .SETTLE_CYCLES     (SETTLE_CYCLES)
    ) realignment (
      .clk          (ctrl_clk),
      .rst          (ctrl_rst),
      .cold         (cold),
      .realign      (realign_pulse[i] || reset_pulse[i + 1]),
      .loss         (rx_loss_seen[i] || core_loss_seen[i] && !in_reset[0]),
      .aligned      (rx_aligned_seen[i]),
      .clock_lost   (target_clock_lost[i + 1]),
      .eclk_stop    (eclk_stop[i]),
      .divider_reset(divider_reset[i]),
      .rx_hold      (rx_hold[i]),
      .lost         (adc_restarting[i]),
      .loss_count   (loss_count[i])
    );
  end

  // Restart a sample FIFO when its receiver leaves the lost state or the core
  // leaves reset
  ctrl_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) lost_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in (adc_restarting),
    .out(lost_seen)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      lost_last    <= 2'b11;
      fifo_restart <= 2'b00;
    end else begin
      lost_last    <= lost_seen;
      fifo_restart <= lost_last & ~lost_seen;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : core_side
    logic [3:0] settle;
    logic       starting;
    logic       first_seen;
    logic [7:0] count;

    // Watch for loss only from four cycles after the restart, because the
    // receiver holds its FIFO error until the restart clears it
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        settle       <= '0;
        core_loss[i] <= 1'b0;
      end else begin
        settle       <= lost_seen[i] ? 4'b0000 : {settle[2:0], 1'b1};
        core_loss[i] <= settle[3] && (core_loss[i] || heartbeat_lost[i] || sample_fifo_error[i]);
      end
    end

    // Keep the channels lost until 256 cycles after the first sample that
    // follows the restart
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        starting   <= 1'b1;
        first_seen <= 1'b0;
        count      <= '0;
      end else if (lost_seen[i] || fifo_restart[i]) begin
        starting   <= 1'b1;
        first_seen <= 1'b0;
        count      <= '0;
      end else if (starting) begin
        if (first_seen)
          count <= count + 8'd1;
        if (samples_valid[i])
          first_seen <= 1'b1;
        if (first_seen && count == 8'd255)
          starting <= 1'b0;
      end
    end

    assign adc_lost[i] = lost_seen[i] || starting;
  end

  ctrl_bit_sync #(.WIDTH(4)) core_status_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in ({heartbeat_lost, core_loss}),
    .out({heartbeat_lost_seen, core_loss_seen})
  );

  assign target_clock_lost = {heartbeat_lost_seen & {2{!in_reset[0]}}, !locked[0]};

  // Carry calibration requests to the core as toggles. The toggles have no
  // reset, so a control reset sends no request, and the core side ignores
  // its first two cycles after reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] calibrate_toggle = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] calibrate_seen;
  logic [1:0] calibrate_last;
  logic [1:0] calibrate_ready;

  always_ff @(posedge ctrl_clk) begin
    if (reg_req && reg_write && reg_addr == 8'h20)
      calibrate_toggle <= calibrate_toggle ^ {reg_wdata[9], reg_wdata[1]};
  end

  ctrl_bit_sync #(.WIDTH(2)) calibrate_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in (calibrate_toggle),
    .out(calibrate_seen)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      calibrate_last  <= 2'b00;
      calibrate_ready <= 2'b00;
      calibrate       <= 2'b00;
    end else begin
      calibrate_last  <= calibrate_seen;
      calibrate_ready <= {calibrate_ready[0], 1'b1};
      calibrate       <= calibrate_ready[1] ? calibrate_seen ^ calibrate_last : 2'b00;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_error     <= '0;
      reset_pulse   <= '0;
      realign_pulse <= '0;
    end else begin
      reg_ack       <= reg_req;
      reg_rdata     <= '0;
      reg_error     <= 4'd0;
      reset_pulse   <= '0;
      realign_pulse <= '0;
      if (reg_req) begin
        case (reg_addr)
          8'h04: begin
            if (reg_write)
              reset_pulse <= reg_wdata[3:0] & ~{usb_busy, 2'b00, core_busy};
          end
          8'h05: begin
            reg_rdata <= {25'd0, locked[2], locked[1], locked[0], in_reset};
            if (reg_write)
              reg_error <= ERROR_READ_ONLY;
          end
          8'h20: begin
            if (reg_write)
              realign_pulse <= {reg_wdata[8], reg_wdata[0]};
          end
          8'h21: begin
            reg_rdata <= {loss_count[1], loss_count[0]};
            if (reg_write)
              reg_error <= ERROR_READ_ONLY;
          end
          default: reg_error <= ERROR_DECODE;
        endcase
      end
    end
  end

endmodule
