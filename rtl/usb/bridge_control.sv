// Bridge reset and mode pins

module bridge_control #(
  parameter int HOLD_BITS = 16
) (
  input  logic clk,
  input  logic rst,
  output logic usb_reset_n,
  output logic [1:0] usb_gpio,
  inout  wire  usb_wakeup_n
);

  logic [HOLD_BITS-1:0] hold;

  // Hold the bridge in reset for 2^HOLD_BITS cycles after the control reset,
  // so that it samples the mode pins while they are driven
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold        <= '0;
      usb_reset_n <= 1'b0;
    end else if (!usb_reset_n) begin
      hold <= hold + 1'b1;
      if (&hold)
        usb_reset_n <= 1'b1;
    end
  end

  assign usb_gpio = 2'b00;

  // Leave the wake-up line to its pull-up, remote wake-up is not used
  assign usb_wakeup_n = 1'bz;

endmodule
