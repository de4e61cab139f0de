module efov_fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [42:0] dividend_high,
  input  logic [15:0] dividend_low,
  input  logic [42:0] divisor,

  output logic        done,
  output logic [15:0] quotient
);

  logic [42:0] remainder;
  logic [21:0] low_difference;
  logic        low_borrow;
  logic        second_half;
  logic [4:0]  count;
  logic [22:0] low_trial;
  logic [22:0] high_trial;
  logic        running;
  logic        step_load;
  logic        clk_step;
  logic        clk_difference;

  // A restoring step takes two cycles, the low 22 bits of the subtraction
  // in the first and the high bits with their borrow in the second, because
  // the full 44-bit subtraction does not fit one cycle.
  assign low_trial = {1'b0, remainder[20:0], quotient[15]} - {1'b0, divisor[21:0]};
  assign high_trial = {1'b0, remainder[42:21]} - {2'b0, divisor[42:22]} - {22'b0, low_borrow};

  // The low dividend bits leave the top of the quotient register as the
  // quotient bits enter at the bottom. A first quotient bit of 1 means the
  // quotient is 2^15 or more, and the later bits are then meaningless.
  assign running = count != 5'd0;
  assign step_load = start || (running && second_half);

  efov_clock_gate u_cg_step (
    .clk     (clk),
    .enable  (step_load),
    .scan_en (scan_en),
    .gclk    (clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (start) begin
      remainder <= dividend_high;
      quotient <= dividend_low;
    end else begin
      remainder <= high_trial[22] ? {remainder[41:0], quotient[15]} : {high_trial[20:0], low_difference};
      quotient <= {quotient[14:0], ~high_trial[22]};
    end
  end

  // no start comes while a division runs, so the first half needs no start term
  efov_clock_gate u_cg_difference (
    .clk     (clk),
    .enable  (running && !second_half),
    .scan_en (scan_en),
    .gclk    (clk_difference)
  );

  always_ff @(posedge clk_difference) begin
    low_difference <= low_trial[21:0];
    low_borrow <= low_trial[22];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      second_half <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (count == 5'd1) && second_half;
      if (start) begin
        count <= 5'd16;
        second_half <= 1'b0;
      end else if (count != 5'd0) begin
        second_half <= !second_half;
        if (second_half)
          count <= count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(start && count != 5'd0));
  end

endmodule
