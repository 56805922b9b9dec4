// Command FIFO, usb to ctrl

module cmd_fifo (
  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        usb_quiesce,
  input  logic        usb_valid,
  input  logic [31:0] usb_word,
  input  logic        usb_first,
  input  logic        usb_last,
  output logic        usb_ready,
  output logic        usb_almost_full,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        ctrl_quiesce,
  output logic        ctrl_valid,
  output logic [31:0] ctrl_word,
  output logic        ctrl_first,
  input  logic        ctrl_ready,

  input  logic        both_reset
);

  // The command reader in reg_master drops and counts the words of a
  // command cut by its own reset, so the FIFO keeps them for it
  packet_fifo #(.ADDR_BITS(9), .ROOM_MARGIN(16), .READ_DISCARD(1'b0)) fifo (
    .write_clk        (usb_clk),
    .write_rst        (usb_rst),
    .write_quiesce    (usb_quiesce),
    .write_valid      (usb_valid),
    .write_data       (usb_word),
    .write_first      (usb_first),
    .write_last       (usb_last),
    .write_ready      (usb_ready),
    .write_almost_full(usb_almost_full),
    .read_clk         (ctrl_clk),
    .read_rst         (ctrl_rst),
    .read_quiesce     (ctrl_quiesce),
    .read_valid       (ctrl_valid),
    .read_data        (ctrl_word),
    .read_first       (ctrl_first),
    .read_ready       (ctrl_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .discard_done     (),
    .discard_count    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .both_reset       (both_reset)
  );

endmodule
