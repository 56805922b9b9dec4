// Receive domain registers

module rx_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        tgt_req,
  input  logic        tgt_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] tgt_addr,
  input  logic [31:0] tgt_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tgt_ack,
  output logic [31:0] tgt_rdata,
  output logic [3:0]  tgt_error,
  input  logic        aligned,
  input  logic        align_failed,
  input  logic [3:0]  slips,
  input  logic [31:0] frame_errors
);

  localparam logic [3:0] ERROR_DECODE    = 4'd5;
  localparam logic [3:0] ERROR_READ_ONLY = 4'd6;

  // Answer one cycle after the request
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tgt_ack   <= 1'b0;
      tgt_rdata <= '0;
      tgt_error <= '0;
    end else begin
      tgt_ack   <= tgt_req;
      tgt_rdata <= '0;
      tgt_error <= '0;
      if (tgt_req) begin
        case (tgt_addr[7:0])
          8'h00: tgt_rdata <= {20'd0, slips, 6'd0, align_failed, aligned};
          8'h01: tgt_rdata <= frame_errors;
          default: tgt_error <= ERROR_DECODE;
        endcase
        if (tgt_write && tgt_addr[7:0] <= 8'h01)
          tgt_error <= ERROR_READ_ONLY;
      end
    end
  end

endmodule
