// Quiesced software reset of one domain

module reset_sequencer #(
  parameter int QUIESCE_CYCLES = 65536,
  parameter int HOLD_CYCLES    = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic in_reset,
  input  logic quiesced,
  output logic quiesce,
  output logic hold,
  output logic busy
);

  localparam int TIMER_BITS = $clog2(QUIESCE_CYCLES + 1);

  typedef enum logic [1:0] {
    IDLE,
    QUIESCE,
    HOLD,
    RELEASE
  } state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;

  assign busy = state != IDLE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state   <= IDLE;
      timer   <= '0;
      quiesce <= 1'b0;
      hold    <= 1'b0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        // Skip the quiesce if the domain is already in reset
        IDLE: begin
          timer <= '0;
          if (start) begin
            if (in_reset) begin
              hold  <= 1'b1;
              state <= HOLD;
            end else begin
              quiesce <= 1'b1;
              state   <= QUIESCE;
            end
          end
        end

        // Wait for the domain to stop at a safe point. Without an answer its
        // clock has stopped, so the reset can assert anyway.
        QUIESCE: begin
          if (quiesced || timer == TIMER_BITS'(QUIESCE_CYCLES - 1)) begin
            quiesce <= 1'b0;
            hold    <= 1'b1;
            timer   <= '0;
            state   <= HOLD;
          end
        end

        HOLD: begin
          if (timer == TIMER_BITS'(HOLD_CYCLES - 1)) begin
            hold  <= 1'b0;
            state <= RELEASE;
          end
        end

        // Wait until the release has reached the domain. The reset status
        // shows the reset by now, because the hold lasted longer than its
        // synchronizers.
        RELEASE: begin
          if (!in_reset)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
