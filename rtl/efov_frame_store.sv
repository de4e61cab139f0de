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

  output logic [3:0][63:0] rdata
);

  logic [3:0]       bank_en;
  logic [3:0][8:0]  bank_addr;
  logic             bank_we;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_mask;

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

  efov_sram_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .mask  (bank_mask),
    .rdata (rdata[0])
  );

  efov_sram_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .mask  (bank_mask),
    .rdata (rdata[1])
  );

  efov_sram_512x64 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .mask  (bank_mask),
    .rdata (rdata[2])
  );

  efov_sram_512x64 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .mask  (bank_mask),
    .rdata (rdata[3])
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
