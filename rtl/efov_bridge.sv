module efov_bridge (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side, one access cycle for each request
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        core_released;
  logic        ack_seen;
  logic        request;
  logic        served;
  logic        start;
  logic        ack_rise;
  logic        port_released;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        clk_request;
  logic        clk_read_data;
  logic        clk_core_read_data;

  // core reset and acknowledge into reg_clk
  efov_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (core_released)
  );

  efov_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // register side handshake
  // a new request waits until the core has dropped the previous acknowledge,
  // so the held fields never change while the core can still act on them
  assign start = core_released & reg_req & ~request & ~ack_seen & ~served;
  assign ack_rise = core_released & request & reg_req & ack_seen & ~reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start | (core_released & request & reg_req);
      reg_ack <= core_released & request & reg_req & ack_seen;
    end
  end

  // acknowledged request, until reg_req is seen at 0
  // neither reset clears it, so a request that was acknowledged before a
  // reset is not taken again after the release while the master still holds it
  always_ff @(posedge reg_clk)
    served <= reg_req & (served | reg_ack);

  // held request fields
  // no reset here: a reset edge would change the address or data under an
  // access that the core still performs before the reset has crossed to it
  efov_clock_gate u_cg_request (
    .clk     (reg_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    access_write <= reg_we;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // read data, under the synchronized acknowledge
  efov_clock_gate u_cg_read_data (
    .clk     (reg_clk),
    .enable  (ack_rise),
    .scan_en (scan_en),
    .gclk    (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    reg_rdata <= core_rdata;
  end

  // register port reset and request into clk
  efov_sync u_port_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_n),
    .q     (port_released)
  );

  efov_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // core side handshake
  assign access = port_released & request_seen & ~core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= port_released & request_seen;
    end
  end

  // held read data
  efov_clock_gate u_cg_core_read_data (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (clk_core_read_data)
  );

  always_ff @(posedge clk_core_read_data) begin
    core_rdata <= access_write ? 32'd0 : access_rdata;
  end

endmodule
