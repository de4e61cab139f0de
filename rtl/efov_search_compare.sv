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
  output logic signed [6:0] vector_dx,
  output logic signed [5:0] vector_dy,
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

  logic              parabola_valid;
  logic [4:0]        parabola_kernel;
  logic [4:0]        parabola_lateral;
  logic [3:0]        parabola_axial;
  logic [15:0]       parabola_margin;
  logic              lateral_fit;
  logic              axial_fit;
  logic [16:0]       lateral_slope;
  logic [16:0]       axial_slope;
  logic [16:0]       lateral_curvature;
  logic [16:0]       axial_curvature;

  logic [2:0]        lateral_step;
  logic [2:0]        axial_step;
  logic signed [3:0] axial_offset;
  logic [1:0]        parabola_clock;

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
  // the parabola stage loads under finish, and the vector is written from it
  // in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      parabola_valid <= 1'b0;
    end else begin
      finish <= end_kernel;
      parabola_valid <= finish;
    end
  end

  always_ff @(posedge clk)
    finish_kernel <= kernel[4:0];

  for (genvar part = 0; part < 2; part++) begin : g_parabola
    efov_clock_gate u_cg_parabola (
      .clk     (clk),
      .enable  (finish),
      .scan_en (scan_en),
      .gclk    (parabola_clock[part])
    );
  end

  // e = Sm - Sp and d = Sm + Sp - 2 Sb of each axis
  always_ff @(posedge parabola_clock[0]) begin
    parabola_kernel <= finish_kernel;
    parabola_lateral <= best_lateral;
    lateral_fit <= lateral_minus_valid && lateral_plus_valid;
    lateral_slope <= {1'b0, lateral_minus} - {1'b0, lateral_plus};
    lateral_curvature <= {1'b0, lateral_minus} + {1'b0, lateral_plus} - {best_sum, 1'b0};
  end

  always_ff @(posedge parabola_clock[1]) begin
    parabola_axial <= best_axial;
    parabola_margin <= second_sum - best_sum;
    axial_fit <= axial_minus_valid && axial_plus_valid;
    axial_slope <= {1'b0, axial_minus} - {1'b0, axial_plus};
    axial_curvature <= {1'b0, axial_minus} + {1'b0, axial_plus} - {best_sum, 1'b0};
  end

  // quarter-pixel fractions, vector and weight
  assign lateral_step = quarter_step(lateral_fit, lateral_slope, lateral_curvature);
  assign axial_step = quarter_step(axial_fit, axial_slope, axial_curvature);
  assign axial_offset = parabola_axial - {1'b0, axial_range};

  assign vector_write = parabola_valid;
  assign vector_kernel = parabola_kernel;
  assign vector_dx = 7'({parabola_lateral, 2'b00} - 7'd32) + 7'(signed'(lateral_step));
  assign vector_dy = 6'({axial_offset, 2'b00}) + 6'(signed'(axial_step));

  assign vector_weight = parabola_margin < sharpness ? 8'd0
                       : parabola_margin[15:14] != 2'b00 ? 8'd255
                       : parabola_margin[13:6];

  // 4 |e| against d and 3 d rounds the vertex e / 2d to a quarter pixel
  function automatic logic [2:0] quarter_step(
    input logic        fit,
    input logic [16:0] slope,
    input logic [16:0] curvature
  );
    logic [15:0] magnitude;
    logic [18:0] scaled;
    logic [18:0] single;
    logic [18:0] triple;
    logic [2:0]  size;
    magnitude = slope[16] ? 16'(-slope) : slope[15:0];
    scaled = {1'b0, magnitude, 2'b00};
    single = {2'b00, curvature};
    triple = {2'b00, curvature} + {1'b0, curvature, 1'b0};
    if (scaled < single)
      size = 3'd0;
    else if (scaled < triple)
      size = 3'd1;
    else
      size = 3'd2;
    if (!fit || slope == 17'd0)
      quarter_step = 3'd0;
    else if (slope[16])
      quarter_step = -size;
    else
      quarter_step = size;
  endfunction

  // a burst ends long before the next one
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(stream_start && streaming));

endmodule
