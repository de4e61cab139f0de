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
  logic [4:0] count;
  logic [6:0] row;

  // Every step after IDLE takes two cycles, the low 14 bits of its sums in the first and the high
  // bits in the second, so no carry runs over more than half the accumulator in one cycle.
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
  assign sign_step = count == 5'd18;
  assign c_times_u = bit_u ? c_wide : '0;
  assign s_times_v = bit_v ? s_wide : '0;
  assign c_times_v = bit_v ? c_wide : '0;
  assign s_times_u = bit_u ? s_wide : '0;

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

  // low halves with their carries, held for the second cycle
  logic [15:0] low_sum_x;
  logic [15:0] low_sum_y;
  logic [15:0] low_x;
  logic [15:0] low_y;

  assign low_sum_x = 16'(x_a[13:0]) + 16'(x_b[13:0]) + 16'(x_c[13:0]) + 16'(x_k[13:0]);
  assign low_sum_y = 16'(y_a[13:0]) + 16'(y_b[13:0]) + 16'(y_c[13:0]) + 16'(y_k[13:0]);

  always_ff @(posedge clk)
    if (!half) begin
      low_x <= low_sum_x;
      low_y <= low_sum_y;
    end

  assign sum_x = {x_a[27:14] + x_b[27:14] + x_c[27:14] + x_k[27:14] + 14'(low_x[15:14]), low_x[13:0]};
  assign sum_y = {y_a[27:14] + y_b[27:14] + y_c[27:14] + y_k[27:14] + 14'(low_y[15:14]), low_y[13:0]};

  always_comb begin
    x_a = acc_x;
    x_b = '0;
    x_c = '0;
    x_k = '0;
    y_a = acc_y;
    y_b = '0;
    y_c = '0;
    y_k = '0;
    case (state)
      // high halves of the offsets
      OFFSET: begin
        x_a = PW'(window_origin);
        x_b = ~PW'(signed'(acc_x[18:0]));
        x_k = PW'(row_xf[12:0] == 13'd0);
        y_a = '0;
        y_b = ~PW'(signed'(acc_y[18:0]));
        y_k = PW'(row_yf[12:0] == 13'd0);
      end
      // the sign bit of the multiplier weighs -2^18
      MULTIPLY: begin
        x_b = sign_step ? ~c_times_u : c_times_u;
        x_c = sign_step ? ~s_times_v : s_times_v;
        x_k = sign_step ? PW'(2) : PW'(0);
        y_b = sign_step ? ~c_times_v : c_times_v;
        y_c = sign_step ? s_times_u : ~s_times_u;
        y_k = PW'(1);
      end
      INIT: begin
        x_b = c_wide <<< 3;
        x_c = ~c_wide;
        x_k = PW'(1);
      end
      SEEK,
      ADJUST: begin
        x_b = acc_x[PW-1] ? c_wide <<< 3 : ~(c_wide <<< 3);
        x_k = acc_x[PW-1] ? PW'(0) : PW'(1);
        y_b = acc_x[PW-1] ? ~(s_wide <<< 3) : s_wide <<< 3;
        y_k = acc_x[PW-1] ? PW'(1) : PW'(0);
      end
      EMIT: begin
        x_b = ~(c_wide <<< 3);
        x_c = c_wide;
        x_k = PW'(1);
      end
      STEP: begin
        x_b = s_wide;
        y_b = c_wide;
      end
      default: begin
      end
    endcase
  end

  // a row's first word moves by at most one a row, because |s| < 8 c
  logic word_step;
  logic row_empty;

  assign word_step = acc_x[PW-1] ? word_first != 6'd32 : !sum_x[PW-1] && word_first != 6'd0;
  assign row_empty = word_first == 6'd32 || sum_x >= FRAME_LIMIT;

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      count <= '0;
      row <= '0;
      word_first <= '0;
      row_valid <= 1'b0;
    end else begin
      if (row_take)
        row_valid <= 1'b0;
      half <= !step_done;
      if (step_done)
        case (state)
          IDLE,
          FINISH: begin
            if (start) begin
              state <= LOAD;
              row_valid <= 1'b0;
            end
          end
          LOAD:
            state <= OFFSET;
          OFFSET:
            state <= CLAMP;
          CLAMP: begin
            state <= MULTIPLY;
            count <= '0;
          end
          MULTIPLY: begin
            count <= count + 5'd1;
            if (sign_step)
              state <= BASE;
          end
          BASE:
            state <= INIT;
          INIT: begin
            state <= SEEK;
            word_first <= '0;
            row <= '0;
          end
          SEEK: begin
            if (word_step)
              word_first <= acc_x[PW-1] ? word_first + 6'd1 : word_first - 6'd1;
            else
              state <= EMIT;
          end
          EMIT: begin
            if (row_empty || !row_valid) begin
              if (!row_empty)
                row_valid <= 1'b1;
              if (row == 7'd127)
                state <= FINISH;
              else
                state <= STEP;
            end
          end
          STEP: begin
            state <= ADJUST;
            row <= row + 7'd1;
          end
          ADJUST: begin
            state <= EMIT;
            if (word_step)
              word_first <= acc_x[PW-1] ? word_first + 6'd1 : word_first - 6'd1;
          end
          default:
            state <= IDLE;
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
