`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS = 10.0;
  localparam real REG_CLK_NS = 20.0;
  localparam real RESET_NS = 160.0;
  localparam real RUN_NS = 30000.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = 32'h0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic tile_valid;
  logic tile_ready = 1'b1;
  logic [63:0] tile_data;
  logic [15:0] tile_addr;
  logic tile_last;
  logic irq;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  efov dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_addr(tile_addr),
    .tile_last(tile_last),
    .irq(irq),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(REG_CLK_NS / 2) reg_clk = ~reg_clk;
  end

  int samples = 0;
  int errors = 0;

  task automatic report(string name, string value);
    if (errors < 10)
      $display("four_state: %0s is %0s at %.1f ns", name, value, $realtime);
    errors++;
  endtask

  // control outputs are known from the end of the minimum reset on, data outputs while their valid is high
  always @(negedge clk) begin
    if ($realtime >= 1.0 + RESET_NS) begin
      samples++;
      if ($isunknown(in_ready)) report("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(tile_valid)) report("tile_valid", $sformatf("%b", tile_valid));
      if ($isunknown(tile_last)) report("tile_last", $sformatf("%b", tile_last));
      if ($isunknown(irq)) report("irq", $sformatf("%b", irq));
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
      if (tile_valid === 1'b1 && $isunknown(tile_data)) report("tile_data", $sformatf("%b", tile_data));
      if (tile_valid === 1'b1 && $isunknown(tile_addr)) report("tile_addr", $sformatf("%b", tile_addr));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%b", reg_rdata));
    end
  end

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS + 40.0);
    rst_n = 1'b1;
    #7.0;
    reg_rst_n = 1'b1;

    // a few register accesses, then a partial frame once the block is ready
    register_access(1'b0, 8'h00, 32'h0);
    register_access(1'b1, 8'h1C, 32'h10);
    register_access(1'b0, 8'h1C, 32'h0);
    register_access(1'b0, 8'h08, 32'h0);
    @(posedge clk);
    in_valid <= 1'b1;
    in_sof <= 1'b1;
    in_data <= 32'h0403_0201;
    for (int beat = 0; beat < 64; beat++) begin
      @(posedge clk);
      while (in_ready !== 1'b1) @(posedge clk);
      in_sof <= 1'b0;
      in_eol <= (beat % 32) == 30;
      in_data <= in_data + 32'h0404_0404;
    end
    in_valid <= 1'b0;
  end

  initial begin
    #(RUN_NS);
    $display("four_state: %0d samples, %0d unknown outputs", samples, errors);
    if (samples == 0 || errors != 0) begin
      $display("four_state: FAIL");
      $fatal(1);
    end
    $display("four_state: PASS");
    $finish;
  end

endmodule
