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

  output logic [1:0][63:0] rdata
);

  logic [1:0]      bank_en;
  logic [1:0][8:0] bank_addr;

  // bank multiplexer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_en[b] = (select_input & input_en[b]) | (select_search & search_en[b]);
      bank_addr[b] = ({9{select_input}} & input_addr[b]) | ({9{select_search}} & search_addr[b]);
    end
  end

  efov_sram_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (select_input),
    .addr  (bank_addr[0]),
    .wdata (input_wdata[0]),
    .mask  ({64{1'b1}}),
    .rdata (rdata[0])
  );

  efov_sram_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (select_input),
    .addr  (bank_addr[1]),
    .wdata (input_wdata[1]),
    .mask  ({64{1'b1}}),
    .rdata (rdata[1])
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
