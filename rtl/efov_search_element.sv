module efov_search_element (
  input  logic        clk,
  input  logic [7:0]  pixel,
  input  logic [7:0]  kernel_pixel,
  input  logic        first,
  output logic [15:0] total
);

  logic [8:0]  difference;
  logic [16:0] sum;

  assign difference = {1'b0, pixel} - {1'b0, kernel_pixel};

  // |d| = (d xor s) + s, with s entering as the carry below bit 0
  assign sum = {first ? 16'd0 : total, 1'b1} + {8'd0, difference[7:0] ^ {8{difference[8]}}, difference[8]};

  always_ff @(posedge clk)
    total <= sum[16:1];

endmodule
