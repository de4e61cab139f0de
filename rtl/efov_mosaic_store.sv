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

  output logic [3:0][63:0] rdata
);

  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;

  // bank multiplexer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_en[b] = (select_manager & manager_en[b]) | (select_warp & warp_en[b]);
      bank_we[b] = (select_manager & manager_we[b]) | (select_warp & warp_we[b]);
      bank_addr[b] = ({10{select_manager}} & manager_addr[b]) | ({10{select_warp}} & warp_addr[b]);
      bank_wdata[b] = {64{select_warp}} & warp_wdata[b];
    end
  end

  efov_sram_1024x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (rdata[0])
  );

  efov_sram_1024x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (rdata[1])
  );

  efov_sram_1024x64 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (rdata[2])
  );

  efov_sram_1024x64 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (rdata[3])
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
