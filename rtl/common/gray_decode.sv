// Gray code to binary

module gray_decode #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  assign binary[WIDTH-1] = gray[WIDTH-1];

  for (genvar i = WIDTH - 2; i >= 0; i--) begin : prefix
    assign binary[i] = binary[i+1] ^ gray[i];
  end

endmodule
