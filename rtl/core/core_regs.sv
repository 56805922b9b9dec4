// Core register decode

module core_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             clearing,

  // core end of reg_handshake
  input  logic             tgt_req,
  input  logic             tgt_write,
  input  logic [15:0]      tgt_addr,
  input  logic [31:0]      tgt_wdata,
  output logic             tgt_ack,
  output logic [31:0]      tgt_rdata,
  output logic [3:0]       tgt_error,

  // shared request fields of the unit register ports
  output logic             unit_write,
  output logic [7:0]       unit_addr,
  output logic [31:0]      unit_wdata,

  // run_control, 0x1000-0x10FF
  output logic             run_reg_req,
  input  logic             run_reg_ack,
  input  logic [31:0]      run_reg_rdata,
  input  logic [3:0]       run_reg_error,

  // channel c, 0x1100 + 0x40 * c, except offsets 0x04-0x05
  output logic [7:0]       channel_reg_req,
  input  logic [7:0]       channel_reg_ack,
  input  logic [7:0][31:0] channel_reg_rdata,
  input  logic [7:0][3:0]  channel_reg_error,

  // trace_buffer c, offsets 0x04-0x05
  output logic [7:0]       trace_reg_req,
  input  logic [7:0]       trace_reg_ack,
  input  logic [7:0][31:0] trace_reg_rdata,
  input  logic [7:0][3:0]  trace_reg_error
);

  localparam logic [3:0] ERROR_BUSY   = 4'd4;
  localparam logic [3:0] ERROR_DECODE = 4'd5;

  // Decode the address
  logic       global_hit;
  logic       channel_hit;
  logic       broadcast_hit;
  logic       trace_offset;
  logic [2:0] channel_index;
  logic [7:0] channel_mask;

  assign global_hit    = tgt_addr[15:8] == 8'h10;
  assign channel_hit   = (tgt_addr[15:10] == 6'b000100) & (tgt_addr[9:8] != 2'b00)
                         & (tgt_addr[9:8] != 2'b11);
  assign broadcast_hit = (tgt_addr[15:6] == 10'b0001001100) & tgt_write;
  assign trace_offset  = tgt_addr[5:1] == 5'b00010;
  assign channel_index = 3'(tgt_addr[9:6] - 4'd4);
  assign channel_mask  = broadcast_hit ? 8'hFF : (channel_hit ? 8'd1 << channel_index : 8'd0);

  // Forward the access, or end it here
  logic       waiting;
  logic       answer_here;
  logic [3:0] answer_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_reg_req     <= 1'b0;
      channel_reg_req <= '0;
      trace_reg_req   <= '0;
      waiting         <= 1'b0;
      answer_here     <= 1'b0;
      answer_error    <= '0;
    end else begin
      run_reg_req     <= 1'b0;
      channel_reg_req <= '0;
      trace_reg_req   <= '0;
      answer_here     <= 1'b0;
      if (tgt_req) begin
        if (clearing) begin
          answer_here  <= 1'b1;
          answer_error <= ERROR_BUSY;
        end else if (global_hit) begin
          run_reg_req <= 1'b1;
          waiting     <= 1'b1;
        end else if (channel_mask != 8'd0) begin
          channel_reg_req <= trace_offset ? 8'd0 : channel_mask;
          trace_reg_req   <= trace_offset ? channel_mask : 8'd0;
          waiting         <= 1'b1;
        end else begin
          answer_here  <= 1'b1;
          answer_error <= ERROR_DECODE;
        end
      end else if (waiting && (run_reg_ack || channel_reg_ack != 8'd0 || trace_reg_ack != 8'd0))
        waiting <= 1'b0;
    end

  always_ff @(posedge clk)
    if (tgt_req) begin
      unit_write <= tgt_write;
      unit_addr  <= global_hit ? tgt_addr[7:0] : {2'd0, tgt_addr[5:0]};
      unit_wdata <= tgt_wdata;
    end

  // Collect the answer
  //
  // Every unit answers one cycle after its request. A broadcast write
  // reports the lowest channel that returned an error.
  logic        unit_answer;
  logic [31:0] unit_rdata;
  logic [3:0]  unit_error;

  always_comb begin
    unit_answer = run_reg_ack;
    unit_rdata  = run_reg_ack ? run_reg_rdata : 32'd0;
    unit_error  = run_reg_ack ? run_reg_error : 4'd0;
    for (int c = 7; c >= 0; c--) begin
      unit_answer = unit_answer | channel_reg_ack[c] | trace_reg_ack[c];
      if (channel_reg_ack[c]) begin
        unit_rdata = channel_reg_rdata[c];
        if (channel_reg_error[c] != 4'd0)
          unit_error = channel_reg_error[c];
      end
      if (trace_reg_ack[c]) begin
        unit_rdata = trace_reg_rdata[c];
        if (trace_reg_error[c] != 4'd0)
          unit_error = trace_reg_error[c];
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tgt_ack <= 1'b0;
    else
      tgt_ack <= answer_here | (waiting & unit_answer);

  always_ff @(posedge clk)
    if (answer_here) begin
      tgt_rdata <= '0;
      tgt_error <= answer_error;
    end else begin
      tgt_rdata <= unit_rdata;
      tgt_error <= unit_error;
    end

endmodule
