module efov_fit_multiplier #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // product = addend + a b, or addend - a b with negate
  input  logic signed [30:0]   a,
  input  logic signed [21:0]   b,
  input  logic signed [43:0]   addend,
  input  logic                 negate,
  input  logic [TAG_WIDTH-1:0] tag,

  output logic signed [43:0]   product,
  output logic [TAG_WIDTH-1:0] product_tag,
  output logic                 busy
);

  // Every row carries its sign bit inverted, and this constant removes the
  // sign weight 2^(31 + 2i) of all eleven rows, modulo 2^44.
  localparam logic [43:0] SIGN_CORRECTION = 44'h555_8000_0000;

  logic signed [30:0]   factor_a;
  logic signed [21:0]   factor_b;
  logic [43:0]          factor_c;
  logic                 factor_negate;
  logic [TAG_WIDTH-1:0] tag_operands;
  logic [TAG_WIDTH-1:0] tag_tree;
  logic [TAG_WIDTH-1:0] tag_low;

  logic [12:0][43:0]    rows;
  logic [8:0][43:0]     level_1;
  logic [5:0][43:0]     level_2;
  logic [3:0][43:0]     level_3;
  logic [2:0][43:0]     level_4;
  logic [1:0][43:0]     level_5;

  logic [43:0]          tree_sum;
  logic [43:0]          tree_carry;
  logic [22:0]          low_sum;
  logic [21:0]          high_sum;
  logic [21:0]          high_carry;
  logic [21:0]          low_half;
  logic                 low_carry;

  // radix-4 booth row, sign bit inverted
  function automatic logic [43:0] booth_row(input logic signed [30:0] x, input logic [2:0] group, input logic negative);
    logic one;
    logic two;
    logic [31:0] selected;
    one = group[1] ^ group[0];
    two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    selected = ({32{one}} & {x[30], x}) | ({32{two}} & {x, 1'b0});
    selected = selected ^ {32{negative}};
    booth_row = {12'b0, ~selected[31], selected[30:0]};
  endfunction

  function automatic logic [1:0][43:0] compress(input logic [43:0] x, input logic [43:0] y, input logic [43:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // partial products, with the digit signs flipped for a negated product
  always_comb begin
    logic [22:0] padded;
    logic negative;
    padded = {factor_b, 1'b0};
    rows[11] = SIGN_CORRECTION;
    rows[12] = factor_c;
    for (int i = 0; i < 11; i++) begin
      negative = padded[2*i + 2] ^ factor_negate;
      rows[i] = booth_row(factor_a, padded[2*i +: 3], negative) << (2 * i);
      rows[11][2*i] = negative;
    end
  end

  // carry-save tree, thirteen rows to two
  always_comb begin
    {level_1[1], level_1[0]} = compress(rows[0], rows[1], rows[2]);
    {level_1[3], level_1[2]} = compress(rows[3], rows[4], rows[5]);
    {level_1[5], level_1[4]} = compress(rows[6], rows[7], rows[8]);
    {level_1[7], level_1[6]} = compress(rows[9], rows[10], rows[11]);
    level_1[8] = rows[12];

    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    {level_2[5], level_2[4]} = compress(level_1[6], level_1[7], level_1[8]);

    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);

    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
  end

  assign low_sum = tree_sum[21:0] + tree_carry[21:0];

  // pipeline, with the final add split over two stages
  always_ff @(posedge clk) begin
    factor_a <= a;
    factor_b <= b;
    factor_c <= addend;
    factor_negate <= negate;

    tree_sum <= level_5[0];
    tree_carry <= level_5[1];

    high_sum <= tree_sum[43:22];
    high_carry <= tree_carry[43:22];
    low_half <= low_sum[21:0];
    low_carry <= low_sum[22];

    product <= {high_sum + high_carry + {21'b0, low_carry}, low_half};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_operands <= '0;
      tag_tree <= '0;
      tag_low <= '0;
      product_tag <= '0;
    end else begin
      tag_operands <= tag;
      tag_tree <= tag_operands;
      tag_low <= tag_tree;
      product_tag <= tag_low;
    end
  end

  assign busy = (tag_operands != '0) || (tag_tree != '0) || (tag_low != '0) || (product_tag != '0);

endmodule
