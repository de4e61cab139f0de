`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH_BITS = 256;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  efov dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(32'h0),
    .in_sof(1'b0),
    .in_eol(1'b0),
    .tile_valid(),
    .tile_ready(1'b0),
    .tile_data(),
    .tile_addr(),
    .tile_last(),
    .irq(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'h0),
    .reg_ack(),
    .reg_rdata()
  );

  // both clocks from the tester, in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  int lengths [CHAINS];
  int longest;
  logic pattern [CHAINS][];
  int errors [CHAINS];
  int compared [CHAINS];
  int failed;
  string text;

  // each chain gets its own sequence from a 16-bit LFSR, with a run of ones and zeros at its start
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] state;
    if (index < 8) return 1'b1;
    if (index < 16) return 1'b0;
    state = 16'hACE1 ^ 16'(chain * 4099);
    for (int step = 0; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  initial begin
    if (!$value$plusargs("chain_lengths=%s", text)) begin
      $display("scan_flush: FAIL no +chain_lengths");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int comma;
      comma = 0;
      while (comma < text.len() && text[comma] != ",") comma++;
      lengths[chain] = text.substr(0, comma - 1).atoi();
      if (comma < text.len()) text = text.substr(comma + 1, text.len() - 1);
      else text = "";
      if (lengths[chain] <= 0) begin
        $display("scan_flush: FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      pattern[chain] = new[lengths[chain] + FLUSH_BITS];
      foreach (pattern[chain][index]) pattern[chain][index] = pattern_bit(chain, index);
      errors[chain] = 0;
      compared[chain] = 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // a bit goes in before each rising edge, and after edge n the chain's end holds bit n - length + 1
    for (int edge_index = 0; edge_index < longest + FLUSH_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_index < pattern[chain].size() ? pattern[chain][edge_index] : 1'b0;
      end
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_index - lengths[chain] + 1;
        if (index >= 0 && index < pattern[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][index]) begin
            if (errors[chain] < 4)
              $display("scan_flush: chain %0d bit %0d came out %b, %b went in", chain, index, scan_out[chain], pattern[chain][index]);
            errors[chain]++;
          end
        end
      end
      #(PERIOD_NS / 4);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, %0d flops, %0d bits out, %0d wrong", chain, lengths[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < FLUSH_BITS) failed++;
    end
    if (failed != 0) begin
      $display("scan_flush: FAIL");
      $fatal(1);
    end
    $display("scan_flush: PASS");
    $finish;
  end

endmodule
