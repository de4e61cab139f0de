module efov_search_compare #(
  parameter int SEARCH_ROWS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [2:0]        axial_range,
  input  logic [3:0]        lateral_range,
  input  logic [15:0]       sharpness,

  // dump stream, element 0 in the cycle after stream_start
  input  logic              stream_start,
  input  logic [15:0]       sample,
  output logic              streaming,

  output logic              vector_write,
  output logic [4:0]        vector_kernel,
  output logic signed [7:0] vector_dx,
  output logic signed [6:0] vector_dy,
  output logic [7:0]        vector_weight
);

  logic [4:0] lateral_index;
  logic [2:0] burst_row;
  logic [5:0] kernel;
  logic [3:0] axial_index;
  logic       last_lateral;
  logic       last_axial;

  logic [4:0] lateral_lower;
  logic [4:0] lateral_upper;
  logic       valid;
  logic       considered;
  logic       begin_kernel;
  logic       end_kernel;

  logic [16:0][15:0] previous;
  logic [16:0][15:0] previous_next;

  logic [15:0] best_sum;
  logic [4:0]  best_lateral;
  logic [3:0]  best_axial;
  logic [15:0] second_sum;
  logic [15:0] lateral_minus;
  logic [15:0] lateral_plus;
  logic [15:0] axial_minus;
  logic [15:0] axial_plus;
  logic        lateral_minus_valid;
  logic        lateral_plus_valid;
  logic        axial_minus_valid;
  logic        axial_plus_valid;
  logic [1:0]  best_clock;

  logic better;
  logic neighbour;
  logic best_below_second;
  logic sample_below_second;
  logic lateral_plus_hit;
  logic axial_plus_hit;

  logic              finish;
  logic [4:0]        finish_kernel;

  logic              vertex_valid;
  logic [4:0]        vertex_kernel;
  logic [4:0]        vertex_lateral;
  logic [3:0]        vertex_axial;
  logic [15:0]       vertex_margin;
  logic              lateral_fit;
  logic              axial_fit;
  logic [16:0]       lateral_slope;
  logic [16:0]       axial_slope;
  logic [15:0]       lateral_reverse_slope;
  logic [15:0]       axial_reverse_slope;
  logic [15:0]       lateral_minus_rise;
  logic [15:0]       axial_minus_rise;
  logic [15:0]       lateral_plus_rise;
  logic [15:0]       axial_plus_rise;
  logic              lateral_negative;
  logic              axial_negative;
  logic [15:0]       lateral_difference;
  logic [15:0]       axial_difference;
  logic [15:0]       lateral_rise;
  logic [15:0]       axial_rise;

  logic signed [3:0] lateral_step;
  logic signed [3:0] axial_step;
  logic signed [4:0] lateral_offset;
  logic signed [3:0] axial_offset;
  logic [1:0]        vertex_clock;

  // sample position in the stream
  assign last_lateral = lateral_index == 5'd16;
  assign last_axial = axial_index == {axial_range, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      lateral_index <= '0;
      burst_row <= '0;
      kernel <= '0;
      axial_index <= '0;
    end else if (start) begin
      streaming <= 1'b0;
      kernel <= '0;
      axial_index <= '0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      lateral_index <= '0;
      burst_row <= '0;
    end else if (streaming) begin
      if (last_lateral) begin
        lateral_index <= '0;
        burst_row <= burst_row + 3'd1;
        if (burst_row == 3'(SEARCH_ROWS - 1))
          streaming <= 1'b0;
        if (!kernel[5]) begin
          if (last_axial) begin
            axial_index <= '0;
            kernel <= kernel + 6'd1;
          end else begin
            axial_index <= axial_index + 4'd1;
          end
        end
      end else begin
        lateral_index <= lateral_index + 5'd1;
      end
    end
  end

  // lateral offsets outside the range are skipped
  assign lateral_lower = 5'd8 - {1'b0, lateral_range};
  assign lateral_upper = 5'd8 + {1'b0, lateral_range};
  assign valid = streaming && !kernel[5];
  assign considered = valid && lateral_index >= lateral_lower && lateral_index <= lateral_upper;
  assign begin_kernel = axial_index == 4'd0 && lateral_index == lateral_lower;
  assign end_kernel = valid && last_axial && last_lateral;

  // previous dump for the axial minus neighbour, four sums under each gate
  assign previous_next = {previous[15:0], sample};

  for (genvar part = 0; part < 5; part++) begin : g_previous
    localparam int LOW = 4 * part;
    localparam int HIGH = LOW + 3 > 16 ? 16 : LOW + 3;
    logic                  previous_clock;
    logic [HIGH:LOW][15:0] sums;

    efov_clock_gate u_cg_previous (
      .clk     (clk),
      .enable  (streaming),
      .scan_en (scan_en),
      .gclk    (previous_clock)
    );

    always_ff @(posedge previous_clock)
      sums <= previous_next[HIGH:LOW];

    assign previous[HIGH:LOW] = sums;
  end

  // best and second best
  assign better = sample < best_sum;
  assign neighbour = {1'b0, lateral_index} <= {1'b0, best_lateral} + 6'd1
                  && {1'b0, best_lateral} <= {1'b0, lateral_index} + 6'd1
                  && {1'b0, axial_index} <= {1'b0, best_axial} + 5'd1
                  && {1'b0, best_axial} <= {1'b0, axial_index} + 5'd1;
  assign best_below_second = best_sum < second_sum;
  assign sample_below_second = sample < second_sum;
  assign lateral_plus_hit = axial_index == best_axial && lateral_index == best_lateral + 5'd1;
  assign axial_plus_hit = axial_index == best_axial + 4'd1 && lateral_index == best_lateral;

  // positions and sums, then the neighbour sums, both clocked only for
  // considered samples
  for (genvar part = 0; part < 2; part++) begin : g_best
    efov_clock_gate u_cg_best (
      .clk     (clk),
      .enable  (considered),
      .scan_en (scan_en),
      .gclk    (best_clock[part])
    );
  end

  always_ff @(posedge best_clock[0]) begin
    if (begin_kernel) begin
      best_sum <= sample;
      best_lateral <= lateral_index;
      best_axial <= axial_index;
      second_sum <= 16'hffff;
      lateral_minus_valid <= 1'b0;
      lateral_plus_valid <= 1'b0;
      axial_minus_valid <= 1'b0;
      axial_plus_valid <= 1'b0;
    end else if (better) begin
      best_sum <= sample;
      best_lateral <= lateral_index;
      best_axial <= axial_index;
      if (!neighbour && best_below_second)
        second_sum <= best_sum;
      lateral_minus_valid <= lateral_index != lateral_lower;
      axial_minus_valid <= axial_index != 4'd0;
      lateral_plus_valid <= 1'b0;
      axial_plus_valid <= 1'b0;
    end else begin
      if (!neighbour && sample_below_second)
        second_sum <= sample;
      if (lateral_plus_hit)
        lateral_plus_valid <= 1'b1;
      if (axial_plus_hit)
        axial_plus_valid <= 1'b1;
    end
  end

  always_ff @(posedge best_clock[1]) begin
    if (!begin_kernel) begin
      if (better) begin
        lateral_minus <= previous[0];
        axial_minus <= previous[16];
      end else begin
        if (lateral_plus_hit)
          lateral_plus <= sample;
        if (axial_plus_hit)
          axial_plus <= sample;
      end
    end
  end

  // vector pipeline
  // the vertex stage loads under finish, and the vector is written from it
  // in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      vertex_valid <= 1'b0;
    end else begin
      finish <= end_kernel;
      vertex_valid <= finish;
    end
  end

  always_ff @(posedge clk)
    finish_kernel <= kernel[4:0];

  for (genvar part = 0; part < 2; part++) begin : g_vertex
    efov_clock_gate u_cg_vertex (
      .clk     (clk),
      .enable  (finish),
      .scan_en (scan_en),
      .gclk    (vertex_clock[part])
    );
  end

  // e = Sm - Sp as sign and magnitude, and m = max(Sm, Sp) - Sb of each
  // axis. Every difference is formed in both orders beside the sign of e,
  // and m is selected by and-or gates rather than a multiplexer, because
  // synthesis would otherwise share one subtractor behind a multiplexer and
  // put a second carry chain after the sign.
  assign lateral_slope = {1'b0, lateral_minus} - {1'b0, lateral_plus};
  assign axial_slope = {1'b0, axial_minus} - {1'b0, axial_plus};
  assign lateral_reverse_slope = lateral_plus - lateral_minus;
  assign axial_reverse_slope = axial_plus - axial_minus;
  assign lateral_minus_rise = lateral_minus - best_sum;
  assign axial_minus_rise = axial_minus - best_sum;
  assign lateral_plus_rise = lateral_plus - best_sum;
  assign axial_plus_rise = axial_plus - best_sum;

  always_ff @(posedge vertex_clock[0]) begin
    vertex_kernel <= finish_kernel;
    vertex_lateral <= best_lateral;
    lateral_fit <= lateral_minus_valid && lateral_plus_valid;
    lateral_negative <= lateral_slope[16];
    lateral_difference <= lateral_slope[16] ? lateral_reverse_slope : lateral_slope[15:0];
    lateral_rise <= ({16{lateral_slope[16]}} & lateral_plus_rise) | ({16{!lateral_slope[16]}} & lateral_minus_rise);
  end

  always_ff @(posedge vertex_clock[1]) begin
    vertex_axial <= best_axial;
    vertex_margin <= second_sum - best_sum;
    axial_fit <= axial_minus_valid && axial_plus_valid;
    axial_negative <= axial_slope[16];
    axial_difference <= axial_slope[16] ? axial_reverse_slope : axial_slope[15:0];
    axial_rise <= ({16{axial_slope[16]}} & axial_plus_rise) | ({16{!axial_slope[16]}} & axial_minus_rise);
  end

  // 1/8 pixel fractions, vector and weight
  assign lateral_step = fraction(lateral_fit, lateral_negative, lateral_difference, lateral_rise);
  assign axial_step = fraction(axial_fit, axial_negative, axial_difference, axial_rise);
  assign lateral_offset = vertex_lateral - 5'd8;
  assign axial_offset = vertex_axial - {1'b0, axial_range};

  // A negative fraction borrows one from the whole offset, which is taken
  // from a copy decremented beside the fraction logic so that no carry
  // follows the compares.
  assign vector_write = vertex_valid;
  assign vector_kernel = vertex_kernel;
  assign vector_dx = {lateral_step[3] ? lateral_offset - 5'sd1 : lateral_offset, lateral_step[2:0]};
  assign vector_dy = {axial_step[3] ? axial_offset - 4'sd1 : axial_offset, axial_step[2:0]};

  assign vector_weight = vertex_margin < sharpness ? 8'd0
                       : vertex_margin[15:14] != 2'b00 ? 8'd255
                       : vertex_margin[13:6];

  // The count k of j in 1 to 4 with 8 |e| >= (2 j - 1) m is taken as the
  // count with 4 |e| + (m >> 1) >= j m, which is the same test, so that of
  // the thresholds only 3 m needs an adder. The thresholds rise with j, so
  // the tests form a thermometer code.
  function automatic logic signed [3:0] fraction(
    input logic        fit,
    input logic        negative,
    input logic [15:0] difference,
    input logic [15:0] rise
  );
    logic [18:0]      half;
    logic [4:1][17:0] multiple;
    logic [4:1]       reached;
    logic [2:0]       size;
    half = {1'b0, difference, 2'b00} + {4'b0000, rise[15:1]};
    multiple[1] = {2'b00, rise};
    multiple[2] = {1'b0, rise, 1'b0};
    multiple[3] = {2'b00, rise} + {1'b0, rise, 1'b0};
    multiple[4] = {rise, 2'b00};
    for (int j = 1; j <= 4; j++)
      reached[j] = half >= {1'b0, multiple[j]};
    size[2] = reached[4];
    size[1] = reached[2] && !reached[4];
    size[0] = (reached[1] && !reached[2]) || (reached[3] && !reached[4]);
    if (!fit || rise == 16'd0)
      fraction = 4'sd0;
    else if (negative)
      fraction = -signed'({1'b0, size});
    else
      fraction = signed'({1'b0, size});
  endfunction

  // a burst ends long before the next one
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(stream_start && streaming));

endmodule
