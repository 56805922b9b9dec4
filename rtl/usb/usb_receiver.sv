// Host command reception

module usb_receiver (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic [3:0]  byte_enable,

  output logic        command_valid,
  output logic [31:0] command_word,
  output logic        command_first,
  output logic        command_last,
  input  logic        command_ready
);

  localparam logic [31:0] FILL = 32'hF000_0000;

  localparam logic [3:0] OP_WRITE = 4'd2;

  logic       synced;
  logic [8:0] fill_streak;
  logic [8:0] data_left;
  logic       broken;
  logic       whole;
  logic       is_fill;
  logic       header;

  assign whole   = byte_enable == 4'hF;
  assign is_fill = word == FILL;
  assign header  = data_left == '0;

  always_ff @(posedge clk) begin
    command_word <= word;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      synced        <= 1'b0;
      fill_streak   <= '0;
      data_left     <= '0;
      broken        <= 1'b0;
      command_valid <= 1'b0;
      command_first <= 1'b0;
      command_last  <= 1'b0;
    end else begin
      command_valid <= 1'b0;

      // A word the FIFO could not take breaks its command, which is then
      // never committed and is overwritten by the next first word
      if (command_valid && !command_ready)
        broken <= 1'b1;

      if (word_valid) begin
        if (!synced) begin
          // Ignore the host until it sends a run of fill words
          if (whole && is_fill) begin
            fill_streak <= fill_streak + 1'b1;
            if (fill_streak == 9'd511)
              synced <= 1'b1;
          end else begin
            fill_streak <= '0;
          end
        end else if (whole) begin
          if (header) begin
            if (!is_fill) begin
              command_valid <= 1'b1;
              command_first <= 1'b1;
              command_last  <= word[31:28] != OP_WRITE;
              broken        <= 1'b0;
              if (word[31:28] == OP_WRITE)
                data_left <= {1'b0, word[27:20]} + 1'b1;
            end
          end else begin
            command_valid <= !broken && !(command_valid && !command_ready);
            command_first <= 1'b0;
            command_last  <= data_left == 9'd1;
            data_left     <= data_left - 1'b1;
          end
        end
      end
    end
  end

endmodule
