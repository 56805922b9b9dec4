// Quad serial ADC output model

`timescale 1ns/1ps

module adc_serial_model #(
  // FCO falls where the fourth bit is sampled. A positive skew makes the
  // frame word read 1111000, a negative one 1110000.
  parameter int FCO_FALL_SKEW_PS = 200
) (
  input  logic                clk_ref,
  input  logic [3:0][13:0]    sample,
  input  logic signed [31:0]  phase_ps,
  input  logic signed [31:0]  drift_fs_per_frame,
  input  logic                dco_stop,
  output logic                dco,
  output logic                fco,
  output logic [7:0]          lane,
  output logic [31:0]         frame_count,
  output logic [3:0][13:0]    frame_sample
);

  realtime last_ref   = 0.0;
  realtime period     = 0.0;
  real     drift_fs   = 0.0;
  logic    dco_level  = 1'b0;

  initial begin
    dco          = 1'b0;
    fco          = 1'b0;
    lane         = '0;
    frame_count  = '0;
    frame_sample = '0;
  end

  // Send one frame, the boundary at start, bits first to last
  task automatic send_frame(input logic [3:0][13:0] values, input realtime start, input realtime frame);
    realtime     bit_time;
    realtime     fall;
    logic [55:0] flat;
    flat     = values;
    bit_time = frame / 7.0;
    fall     = start + 3.5 * bit_time + FCO_FALL_SKEW_PS / 1000.0;
    fork
      begin
        if (fall > $realtime)
          #(fall - $realtime);
        fco = 1'b0;
      end
    join_none
    for (int slot = 0; slot < 14; slot++) begin
      realtime at;
      at = start + slot * bit_time / 2.0;
      if (at > $realtime)
        #(at - $realtime);
      if (slot % 2 == 0) begin
        if (slot == 0) begin
          fco          = 1'b1;
          frame_count  = frame_count + 1;
          frame_sample = values;
        end
        for (int c = 0; c < 4; c++) begin
          lane[2*c]     = flat[14*c + 13 - slot];
          lane[2*c + 1] = flat[14*c + 12 - slot];
        end
      end else begin
        dco_level = dco_stop ? 1'b0 : !dco_level;
        dco       = dco_level;
      end
    end
  endtask

  // Start a frame per reference edge, phase_ps later plus the drift so far
  always @(posedge clk_ref) begin
    if (last_ref > 0.0) begin
      period   = $realtime - last_ref;
      drift_fs = drift_fs + real'(drift_fs_per_frame);
      fork
        send_frame(sample, $realtime + phase_ps / 1000.0 + drift_fs / 1.0e6, period);
      join_none
    end
    last_ref = $realtime;
  end

endmodule
