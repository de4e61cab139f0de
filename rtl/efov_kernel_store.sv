module efov_kernel_store (
  input  logic             clk,
  input  logic             rst_n,

  // owner, one-hot, from the sequencer
  input  logic             select_input,
  input  logic             select_search,

  // kernel copy writes
  input  logic [1:0]       input_en,
  input  logic [1:0][8:0]  input_addr,
  input  logic [1:0][63:0] input_wdata,

  // search array reads
  input  logic [1:0]       search_en,
  input  logic [1:0][8:0]  search_addr,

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
  input  logic [1:0]       bist_inject_flip,
  output logic [1:0]       bist_fail,
  output logic [1:0][5:0]  bist_fail_bit,
  input  logic [1:0][63:0] bist_capture,

  output logic [1:0][63:0] rdata
);

  logic [1:0]      bank_en;
  logic [1:0][8:0] bank_addr;
  logic            macro_en;
  logic            macro_men;
  logic            macro_wen;
  logic            macro_ren;
  logic [8:0]      macro_addr;
  logic            macro_din_even;
  logic            macro_din_odd;

  // bank multiplexer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_en[b] = (select_input & input_en[b]) | (select_search & search_en[b]);
      bank_addr[b] = ({9{select_input}} & input_addr[b]) | ({9{select_search}} & search_addr[b]);
    end
  end

  efov_mbist_channel #(
    .FIRST (4),
    .WORDS (512)
  ) u_mbist_channel (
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
    .inject_flip    (bist_inject_flip),
    .fail           (bist_fail),
    .fail_bit       (bist_fail_bit),
    .macro_en       (macro_en),
    .macro_men      (macro_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .macro_addr     (macro_addr),
    .macro_din_even (macro_din_even),
    .macro_din_odd  (macro_din_odd),
    .capture_a       (bist_capture[0]),
    .capture_b       (bist_capture[1])
  );

  efov_sram_512x64 u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[0]),
    .we            (select_input),
    .addr          (bank_addr[0]),
    .wdata         (input_wdata[0]),
    .mask          ({64{1'b1}}),
    .bist_en       (macro_en),
    .bist_men      (macro_men),
    .bist_wen      (macro_wen),
    .bist_ren      (macro_ren),
    .bist_addr     (macro_addr),
    .bist_din_even (macro_din_even),
    .bist_din_odd  (macro_din_odd),
    .rdata         (rdata[0])
  );

  efov_sram_512x64 u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[1]),
    .we            (select_input),
    .addr          (bank_addr[1]),
    .wdata         (input_wdata[1]),
    .mask          ({64{1'b1}}),
    .bist_en       (macro_en),
    .bist_men      (macro_men),
    .bist_wen      (macro_wen),
    .bist_ren      (macro_ren),
    .bist_addr     (macro_addr),
    .bist_din_even (macro_din_even),
    .bist_din_odd  (macro_din_odd),
    .rdata         (rdata[1])
  );

  // one requester a bank, and only the owner
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (select_input != select_search);
      for (int b = 0; b < 2; b++) begin
        assert (!(input_en[b] && search_en[b]));
        assert (!input_en[b] || select_input);
        assert (!search_en[b] || select_search);
      end
    end
  end

endmodule
