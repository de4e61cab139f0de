module efov_mbist_channel #(
  parameter int FIRST = 0,
  parameter int WORDS = 512,
  localparam int ADDRESS_BITS = (WORDS > 512) ? 10 : 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    active,

  // controller
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [9:0]              bist_addr,
  input  logic                    bist_din_even,
  input  logic                    bist_din_odd,
  input  logic                    check,
  input  logic                    expect_even,
  input  logic                    expect_odd,
  input  logic                    first_read,
  input  logic [1:0]              inject_flip,
  output logic [1:0]              fail,
  output logic [1:0][5:0]         fail_bit,

  // bist pins of both macros
  output logic                    macro_en,
  output logic                    macro_men,
  output logic                    macro_wen,
  output logic                    macro_ren,
  output logic [ADDRESS_BITS-1:0] macro_addr,
  output logic                    macro_din_even,
  output logic                    macro_din_odd,

  // read data of macros FIRST and FIRST + 1 from the units' capture flops
  input  logic [63:0]             capture_a,
  input  logic [63:0]             capture_b
);

  // checker test: one bit of one word a macro, 6m + 3 at 0x0F0 + m
  localparam logic [9:0] INJECT_ADDRESS_A = 10'(240 + FIRST);
  localparam logic [9:0] INJECT_ADDRESS_B = 10'(241 + FIRST);
  localparam logic [63:0] INJECT_MASK_A = 64'd1 << (6 * FIRST + 3);
  localparam logic [63:0] INJECT_MASK_B = 64'd1 << (6 * FIRST + 9);

  logic            clk_channel;
  logic            in_range;
  logic [1:0]      flip_issue;
  logic [2:0]      compare;
  logic [2:0]      compare_even;
  logic [2:0]      compare_odd;
  logic [2:0][1:0] flip;
  logic [63:0]     expected;
  logic [63:0]     mismatch_a;
  logic [63:0]     mismatch_b;
  logic [6:0]      first_a;
  logic [6:0]      first_b;

  // bit 7 is the lowest only when bits 6:0 are clear
  function automatic logic [2:0] lowest_of_eight(input logic [6:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = index[2] ? (index[1] ? ~bits[6] : ~bits[4]) : (index[1] ? ~bits[2] : ~bits[0]);
    return index;
  endfunction

  // any mismatch, and the lowest mismatching bit, found by groups of eight
  function automatic logic [6:0] first_fail(input logic [63:0] bits);
    logic [7:0]      group_fail;
    logic [7:0][2:0] group_bit;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_fail[g] = |bits[8 * g +: 8];
      group_bit[g] = lowest_of_eight(bits[8 * g +: 7]);
    end
    group = lowest_of_eight(group_fail[6:0]);
    return {|group_fail, group, group_bit[group]};
  endfunction

  efov_clock_gate u_cg_channel (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (clk_channel)
  );

  // a 512-word macro sits out the upper half of the address range
  assign in_range = (WORDS > 512) | ~bist_addr[9];

  // pin stage
  always_ff @(posedge clk_channel or negedge rst_n) begin
    if (!rst_n) begin
      macro_en <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_en <= bist_en;
      macro_men <= bist_men & in_range;
      macro_wen <= bist_wen;
      macro_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk_channel) begin
    macro_addr <= bist_addr[ADDRESS_BITS-1:0];
    macro_din_even <= bist_din_even;
    macro_din_odd <= bist_din_odd;
  end

  // expected data, carried along to the units' capture of the read
  assign flip_issue[0] = first_read & inject_flip[0] & (bist_addr == INJECT_ADDRESS_A);
  assign flip_issue[1] = first_read & inject_flip[1] & (bist_addr == INJECT_ADDRESS_B);

  always_ff @(posedge clk_channel or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 3'd0;
      flip <= 6'd0;
    end else begin
      compare <= {compare[1:0], check & in_range};
      flip <= {flip[1:0], flip_issue};
    end
  end

  always_ff @(posedge clk_channel) begin
    compare_even <= {compare_even[1:0], expect_even};
    compare_odd <= {compare_odd[1:0], expect_odd};
  end

  // compare and lowest failing bit
  assign expected = {32{compare_odd[2], compare_even[2]}};
  assign mismatch_a = capture_a ^ expected ^ ({64{flip[2][0]}} & INJECT_MASK_A);
  assign mismatch_b = capture_b ^ expected ^ ({64{flip[2][1]}} & INJECT_MASK_B);
  assign first_a = first_fail(mismatch_a);
  assign first_b = first_fail(mismatch_b);

  always_ff @(posedge clk_channel or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'd0;
    end else begin
      fail[0] <= compare[2] & first_a[6];
      fail[1] <= compare[2] & first_b[6];
    end
  end

  always_ff @(posedge clk_channel) begin
    fail_bit[0] <= first_a[5:0];
    fail_bit[1] <= first_b[5:0];
  end

endmodule
