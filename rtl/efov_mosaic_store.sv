module efov_mosaic_store (
  input  logic             clk,
  input  logic             rst_n,

  // owner, one-hot, from the sequencer
  input  logic             select_manager,
  input  logic             select_warp,

  // mosaic manager: stream-out reads and clearing writes of zero
  input  logic [3:0]       manager_en,
  input  logic [3:0]       manager_we,
  input  logic [3:0][9:0]  manager_addr,

  // warp read and blend write
  input  logic [3:0]       warp_en,
  input  logic [3:0]       warp_we,
  input  logic [3:0][9:0]  warp_addr,
  input  logic [3:0][63:0] warp_wdata,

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
  logic [3:0]       bank_we;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [1:0]       macro_en;
  logic [1:0]       macro_men;
  logic [1:0]       macro_wen;
  logic [1:0]       macro_ren;
  logic [1:0][9:0]  macro_addr;
  logic [1:0]       macro_din_even;
  logic [1:0]       macro_din_odd;

  // bank multiplexer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_en[b] = (select_manager & manager_en[b]) | (select_warp & warp_en[b]);
      bank_we[b] = (select_manager & manager_we[b]) | (select_warp & warp_we[b]);
      bank_addr[b] = ({10{select_manager}} & manager_addr[b]) | ({10{select_warp}} & warp_addr[b]);
      bank_wdata[b] = {64{select_warp}} & warp_wdata[b];
    end
  end

  efov_mbist_channel #(
    .FIRST (6),
    .WORDS (1024)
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
    .FIRST (8),
    .WORDS (1024)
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

  efov_sram_1024x64 u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[0]),
    .we            (bank_we[0]),
    .addr          (bank_addr[0]),
    .wdata         (bank_wdata[0]),
    .bist_en       (macro_en[0]),
    .bist_men      (macro_men[0]),
    .bist_wen      (macro_wen[0]),
    .bist_ren      (macro_ren[0]),
    .bist_addr     (macro_addr[0]),
    .bist_din_even (macro_din_even[0]),
    .bist_din_odd  (macro_din_odd[0]),
    .rdata         (rdata[0])
  );

  efov_sram_1024x64 u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[1]),
    .we            (bank_we[1]),
    .addr          (bank_addr[1]),
    .wdata         (bank_wdata[1]),
    .bist_en       (macro_en[0]),
    .bist_men      (macro_men[0]),
    .bist_wen      (macro_wen[0]),
    .bist_ren      (macro_ren[0]),
    .bist_addr     (macro_addr[0]),
    .bist_din_even (macro_din_even[0]),
    .bist_din_odd  (macro_din_odd[0]),
    .rdata         (rdata[1])
  );

  efov_sram_1024x64 u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[2]),
    .we            (bank_we[2]),
    .addr          (bank_addr[2]),
    .wdata         (bank_wdata[2]),
    .bist_en       (macro_en[1]),
    .bist_men      (macro_men[1]),
    .bist_wen      (macro_wen[1]),
    .bist_ren      (macro_ren[1]),
    .bist_addr     (macro_addr[1]),
    .bist_din_even (macro_din_even[1]),
    .bist_din_odd  (macro_din_odd[1]),
    .rdata         (rdata[2])
  );

  efov_sram_1024x64 u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .en            (bank_en[3]),
    .we            (bank_we[3]),
    .addr          (bank_addr[3]),
    .wdata         (bank_wdata[3]),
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
      assert (select_manager != select_warp);
      for (int b = 0; b < 4; b++) begin
        assert (!(manager_en[b] && warp_en[b]));
        assert (!manager_en[b] || select_manager);
        assert (!warp_en[b] || select_warp);
      end
    end
  end

endmodule
