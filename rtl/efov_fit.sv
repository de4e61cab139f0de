module efov_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // sequencer; first = 1 computes only the coefficients, with zero motion
  input  logic               start,
  input  logic               first,
  output logic               done,

  // motion vectors from the search
  output logic [4:0]         vector_index,
  input  logic signed [7:0]  vector_dx,
  input  logic signed [7:0]  vector_dy,
  input  logic [7:0]         vector_weight,

  // configuration
  input  logic [7:0]         cfg_outlier,
  input  logic [31:0]        cfg_det_floor,

  // accumulated transform, held in the register file
  input  logic signed [31:0] transform_angle,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  output logic               transform_update,
  output logic signed [31:0] transform_angle_next,
  output logic signed [31:0] transform_x_next,
  output logic signed [31:0] transform_y_next,

  // frame motion and fit status, one update a frame
  output logic               motion_update,
  output logic signed [17:0] motion_angle,
  output logic signed [15:0] motion_x,
  output logic signed [15:0] motion_y,
  output logic [5:0]         fit_weighted,
  output logic [5:0]         fit_kept,
  output logic               fit_failed,
  output logic               fit_skipped,

  // warp coefficients of the new angle and the lateral footprint, held from done
  output logic signed [17:0] coef_c,
  output logic signed [17:0] coef_s,
  output logic signed [24:0] footprint_min,
  output logic signed [24:0] footprint_max
);


  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    PASS,
    SOLVE,
    FLOOR,
    DIVIDE_ANGLE,
    TRANSLATE,
    DIVIDE_X,
    DIVIDE_Y,
    FAILED,
    OLD_COEFFICIENTS,
    COMPOSE,
    UPDATE,
    NEW_COEFFICIENTS,
    FOOTPRINT
  } state_t;

  typedef enum logic [1:0] {
    PASS_WEIGHTED,
    PASS_RESIDUAL,
    PASS_REFIT
  } pass_t;

  // destination of a product, carried through the multiplier
  typedef enum logic [4:0] {
    TAG_NONE,
    TAG_SUM_U,
    TAG_SUM_V,
    TAG_SUM_R,
    TAG_SUM_X,
    TAG_SUM_Y,
    TAG_SUM_DX_PY,
    TAG_SUM_DY_PX,
    TAG_ERROR_X,
    TAG_ERROR_Y,
    TAG_A,
    TAG_B,
    TAG_A_DIRECT,
    TAG_A_NEGATED,
    TAG_B_DIRECT,
    TAG_B_NEGATED,
    TAG_SQUARE,
    TAG_SINE,
    TAG_COSINE,
    TAG_HALF_WIDTH
  } tag_t;

  typedef struct packed {
    logic signed [30:0] a;
    logic signed [21:0] b;
    logic signed [43:0] addend;
    logic               negate;
    tag_t               tag;
  } request_t;

  localparam logic PLUS = 1'b0;
  localparam logic MINUS = 1'b1;
  localparam logic [4:0] LAST_SLOT_STEP = 5'd6;
  localparam logic signed [17:0] ANGLE_LIMIT = 18'sd16384;

  state_t     state;
  pass_t      pass;
  logic [4:0] step;

  // vector of the current slot
  logic [7:0]        weight;
  logic signed [7:0] delta_x;
  logic signed [7:0] delta_y;
  logic [31:0]       keep;

  // Weighted sums, with Bt kept as its two terms. Over 32 vectors of weight
  // up to 255 and the full port range of dx and dy, |Bu| and |Bv| stay below
  // 2^20, and each Bt term stays below 2^28.
  logic [12:0]        sum_w;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic [29:0]        sum_r;
  logic signed [20:0] sum_u;
  logic signed [20:0] sum_v;
  logic signed [28:0] sum_dy_px;
  logic signed [28:0] sum_dx_py;

  // The two wide accumulators hold D and |N| during a solve, then the
  // translation numerators, and the rotated motion during the composition.
  logic signed [43:0] accumulator_a;
  logic signed [43:0] accumulator_b;
  logic               negative_a;
  logic               negative_b;

  logic signed [15:0] theta_q;
  logic signed [15:0] tx_q;
  logic signed [15:0] ty_q;
  logic signed [16:0] error_x;
  logic signed [16:0] error_y;
  logic [12:0]        square;
  logic signed [17:0] angle_next;

  request_t           request;
  logic signed [43:0] product;
  logic [4:0]         product_tag;
  logic               multiplier_busy;

  logic               divide_start;
  logic               divide_done;
  logic [42:0]        dividend_high;
  logic [15:0]        dividend_low;
  logic [42:0]        divisor;
  logic [15:0]        quotient;
  logic [15:0]        quotient_magnitude;
  logic signed [15:0] quotient_signed;

  logic [4:0]         kernel;
  logic signed [8:0]  center_x;
  logic signed [8:0]  center_y;
  logic [16:0]        radius_squared;

  logic signed [16:0] error;
  logic signed [17:0] difference;
  logic signed [24:0] position;
  logic signed [24:0] half;

  logic               capture;
  logic               slot_end;
  logic               keep_vector;
  logic [5:0]         vector_count;
  logic               below_floor;

  // gated register groups
  logic               clk_vector;
  logic               clk_keep;
  logic               clk_sum_w;
  logic               clk_sum_x;
  logic               clk_sum_y;
  logic               clk_sum_r;
  logic               clk_sum_u;
  logic               clk_sum_v;
  logic               clk_sum_dy_px;
  logic               clk_sum_dx_py;
  logic               clk_accumulator_a;
  logic               clk_accumulator_b;
  logic               clk_error_x;
  logic               clk_error_y;
  logic               clk_theta;
  logic               clk_tx;
  logic               clk_ty;
  logic               clk_angle;
  logic               clk_transform;
  logic               clk_square;
  logic               clk_sine;
  logic               clk_cosine;
  logic               clk_footprint;
  logic               keep_load;
  logic               sum_clear;
  logic               sum_w_load;
  logic               sum_x_load;
  logic               sum_y_load;
  logic               sum_r_load;
  logic               sum_u_load;
  logic               sum_v_load;
  logic               sum_dy_px_load;
  logic               sum_dx_py_load;
  logic               accumulator_a_load;
  logic               accumulator_b_load;
  logic               error_x_load;
  logic               motion_clear;
  logic               theta_load;
  logic               tx_load;
  logic               ty_load;
  logic               taken;
  logic               angle_load;
  logic               transform_load;
  logic signed [17:0] angle_limited;

  // kernel centers in quarter pixels from the frame center
  function automatic logic signed [8:0] kernel_center_x(input logic [1:0] column);
    case (column)
      2'd0: kernel_center_x = -9'sd194;
      2'd1: kernel_center_x = -9'sd66;
      2'd2: kernel_center_x = 9'sd62;
      default: kernel_center_x = 9'sd190;
    endcase
  endfunction

  function automatic logic signed [8:0] kernel_center_y(input logic [2:0] row);
    case (row)
      3'd0: kernel_center_y = -9'sd202;
      3'd1: kernel_center_y = -9'sd146;
      3'd2: kernel_center_y = -9'sd90;
      3'd3: kernel_center_y = -9'sd34;
      3'd4: kernel_center_y = 9'sd22;
      3'd5: kernel_center_y = 9'sd78;
      3'd6: kernel_center_y = 9'sd134;
      default: kernel_center_y = 9'sd190;
    endcase
  endfunction

  function automatic logic [16:0] kernel_radius_squared(input logic [4:0] index);
    logic [16:0] across;
    logic [16:0] down;
    case (index[1:0])
      2'd0: across = 17'd37636;
      2'd1: across = 17'd4356;
      2'd2: across = 17'd3844;
      default: across = 17'd36100;
    endcase
    case (index[4:2])
      3'd0: down = 17'd40804;
      3'd1: down = 17'd21316;
      3'd2: down = 17'd8100;
      3'd3: down = 17'd1156;
      3'd4: down = 17'd484;
      3'd5: down = 17'd6084;
      3'd6: down = 17'd17956;
      default: down = 17'd36100;
    endcase
    kernel_radius_squared = across + down;
  endfunction

  function automatic request_t make_request(input logic signed [30:0] a, input logic signed [21:0] b,
                                            input logic signed [43:0] addend, input logic negate, input tag_t tag);
    make_request.a = a;
    make_request.b = b;
    make_request.addend = addend;
    make_request.negate = negate;
    make_request.tag = tag;
  endfunction

  // The search is read one slot ahead: vector_index names the next vector
  // for a whole slot and its data is captured in the last cycle, so a read
  // path with a register in the search also works.
  assign kernel = vector_index - 5'd1;
  assign center_x = kernel_center_x(kernel[1:0]);
  assign center_y = kernel_center_y(kernel[4:2]);
  assign radius_squared = kernel_radius_squared(kernel);

  assign slot_end = (state == PASS) && (step == LAST_SLOT_STEP);
  assign capture = (state == FETCH) || slot_end;

  // outlier test
  always_comb begin
    logic [16:0] error_y_magnitude;
    logic [17:0] distance;
    error_y_magnitude = error_y[16] ? 17'(-error_y) : 17'(error_y);
    distance = {1'b0, error_x} + {1'b0, error_y_magnitude};
    keep_vector = (weight != 8'd0) && (distance <= {4'b0, cfg_outlier, 6'b0});
  end

  assign vector_count = (pass == PASS_REFIT) ? fit_kept : fit_weighted;
  assign below_floor = {4'b0, accumulator_a[43:16]} < cfg_det_floor;

  // Each step below issues one product. A chained product takes the
  // previous result from the product register four steps after it was
  // issued, and a sum takes its own register as the addend. Every product
  // and sum stays below 2^43 in magnitude (Sw Sr below 2.5 10^12, and each
  // partial sum of N below 3.1 10^12 by its terms), so 44 bits hold them
  // exactly.
  //
  // The addends 2^15 dx, 2^15 dy + 1023 and 2^16 p + 65535 make one shift
  // of the result give 32 dx + (theta Py >> 10), 32 dy - (theta Px >> 10)
  // and p - ((p3 10923) >> 16) exactly, with the product negated in the
  // last two.
  always_comb begin
    logic signed [30:0] product_low;
    logic signed [21:0] product_high;
    logic signed [43:0] scaled_x;
    logic signed [43:0] rounded_y;
    logic signed [43:0] sine_base;
    product_low = product[30:0];
    product_high = product[37:16];
    scaled_x = {{21{delta_x[7]}}, delta_x, 15'd0};
    rounded_y = {{21{delta_y[7]}}, delta_y, 5'd0, 10'h3FF};
    sine_base = {{10{angle_next[17]}}, angle_next, 16'hFFFF};
    request = make_request('0, '0, '0, PLUS, TAG_NONE);
    case (state)
      PASS: begin
        if (pass == PASS_RESIDUAL) begin
          case (step)
            5'd0: request = make_request(theta_q, center_y, scaled_x, PLUS, TAG_ERROR_X);
            5'd1: request = make_request(theta_q, center_x, rounded_y, MINUS, TAG_ERROR_Y);
            default: ;
          endcase
        end else begin
          case (step)
            5'd0: request = make_request(delta_x, weight, '0, PLUS, TAG_SUM_U);
            5'd1: request = make_request(delta_y, weight, '0, PLUS, TAG_SUM_V);
            5'd2: request = make_request(radius_squared, weight, sum_r, PLUS, TAG_SUM_R);
            5'd3: request = make_request(center_x, weight, sum_x, PLUS, TAG_SUM_X);
            5'd4: request = make_request(product_low, center_y, sum_dx_py, PLUS, TAG_SUM_DX_PY);
            5'd5: request = make_request(product_low, center_x, sum_dy_px, PLUS, TAG_SUM_DY_PX);
            5'd6: request = make_request(center_y, weight, sum_y, PLUS, TAG_SUM_Y);
            default: ;
          endcase
        end
      end

      // D, N and -N as three interleaved chains
      SOLVE: begin
        case (step)
          5'd1: request = make_request(sum_r, sum_w, '0, PLUS, TAG_NONE);
          5'd2: request = make_request(sum_dy_px, sum_w, '0, PLUS, TAG_NONE);
          5'd3: request = make_request(sum_dy_px, sum_w, '0, MINUS, TAG_NONE);
          5'd5: request = make_request(sum_x, sum_x, product, MINUS, TAG_NONE);
          5'd6: request = make_request(sum_dx_py, sum_w, product, MINUS, TAG_NONE);
          5'd7: request = make_request(sum_dx_py, sum_w, product, PLUS, TAG_NONE);
          5'd9: request = make_request(sum_y, sum_y, product, MINUS, TAG_A);
          5'd10: request = make_request(sum_u, sum_y, product, PLUS, TAG_NONE);
          5'd11: request = make_request(sum_u, sum_y, product, MINUS, TAG_NONE);
          5'd14: request = make_request(sum_v, sum_x, product, MINUS, TAG_B_DIRECT);
          5'd15: request = make_request(sum_v, sum_x, product, PLUS, TAG_B_NEGATED);
          default: ;
        endcase
      end

      // both signs of each translation numerator
      TRANSLATE: begin
        case (step)
          5'd0: request = make_request(sum_u, 22'sd32768, '0, PLUS, TAG_NONE);
          5'd1: request = make_request(sum_u, 22'sd32768, '0, MINUS, TAG_NONE);
          5'd2: request = make_request(sum_v, 22'sd32768, '0, PLUS, TAG_NONE);
          5'd3: request = make_request(sum_v, 22'sd32768, '0, MINUS, TAG_NONE);
          5'd4: request = make_request(theta_q, sum_y, product, PLUS, TAG_A_DIRECT);
          5'd5: request = make_request(theta_q, sum_y, product, MINUS, TAG_A_NEGATED);
          5'd6: request = make_request(theta_q, sum_x, product, MINUS, TAG_B_DIRECT);
          5'd7: request = make_request(theta_q, sum_x, product, PLUS, TAG_B_NEGATED);
          default: ;
        endcase
      end

      // p2, then p3 and p4 straight from the product register
      OLD_COEFFICIENTS,
      NEW_COEFFICIENTS: begin
        case (step)
          5'd0: request = make_request(angle_next, angle_next, '0, PLUS, TAG_SQUARE);
          5'd4: request = make_request(angle_next, product_high, '0, PLUS, TAG_NONE);
          5'd5: request = make_request(square, square, '0, PLUS, TAG_NONE);
          5'd8: request = make_request(31'sd10923, product_high, sine_base, MINUS, TAG_SINE);
          5'd9: request = make_request(31'sd2731, product_high, '0, PLUS, TAG_COSINE);
          default: ;
        endcase
      end

      COMPOSE: begin
        case (step)
          5'd0: request = make_request(coef_c, tx_q, '0, PLUS, TAG_NONE);
          5'd1: request = make_request(coef_s, tx_q, '0, PLUS, TAG_NONE);
          5'd4: request = make_request(coef_s, ty_q, product, MINUS, TAG_A);
          5'd5: request = make_request(coef_c, ty_q, product, PLUS, TAG_B);
          default: ;
        endcase
      end

      // h = (65 (c + |s|) + 2^16) >> 16
      FOOTPRINT: begin
        case (step)
          5'd0: request = make_request(coef_c, 22'sd65, 44'sd65536, PLUS, TAG_NONE);
          5'd4: request = make_request(coef_s, 22'sd65, product, coef_s[17], TAG_HALF_WIDTH);
          default: ;
        endcase
      end

      default: ;
    endcase
  end

  efov_fit_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .a           (request.a),
    .b           (request.b),
    .addend      (request.addend),
    .negate      (request.negate),
    .tag         (request.tag),
    .product     (product),
    .product_tag (product_tag),
    .busy        (multiplier_busy)
  );

  // divider operands, all magnitudes, with |N| 2^15 for the angle
  always_comb begin
    logic [42:0] source;
    source = (state == TRANSLATE) ? accumulator_a[42:0] : accumulator_b[42:0];
    if (state == FLOOR) begin
      dividend_high = {1'b0, source[42:1]};
      dividend_low = {source[0], 15'd0};
    end else begin
      dividend_high = {16'd0, source[42:16]};
      dividend_low = source[15:0];
    end
    divisor = (state == DIVIDE_ANGLE) ? accumulator_a[42:0] : {20'd0, sum_w, 10'd0};
  end

  always_comb begin
    case (state)
      FLOOR: divide_start = !below_floor;
      TRANSLATE: divide_start = (step >= 5'd8) && !multiplier_busy;
      DIVIDE_X: divide_start = divide_done;
      default: divide_start = 1'b0;
    endcase
  end

  efov_fit_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (divide_start),
    .dividend_high (dividend_high),
    .dividend_low  (dividend_low),
    .divisor       (divisor),
    .done          (divide_done),
    .quotient      (quotient)
  );

  // A translation quotient stays at or below 7,328 (32 |dx| + |Py| 16384 /
  // 1024 at most), so only the angle needs a clamp.
  always_comb begin
    logic negative;
    if (state == DIVIDE_ANGLE)
      quotient_magnitude = (quotient[15] || quotient[14]) ? 16'd16384 : {2'd0, quotient[13:0]};
    else
      quotient_magnitude = quotient;
    negative = (state == DIVIDE_X) ? negative_a : negative_b;
    quotient_signed = negative ? -quotient_magnitude : quotient_magnitude;
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= PASS_WEIGHTED;
      step <= 5'd0;
      vector_index <= 5'd0;
      done <= 1'b0;
      transform_update <= 1'b0;
      motion_update <= 1'b0;
      fit_weighted <= 6'd0;
      fit_kept <= 6'd0;
      fit_failed <= 1'b0;
      fit_skipped <= 1'b0;
    end else begin
      done <= 1'b0;
      transform_update <= 1'b0;
      motion_update <= 1'b0;
      step <= step + 5'd1;

      case (state)
        IDLE: begin
          step <= 5'd0;
          if (start) begin
            fit_weighted <= 6'd0;
            fit_kept <= 6'd0;
            fit_failed <= 1'b0;
            fit_skipped <= first;
            motion_update <= first;
            pass <= PASS_WEIGHTED;
            if (first)
              state <= NEW_COEFFICIENTS;
            else
              state <= FETCH;
          end
        end

        FETCH: begin
          step <= 5'd0;
          vector_index <= 5'd1;
          state <= PASS;
        end

        PASS: begin
          if (pass == PASS_WEIGHTED && step == 5'd0 && weight != 8'd0)
            fit_weighted <= fit_weighted + 6'd1;
          if (pass == PASS_RESIDUAL && step == LAST_SLOT_STEP && keep_vector)
            fit_kept <= fit_kept + 6'd1;

          if (step == LAST_SLOT_STEP) begin
            step <= 5'd0;
            if (vector_index != 5'd0) begin
              vector_index <= vector_index + 5'd1;
            end else if (pass == PASS_RESIDUAL) begin
              pass <= PASS_REFIT;
              state <= FETCH;
            end else begin
              state <= SOLVE;
            end
          end
        end

        // step 0 waits for the last sums of the pass
        SOLVE: begin
          if (step == 5'd0 && multiplier_busy) begin
            step <= 5'd0;
          end else if (step == 5'd0 && vector_count < 6'd4) begin
            state <= FAILED;
          end else if (step >= 5'd16) begin
            step <= 5'd16;
            if (!multiplier_busy)
              state <= FLOOR;
          end
        end

        FLOOR: begin
          step <= 5'd0;
          if (below_floor)
            state <= FAILED;
          else
            state <= DIVIDE_ANGLE;
        end

        DIVIDE_ANGLE: begin
          step <= 5'd0;
          if (divide_done)
            state <= TRANSLATE;
        end

        TRANSLATE: begin
          if (step >= 5'd8) begin
            step <= 5'd8;
            if (!multiplier_busy)
              state <= DIVIDE_X;
          end
        end

        DIVIDE_X: begin
          step <= 5'd0;
          if (divide_done)
            state <= DIVIDE_Y;
        end

        DIVIDE_Y: begin
          step <= 5'd0;
          if (divide_done) begin
            if (pass == PASS_REFIT) begin
              state <= OLD_COEFFICIENTS;
            end else begin
              pass <= PASS_RESIDUAL;
              state <= FETCH;
            end
          end
        end

        FAILED: begin
          step <= 5'd0;
          fit_failed <= 1'b1;
          motion_update <= 1'b1;
          state <= NEW_COEFFICIENTS;
        end

        OLD_COEFFICIENTS,
        NEW_COEFFICIENTS: begin
          if (step >= 5'd10) begin
            step <= 5'd10;
            if (!multiplier_busy) begin
              step <= 5'd0;
              if (state == OLD_COEFFICIENTS)
                state <= COMPOSE;
              else
                state <= FOOTPRINT;
            end
          end
        end

        COMPOSE: begin
          if (step >= 5'd6) begin
            step <= 5'd6;
            if (!multiplier_busy)
              state <= UPDATE;
          end
        end

        UPDATE: begin
          step <= 5'd0;
          transform_update <= 1'b1;
          motion_update <= 1'b1;
          state <= NEW_COEFFICIENTS;
        end

        FOOTPRINT: begin
          if (step >= 5'd5) begin
            step <= 5'd5;
            if (!multiplier_busy) begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // vector capture
  efov_clock_gate u_cg_vector (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (clk_vector)
  );

  always_ff @(posedge clk_vector) begin
    weight <= (pass == PASS_REFIT && !keep[0]) ? 8'd0 : vector_weight;
    delta_x <= vector_dx;
    delta_y <= vector_dy;
  end

  // outlier mask
  assign keep_load = (capture && pass == PASS_REFIT) || (slot_end && pass == PASS_RESIDUAL);

  efov_clock_gate u_cg_keep (
    .clk     (clk),
    .enable  (keep_load),
    .scan_en (scan_en),
    .gclk    (clk_keep)
  );

  always_ff @(posedge clk_keep) begin
    if (pass == PASS_REFIT)
      keep <= keep >> 1;
    else
      keep <= {keep_vector, keep[31:1]};
  end

  // weighted sums
  assign sum_clear = state == FETCH;
  assign sum_w_load = sum_clear || (state == PASS && step == 5'd0 && pass != PASS_RESIDUAL);
  assign sum_x_load = sum_clear || product_tag == TAG_SUM_X;
  assign sum_y_load = sum_clear || product_tag == TAG_SUM_Y;
  assign sum_r_load = sum_clear || product_tag == TAG_SUM_R;
  assign sum_u_load = sum_clear || product_tag == TAG_SUM_U;
  assign sum_v_load = sum_clear || product_tag == TAG_SUM_V;
  assign sum_dy_px_load = sum_clear || product_tag == TAG_SUM_DY_PX;
  assign sum_dx_py_load = sum_clear || product_tag == TAG_SUM_DX_PY;

  efov_clock_gate u_cg_sum_w (
    .clk     (clk),
    .enable  (sum_w_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_w)
  );

  always_ff @(posedge clk_sum_w)
    sum_w <= sum_clear ? '0 : sum_w + {5'd0, weight};

  efov_clock_gate u_cg_sum_x (
    .clk     (clk),
    .enable  (sum_x_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_x)
  );

  always_ff @(posedge clk_sum_x)
    sum_x <= sum_clear ? '0 : product[21:0];

  efov_clock_gate u_cg_sum_y (
    .clk     (clk),
    .enable  (sum_y_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_y)
  );

  always_ff @(posedge clk_sum_y)
    sum_y <= sum_clear ? '0 : product[21:0];

  efov_clock_gate u_cg_sum_r (
    .clk     (clk),
    .enable  (sum_r_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_r)
  );

  always_ff @(posedge clk_sum_r)
    sum_r <= sum_clear ? '0 : product[29:0];

  efov_clock_gate u_cg_sum_u (
    .clk     (clk),
    .enable  (sum_u_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_u)
  );

  always_ff @(posedge clk_sum_u)
    sum_u <= sum_clear ? '0 : sum_u + product[20:0];

  efov_clock_gate u_cg_sum_v (
    .clk     (clk),
    .enable  (sum_v_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_v)
  );

  always_ff @(posedge clk_sum_v)
    sum_v <= sum_clear ? '0 : sum_v + product[20:0];

  efov_clock_gate u_cg_sum_dy_px (
    .clk     (clk),
    .enable  (sum_dy_px_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_dy_px)
  );

  always_ff @(posedge clk_sum_dy_px)
    sum_dy_px <= sum_clear ? '0 : product[28:0];

  efov_clock_gate u_cg_sum_dx_py (
    .clk     (clk),
    .enable  (sum_dx_py_load),
    .scan_en (scan_en),
    .gclk    (clk_sum_dx_py)
  );

  always_ff @(posedge clk_sum_dx_py)
    sum_dx_py <= sum_clear ? '0 : product[28:0];

  // Of a numerator and its negation, only the one that is not negative is
  // loaded, so the divider always sees a magnitude.
  assign accumulator_a_load = product_tag == TAG_A || ((product_tag == TAG_A_DIRECT || product_tag == TAG_A_NEGATED) && !product[43]);
  assign accumulator_b_load = product_tag == TAG_B || ((product_tag == TAG_B_DIRECT || product_tag == TAG_B_NEGATED) && !product[43]);

  efov_clock_gate u_cg_accumulator_a (
    .clk     (clk),
    .enable  (accumulator_a_load),
    .scan_en (scan_en),
    .gclk    (clk_accumulator_a)
  );

  always_ff @(posedge clk_accumulator_a)
    accumulator_a <= product;

  efov_clock_gate u_cg_accumulator_b (
    .clk     (clk),
    .enable  (accumulator_b_load),
    .scan_en (scan_en),
    .gclk    (clk_accumulator_b)
  );

  always_ff @(posedge clk_accumulator_b)
    accumulator_b <= product;

  always_ff @(posedge clk) begin
    if ((product_tag == TAG_A_DIRECT || product_tag == TAG_A_NEGATED) && !product[43])
      negative_a <= (product_tag == TAG_A_NEGATED);
    if ((product_tag == TAG_B_DIRECT || product_tag == TAG_B_NEGATED) && !product[43])
      negative_b <= (product_tag == TAG_B_NEGATED);
  end

  // residuals in 1/256 pixel
  assign error = product[26:10] - ((product_tag == TAG_ERROR_X) ? 17'(tx_q) : 17'(ty_q));
  assign error_x_load = product_tag == TAG_ERROR_X || product_tag == TAG_ERROR_Y;

  efov_clock_gate u_cg_error_x (
    .clk     (clk),
    .enable  (error_x_load),
    .scan_en (scan_en),
    .gclk    (clk_error_x)
  );

  always_ff @(posedge clk_error_x) begin
    if (product_tag == TAG_ERROR_Y)
      error_x <= error_x[16] ? -error_x : error_x;
    else
      error_x <= error;
  end

  efov_clock_gate u_cg_error_y (
    .clk     (clk),
    .enable  (product_tag == TAG_ERROR_Y),
    .scan_en (scan_en),
    .gclk    (clk_error_y)
  );

  always_ff @(posedge clk_error_y)
    error_y <= error;

  // motion, cleared on a first frame and on a failed solve
  assign motion_clear = (state == IDLE && start) || state == FAILED;
  assign theta_load = motion_clear || (state == DIVIDE_ANGLE && divide_done);
  assign tx_load = motion_clear || (state == DIVIDE_X && divide_done);
  assign ty_load = motion_clear || (state == DIVIDE_Y && divide_done);

  efov_clock_gate u_cg_theta (
    .clk     (clk),
    .enable  (theta_load),
    .scan_en (scan_en),
    .gclk    (clk_theta)
  );

  always_ff @(posedge clk_theta)
    theta_q <= motion_clear ? '0 : quotient_signed;

  efov_clock_gate u_cg_tx (
    .clk     (clk),
    .enable  (tx_load),
    .scan_en (scan_en),
    .gclk    (clk_tx)
  );

  always_ff @(posedge clk_tx)
    tx_q <= motion_clear ? '0 : quotient_signed;

  efov_clock_gate u_cg_ty (
    .clk     (clk),
    .enable  (ty_load),
    .scan_en (scan_en),
    .gclk    (clk_ty)
  );

  always_ff @(posedge clk_ty)
    ty_q <= motion_clear ? '0 : quotient_signed;

  // transform
  assign difference = angle_next - 18'(theta_q);
  assign angle_limited = (difference > ANGLE_LIMIT) ? ANGLE_LIMIT : (difference < -ANGLE_LIMIT) ? -ANGLE_LIMIT : difference;
  assign taken = state == IDLE && start;
  assign angle_load = taken || (state == COMPOSE && step == 5'd0);
  assign transform_load = taken || state == UPDATE;

  efov_clock_gate u_cg_angle (
    .clk     (clk),
    .enable  (angle_load),
    .scan_en (scan_en),
    .gclk    (clk_angle)
  );

  always_ff @(posedge clk_angle)
    angle_next <= taken ? transform_angle[17:0] : angle_limited;

  efov_clock_gate u_cg_transform (
    .clk     (clk),
    .enable  (transform_load),
    .scan_en (scan_en),
    .gclk    (clk_transform)
  );

  always_ff @(posedge clk_transform) begin
    if (taken) begin
      transform_x_next <= transform_x;
      transform_y_next <= transform_y;
    end else begin
      transform_x_next <= transform_x_next - {{4{accumulator_a[43]}}, accumulator_a[43:16]};
      transform_y_next <= transform_y_next - {{4{accumulator_b[43]}}, accumulator_b[43:16]};
    end
  end

  // coefficients and footprint
  assign position = {transform_x_next[31], transform_x_next[31:8]};
  assign half = {18'd0, product[22:16]};

  efov_clock_gate u_cg_square (
    .clk     (clk),
    .enable  (product_tag == TAG_SQUARE),
    .scan_en (scan_en),
    .gclk    (clk_square)
  );

  always_ff @(posedge clk_square)
    square <= product[28:16];

  efov_clock_gate u_cg_sine (
    .clk     (clk),
    .enable  (product_tag == TAG_SINE),
    .scan_en (scan_en),
    .gclk    (clk_sine)
  );

  always_ff @(posedge clk_sine)
    coef_s <= product[33:16];

  efov_clock_gate u_cg_cosine (
    .clk     (clk),
    .enable  (product_tag == TAG_COSINE),
    .scan_en (scan_en),
    .gclk    (clk_cosine)
  );

  always_ff @(posedge clk_cosine)
    coef_c <= 18'sd65536 - {6'd0, square[12:1]} + {6'd0, product[27:16]};

  efov_clock_gate u_cg_footprint (
    .clk     (clk),
    .enable  (product_tag == TAG_HALF_WIDTH),
    .scan_en (scan_en),
    .gclk    (clk_footprint)
  );

  always_ff @(posedge clk_footprint) begin
    footprint_min <= position - half;
    footprint_max <= position + half;
  end

  assign transform_angle_next = 32'(angle_next);
  assign motion_angle = 18'(theta_q);
  assign motion_x = tx_q;
  assign motion_y = ty_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && state != IDLE));
      assert (!(start && (transform_angle > 32'sd16384 || transform_angle < -32'sd16384)));
      assert (!((state == DIVIDE_X || state == DIVIDE_Y) && divide_done && quotient[15]));
    end
  end

endmodule
