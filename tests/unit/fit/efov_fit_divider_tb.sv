module efov_fit_divider_tb;

  localparam int COUNT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start;
  logic [42:0] dividend_high;
  logic [15:0] dividend_low;
  logic [42:0] divisor;
  logic        done;
  logic [15:0] quotient;

  int errors = 0;
  int cycles;

  efov_fit_divider dut (.*);

  always #5 clk = ~clk;

  task automatic divide(input logic [58:0] dividend, input logic [42:0] value);
    logic [58:0] expected;
    dividend_high = dividend[58:16];
    dividend_low = dividend[15:0];
    divisor = value;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    expected = dividend / 59'(value);
    if (expected >= 59'h8000 ? !quotient[15] : quotient !== 16'(expected)) begin
      errors++;
      if (errors < 10)
        $display("%0d / %0d: got %0d expected %0d", dividend, value, quotient, expected);
    end
  endtask

  initial begin
    start = 1'b0;
    dividend_high = '0;
    dividend_low = '0;
    divisor = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < COUNT; n++) begin
      logic [42:0] value;
      logic [58:0] dividend;
      value = 43'({$urandom, $urandom}) >> ($urandom % 43);
      if (value == 0)
        value = 1;
      case (n % 4)
        0: dividend = 59'(value) * 59'($urandom % 65536) + 59'($urandom) % 59'(value);
        1: dividend = 59'(value) * 59'(16384 + $urandom % 3 - 1) + 59'($urandom % 3);
        2: dividend = 59'(value) * 59'(32768 + $urandom % 3 - 1) - 59'($urandom % 2);
        default: dividend = 59'({$urandom, $urandom}) >> ($urandom % 59);
      endcase
      divide(dividend, value);
    end

    $display("FIGURE divider_cycles %0d", cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
