module efov_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // bist port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_din_even,
  input  logic        bist_din_odd
);

  logic bist_select;
  logic functional_access;
  logic bist_access;
  logic access;
  logic change;
  logic armed;
  logic select_last;
  logic access_last;
  logic change_last;

  // bist port closed through scan
  assign bist_select = bist_en & ~test_mode;

  // full bit mask, slow read timing as the datasheet asks
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din_odd, bist_din_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // quiet cycles around A_BIST_EN
  // The datasheet forbids an access on either port in the cycle before and
  // after A_BIST_EN changes, which the macro model does not check. A core
  // reset in mid-test drops A_BIST_EN during an access, so the check stays
  // off through reset and its first edge, and its history restarts.
  assign functional_access = en;
  assign bist_access = bist_men & (bist_wen | bist_ren);
  assign access = functional_access | bist_access;
  assign change = armed & (bist_select != select_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      select_last <= 1'b0;
      access_last <= 1'b0;
      change_last <= 1'b0;
    end else begin
      armed <= 1'b1;
      select_last <= bist_select;
      access_last <= access;
      change_last <= change;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && armed) begin
      assert (!(change && (access || access_last)));
      assert (!(change_last && access));
      assert (!(bist_select && functional_access));
    end
  end

endmodule
