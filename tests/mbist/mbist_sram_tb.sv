`timescale 1ns/1ps

module mbist_sram_tb;

  localparam int ENABLE_EDGE = 10;
  localparam int DISABLE_EDGE = 26;
  localparam int LAST_EDGE = 36;
  localparam int RESET_EDGE = 18;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] mask = '1;
  logic [63:0] rdata;
  logic        test_mode = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_din_even = 1'b0;
  logic        bist_din_odd = 1'b0;

  efov_sram_512x64 u_sram (
    .clk           (clk),
    .en            (en),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .mask          (mask),
    .rdata         (rdata),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_even (bist_din_even),
    .bist_din_odd  (bist_din_odd)
  );

  int errors = 0;

  // read data of the last edge
  logic [63:0] read_expected;
  string       read_name = "";

  task automatic check_read();
    if (read_name != "") begin
      if (rdata !== read_expected) begin
        $error("%s: read %h, expected %h", read_name, rdata, read_expected);
        errors++;
      end
      read_name = "";
    end
  endtask

  task automatic idle();
    en = 1'b0;
    we = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // One BIST session on edges 1 to LAST_EDGE, inputs set at the falling edge before: A_BIST_EN
  // is sampled as 1 from ENABLE_EDGE to DISABLE_EDGE - 1, with writes and reads well inside.
  // An access at edge bad_edge is added when it is not 0, and a core reset is asserted after
  // RESET_EDGE when reset_inside is set.
  task automatic session(input int bad_edge, input logic bad_bist, input logic reset_inside);
    logic [63:0] checkerboard;

    for (int i = 0; i < 64; i++) begin
      checkerboard[i] = i[0];
    end
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      @(negedge clk);
      check_read();
      idle();
      bist_en = edge_number >= ENABLE_EDGE && edge_number < DISABLE_EDGE;

      // functional write before, read after
      if (edge_number == 3) begin
        en = 1'b1;
        we = 1'b1;
        addr = 9'd7;
        wdata = 64'h0123_4567_89AB_CDEF;
      end
      if (edge_number == DISABLE_EDGE + 4) begin
        en = 1'b1;
        addr = 9'd7;
        read_expected = ~checkerboard;
        read_name = "functional read of a word that BIST wrote";
      end

      // BIST writes of both checkerboards at 300 and 7, then reads
      if (edge_number == ENABLE_EDGE + 3 || edge_number == ENABLE_EDGE + 4) begin
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_addr = edge_number == ENABLE_EDGE + 3 ? 9'd300 : 9'd7;
        bist_din_even = edge_number == ENABLE_EDGE + 4;
        bist_din_odd = edge_number == ENABLE_EDGE + 3;
      end
      if (edge_number >= ENABLE_EDGE + 5 && edge_number <= DISABLE_EDGE - 3) begin
        bist_men = 1'b1;
        bist_ren = 1'b1;
        bist_addr = edge_number[0] ? 9'd300 : 9'd7;
        read_expected = edge_number[0] ? checkerboard : ~checkerboard;
        read_name = $sformatf("BIST read at edge %0d", edge_number);
      end

      if (bad_edge != 0 && edge_number == bad_edge) begin
        if (bad_bist) begin
          bist_men = 1'b1;
          bist_ren = 1'b1;
        end else begin
          en = 1'b1;
          we = 1'b0;
          addr = 9'd7;
        end
        read_name = "";
      end

      // The channel's asynchronous reset drops A_BIST_EN with the core reset, here in the
      // middle of the BIST reads.
      if (reset_inside && edge_number == RESET_EDGE) begin
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        mbist_bench_pkg::core_reset = 1'b1;
        mbist_bench_pkg::core_resets++;
        idle();
        bist_en = 1'b0;
        read_name = "";
        repeat (3) @(posedge clk);
        #3;
        rst_n = 1'b1;
        mbist_bench_pkg::core_reset = 1'b0;

        // functional read on the first edge after the reset
        en = 1'b1;
        addr = 9'd300;
        read_expected = checkerboard;
        read_name = "functional read of the BIST word after the reset";
        @(posedge clk);
        @(negedge clk);
        check_read();
        idle();
        return;
      end
    end
    @(negedge clk);
    check_read();
    idle();
  endtask

  initial begin
    #(200us);
    $fatal(1, "watchdog");
  end

  initial begin
    string test = "good";
    int bad_edge = 0;
    logic bad_bist = 1'b0;
    logic reset_inside = 1'b0;

    void'($value$plusargs("test=%s", test));
    case (test)
      "good": ;
      "reset": reset_inside = 1'b1;
      "access_before": bad_edge = ENABLE_EDGE - 1;
      "access_two_before": bad_edge = ENABLE_EDGE - 2;
      "access_at": begin
        bad_edge = ENABLE_EDGE;
        bad_bist = 1'b1;
      end
      "access_after": begin
        bad_edge = ENABLE_EDGE + 1;
        bad_bist = 1'b1;
      end
      "access_after_disable": begin
        bad_edge = DISABLE_EDGE + 1;
      end
      "functional_inside": bad_edge = ENABLE_EDGE + 8;
      default: $fatal(1, "unknown test %s", test);
    endcase

    #1;
    rst_n = 1'b0;
    mbist_bench_pkg::core_reset = 1'b1;
    mbist_bench_pkg::core_resets++;
    repeat (3) @(posedge clk);
    #3;
    rst_n = 1'b1;
    mbist_bench_pkg::core_reset = 1'b0;

    session(bad_edge, bad_bist, reset_inside);

    // a second session after the first, and one in scan mode, where A_BIST_EN stays 0
    if (test == "good" || test == "reset") begin
      repeat (4) @(negedge clk);
      session(0, 1'b0, 1'b0);
      test_mode = 1'b1;
      bist_en = 1'b1;
      repeat (4) @(negedge clk);
      en = 1'b1;
      we = 1'b1;
      addr = 9'd300;
      wdata = 64'hFEDC_BA98_7654_3210;
      @(negedge clk);
      we = 1'b0;
      read_expected = wdata;
      read_name = "functional read in scan mode with bist_en 1";
      @(negedge clk);
      check_read();
      idle();
      bist_en = 1'b0;
      test_mode = 1'b0;
      repeat (4) @(negedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
