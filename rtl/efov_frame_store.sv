module efov_frame_store (
  input  logic             clk,
  input  logic             rst_n,

  // owner, one-hot, from the sequencer
  input  logic             select_input,
  input  logic             select_search,
  input  logic             select_warp,

  // input unit: beat writes and kernel copy reads
  input  logic [3:0]       input_en,
  input  logic             input_we,
  input  logic [1:0]       input_half,
  input  logic [3:0][8:0]  input_addr,
  input  logic [31:0]      input_wdata,

  // search array
  input  logic [3:0]       search_en,
  input  logic [3:0][8:0]  search_addr,

  // warp
  input  logic [3:0]       warp_en,
  input  logic [3:0][8:0]  warp_addr,

  // memory self-test
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             bist_active,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic             bist_din_even,
  input  logic             bist_din_odd,
  input  logic             bist_check,
  input  logic             bist_expect_even,
  input  logic             bist_expect_odd,
  input  logic             bist_first_read,
  input  logic [3:0]       bist_inject_flip,
  output logic [3:0]       bist_fail,
  output logic [3:0][5:0]  bist_fail_bit,
  input  logic [3:0][63:0] bist_capture,

  output logic [3:0][63:0] rdata
);

  logic [3:0]       bank_en;
  logic [3:0][8:0]  bank_addr;
  logic             bank_we;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_mask;
  logic [1:0]       macro_en;
  logic [1:0]       macro_men;
  logic [1:0]       macro_wen;
  logic [1:0]       macro_ren;
  logic [1:0][8:0]  macro_addr;
  logic [1:0]       macro_din_even;
  logic [1:0]       macro_din_odd;

  // bank multiplexer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_en[b] = (select_input & input_en[b]) | (select_search & search_en[b]) | (select_warp & warp_en[b]);
      bank_addr[b] = ({9{select_input}} & input_addr[b]) | ({9{select_search}} & search_addr[b]) | ({9{select_warp}} & warp_addr[b]);
    end
  end

  // A beat is a half word, so the input unit writes one half through the bit
  // mask and the other half keeps its pixels, as a short line requires.
  assign bank_we = select_input & input_we;
  assign bank_wdata = {input_wdata, input_wdata};
  assign bank_mask = {{32{input_half[1]}}, {32{input_half[0]}}};

  efov_mbist_channel #(
    .FIRST (0),
    .WORDS (512)
  ) u_mbist_channel0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .active         (bist_active),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din_even  (bist_din_even),
    .bist_din_odd   (bist_din_odd),
    .check          (bist_check),
    .expect_even    (bist_expect_even),
    .expect_odd     (bist_expect_odd),
    .first_read     (bist_first_read),
    .inject_flip    (bist_inject_flip[1:0]),
    .fail           (bist_fail[1:0]),
    .fail_bit       (bist_fail_bit[1:0]),
    .macro_en       (macro_en[0]),
    .macro_men      (macro_men[0]),
    .macro_wen      (macro_wen[0]),
    .macro_ren      (macro_ren[0]),
    .macro_addr     (macro_addr[0]),
    .macro_din_even (macro_din_even[0]),
    .macro_din_odd  (macro_din_odd[0]),
    .capture_a       (bist_capture[0]),
    .capture_b       (bist_capture[1])
  );

  efov_mbist_channel #(
    .FIRST (2),
    .WORDS (512)
  ) u_mbist_channel1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .active         (bist_active),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din_even  (bist_din_even),
    .bist_din_odd   (bist_din_odd),
    .check          (bist_check),
    .expect_even    (bist_expect_even),
    .expect_odd     (bist_expect_odd),
    .first_read     (bist_first_read),
    .inject_flip    (bist_inject_flip[3:2]),
    .fail           (bist_fail[3:2]),
    .fail_bit       (bist_fail_bit[3:2]),
    .macro_en       (macro_en[1]),
    .macro_men      (macro_men[1]),
    .macro_wen      (macro_wen[1]),
    .macro_ren      (macro_ren[1]),
    .macro_addr     (macro_addr[1]),
    .macro_din_even (macro_din_even[1]),
    .macro_din_odd  (macro_din_odd[1]),
    .capture_a       (bist_capture[2]),
    .capture_b       (bist_capture[3])
  );

  efov_sram_512x64 u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[0]),
    .we            (bank_we),
    .addr          (bank_addr[0]),
    .wdata         (bank_wdata),
    .mask          (bank_mask),
    .bist_en       (macro_en[0]),
    .bist_men      (macro_men[0]),
    .bist_wen      (macro_wen[0]),
    .bist_ren      (macro_ren[0]),
    .bist_addr     (macro_addr[0]),
    .bist_din_even (macro_din_even[0]),
    .bist_din_odd  (macro_din_odd[0]),
    .rdata         (rdata[0])
  );

  efov_sram_512x64 u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[1]),
    .we            (bank_we),
    .addr          (bank_addr[1]),
    .wdata         (bank_wdata),
    .mask          (bank_mask),
    .bist_en       (macro_en[0]),
    .bist_men      (macro_men[0]),
    .bist_wen      (macro_wen[0]),
    .bist_ren      (macro_ren[0]),
    .bist_addr     (macro_addr[0]),
    .bist_din_even (macro_din_even[0]),
    .bist_din_odd  (macro_din_odd[0]),
    .rdata         (rdata[1])
  );

  efov_sram_512x64 u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[2]),
    .we            (bank_we),
    .addr          (bank_addr[2]),
    .wdata         (bank_wdata),
    .mask          (bank_mask),
    .bist_en       (macro_en[1]),
    .bist_men      (macro_men[1]),
    .bist_wen      (macro_wen[1]),
    .bist_ren      (macro_ren[1]),
    .bist_addr     (macro_addr[1]),
    .bist_din_even (macro_din_even[1]),
    .bist_din_odd  (macro_din_odd[1]),
    .rdata         (rdata[2])
  );

  efov_sram_512x64 u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[3]),
    .we            (bank_we),
    .addr          (bank_addr[3]),
    .wdata         (bank_wdata),
    .mask          (bank_mask),
    .bist_en       (macro_en[1]),
    .bist_men      (macro_men[1]),
    .bist_wen      (macro_wen[1]),
    .bist_ren      (macro_ren[1]),
    .bist_addr     (macro_addr[1]),
    .bist_din_even (macro_din_even[1]),
    .bist_din_odd  (macro_din_odd[1]),
    .rdata         (rdata[3])
  );

  // one requester a bank, and only the owner
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((select_input + select_search + select_warp) == 2'd1);
      for (int b = 0; b < 4; b++) begin
        assert (!(input_en[b] && search_en[b]));
        assert (!(input_en[b] && warp_en[b]));
        assert (!(search_en[b] && warp_en[b]));
        assert (!input_en[b] || select_input);
        assert (!search_en[b] || select_search);
        assert (!warp_en[b] || select_warp);
      end
    end
  end

endmodule
