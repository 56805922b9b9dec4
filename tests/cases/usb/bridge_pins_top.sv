// Bridge pin packing top

module bridge_pins_top (
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n
);

  logic        rst = 1'b1;
  logic [31:0] data_out;
  logic        drive;
  logic        command_valid;
  logic        command_first;
  logic        command_last;
  logic [31:0] command_word;
  logic        active;

  always_ff @(posedge usb_clk)
    rst <= 1'b0;

  for (genvar i = 0; i < 32; i++) begin : data_pin
    assign usb_data[i] = drive ? data_out[i] : 1'bz;
  end
  for (genvar i = 0; i < 4; i++) begin : be_pin
    assign usb_be[i] = drive ? 1'b1 : 1'bz;
  end

  usb_bridge bridge (
    .clk                (usb_clk),
    .bridge_clk         (usb_clk),
    .rst                (rst),
    .quiesce            (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .quiesced           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .usb_data_in        (usb_data),
    .usb_data_out       (data_out),
    .usb_be_in          (usb_be),
    .usb_drive          (drive),
    .usb_txe_n          (usb_txe_n),
    .usb_rxf_n          (usb_rxf_n),
    .usb_wr_n           (usb_wr_n),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .data_valid         (1'b0),
    .data_word          ('0),
    .data_first         (1'b0),
    .data_break         (1'b0),
    .data_ready         (),
    .data_discard_done  (1'b0),
    .data_discard_count ('0),
    .writer_stopped     (1'b0),
    .reply_valid        (1'b0),
    .reply_word         ('0),
    .reply_first        (1'b0),
    .reply_ready        (),
    .reply_discard_done (1'b0),
    .reply_discard_count('0),
    .command_valid      (command_valid),
    .command_word       (command_word),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_ready      (1'b1),
    .command_almost_full(1'b0),
    .active             (active)
  );

  // Keep the receive path alive through one spare bridge pin
  always_ff @(posedge usb_clk)
    usb_reset_n <= ^{command_word, command_valid, command_first, command_last, active};

endmodule
