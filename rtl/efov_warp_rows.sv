module efov_warp_rows (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [17:0] c_held,
  input  logic signed [17:0] s_held,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  input  logic [13:0]        window_origin,

  // rows to visit, one at a time
  output logic               row_valid,
  input  logic               row_take,
  output logic [6:0]         row_index,
  output logic [4:0]         row_first,
  output logic signed [27:0] row_xf,
  output logic signed [27:0] row_yf,
  output logic               rows_done
);

  localparam int PW = 28;
  localparam logic signed [PW-1:0] FRAME_LIMIT = PW'(127 * 65536);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    OFFSET,
    CLAMP,
    MULTIPLY,
    BASE,
    INIT,
    SEEK,
    EMIT,
    STEP,
    ADJUST,
    FINISH
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [4:0] count;
  logic [6:0] row;

  // Every step after IDLE takes two cycles. Both 14-bit halves of its sums are added in the first,
  // the high half once for each carry that the low half can give (0, 1 or 2), and the second cycle
  // only picks one, so no carry runs over more than half the accumulator in one cycle.
  logic half;
  logic step_done;

  assign step_done = half || state == IDLE || state == FINISH;

  // first window word whose last pixel has xf >= 0, 32 when there is none
  logic [5:0] word_first;

  // xf at the last pixel of word_first and yf at its first pixel
  logic signed [PW-1:0] acc_x;
  logic signed [PW-1:0] acc_y;

  logic signed [PW-1:0] c_wide;
  logic signed [PW-1:0] s_wide;

  assign c_wide = PW'(c_held);
  assign s_wide = PW'(s_held);

  // The window offsets are split at bit 13, the lowest set bit of 256 u, and formed and clamped in
  // the two cycles after the transform is loaded, to keep the input ports off long carry chains.
  logic signed [18:0] clamped_u;
  logic signed [18:0] clamped_v;

  // beyond 512 pixels no window pixel can be covered, so the clamp leaves the result unchanged
  function automatic logic signed [18:0] clamp_offset(input logic signed [21:0] high, input logic [12:0] low);
    if (high > 22'sd16 || (high == 22'sd16 && low != 13'd0))
      return 19'sd131072;
    else if (high < -22'sd16)
      return -19'sd131072;
    else
      return {high[5:0], low};
  endfunction

  assign clamped_u = clamp_offset(acc_x[21:0], row_xf[12:0]);
  assign clamped_v = clamp_offset(acc_y[21:0], row_yf[12:0]);

  // A window that the frame cannot reach stays out of reach after the clamp. The comparisons are
  // registered in the first cycle of BASE, to keep the 39-bit compare off the accumulator load.
  localparam logic signed [38:0] BASE_HIGH = 39'((1 << 24) - (1 << 22));
  localparam logic signed [38:0] BASE_LOW_X = 39'(-(1 << 25) - (1 << 22));
  localparam logic signed [38:0] BASE_LOW_Y = 39'(-(1 << 24) - (1 << 22));

  logic signed [38:0] product_x;
  logic signed [38:0] product_y;
  logic above_x;
  logic below_x;
  logic above_y;
  logic below_y;

  assign product_x = {acc_x, row_xf[18:8]};
  assign product_y = {acc_y, row_yf[18:8]};

  always_ff @(posedge clk) begin
    above_x <= product_x > BASE_HIGH;
    below_x <= product_x < BASE_LOW_X;
    above_y <= product_y > BASE_HIGH;
    below_y <= product_y < BASE_LOW_Y;
  end

  // clamped product plus 2^22, which only touches the top six bits
  function automatic logic signed [PW-1:0] offset_base(input logic signed [38:0] value,
                                                       input logic              above,
                                                       input logic              below,
                                                       input logic signed [38:0] low);
    if (above)
      return PW'(BASE_HIGH + 39'(1 << 22));
    else if (below)
      return PW'(low + 39'(1 << 22));
    else
      return {value[27:22] + 6'd1, value[21:0]};
  endfunction

  // products, least significant bit first
  // The row outputs hold the multipliers during setup and collect the low product bits.
  logic bit_u;
  logic bit_v;
  logic sign_step;
  logic signed [PW-1:0] c_times_u;
  logic signed [PW-1:0] s_times_v;
  logic signed [PW-1:0] c_times_v;
  logic signed [PW-1:0] s_times_u;

  assign bit_u = row_xf[0];
  assign bit_v = row_yf[0];
  assign c_times_u = bit_u ? c_wide : '0;
  assign s_times_v = bit_v ? s_wide : '0;
  assign c_times_v = bit_v ? c_wide : '0;
  assign s_times_u = bit_u ? s_wide : '0;

  // The step decode and the operand selects are registered from the next state, so that they come
  // straight from flops in the first cycle of a step.
  logic next_sign_step;
  logic at_offset;
  logic add_multiply;
  logic sub_multiply;
  logic at_init;
  logic at_emit;
  logic at_step;
  logic add_c_eight;
  logic sub_c_eight;
  logic add_s_eight;
  logic sub_s_eight;

  // fraction of the transform is zero, registered with it to keep the zero test off the adder
  logic zero_fraction_x;
  logic zero_fraction_y;

  logic signed [PW-1:0] x_a;
  logic signed [PW-1:0] x_b;
  logic signed [PW-1:0] x_c;
  logic signed [PW-1:0] x_k;
  logic signed [PW-1:0] y_a;
  logic signed [PW-1:0] y_b;
  logic signed [PW-1:0] y_c;
  logic signed [PW-1:0] y_k;
  logic signed [PW-1:0] sum_x;
  logic signed [PW-1:0] sum_y;

  // low halves with their carries and high halves for each carry, held for the second cycle
  logic [15:0] low_sum_x;
  logic [15:0] low_sum_y;
  logic [15:0] low_x;
  logic [15:0] low_y;
  logic [2:0][13:0] high_x;
  logic [2:0][13:0] high_y;

  assign low_sum_x = 16'(x_a[13:0]) + 16'(x_b[13:0]) + 16'(x_c[13:0]) + 16'(x_k[13:0]);
  assign low_sum_y = 16'(y_a[13:0]) + 16'(y_b[13:0]) + 16'(y_c[13:0]) + 16'(y_k[13:0]);

  always_ff @(posedge clk)
    if (!half) begin
      low_x <= low_sum_x;
      low_y <= low_sum_y;
      for (int carry = 0; carry < 3; carry++) begin
        high_x[carry] <= 14'(carry) + x_a[27:14] + x_b[27:14] + x_c[27:14] + x_k[27:14];
        high_y[carry] <= 14'(carry) + y_a[27:14] + y_b[27:14] + y_c[27:14] + y_k[27:14];
      end
    end

  // three low terms below 2^14 and x_k, y_k below 4 carry at most 2
  assign sum_x = {low_x[15] ? high_x[2] : high_x[low_x[14]], low_x[13:0]};
  assign sum_y = {low_y[15] ? high_y[2] : high_y[low_y[14]], low_y[13:0]};

  // operands
  // The step flags are one-hot, so each operand is an AND-OR of its sources. In MULTIPLY the sign
  // bit of the multiplier weighs -2^18.
  assign x_a = at_offset ? PW'(window_origin) : acc_x;

  assign x_b = ({PW{at_offset}} & ~PW'(signed'(acc_x[18:0])))
             | ({PW{add_multiply}} & c_times_u)
             | ({PW{sub_multiply}} & ~c_times_u)
             | ({PW{add_c_eight}} & (c_wide <<< 3))
             | ({PW{sub_c_eight}} & ~(c_wide <<< 3))
             | ({PW{at_step}} & s_wide);

  assign x_c = ({PW{add_multiply}} & s_times_v)
             | ({PW{sub_multiply}} & ~s_times_v)
             | ({PW{at_init}} & ~c_wide)
             | ({PW{at_emit}} & c_wide);

  assign x_k = ({PW{at_offset}} & PW'(zero_fraction_x))
             | ({PW{sub_multiply}} & PW'(2))
             | PW'(sub_c_eight || at_init);

  assign y_a = at_offset ? '0 : acc_y;

  assign y_b = ({PW{at_offset}} & ~PW'(signed'(acc_y[18:0])))
             | ({PW{add_multiply}} & c_times_v)
             | ({PW{sub_multiply}} & ~c_times_v)
             | ({PW{add_s_eight}} & (s_wide <<< 3))
             | ({PW{sub_s_eight}} & ~(s_wide <<< 3))
             | ({PW{at_step}} & c_wide);

  assign y_c = ({PW{add_multiply}} & ~s_times_u)
             | ({PW{sub_multiply}} & s_times_u);

  assign y_k = ({PW{at_offset}} & PW'(zero_fraction_y))
             | PW'(add_multiply || sub_multiply || sub_s_eight);

  // a row's first word moves by at most one a row, because |s| < 8 c
  logic word_step;
  logic row_empty;

  assign word_step = acc_x[PW-1] ? word_first != 6'd32 : !sum_x[PW-1] && word_first != 6'd0;
  assign row_empty = word_first == 6'd32 || sum_x >= FRAME_LIMIT;

  // next state
  always_comb begin
    next_state = state;
    if (step_done)
      case (state)
        IDLE,
        FINISH: begin
          if (start)
            next_state = LOAD;
        end
        LOAD:
          next_state = OFFSET;
        OFFSET:
          next_state = CLAMP;
        CLAMP:
          next_state = MULTIPLY;
        MULTIPLY: begin
          if (sign_step)
            next_state = BASE;
        end
        BASE:
          next_state = INIT;
        INIT:
          next_state = SEEK;
        SEEK: begin
          if (!word_step)
            next_state = EMIT;
        end
        EMIT: begin
          if (row_empty || !row_valid) begin
            if (row == 7'd127)
              next_state = FINISH;
            else
              next_state = STEP;
          end
        end
        STEP:
          next_state = ADJUST;
        ADJUST:
          next_state = EMIT;
        default:
          next_state = IDLE;
      endcase
  end

  // Every step that enters or stays in SEEK or ADJUST loads acc_x with sum_x, so the sign that
  // steers the seek there is sum_x's at the end of a step and acc_x's within one.
  logic seeking;
  logic seek_right;

  assign seeking = next_state == SEEK || next_state == ADJUST;
  assign seek_right = step_done ? sum_x[PW-1] : acc_x[PW-1];
  assign next_sign_step = step_done ? state == MULTIPLY && count == 5'd17 : sign_step;

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      at_offset <= 1'b0;
      add_multiply <= 1'b0;
      sub_multiply <= 1'b0;
      at_init <= 1'b0;
      at_emit <= 1'b0;
      at_step <= 1'b0;
      add_c_eight <= 1'b0;
      sub_c_eight <= 1'b0;
      add_s_eight <= 1'b0;
      sub_s_eight <= 1'b0;
      half <= 1'b0;
      count <= '0;
      sign_step <= 1'b0;
      row <= '0;
      word_first <= '0;
      row_valid <= 1'b0;
    end else begin
      state <= next_state;
      sign_step <= next_sign_step;
      at_offset <= next_state == OFFSET;
      add_multiply <= next_state == MULTIPLY && !next_sign_step;
      sub_multiply <= next_state == MULTIPLY && next_sign_step;
      at_init <= next_state == INIT;
      at_emit <= next_state == EMIT;
      at_step <= next_state == STEP;
      add_c_eight <= next_state == INIT || (seeking && seek_right);
      sub_c_eight <= next_state == EMIT || (seeking && !seek_right);
      add_s_eight <= seeking && !seek_right;
      sub_s_eight <= seeking && seek_right;
      if (row_take)
        row_valid <= 1'b0;
      half <= !step_done;
      if (step_done)
        case (state)
          IDLE,
          FINISH: begin
            if (start)
              row_valid <= 1'b0;
          end
          MULTIPLY: begin
            if (sign_step)
              count <= '0;
            else
              count <= count + 5'd1;
          end
          INIT: begin
            word_first <= '0;
            row <= '0;
          end
          SEEK: begin
            if (word_step)
              word_first <= acc_x[PW-1] ? word_first + 6'd1 : word_first - 6'd1;
          end
          EMIT: begin
            if (!row_empty && !row_valid)
              row_valid <= 1'b1;
          end
          STEP:
            row <= row + 7'd1;
          ADJUST: begin
            if (word_step)
              word_first <= acc_x[PW-1] ? word_first + 6'd1 : word_first - 6'd1;
          end
          default: begin
          end
        endcase
    end

  assign rows_done = state == FINISH && !row_valid;

  // datapath
  always_ff @(posedge clk)
    if (step_done)
      case (state)
        LOAD: begin
          acc_x <= PW'(transform_x[31:13]);
          acc_y <= PW'(transform_y[31:13]);
          row_xf <= PW'(transform_x[12:0]);
          row_yf <= PW'(transform_y[12:0]);
          zero_fraction_x <= transform_x[12:0] == 13'd0;
          zero_fraction_y <= transform_y[12:0] == 13'd0;
        end
        OFFSET: begin
          acc_x <= sum_x;
          acc_y <= sum_y;
          row_xf <= PW'(13'd0 - row_xf[12:0]);
          row_yf <= PW'(13'd0 - row_yf[12:0]);
        end
        CLAMP: begin
          acc_x <= '0;
          acc_y <= '0;
          row_xf <= PW'(clamped_u);
          row_yf <= PW'(clamped_v);
        end
        MULTIPLY: begin
          acc_x <= sum_x >>> 1;
          acc_y <= sum_y >>> 1;
          row_xf <= PW'({sum_x[0], row_xf[18:1]});
          row_yf <= PW'({sum_y[0], row_yf[18:1]});
        end
        BASE: begin
          acc_x <= offset_base(product_x, above_x, below_x, BASE_LOW_X);
          acc_y <= offset_base(product_y, above_y, below_y, BASE_LOW_Y);
        end
        INIT:
          acc_x <= sum_x;
        SEEK,
        ADJUST: begin
          if (word_step) begin
            acc_x <= sum_x;
            acc_y <= sum_y;
          end
        end
        EMIT: begin
          if (!row_empty && !row_valid) begin
            row_index <= row;
            row_first <= word_first[4:0];
            row_xf <= sum_x;
            row_yf <= acc_y;
          end
        end
        STEP: begin
          acc_x <= sum_x;
          acc_y <= sum_y;
        end
        default: begin
        end
      endcase

endmodule
