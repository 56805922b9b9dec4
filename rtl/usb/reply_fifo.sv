// Reply FIFO, ctrl to usb

module reply_fifo (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        ctrl_quiesce,
  input  logic        ctrl_valid,
  input  logic [31:0] ctrl_word,
  input  logic        ctrl_first,
  output logic        ctrl_ready,
  output logic        ctrl_almost_full,

  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        usb_quiesce,
  output logic        usb_valid,
  output logic [31:0] usb_word,
  output logic        usb_first,
  input  logic        usb_ready,
  output logic        usb_discard_done,
  output logic [15:0] usb_discard_count,

  input  logic        both_reset
);

  // A reply ends after the number of words in its LENGTH field
  packet_fifo #(.ADDR_BITS(9), .ROOM_MARGIN(16), .LENGTH_END(1'b1)) fifo (
    .write_clk        (ctrl_clk),
    .write_rst        (ctrl_rst),
    .write_quiesce    (ctrl_quiesce),
    .write_valid      (ctrl_valid),
    .write_data       (ctrl_word),
    .write_first      (ctrl_first),
    .write_last       (1'b0),
    .write_ready      (ctrl_ready),
    .write_almost_full(ctrl_almost_full),
    .read_clk         (usb_clk),
    .read_rst         (usb_rst),
    .read_quiesce     (usb_quiesce),
    .read_valid       (usb_valid),
    .read_data        (usb_word),
    .read_first       (usb_first),
    .read_ready       (usb_ready),
    .discard_done     (usb_discard_done),
    .discard_count    (usb_discard_count),
    .both_reset       (both_reset)
  );

endmodule
