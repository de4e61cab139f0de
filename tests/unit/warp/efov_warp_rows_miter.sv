module efov_warp_rows_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               row_take,
  input  logic signed [17:0] coef_c,
  input  logic signed [17:0] coef_s,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  input  logic [13:0]        window_origin
);

  // state codes in the order of the enumeration
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] LOAD = 4'd1;
  localparam logic [3:0] MULTIPLY = 4'd4;
  localparam logic [3:0] BASE = 4'd5;
  localparam logic [3:0] INIT = 4'd6;
  localparam logic [3:0] SEEK = 4'd7;
  localparam logic [3:0] EMIT = 4'd8;
  localparam logic [3:0] STEP = 4'd9;
  localparam logic [3:0] ADJUST = 4'd10;
  localparam logic [3:0] FINISH = 4'd11;

  // The coefficients are held from the start that the rows take, as efov_warp holds them, and
  // lie in the range that efov_warp asserts at that start. The transform is held from the same
  // start, as the register file holds it while the block is busy.
  logic signed [17:0] c_held;
  logic signed [17:0] s_held;
  logic signed [31:0] transform_x_held;
  logic signed [31:0] transform_y_held;
  logic               at_rest;

  assign at_rest = original.state == IDLE || original.state == FINISH;

  always_ff @(posedge clk)
    if (start && at_rest) begin
      c_held <= coef_c;
      s_held <= coef_s;
      transform_x_held <= transform_x;
      transform_y_held <= transform_y;
    end

  logic               valid_original;
  logic               valid_mutant;
  logic               done_original;
  logic               done_mutant;
  logic [6:0]         index_original;
  logic [6:0]         index_mutant;
  logic [4:0]         first_original;
  logic [4:0]         first_mutant;
  logic signed [27:0] xf_original;
  logic signed [27:0] xf_mutant;
  logic signed [27:0] yf_original;
  logic signed [27:0] yf_mutant;

  efov_warp_rows original (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .c_held        (c_held),
    .s_held        (s_held),
    .transform_x   (transform_x_held),
    .transform_y   (transform_y_held),
    .window_origin (window_origin),
    .row_valid     (valid_original),
    .row_take      (row_take),
    .row_index     (index_original),
    .row_first     (first_original),
    .row_xf        (xf_original),
    .row_yf        (yf_original),
    .rows_done     (done_original)
  );

  efov_warp_rows_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .c_held        (c_held),
    .s_held        (s_held),
    .transform_x   (transform_x_held),
    .transform_y   (transform_y_held),
    .window_origin (window_origin),
    .row_valid     (valid_mutant),
    .row_take      (row_take),
    .row_index     (index_mutant),
    .row_first     (first_mutant),
    .row_xf        (xf_mutant),
    .row_yf        (yf_mutant),
    .rows_done     (done_mutant)
  );

  // control and sequence
  logic [3:0] state;
  logic [4:0] count;
  logic       control_equal;
  logic       datapath_equal;
  logic       sequence_legal;

  assign state = original.state;
  assign count = original.count;

  assign control_equal = original.state == mutant.state && original.half == mutant.half
    && original.count == mutant.count && original.sign_step == mutant.sign_step
    && original.row == mutant.row && original.word_first == mutant.word_first
    && original.row_valid == mutant.row_valid && original.row_index == mutant.row_index
    && original.row_first == mutant.row_first
    && (at_rest || state == LOAD || (original.zero_fraction_x == mutant.zero_fraction_x
                                     && original.zero_fraction_y == mutant.zero_fraction_y))
    && original.at_offset == mutant.at_offset && original.add_multiply == mutant.add_multiply
    && original.sub_multiply == mutant.sub_multiply && original.at_init == mutant.at_init
    && original.at_emit == mutant.at_emit && original.at_step == mutant.at_step
    && original.add_c_eight == mutant.add_c_eight && original.sub_c_eight == mutant.sub_c_eight
    && original.add_s_eight == mutant.add_s_eight && original.sub_s_eight == mutant.sub_s_eight;

  assign datapath_equal = original.acc_x == mutant.acc_x && original.acc_y == mutant.acc_y
    && original.row_xf == mutant.row_xf && original.row_yf == mutant.row_yf;

  assign sequence_legal = state <= FINISH && count <= 5'd18 && (state == MULTIPLY || count == 5'd0)
    && original.sign_step == (state == MULTIPLY && count == 5'd18)
    && (!original.row_valid || state == EMIT || state == STEP || state == ADJUST || state == FINISH)
    && (at_rest || (c_held >= 18'sd61440 && c_held <= 18'sd65536 && s_held >= -18'sd16384 && s_held <= 18'sd16384));

  // x offset clamped high
  // The two copies differ only where the x offset is 2^17 + 4: the original multiplies by 2^17 and
  // the mutant by 2^17 + 4. Both products stay above the base clamp, so the base is the same, and
  // the frame then lies right of every window row, so no row is emitted and the y path, which
  // differs, is never read.
  logic signed [27:0] acc_original;
  logic signed [27:0] acc_mutant;
  logic signed [27:0] s_below;
  logic signed [27:0] sign_step_bound;
  logic signed [27:0] row_lower;
  logic signed [27:0] row_upper;
  logic [18:0]        remaining;
  logic [1:0]         v_sign_bits;
  logic               multiply_clamped;
  logic               base_clamped;
  logic               rows_clamped;

  assign acc_original = original.acc_x;
  assign acc_mutant = mutant.acc_x;
  assign s_below = s_held < 0 ? 28'(s_held) : 28'sd0;
  assign remaining = 19'h7FFFF >> count;
  assign v_sign_bits = 2'(original.row_yf[18:0] >> (5'd17 - count));
  assign sign_step_bound = (s_below + 28'(c_held) + (original.row_yf[0] ? 28'(s_held) : s_below)) >>> 1;

  assign multiply_clamped = state == MULTIPLY && !original.row_valid
    && (original.row_xf[18:0] & remaining) == (19'd131072 >> count)
    && (mutant.row_xf[18:0] & remaining) == (19'd131076 >> count)
    && (original.row_yf[18:0] & remaining) == (mutant.row_yf[18:0] & remaining)
    && acc_original <= 28'sd262144 && acc_mutant <= 28'sd262144
    && (count == 5'd18 ? acc_original >= sign_step_bound && acc_mutant >= sign_step_bound
                       : v_sign_bits != 2'b10 && acc_original >= s_below && acc_mutant >= s_below);

  assign base_clamped = state == BASE && !original.row_valid
    && acc_original >= 28'sd7168 && acc_original <= 28'sd262144
    && acc_mutant >= 28'sd7168 && acc_mutant <= 28'sd262144;

  assign row_lower = 28'sd16777216 + 28'sd7 * 28'(c_held) - 28'sd16384 * signed'(28'(original.row));
  assign row_upper = 28'sd16777216 + 28'sd7 * 28'(c_held) + 28'sd16384 * signed'(28'(original.row));

  assign rows_clamped = (state == INIT || state == SEEK || state == EMIT || state == STEP || state == ADJUST)
    && acc_original == acc_mutant && !original.row_valid
    && (state == INIT ? acc_original == 28'sd16777216
                      : original.word_first == 6'd0 && acc_original >= row_lower && acc_original <= row_upper);

  always_comb begin
    assume (coef_c >= 18'sd61440 && coef_c <= 18'sd65536 && coef_s >= -18'sd16384 && coef_s <= 18'sd16384);

    // what efov_warp reads, row_xf and row_yf only on row_take
    assert (valid_original == valid_mutant && done_original == done_mutant);
    assert (index_original == index_mutant && first_original == first_mutant);
    assert (!valid_original || (xf_original == xf_mutant && yf_original == yf_mutant));

    // invariant
    assert (control_equal);
    assert (sequence_legal);
    assert (at_rest || state == LOAD || datapath_equal || multiply_clamped || base_clamped || rows_clamped);
  end

endmodule
