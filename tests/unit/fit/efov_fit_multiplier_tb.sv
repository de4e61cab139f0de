module efov_fit_multiplier_tb;

  localparam int LATENCY = 4;
  localparam int COUNT = 200000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic signed [30:0] a;
  logic signed [21:0] b;
  logic signed [43:0] addend;
  logic               negate;
  logic [4:0]         tag;
  logic signed [43:0] product;
  logic [4:0]         product_tag;
  logic               busy;

  logic signed [43:0] expected [0:COUNT + LATENCY];
  int errors = 0;
  int checked = 0;

  efov_fit_multiplier dut (.*);

  always #5 clk = ~clk;

  function automatic logic signed [30:0] pick_a(input int n);
    case (n % 8)
      0: pick_a = 31'sh3FFF_FFFF;
      1: pick_a = -31'sh4000_0000;
      2: pick_a = 31'sd0;
      3: pick_a = -31'sd1;
      default: pick_a = 31'($urandom);
    endcase
  endfunction

  function automatic logic signed [21:0] pick_b(input int n);
    case ((n / 8) % 8)
      0: pick_b = 22'sh1F_FFFF;
      1: pick_b = -22'sh20_0000;
      2: pick_b = 22'sd0;
      3: pick_b = -22'sd1;
      default: pick_b = 22'($urandom);
    endcase
  endfunction

  initial begin
    a = '0;
    b = '0;
    addend = '0;
    negate = 1'b0;
    tag = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < COUNT + LATENCY; n++) begin
      @(negedge clk);
      if (n >= LATENCY) begin
        if (product_tag != 5'((n - LATENCY) % 31 + 1)) begin
          errors++;
          $display("tag mismatch at %0d", n);
        end
        if (product !== expected[n - LATENCY]) begin
          errors++;
          if (errors < 10)
            $display("product mismatch %0d: got %0d expected %0d", n - LATENCY, product, expected[n - LATENCY]);
        end
        checked++;
      end
      if (n < COUNT) begin
        a = pick_a(n);
        b = pick_b(n);
        addend = (n % 3 == 0) ? 44'sd0 : 44'({$urandom, $urandom});
        negate = n[6];
        tag = 5'(n % 31 + 1);
        expected[n] = negate ? 44'(64'(addend) - 64'(a) * 64'(b)) : 44'(64'(addend) + 64'(a) * 64'(b));
      end else begin
        tag = '0;
      end
    end

    @(negedge clk);
    @(negedge clk);
    if (busy) begin
      errors++;
      $display("busy after the pipeline emptied");
    end
    $display("FIGURE multiplier_products %0d", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
