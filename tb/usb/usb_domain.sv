// Bridge and FIFOs, timed together

module usb_domain (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_quiesce,
  input  logic [63:0] up_data,
  input  logic [1:0]  up_first,
  input  logic        up_valid,
  output logic        up_ready,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  output logic        cmd_valid,
  output logic [31:0] cmd_word,
  output logic        cmd_first,
  input  logic        cmd_ready,
  input  logic        rep_valid,
  input  logic [31:0] rep_word,
  input  logic        rep_first,
  output logic        rep_ready,
  output logic        rep_almost_full,

  input  logic        usb_clk,
  input  logic        bridge_clk,
  input  logic        usb_rst,
  input  logic        usb_quiesce,
  output logic        usb_quiesced,
  input  logic [31:0] usb_data_in,
  output logic [31:0] usb_data_out,
  input  logic [3:0]  usb_be_in,
  output logic        usb_drive,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        active,

  input  logic        both_reset
);

  logic        data_valid;
  logic [31:0] data_word;
  logic        data_first;
  logic        data_break;
  logic        data_ready;
  logic        data_discard_done;
  logic [15:0] data_discard_count;
  logic        writer_stopped;

  logic        reply_valid;
  logic [31:0] reply_word;
  logic        reply_first;
  logic        reply_ready;
  logic        reply_discard_done;
  logic [15:0] reply_discard_count;

  logic        command_valid;
  logic [31:0] command_word;
  logic        command_first;
  logic        command_last;
  logic        command_ready;
  logic        command_almost_full;

  upstream_fifo upstream (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_quiesce     (core_quiesce),
    .up_data          (up_data),
    .up_first         (up_first),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .usb_clk          (usb_clk),
    .usb_rst          (usb_rst),
    .usb_quiesce      (usb_quiesce),
    .usb_valid        (data_valid),
    .usb_word         (data_word),
    .usb_first        (data_first),
    .usb_break        (data_break),
    .usb_ready        (data_ready),
    .usb_discard_done (data_discard_done),
    .usb_discard_count(data_discard_count),
    .writer_stopped   (writer_stopped),
    .both_reset       (both_reset)
  );

  cmd_fifo commands (
    .usb_clk        (usb_clk),
    .usb_rst        (usb_rst),
    .usb_quiesce    (usb_quiesce),
    .usb_valid      (command_valid),
    .usb_word       (command_word),
    .usb_first      (command_first),
    .usb_last       (command_last),
    .usb_ready      (command_ready),
    .usb_almost_full(command_almost_full),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .ctrl_quiesce   (1'b0),
    .ctrl_valid     (cmd_valid),
    .ctrl_word      (cmd_word),
    .ctrl_first     (cmd_first),
    .ctrl_ready     (cmd_ready),
    .both_reset     (both_reset)
  );

  reply_fifo replies (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .ctrl_quiesce     (1'b0),
    .ctrl_valid       (rep_valid),
    .ctrl_word        (rep_word),
    .ctrl_first       (rep_first),
    .ctrl_ready       (rep_ready),
    .ctrl_almost_full (rep_almost_full),
    .usb_clk          (usb_clk),
    .usb_rst          (usb_rst),
    .usb_quiesce      (usb_quiesce),
    .usb_valid        (reply_valid),
    .usb_word         (reply_word),
    .usb_first        (reply_first),
    .usb_ready        (reply_ready),
    .usb_discard_done (reply_discard_done),
    .usb_discard_count(reply_discard_count),
    .both_reset       (both_reset)
  );

  usb_bridge bridge (
    .clk                (usb_clk),
    .bridge_clk         (bridge_clk),
    .rst                (usb_rst),
    .quiesce            (usb_quiesce),
    .quiesced           (usb_quiesced),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_be_in          (usb_be_in),
    .usb_drive          (usb_drive),
    .usb_txe_n          (usb_txe_n),
    .usb_rxf_n          (usb_rxf_n),
    .usb_wr_n           (usb_wr_n),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .data_valid         (data_valid),
    .data_word          (data_word),
    .data_first         (data_first),
    .data_break         (data_break),
    .data_ready         (data_ready),
    .data_discard_done  (data_discard_done),
    .data_discard_count (data_discard_count),
    .writer_stopped     (writer_stopped),
    .reply_valid        (reply_valid),
    .reply_word         (reply_word),
    .reply_first        (reply_first),
    .reply_ready        (reply_ready),
    .reply_discard_done (reply_discard_done),
    .reply_discard_count(reply_discard_count),
    .command_valid      (command_valid),
    .command_word       (command_word),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_ready      (command_ready),
    .command_almost_full(command_almost_full),
    .active             (active)
  );

endmodule
