`timescale 1ns/1ps

module efov_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_SEARCH_RANGE = 8'h10;
  localparam logic [7:0] ADDR_SHARPNESS = 8'h14;
  localparam logic [7:0] ADDR_OUTLIER = 8'h18;
  localparam logic [7:0] ADDR_FEATHER = 8'h1C;
  localparam logic [7:0] ADDR_DET_FLOOR = 8'h20;
  localparam logic [7:0] ADDR_WINDOW_ORIGIN = 8'h24;
  localparam logic [7:0] ADDR_TRANSFORM_ANGLE = 8'h28;
  localparam logic [7:0] ADDR_TRANSFORM_X = 8'h2C;
  localparam logic [7:0] ADDR_TRANSFORM_Y = 8'h30;
  localparam logic [7:0] ADDR_MOTION_ANGLE = 8'h34;
  localparam logic [7:0] ADDR_MOTION_X = 8'h38;
  localparam logic [7:0] ADDR_MOTION_Y = 8'h3C;
  localparam logic [7:0] ADDR_FIT_STATUS = 8'h40;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h44;
  localparam logic [7:0] ADDR_FRAME_CYCLES = 8'h48;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h4C;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h50;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h54;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h58;

  localparam logic [31:0] ID_VALUE = 32'h4546_4F56;
  localparam int REGISTER_COUNT = 23;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] STATUS_FIRST_FRAME = 32'h10;
  localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h2;
  localparam logic [31:0] IRQ_FIT_FAILED = 32'h4;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h3;
  localparam logic [31:0] IRQ_INPUT_ERROR = 32'h8;
  localparam logic [31:0] IRQ_SELF_TEST_DONE = 32'h10;
  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h1F;
  localparam logic [31:0] STATUS_INPUT_ERROR = 32'h8;
  localparam logic [31:0] STATUS_PENDING_COLUMN = 32'h4;
  localparam logic [31:0] MBIST_START = 32'h1;
  localparam logic [31:0] MBIST_INJECT = 32'h2;
  localparam logic [31:0] MBIST_CTRL_FIELDS = 32'h03FF_0002;
  localparam logic [31:0] MBIST_RUNNING = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_FAILED = 32'h4;
  localparam logic [31:0] MBIST_FLAGS = 32'h03FF_0000;

  localparam int FRAME_LIMIT = 36000;
  localparam int RESET_NS = 160;
  localparam int REG_ACK_CYCLES = 10;
  localparam int MOSAIC_CLEAR_CYCLES = 1024;
  localparam int RELEASE_EDGES = 1031;
  localparam int MACROS = 10;
  localparam int MARCH_CYCLES = 20480;
  localparam int SELF_TEST_LIMIT = 30000;

  // clocks and resets
  real clk_period_ns = 10.0;
  real reg_period_ns = 20.0;
  real reg_phase_ns = 3.3;
  real reg_stretch_ns = 0.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = 32'h0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic tile_valid;
  logic tile_ready = 1'b0;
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

  efov dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  string test_name = "";
  int errors = 0;
  int error_limit = 20;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  // a monitor that fails on every cycle reports its first failure only
  bit reported [string];

  task automatic fail_once(input string check, input string message);
    if (reported.exists(check)) begin
      errors++;
      return;
    end
    reported[check] = 1'b1;
    fail(message);
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
          if (!reg_clk && reg_stretch_ns > 0.0) begin
            #(reg_stretch_ns);
            reg_stretch_ns = 0.0;
          end
        end
      end
    join_none
  end

  longint core_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // reset bookkeeping, counted in edges of each clock
  int reg_edges_in_core_reset = 0;
  int reg_edges_since_release = 0;
  int core_edges_since_release = 0;
  bit out_of_reset = 1'b0;
  bit reset_acted = 1'b0;

  // self-test bookkeeping
  logic [31:0] irq_enable_value = IRQ_ENABLE_RESET;
  logic [31:0] mbist_status_value = 32'h0;
  bit self_test_window = 1'b0;
  longint start_write_edge = 0;
  longint ack_rise_edge = 0;
  real ack_rise_ns = 0.0;
  longint irq_rise_edge = 0;
  real irq_rise_ns = 0.0;
  longint last_tile_valid_edge = 0;
  longint last_in_ready_edge = 0;
  longint in_ready_rise_edge = 0;
  longint test_clear_until = 0;
  longint core_release_edge = 0;

  always @(posedge clk) begin
    core_edges_since_release <= rst_n ? core_edges_since_release + 1 : 0;
  end

  always @(posedge reg_clk) begin
    reg_edges_in_core_reset <= rst_n ? 0 : reg_edges_in_core_reset + 1;
    reg_edges_since_release <= (rst_n && reg_rst_n) ? reg_edges_since_release + 1 : 0;
  end

  // resets move at arbitrary times, but never exactly on a clock edge
  task automatic apply_reset(input bit core, input bit register_side, input real length_ns);
    #0.3;
    if (core)
      rst_n = 1'b0;
    if (register_side)
      reg_rst_n = 1'b0;
    if (core) begin
      irq_enable_value = IRQ_ENABLE_RESET;
      mbist_status_value = 32'h0;
      self_test_window = 1'b0;
      test_clear_until = 0;
    end
    #(length_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (core)
      core_release_edge = core_cycle;
  endtask

  // in_ready after a core reset, with in_valid at 1 from the release on
  task automatic check_release_latency();
    int edges = 0;

    in_valid = 1'b1;
    in_sof = 1'b1;
    in_eol = 1'b0;
    apply_reset(1'b1, 1'b1, RESET_NS);
    while (edges <= RELEASE_EDGES && in_ready !== 1'b1) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end

    // in_valid falls before the next edge, so no beat is taken and a second reset returns the block to its wait
    in_valid = 1'b0;
    if (edges != RELEASE_EDGES)
      fail($sformatf("in_ready rose on clk edge %0d after rst_n was released, expected %0d",
                     edges, RELEASE_EDGES));
    else
      note($sformatf("in_ready rose on clk edge %0d after rst_n was released", edges));
  endtask

  // outputs during and right after a reset
  always @(negedge rst_n) begin
    #0.5;
    if (!rst_n && (in_ready !== 1'b0 || tile_valid !== 1'b0))
      fail($sformatf("in_ready %b, tile_valid %b right after rst_n asserted", in_ready, tile_valid));
  end

  always @(negedge reg_rst_n) begin
    #0.5;
    if (!reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack not 0 right after reg_rst_n asserted");
  end

  always @(posedge clk) begin
    if (!rst_n && reset_acted && (in_ready !== 1'b0 || tile_valid !== 1'b0))
      fail_once("reset outputs", $sformatf("in_ready %b, tile_valid %b during rst_n", in_ready, tile_valid));
    if (out_of_reset && rst_n) begin
      if ($isunknown({in_ready, tile_valid, irq}) || (!test_mode && $isunknown(scan_out)))
        fail_once("unknown", "unknown value on in_ready, tile_valid, irq or scan_out");
      if (tile_valid && $isunknown({tile_data, tile_addr, tile_last}))
        fail_once("unknown tile", "unknown tile beat");
      // scan_out carries the chains while test_mode is 1, as the self-test with test_mode sets it
      if (!test_mode && scan_out !== 8'h00)
        fail_once("scan_out", $sformatf("scan_out %h in func mode", scan_out));
    end
  end

  always @(posedge reg_clk) begin
    if (out_of_reset && rst_n && reg_rst_n) begin
      if ($isunknown(reg_ack))
        fail_once("unknown reg_ack", "unknown reg_ack");
      if (reg_ack && $isunknown(reg_rdata))
        fail_once("unknown reg_rdata", "unknown reg_rdata while reg_ack is 1");
    end
  end

  // register port master
  int reg_timeout_cycles = 400;
  bit reg_locked = 1'b0;
  bit reg_start_now = 1'b0;
  longint req_edge = 0;
  int start_on_ack_first = -1;
  int start_on_ack_count = 0;

  task automatic reg_lock();
    while (reg_locked)
      @(posedge reg_clk);
    reg_locked = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_locked = 1'b0;
  endtask

  // a reg_rst_n during the access resets the master too, which then drops its request
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited = 0;
    acknowledged = 1'b0;
    read_data = 32'h0;

    if (!reg_start_now)
      @(negedge reg_clk);
    reg_start_now = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    req_edge = core_cycle;

    do begin
      @(negedge reg_clk);
      if (rst_n && reg_rst_n)
        waited++;
    end while (!reg_ack && reg_rst_n && waited < reg_timeout_cycles);

    if (!reg_rst_n) begin
      reg_req = 1'b0;
      wait (reg_rst_n);
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %02h", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end

    acknowledged = 1'b1;
    read_data = reg_rdata;
    if (write && address == ADDR_IRQ_ENABLE)
      irq_enable_value = data & IRQ_ENABLE_MASK;
    if (write && address == ADDR_MBIST_CTRL && data[0]) begin
      start_write_edge = req_edge;
      self_test_window = 1'b1;
    end
    if (write && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %s after a write of %02h", hex32(reg_rdata), address));
    if (start_on_ack_first >= 0) begin
      queue_beats(start_on_ack_first, start_on_ack_count);
      start_on_ack_first = -1;
    end

    // the held fields are free once reg_ack is 1
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;

    waited = 0;
    while (reg_ack && reg_rst_n && waited < reg_timeout_cycles) begin
      @(negedge reg_clk);
      if (rst_n)
        waited++;
    end
    if (reg_ack && reg_rst_n)
      fail($sformatf("reg_ack stuck at 1 after access to %02h", address));
  endtask

  // Every task call is inlined by Verilator, so one process runs the access and callers hand it their request.
  // This keeps the bench's build short.
  bit service_go = 1'b0;
  bit service_write = 1'b0;
  logic [7:0] service_address = 8'h0;
  logic [31:0] service_data = 32'h0;
  logic [31:0] service_read = 32'h0;
  bit service_acknowledged = 1'b0;

  initial begin
    forever begin
      wait (service_go);
      reg_access(service_write, service_address, service_data, service_read, service_acknowledged);
      service_go = 1'b0;
    end
  end

  // for a caller that holds the lock
  task automatic reg_locked_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit acknowledged);
    service_write = write;
    service_address = address;
    service_data = data;
    service_go = 1'b1;
    wait (!service_go);
    read_data = service_read;
    acknowledged = service_acknowledged;
  endtask

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged);
    reg_lock();
    reg_locked_transfer(write, address, data, read_data, acknowledged);
    reg_unlock();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_transfer(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_transfer(1'b0, address, 32'h0, data, acknowledged);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %s, expected %s", what, address, hex32(value), hex32(expected)));
  endtask

  // a read raised inside a reset and held over its release
  localparam int HELD_ACK_EARLIEST_CORE = 7;
  localparam int HELD_ACK_EARLIEST = 9;
  localparam int HELD_ACK_LATEST = 11;

  // read raised halfway into the reset
  task automatic raise_held_read();
    #(RESET_NS / 2.0);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = $urandom;
    reg_req = 1'b1;
  endtask

  task automatic check_held_request(input bit core, input bit register_side);
    int earliest = (core && !register_side) ? HELD_ACK_EARLIEST_CORE : HELD_ACK_EARLIEST;
    int edges = 0;
    string what = core ? (register_side ? "both resets" : "rst_n") : "reg_rst_n";

    reg_lock();
    fork
      apply_reset(core, register_side, RESET_NS);
      raise_held_read();
    join

    while (edges <= HELD_ACK_LATEST && reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end
    if (edges < earliest || edges > HELD_ACK_LATEST)
      fail($sformatf("read held over the release of %s: reg_ack on reg_clk edge %0d, expected %0d to %0d", what,
                     edges, earliest, HELD_ACK_LATEST));
    else
      note($sformatf("read held over the release of %s: reg_ack on reg_clk edge %0d", what, edges));
    if (reg_ack === 1'b1 && reg_rdata !== ID_VALUE)
      fail($sformatf("read held over the release of %s returned %s", what, hex32(reg_rdata)));

    reg_req = 1'b0;
    for (int waited = 0; waited < reg_timeout_cycles && reg_ack !== 1'b0; waited++)
      @(negedge reg_clk);
    reg_unlock();
  endtask

  // a request that got reg_ack and is still held when a reset comes
  localparam int HELD_AFTER_RELEASE = 24;
  localparam int BUS_NEXT_WRITE = 0;
  localparam int BUS_SAME_READ = 1;
  localparam int BUS_SAME_WRITE = 2;
  localparam logic [31:0] SEARCH_RANGE_RESET = 32'h48;
  localparam logic [31:0] SEARCH_RANGE_KNOWN = 32'h23;
  localparam logic [31:0] SEARCH_RANGE_NEXT = 32'h44;
  localparam logic [31:0] IRQ_ENABLE_HELD = 32'h1C;

  task automatic check_acknowledged_request(input bit core, input bit register_side, input int bus);
    string what;
    int length_ns = $urandom_range(260, 160);
    int waited = 0;
    int late_acks = 0;

    what = core ? (register_side ? "both resets" : "rst_n") : "reg_rst_n";
    case (bus)
      BUS_NEXT_WRITE:
        what = {"read of ID held over ", what, " with a write of SEARCH_RANGE on the bus"};
      BUS_SAME_READ:
        what = {"read of ID held over ", what};
      default:
        what = {"write of IRQ_ENABLE held over ", what};
    endcase
    reg_write(ADDR_SEARCH_RANGE, SEARCH_RANGE_KNOWN);
    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET);

    reg_lock();
    @(negedge reg_clk);
    reg_we = (bus == BUS_SAME_WRITE);
    reg_addr = (bus == BUS_SAME_WRITE) ? ADDR_IRQ_ENABLE : ADDR_ID;
    reg_wdata = (bus == BUS_SAME_WRITE) ? IRQ_ENABLE_HELD : $urandom;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < reg_timeout_cycles) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail({what, ": no reg_ack before the reset"});
    else if (bus != BUS_SAME_WRITE && reg_rdata !== ID_VALUE)
      fail($sformatf("%s: read %s before the reset", what, hex32(reg_rdata)));
    if (bus == BUS_SAME_WRITE)
      irq_enable_value = IRQ_ENABLE_HELD;

    // the master may drive its next access once it sees reg_ack, with reg_req still at 1
    if (bus == BUS_NEXT_WRITE) begin
      reg_we = 1'b1;
      reg_addr = ADDR_SEARCH_RANGE;
      reg_wdata = SEARCH_RANGE_NEXT;
    end
    repeat (2)
      @(posedge reg_clk);
    apply_reset(core, register_side, length_ns);

    // well past the window in which a request raised during the reset is served
    repeat (HELD_AFTER_RELEASE) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        late_acks++;
    end
    if (late_acks > 0)
      fail($sformatf("%s for %0d ns: reg_ack 1 in %0d of the first %0d reg_clk cycles after the release", what,
                     length_ns, late_acks, HELD_AFTER_RELEASE));
    else
      note($sformatf("%s for %0d ns: no second reg_ack", what, length_ns));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < reg_timeout_cycles) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_unlock();
    if (core)
      wait_cycles(MOSAIC_CLEAR_CYCLES + 100);

    // the core's registers: reset values after rst_n, and the values from before after reg_rst_n alone
    reg_expect(ADDR_SEARCH_RANGE, core ? SEARCH_RANGE_RESET : SEARCH_RANGE_KNOWN, what);
    reg_expect(ADDR_IRQ_ENABLE, (bus == BUS_SAME_WRITE && !core) ? IRQ_ENABLE_HELD : IRQ_ENABLE_RESET, what);
  endtask

  // four-phase rules at the port
  logic ack_q = 1'b0;
  logic req_q = 1'b0;
  bit request_acknowledged = 1'b0;
  logic [31:0] rdata_q = 32'h0;
  bit rdata_held = 1'b0;
  int ack_rise_wait = 0;
  int ack_fall_wait = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n || !rst_n) begin
      if (!reg_rst_n && reset_acted && reg_ack)
        fail_once("reg_ack in reset", "reg_ack is 1 during reg_rst_n");
      if (!rst_n && reset_acted && reg_edges_in_core_reset >= 3 && reg_ack)
        fail_once("reg_ack in core reset", "reg_ack still 1 three reg_clk cycles after rst_n asserted");
      rdata_held <= 1'b0;
      ack_rise_wait <= 0;
      ack_fall_wait <= 0;
    end else if (out_of_reset) begin
      if (reg_ack && !ack_q && !req_q)
        fail_once("ack without req", "reg_ack rose without reg_req");
      if (reg_ack && !ack_q && request_acknowledged)
        fail_once("second ack", "reg_ack rose again for a request that was acknowledged and never lowered");
      if (!reg_ack && ack_q && req_q)
        fail_once("ack fell early", "reg_ack fell while reg_req was 1");

      if (reg_ack && !ack_q) begin
        rdata_q <= reg_rdata;
        rdata_held <= 1'b1;
      end else if (rdata_held && reg_rdata !== rdata_q) begin
        fail_once("rdata held", $sformatf("reg_rdata changed from %s to %s while no reg_ack rose", hex32(rdata_q),
                                          hex32(reg_rdata)));
        rdata_q <= reg_rdata;
      end

      // the bound starts once both resets have passed their synchronizers
      if (reg_req && !reg_ack && !request_acknowledged && reg_edges_since_release >= 6)
        ack_rise_wait <= ack_rise_wait + 1;
      else
        ack_rise_wait <= 0;
      if (!reg_req && reg_ack)
        ack_fall_wait <= ack_fall_wait + 1;
      else
        ack_fall_wait <= 0;
      if (reg_req && !reg_ack && ack_rise_wait == REG_ACK_CYCLES + 1)
        fail($sformatf("reg_ack not risen %0d reg_clk cycles after reg_req", REG_ACK_CYCLES));
      if (!reg_req && reg_ack && ack_fall_wait == REG_ACK_CYCLES + 1)
        fail($sformatf("reg_ack not fallen %0d reg_clk cycles after reg_req fell", REG_ACK_CYCLES));
    end
    ack_q <= reg_ack;
    req_q <= reg_req;

    // one request is one access, across resets too, until reg_req is seen at 0
    request_acknowledged <= reg_req && (request_acknowledged || reg_ack);
  end

  // test cases from the reference model
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_FRAME = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_FLUSH_DONE = 4;
  localparam int OP_BUSY_WRITE = 5;
  localparam int OP_SELF_TEST_DONE = 6;
  localparam int OP_BOUND = 7;
  localparam int MAX_SCRIPT_WORDS = 4096;
  localparam int MAX_INPUT_BEATS = 131072;
  localparam int MAX_TILE_BEATS = 16384;

  // the top bit marks an entry that the file did not fill
  logic [32:0] script [0:MAX_SCRIPT_WORDS-1];
  logic [34:0] beats [0:MAX_INPUT_BEATS-1];
  logic [81:0] expected_tiles [0:MAX_TILE_BEATS-1];
  int script_words = 0;
  int input_beats = 0;
  int expected_tile_beats = 0;
  int tile_beats = 0;

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};

    foreach (script[i])
      script[i] = {1'b1, 32'h0};
    foreach (beats[i])
      beats[i] = {1'b1, 34'h0};
    foreach (expected_tiles[i])
      expected_tiles[i] = {1'b1, 81'h0};

    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "input.hex"}, beats);
    $readmemh({folder, "tiles.hex"}, expected_tiles);

    script_words = 0;
    while (script_words < MAX_SCRIPT_WORDS && !script[script_words][32])
      script_words++;
    input_beats = 0;
    while (input_beats < MAX_INPUT_BEATS && !beats[input_beats][34])
      input_beats++;
    expected_tile_beats = 0;
    while (expected_tile_beats < MAX_TILE_BEATS && !expected_tiles[expected_tile_beats][81])
      expected_tile_beats++;
    if (script_words == 0 || input_beats == 0 || expected_tile_beats == 0)
      fail({"case files missing or empty in ", folder});
    note($sformatf("case %s: %0d script words, %0d input beats, %0d tile beats", name, script_words,
                   input_beats, expected_tile_beats));
  endtask

  // frame source
  int source_gap_percent = 0;
  int source_gap_max = 4;
  int source_first [$];
  int source_count [$];
  bit source_active = 1'b0;
  bit source_abort = 1'b0;

  // stimulus changes at falling edges, away from the edges where the block samples it
  task automatic source_idle();
    in_valid = 1'b0;
    in_data = $urandom;
    in_sof = $urandom;
    in_eol = $urandom;
  endtask

  task automatic send_beats(input int first, input int count);
    bit accepted;

    @(negedge clk);
    for (int i = first; i < first + count && !source_abort; i++) begin
      in_data = beats[i][31:0];
      in_sof = beats[i][32];
      in_eol = beats[i][33];
      in_valid = 1'b1;
      do begin
        accepted = in_ready;
        @(negedge clk);
      end while (!accepted && !source_abort);
      if (i < first + count - 1 && $urandom_range(99) < source_gap_percent) begin
        source_idle();
        repeat ($urandom_range(source_gap_max, 1))
          @(negedge clk);
      end
    end
  endtask

  initial begin
    forever begin
      wait (source_first.size() > 0);
      source_active = 1'b1;
      send_beats(source_first[0], source_count[0]);
      void'(source_first.pop_front());
      void'(source_count.pop_front());
      if (source_first.size() == 0 || source_abort)
        source_idle();
      source_active = 1'b0;
    end
  end

  task automatic queue_beats(input int first, input int count);
    if (first + count > input_beats)
      fail($sformatf("case needs beats %0d to %0d, input has %0d", first, first + count - 1, input_beats));
    source_first.push_back(first);
    source_count.push_back(count);
  endtask

  task automatic abort_source();
    source_abort = 1'b1;
    wait (!source_active);
    source_first.delete();
    source_count.delete();
    source_idle();
    source_abort = 1'b0;
  endtask

  // input rules, to know which beat completes a frame
  bit parse_started = 1'b0;
  bit parse_tail = 1'b0;
  int parse_line = 0;
  int parse_beat = 0;

  function automatic bit parse_completes(input bit sof, input bit eol);
    if (parse_tail) begin
      if (eol)
        parse_tail = 1'b0;
      return 1'b0;
    end
    if (!parse_started) begin
      if (!sof)
        return 1'b0;
      parse_started = 1'b1;
      parse_line = 0;
      parse_beat = 0;
    end else if (sof && (parse_line != 0 || parse_beat != 0)) begin
      parse_line = 0;
      parse_beat = 0;
    end

    parse_beat++;
    if (eol || parse_beat == 32) begin
      parse_tail = !eol;
      parse_line++;
      parse_beat = 0;
    end
    if (parse_line < 128)
      return 1'b0;

    // a long last line ends the frame, and its tail belongs to the next one
    parse_started = 1'b0;
    parse_tail = 1'b0;
    return 1'b1;
  endfunction

  // the input error that a beat reports, from the parser's state before the beat
  localparam int INPUT_NO_ERROR = -1;
  localparam int INPUT_MISSING_START = 0;
  localparam int INPUT_REPEATED_START = 1;
  localparam int INPUT_SHORT_LINE = 2;
  localparam int INPUT_LONG_LINE = 3;

  longint error_beat_edge [$];
  int error_beat_kind [$];

  function automatic string input_error_name(input int kind);
    case (kind)
      INPUT_MISSING_START:
        return "missing start";
      INPUT_REPEATED_START:
        return "repeated start";
      INPUT_SHORT_LINE:
        return "short line";
      default:
        return "long line";
    endcase
  endfunction

  function automatic int input_error_kind(input bit sof, input bit eol);
    int position = parse_beat;
    int kind = INPUT_NO_ERROR;

    if (parse_tail)
      return INPUT_NO_ERROR;
    if (!parse_started) begin
      if (!sof)
        return INPUT_MISSING_START;
      position = 0;
    end else if (sof && (parse_line != 0 || parse_beat != 0)) begin
      kind = INPUT_REPEATED_START;
      position = 0;
    end
    if (kind == INPUT_NO_ERROR && eol && position < 31)
      kind = INPUT_SHORT_LINE;
    if (kind == INPUT_NO_ERROR && !eol && position == 31)
      kind = INPUT_LONG_LINE;
    return kind;
  endfunction

  function automatic void note_input_beat(input bit sof, input bit eol);
    int kind = input_error_kind(sof, eol);
    if (kind != INPUT_NO_ERROR) begin
      error_beat_edge.push_back(core_cycle);
      error_beat_kind.push_back(kind);
    end
  endfunction

  // in_ready rules and frame done
  int beats_accepted = 0;
  int frames_completed = 0;
  int frames_done = 0;
  longint last_beat_edge = 0;
  longint done_edge = 0;
  int own_frame_cycles = 0;
  int tiles_at_done = 0;
  int input_gate_beat = 0;
  int input_gate_tiles = 0;
  bit awaiting_done = 1'b0;
  bit wake_seen = 1'b0;
  bit wake_from_idle = 1'b0;
  bit irq_marks_done = 1'b1;
  longint wake_edge = 0;
  int wake_latency = 0;
  int idle_wake_latency = 0;
  logic irq_q = 1'b0;
  logic in_ready_q = 1'b0;
  logic in_valid_q = 1'b0;
  int tile_history [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      awaiting_done = 1'b0;
      wake_seen = 1'b0;
      parse_started = 1'b0;
      parse_tail = 1'b0;
    end else if (out_of_reset) begin
      if (in_ready && core_edges_since_release <= MOSAIC_CLEAR_CYCLES)
        fail_once("clear", "in_ready rose before the mosaic clear after reset could have ended");

      // the tile count a few cycles back stands for the count at the done cycle
      if (awaiting_done && irq_marks_done && irq && !irq_q) begin
        awaiting_done = 1'b0;
        done_edge = core_cycle;
        own_frame_cycles = int'(core_cycle - last_beat_edge);
        tiles_at_done = tile_history[(core_cycle - 4) % 8];
        frames_done++;
      end
      if (awaiting_done && !irq_marks_done && in_ready) begin
        awaiting_done = 1'b0;
        done_edge = core_cycle;
        own_frame_cycles = 0;
        tiles_at_done = -1;
        frames_done++;
      end
      if (in_ready && awaiting_done)
        fail_once("ready before done", "in_ready is 1 between a frame's last beat and its done");

      if (!awaiting_done && !wake_seen && in_valid) begin
        wake_seen = 1'b1;
        wake_from_idle = !in_valid_q && !self_test_window;
        wake_edge = core_cycle;
      end
      if (in_ready && !wake_seen)
        fail_once("ready while waiting", "in_ready is 1 while the block waits for a frame");
      if (in_ready && !in_ready_q) begin
        wake_latency = int'(core_cycle - wake_edge);
        if (wake_from_idle && wake_latency < 2)
          fail($sformatf("in_ready rose %0d cycles after in_valid woke the block", wake_latency));
        if (wake_from_idle)
          idle_wake_latency = wake_latency;
      end

      if (in_valid && in_ready) begin
        if (beats_accepted >= input_gate_beat && tile_beats < input_gate_tiles)
          fail($sformatf("frame input accepted after %0d of the flush's %0d tile beats", tile_beats, input_gate_tiles));
        beats_accepted++;
        note_input_beat(in_sof, in_eol);
        if (parse_completes(in_sof, in_eol)) begin
          frames_completed++;
          last_beat_edge = core_cycle;
          awaiting_done = 1'b1;
          wake_seen = 1'b0;
        end
      end
    end
    tile_history[core_cycle % 8] = tile_beats;
    irq_q <= irq;
    in_ready_q <= in_ready;
    in_valid_q <= in_valid;
  end

  // port activity around a self-test
  always @(posedge reg_ack) begin
    ack_rise_edge = core_cycle;
    ack_rise_ns = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      test_clear_until = 0;
    end else if (out_of_reset) begin
      if (irq && !irq_q) begin
        irq_rise_edge = core_cycle;
        irq_rise_ns = $realtime;
      end
      if (tile_valid)
        last_tile_valid_edge = core_cycle;
      if (in_ready)
        last_in_ready_edge = core_cycle;
      if (in_ready && !in_ready_q)
        in_ready_rise_edge = core_cycle;
      if (in_ready && core_cycle <= test_clear_until)
        fail_once("test clear", "in_ready rose before the mosaic clear after a self-test could have ended");
    end
  end

  // tile sink
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL = 2;
  localparam int SINK_HOLD = 3;

  int tile_mismatches = 0;
  int sink_mode = SINK_READY;
  int sink_percent = 50;
  int sink_low_cycles = 0;
  int sink_high_cycles = 0;
  int sink_count = 0;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY:
        tile_ready = 1'b1;
      SINK_RANDOM:
        tile_ready = ($urandom_range(99) < sink_percent);
      SINK_STALL: begin
        sink_count = (sink_count + 1) % (sink_low_cycles + sink_high_cycles + 1);
        tile_ready = (sink_count > sink_low_cycles);
      end
      default:
        tile_ready = 1'b0;
    endcase
  end

  logic tile_valid_q = 1'b0;
  logic tile_ready_q = 1'b0;
  logic [63:0] tile_data_q = 64'h0;
  logic [15:0] tile_addr_q = 16'h0;
  logic tile_last_q = 1'b0;
  int beat_in_tile = 0;
  int next_tile_row = 0;
  logic [15:0] tile_address = 16'h0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid_q <= 1'b0;
      beat_in_tile = 0;
      next_tile_row = 0;
    end else if (out_of_reset) begin
      if (tile_valid_q && !tile_ready_q
          && (!tile_valid || tile_data !== tile_data_q || tile_addr !== tile_addr_q || tile_last !== tile_last_q))
        fail_once("tile hold", "tile beat changed or withdrawn before it was accepted");

      if (tile_valid && tile_ready) begin
        if (beat_in_tile == 0) begin
          if (tile_addr[1:0] != next_tile_row[1:0] || (next_tile_row != 0 && tile_addr[15:2] != tile_address[15:2]))
            fail_once("tile order", $sformatf("tile %h follows tile %h", tile_addr, tile_address));
          tile_address = tile_addr;
          next_tile_row = (tile_addr[1:0] + 1) % 4;
        end else if (tile_addr !== tile_address) begin
          fail_once("tile address", $sformatf("tile_addr changed from %h to %h inside a tile", tile_address, tile_addr));
        end
        if (tile_last !== (beat_in_tile == 127))
          fail_once("tile_last", $sformatf("tile_last %b on beat %0d of tile %h", tile_last, beat_in_tile, tile_addr));
        beat_in_tile = (beat_in_tile + 1) % 128;

        if (tile_beats >= expected_tile_beats) begin
          tile_mismatches++;
          if (tile_mismatches <= 3)
            fail($sformatf("tile beat %0d (tile %h) not expected, only %0d are", tile_beats, tile_addr, expected_tile_beats));
        end else if ({tile_last, tile_addr, tile_data} !== expected_tiles[tile_beats][80:0]) begin
          tile_mismatches++;
          if (tile_mismatches <= 3)
            fail($sformatf("tile beat %0d: tile %h data %h, expected tile %h data %h", tile_beats, tile_addr, tile_data,
                           expected_tiles[tile_beats][79:64], expected_tiles[tile_beats][63:0]));
        end
        tile_beats++;
      end
      tile_valid_q <= tile_valid;
      tile_ready_q <= tile_ready;
      tile_data_q <= tile_data;
      tile_addr_q <= tile_addr;
      tile_last_q <= tile_last;
    end
  end

  // case interpreter
  bit option_back_to_back = 1'b1;
  bit option_clear_irq = 1'b1;
  bit option_late_start = 1'b0;
  bit option_busy_writes = 1'b0;
  bit option_hammer = 1'b0;
  bit option_frame_limit = 1'b1;
  bit case_aborted = 1'b0;
  int case_pc = 0;
  int case_stop_pc = -1;
  int case_beat = 0;
  int case_frames = 0;
  int queued_frame_pc = -1;
  int accepted_base = 0;
  int completed_base = 0;
  int done_base = 0;
  int worst_frame_cycles = 0;
  int worst_own_cycles = 0;
  int cycles_offset = -1;
  int frame_cycles_seen [$];
  logic [31:0] held_commands = 32'h0;
  logic [7:0] busy_address [$];
  logic [31:0] busy_data [$];
  real first_frame_ns = 0.0;
  real last_done_ns = 0.0;

  function automatic logic [31:0] word(input int index);
    return script[index][31:0];
  endfunction

  function automatic int command_length(input logic [31:0] opcode);
    case (opcode)
      OP_WRITE, OP_FRAME, OP_BUSY_WRITE, OP_SELF_TEST_DONE:
        return 3;
      OP_CHECK, OP_BOUND:
        return 4;
      OP_FLUSH_DONE:
        return 2;
      default:
        return 1;
    endcase
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // reset of both domains and the mosaic clear
  task automatic reset_block(input real length_ns);
    logic [31:0] status;
    int polls = 0;

    abort_source();
    #($urandom_range(19, 0) * 1.0);
    apply_reset(1'b1, 1'b1, length_ns);
    out_of_reset = 1'b1;
    wait_cycles(MOSAIC_CLEAR_CYCLES);
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      fail("STATUS.busy still 1 long after the reset");
  endtask

  task automatic start_case(input string name);
    reset_block(RESET_NS);
    begin_case(name);
  endtask

  task automatic begin_case(input string name);
    load_case(name);
    case_aborted = 1'b0;
    tile_beats = 0;
    input_gate_tiles = 0;
    accepted_base = beats_accepted;
    completed_base = frames_completed;
    done_base = frames_done;
    case_pc = 0;
    case_beat = 0;
    case_frames = 0;
    queued_frame_pc = -1;
    held_commands = 32'h0;
    busy_address.delete();
    busy_data.delete();
    frame_cycles_seen.delete();
  endtask

  task automatic wait_completed(input int count, input int limit_cycles);
    int waited = 0;
    while (frames_completed < count && waited < limit_cycles && !case_aborted) begin
      @(posedge clk);
      waited++;
    end
    if (frames_completed < count && !case_aborted)
      fail($sformatf("frame %0d not accepted within %0d cycles", count - completed_base, limit_cycles));
  endtask

  task automatic wait_done(input int count, input int limit_cycles);
    logic [31:0] frame_count;
    int waited = 0;

    // with irq left set, FRAME_COUNT tells that a frame is done
    while (frames_done < count && waited < limit_cycles && !case_aborted) begin
      if (irq_marks_done) begin
        @(posedge clk);
        waited++;
      end else begin
        reg_read(ADDR_FRAME_COUNT, frame_count);
        waited += 10;
        if (frames_done < count && frame_count == count - done_base && awaiting_done) begin
          awaiting_done = 1'b0;
          tiles_at_done = -1;
          own_frame_cycles = 0;
          done_edge = core_cycle;
          frames_done++;
        end
      end
    end
    if (frames_done < count && !case_aborted)
      fail($sformatf("frame %0d not done within %0d cycles", count - done_base, limit_cycles));
  endtask

  // writes that the block must ignore while busy
  task automatic protected_writes();
    logic [7:0] addresses [6] = '{ADDR_SEARCH_RANGE, ADDR_SHARPNESS, ADDR_OUTLIER, ADDR_FEATHER,
                                  ADDR_DET_FLOOR, ADDR_WINDOW_ORIGIN};
    logic [31:0] previous [6];

    foreach (addresses[i])
      reg_read(addresses[i], previous[i]);
    foreach (addresses[i])
      reg_write(addresses[i], $urandom);
    reg_write(ADDR_TRANSFORM_ANGLE, $urandom);
    reg_write(ADDR_TRANSFORM_X, $urandom);
    reg_write(ADDR_TRANSFORM_Y, $urandom);
    foreach (addresses[i])
      reg_expect(addresses[i], previous[i], "write while busy");
  endtask

  // MOTION_*, FIT_STATUS and TRANSFORM_* while the fit updates them
  task automatic hammer_reads(input int frame_pc, input int done_count);
    logic [7:0] addresses [7] = '{ADDR_MOTION_ANGLE, ADDR_MOTION_X, ADDR_MOTION_Y, ADDR_FIT_STATUS,
                                  ADDR_TRANSFORM_ANGLE, ADDR_TRANSFORM_X, ADDR_TRANSFORM_Y};
    int group [7] = '{0, 0, 0, 1, 2, 2, 2};
    logic [31:0] old_value [7];
    logic [31:0] new_value [7];
    bit has_new [7];
    bit group_new [3] = '{1'b0, 1'b0, 1'b0};
    logic [31:0] value;
    int reads = 0;
    int new_reads = 0;
    int pc = frame_pc + 3;

    foreach (addresses[i])
      has_new[i] = 1'b0;
    while (word(pc) == OP_CHECK) begin
      foreach (addresses[i])
        if (word(pc + 1) == addresses[i] && word(pc + 2) == 32'hFFFF_FFFF) begin
          new_value[i] = word(pc + 3);
          has_new[i] = 1'b1;
        end
      pc += 4;
    end
    foreach (addresses[i])
      reg_read(addresses[i], old_value[i]);

    while (frames_done < done_count && !case_aborted) begin
      foreach (addresses[i]) begin
        reg_read(addresses[i], value);
        reads++;
        if (!has_new[i])
          continue;
        if (value === new_value[i] && value !== old_value[i]) begin
          group_new[group[i]] = 1'b1;
          new_reads++;
        end else if (value === old_value[i] && value !== new_value[i] && group_new[group[i]])
          fail($sformatf("register %02h reads its old value after its group changed", addresses[i]));
        else if (value !== old_value[i])
          fail($sformatf("register %02h reads %s during the fit, neither old %s nor new %s", addresses[i],
                         hex32(value), hex32(old_value[i]), hex32(new_value[i])));
      end
    end
    note($sformatf("frame %0d: %0d reads while it was processed, %0d of them after the fit", case_frames, reads,
                   new_reads));
  endtask

  // a clear of frame_done aimed at the cycle in which the frame is done
  bit option_targeted_clear = 1'b0;
  int predicted_cycles [$];
  int clear_shift [$];
  int clear_latency = 0;
  int exact_hits = 0;
  longint clear_edge = 0;
  longint irq_fall_edge = 0;
  int irq_falls = 0;

  always @(posedge clk)
    if (rst_n && irq_q && !irq) begin
      irq_fall_edge = core_cycle;
      irq_falls++;
    end

  // measured while the next frame is taken in, since an idle block may take longer to wake its register file
  task automatic measure_clear_latency();
    logic [31:0] unused;
    bit acknowledged;

    if (irq !== 1'b1)
      fail("irq not set before the clear is measured");
    reg_lock();
    reg_locked_transfer(1'b1, ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_FLUSH_DONE, unused, acknowledged);
    reg_unlock();
    clear_latency = int'(irq_fall_edge - req_edge);
    if (irq !== 1'b0 || clear_latency <= 0)
      fail("irq did not fall after a clear");
    note($sformatf("a clear of IRQ_STATUS shows at irq %0d cycles after reg_req", clear_latency));
  endtask

  // reg_clk edges fall on every other clk edge, so one stretched reg_clk cycle changes their parity
  task automatic targeted_clear();
    logic [31:0] unused;
    bit acknowledged;
    int index = case_frames - 1;
    longint target = last_beat_edge + predicted_cycles[index] + cycles_offset - clear_latency + clear_shift[index];

    reg_lock();
    @(negedge reg_clk);
    if ((target - core_cycle) % 2 != 0) begin
      reg_stretch_ns = clk_period_ns;
      @(negedge reg_clk);
    end
    while (core_cycle < target)
      @(negedge reg_clk);
    reg_start_now = 1'b1;
    reg_locked_transfer(1'b1, ADDR_IRQ_STATUS, IRQ_FRAME_DONE, unused, acknowledged);
    reg_unlock();
    clear_edge = req_edge + clear_latency;
  endtask

  task automatic judge_clear();
    logic [31:0] irq_status;
    int distance = int'(clear_edge - done_edge);

    reg_read(ADDR_IRQ_STATUS, irq_status);
    note($sformatf("frame %0d: the clear met frame_done %0d cycles after its setting, IRQ_STATUS %0d", case_frames,
                   distance, irq_status));
    if (irq_status[0] !== (distance <= 0))
      fail($sformatf("frame %0d: frame_done %0d with the clear %0d cycles after the done", case_frames, irq_status[0],
                     distance));
    if (distance > 0 && irq_fall_edge != clear_edge)
      fail($sformatf("frame %0d: the clear showed at irq %0d cycles after reg_req, %0d when measured", case_frames,
                     int'(irq_fall_edge - clear_edge) + clear_latency, clear_latency));
    if (distance == 0)
      exact_hits++;
  endtask

  // IRQ_STATUS, IRQ_ENABLE and irq over one frame, from the cycles in which the events show at irq
  localparam int EVENT_FIT = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_CLEAR = 2;
  localparam int EVENT_ENABLE = 3;
  localparam int WRITE_LATENCY_GUESS = 4;
  localparam int PORT_REST_CYCLES = 10;
  localparam int UNTIMED_FIT = 1000000;
  localparam int UNTIMED_DONE = 2000000;

  bit option_irq_model = 1'b0;
  bit option_input_irq = 1'b0;
  bit option_self_test_irq = 1'b0;
  logic [31:0] irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
  logic [2:0] enable_shadow = 3'b011;
  logic [2:0] frame_enable = 3'b011;
  int fit_cycles = 0;
  int done_cycles = 0;
  int write_latency = 0;
  longint frame_edge = 0;
  longint event_edge [$];
  int event_kind [$];
  logic [2:0] event_data [$];
  longint irq_edge [$];
  logic irq_level [$];

  // per frame of a case: IRQ_ENABLE at its last beat, a write while busy, a write aimed at an event
  logic [2:0] plan_enable [int];
  logic [2:0] plan_busy_enable [int];
  int plan_measure [int];
  int plan_aim_event [int];
  logic [7:0] plan_aim_address [int];
  logic [2:0] plan_aim_data [int];
  int plan_aim_shift [int];

  always @(posedge clk)
    if ((option_irq_model || option_input_irq || option_self_test_irq) && rst_n && out_of_reset && irq !== irq_q) begin
      irq_edge.push_back(core_cycle);
      irq_level.push_back(irq);
    end

  function automatic void add_event(input longint cycle, input int kind, input logic [2:0] data);
    int index = event_edge.size();
    while (index > 0 && event_edge[index - 1] > cycle)
      index--;
    event_edge.insert(index, cycle);
    event_kind.insert(index, kind);
    event_data.insert(index, data);
  endfunction

  function automatic void clear_irq_plan();
    plan_enable.delete();
    plan_busy_enable.delete();
    plan_measure.delete();
    plan_aim_event.delete();
    plan_aim_address.delete();
    plan_aim_data.delete();
    plan_aim_shift.delete();
    fit_cycles = 0;
    done_cycles = 0;
    write_latency = 0;
    enable_shadow = IRQ_ENABLE_RESET;
  endfunction

  function automatic void plan_aim(input int frame, input int event_kind_aimed, input logic [7:0] address,
                                   input logic [2:0] data, input int shift);
    plan_aim_event[frame] = event_kind_aimed;
    plan_aim_address[frame] = address;
    plan_aim_data[frame] = data;
    plan_aim_shift[frame] = shift;
  endfunction

  // A write outside the events of a frame, and the irq level that it must leave. A request that closely
  // follows another access waits for the previous acknowledge to clear in the bridge, so the port rests
  // first, as it does before an aimed write, and every write reaches the core with the same latency.
  task automatic irq_write(input logic [7:0] address, input logic [31:0] data, input logic level);
    logic [31:0] unused;
    bit acknowledged;
    logic previous;
    int found = -1;

    reg_lock();
    repeat (PORT_REST_CYCLES)
      @(negedge reg_clk);
    previous = irq;
    reg_start_now = 1'b1;
    reg_locked_transfer(1'b1, address, data, unused, acknowledged);
    reg_unlock();
    if (address == ADDR_IRQ_ENABLE)
      enable_shadow = data[2:0];
    foreach (irq_edge[i])
      if (found < 0 && irq_edge[i] > req_edge)
        found = i;
    if (level === previous) begin
      if (found >= 0 || irq !== level)
        fail($sformatf("irq changed after a write of %s to %02h, expected to stay %0d", hex32(data), address, level));
    end else if (found < 0 || irq_level[found] !== level || irq !== level) begin
      fail($sformatf("irq stayed %0d after a write of %s to %02h", previous, hex32(data), address));
    end else if (write_latency == 0) begin
      write_latency = int'(irq_edge[found] - req_edge);
      note($sformatf("a write to %02h shows at irq %0d cycles after reg_req", address, write_latency));
    end else if (irq_edge[found] - req_edge != write_latency) begin
      fail($sformatf("a write to %02h showed at irq %0d cycles after reg_req, %0d when measured", address,
                     int'(irq_edge[found] - req_edge), write_latency));
    end
  endtask

  task automatic enable_while_waiting(input logic [31:0] data, input logic level);
    logic [31:0] status;

    reg_read(ADDR_STATUS, status);
    if (status[0])
      fail("STATUS.busy is 1 where the block should wait");
    irq_write(ADDR_IRQ_ENABLE, data, level);
    reg_expect(ADDR_IRQ_ENABLE, data & IRQ_ENABLE_MASK, "IRQ_ENABLE written while waiting");
  endtask

  // from the frame's last beat on
  task automatic begin_frame_irq();
    logic [31:0] unused;
    logic [31:0] status;
    logic [2:0] data;
    bit acknowledged;

    frame_edge = last_beat_edge;
    frame_enable = enable_shadow;
    event_edge.delete();
    event_kind.delete();
    event_data.delete();
    irq_edge.delete();
    irq_level.delete();
    if (!plan_busy_enable.exists(case_frames))
      return;

    data = plan_busy_enable[case_frames];
    reg_lock();
    reg_locked_transfer(1'b1, ADDR_IRQ_ENABLE, data, unused, acknowledged);
    reg_unlock();
    add_event(req_edge + (write_latency > 0 ? write_latency : WRITE_LATENCY_GUESS), EVENT_ENABLE, data);
    enable_shadow = data;
    reg_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("frame %0d: STATUS.busy 0 right after the last beat", case_frames));
    reg_expect(ADDR_IRQ_ENABLE, data, "IRQ_ENABLE written while busy");
  endtask

  // a write that shows at irq in a chosen cycle around the fit's update or the done
  task automatic aim_irq_write();
    logic [31:0] unused;
    bit acknowledged;
    int frame = case_frames;
    longint target;
    logic [7:0] address;
    logic [2:0] data;

    if (!plan_aim_event.exists(frame))
      return;
    if (fit_cycles == 0 || done_cycles == 0 || write_latency == 0) begin
      fail($sformatf("frame %0d: a write is aimed before the cycles were measured", frame));
      return;
    end
    address = plan_aim_address[frame];
    data = plan_aim_data[frame];
    target = frame_edge + (plan_aim_event[frame] == EVENT_FIT ? fit_cycles : done_cycles) + plan_aim_shift[frame]
             - write_latency;

    reg_lock();
    @(negedge reg_clk);
    if ((target - core_cycle) % 2 != 0) begin
      reg_stretch_ns = clk_period_ns;
      @(negedge reg_clk);
    end
    while (core_cycle < target)
      @(negedge reg_clk);
    reg_start_now = 1'b1;
    reg_locked_transfer(1'b1, address, data, unused, acknowledged);
    reg_unlock();
    if (req_edge != target)
      fail($sformatf("frame %0d: the aimed write started on cycle %0d, aimed at %0d", frame, req_edge, target));
    add_event(req_edge + write_latency, address == ADDR_IRQ_ENABLE ? EVENT_ENABLE : EVENT_CLEAR, data);
    if (address == ADDR_IRQ_ENABLE)
      enable_shadow = data;
  endtask

  function automatic int first_rise();
    foreach (irq_edge[i])
      if (irq_level[i] === 1'b1)
        return int'(irq_edge[i] - frame_edge);
    return 0;
  endfunction

  function automatic string edge_list(input longint cycles [$], input logic levels [$]);
    string text = "";
    foreach (cycles[i])
      text = {text, $sformatf(" %s@%0d", levels[i] ? "rise" : "fall", cycles[i] - frame_edge)};
    return cycles.size() == 0 ? " none" : text;
  endfunction

  // the frame's irq changes, IRQ_STATUS and IRQ_ENABLE against the rules, then the clear
  task automatic judge_frame_irq(input int pc);
    logic [31:0] fit_status = 32'h0;
    logic [2:0] status = 3'b000;
    logic [2:0] enable = frame_enable;
    logic [2:0] enable_next;
    logic [2:0] sets;
    logic [2:0] clears;
    logic level = 1'b0;
    longint expected_edge [$];
    logic expected_level [$];
    longint cycle;
    int index = 0;
    bit timed;
    bit same;
    int frame = case_frames;

    for (int next = pc + 3; word(next) == OP_CHECK; next += 4)
      if (word(next + 1) == ADDR_FIT_STATUS)
        fit_status = word(next + 3);

    if (plan_measure.exists(frame)) begin
      if (plan_measure[frame] == EVENT_FIT)
        fit_cycles = first_rise();
      else
        done_cycles = first_rise();
      note($sformatf("frame %0d: irq rose %0d cycles after the last beat for %s", frame, first_rise(),
                     plan_measure[frame] == EVENT_FIT ? "fit_failed" : "frame_done"));
      if (first_rise() == 0)
        fail($sformatf("frame %0d: irq did not rise for the measurement", frame));
    end
    timed = fit_cycles > 0 && done_cycles > 0 && write_latency > 0;
    if (fit_status[16])
      add_event(frame_edge + (fit_cycles > 0 ? fit_cycles : UNTIMED_FIT), EVENT_FIT, 3'b000);
    add_event(frame_edge + (done_cycles > 0 ? done_cycles : UNTIMED_DONE), EVENT_DONE, 3'b000);

    // a fit sets its flag under the enable from before a write in the same cycle,
    // and irq follows the new status and the new enable
    while (index < event_edge.size()) begin
      cycle = event_edge[index];
      sets = 3'b000;
      clears = 3'b000;
      enable_next = enable;
      while (index < event_edge.size() && event_edge[index] == cycle) begin
        case (event_kind[index])
          EVENT_FIT:
            sets[2] = enable[2];
          EVENT_DONE:
            sets[0] = 1'b1;
          EVENT_CLEAR:
            clears = clears | event_data[index];
          default:
            enable_next = event_data[index];
        endcase
        index++;
      end
      status = sets | (status & ~clears);
      enable = enable_next;
      if ((|(status & enable)) !== level) begin
        level = !level;
        expected_edge.push_back(cycle);
        expected_level.push_back(level);
      end
    end

    same = expected_edge.size() == irq_edge.size();
    foreach (expected_edge[i])
      if (same && (expected_level[i] !== irq_level[i] || (timed && expected_edge[i] != irq_edge[i])))
        same = 1'b0;
    if (!same)
      fail($sformatf("frame %0d: irq changes%s, expected%s%s", frame, edge_list(irq_edge, irq_level),
                     edge_list(expected_edge, expected_level), timed ? "" : " (order only)"));
    else
      note($sformatf("frame %0d: IRQ_STATUS %0d, IRQ_ENABLE %0d, irq changes%s", frame, status, enable,
                     edge_list(irq_edge, irq_level)));
    reg_expect(ADDR_IRQ_STATUS, status, $sformatf("frame %0d", frame));
    reg_expect(ADDR_IRQ_ENABLE, enable, $sformatf("frame %0d", frame));
    if (irq !== level)
      fail($sformatf("frame %0d: irq %b after the done, expected %b", frame, irq, level));

    // a flag held under its mask raises irq once enabled, and the clear lowers it
    if ((status & ~enable) != 3'b000) begin
      enable = enable | status;
      irq_write(ADDR_IRQ_ENABLE, enable, 1'b1);
    end
    status = status & ~irq_clear_bits[2:0];
    irq_write(ADDR_IRQ_STATUS, irq_clear_bits, |(status & enable));
    reg_expect(ADDR_IRQ_STATUS, status, $sformatf("frame %0d, after the clear of %0d", frame, irq_clear_bits));
    if (plan_enable.exists(frame + 1))
      irq_write(ADDR_IRQ_ENABLE, plan_enable[frame + 1], |(status & plan_enable[frame + 1]));
  endtask

  // IRQ_STATUS bit 3 against single input errors, each taken on a chosen clk edge, and a register access aimed
  // at the cycle in which the error sets the bit
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;
  localparam int AIM_LEAD = 64;
  // an error beat taken on one clk edge is reported in the next cycle, and bit 3 and irq change on the edge after
  localparam int INPUT_IRQ_EDGES = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam int LINE_LIMIT = 100;
  localparam int FRAME_WAIT_CYCLES = 3000;
  localparam int FRAME_WAIT_POLLS = 2000;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] status;
    logic [3:0] enable;
    logic released;
    logic again;
    logic [1:0] access;
    logic [7:0] address;
    logic [3:0] data;
    logic signed [7:0] shift;
  } episode_t;

  episode_t episodes [$];
  int episodes_run = 0;
  int wake_offset = -1;
  longint beat_taken = 0;
  bit block_waits = 1'b0;
  bit frame_time_noted = 1'b0;

  function automatic void plan_episode(input int kind, input logic [3:0] status, input logic [3:0] enable,
                                       input int access, input logic [7:0] address, input logic [3:0] data,
                                       input int shift);
    episode_t episode;
    episode.kind = 2'(kind);
    episode.status = status;
    episode.enable = enable;
    episode.released = 1'b0;
    episode.again = 1'b0;
    episode.access = 2'(access);
    episode.address = address;
    episode.data = data;
    episode.shift = 8'(shift);
    episodes.push_back(episode);
  endfunction

  // IRQ_ENABLE left at its reset value, as software of release 2.0 leaves it
  function automatic void plan_released(input int kind, input logic [3:0] status);
    plan_episode(kind, status, IRQ_ENABLE_RESET[3:0], ACCESS_NONE, 8'h0, 4'h0, 0);
    episodes[episodes.size() - 1].released = 1'b1;
  endfunction

  // a missing start on a beat after the frame's first dropped one
  function automatic void plan_again(input logic [3:0] status, input logic [3:0] enable, input int access,
                                     input logic [7:0] address, input logic [3:0] data, input int shift);
    plan_episode(INPUT_MISSING_START, status, enable, access, address, data, shift);
    episodes[episodes.size() - 1].again = 1'b1;
  endfunction

  // beats straight onto the port while the case source is idle, the first one presented for the clk edge
  // present_at and each held until it is taken
  task automatic drive_beats(input int count, input bit sof, input bit eol, input longint present_at);
    bit accepted = 1'b1;
    int waited;

    @(negedge clk);
    while (core_cycle < present_at)
      @(negedge clk);
    for (int i = 0; i < count && accepted; i++) begin
      in_data = $urandom;
      in_sof = sof;
      in_eol = eol;
      in_valid = 1'b1;
      waited = 0;
      do begin
        accepted = in_ready;
        beat_taken = core_cycle;
        @(negedge clk);
        waited++;
      end while (!accepted && waited < FRAME_WAIT_POLLS * 10);
      block_waits = 1'b0;
    end
    source_idle();
    if (!accepted)
      fail("an input beat was not taken");
  endtask

  // the rest of the frame as one-beat lines, a start held for the next frame, then the wait for the block
  // to wait again
  task automatic complete_frame();
    logic [31:0] status;
    int polls = 0;

    reg_write(ADDR_CTRL, CTRL_START);
    if (parse_tail)
      drive_beats(1, 1'b0, 1'b1, 0);
    drive_beats(128 - parse_line, 1'b0, 1'b1, 0);
    if (parse_started)
      fail("the frame is not complete after its last line");
    wait_cycles(FRAME_WAIT_CYCLES);
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < FRAME_WAIT_POLLS);
    if (status[0])
      fail("STATUS.busy still 1 long after a frame's last beat");
    else if (!frame_time_noted)
      note($sformatf("a first frame of one-beat lines is processed within %0d cycles", int'(core_cycle - beat_taken)));
    frame_time_noted = 1'b1;
    block_waits = 1'b1;
  endtask

  task automatic aimed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input longint target, output logic [31:0] read_data);
    bit acknowledged;

    reg_lock();
    @(negedge reg_clk);
    if ((target - core_cycle) % 2 != 0) begin
      reg_stretch_ns = clk_period_ns;
      @(negedge reg_clk);
    end
    while (core_cycle < target)
      @(negedge reg_clk);
    reg_start_now = 1'b1;
    reg_locked_transfer(write, address, data, read_data, acknowledged);
    reg_unlock();
    if (req_edge != target)
      fail($sformatf("an access aimed at cycle %0d started on cycle %0d", target, req_edge));
  endtask

  function automatic string episode_name(input episode_t episode);
    string text = $sformatf("%s, IRQ_STATUS %0h, IRQ_ENABLE %0h", input_error_name(episode.kind), episode.status,
                            episode.enable);
    if (episode.released)
      text = {text, " from reset"};
    if (episode.again)
      text = {text, ", a later dropped beat"};
    if (episode.access == ACCESS_WRITE)
      text = {text, $sformatf(", write of %0h to %02h", episode.data, episode.address)};
    if (episode.access == ACCESS_READ)
      text = {text, $sformatf(", read of %02h", episode.address)};
    if (episode.access != ACCESS_NONE && episode.shift < 0)
      text = {text, $sformatf(" %0d cycles before the error", -episode.shift)};
    if (episode.access != ACCESS_NONE && episode.shift > 0)
      text = {text, $sformatf(" %0d cycles after the error", episode.shift)};
    if (episode.access != ACCESS_NONE && episode.shift == 0)
      text = {text, " in the error's cycle"};
    return text;
  endfunction

  // The set of bit 3 takes the enable from before a write in the same cycle and wins over a clear, as
  // STATUS.input_error does. irq follows the new status and enable in the same cycle.
  task automatic run_episode(input episode_t episode);
    int kind = episode.kind;
    int shift = episode.shift;
    bit timed = write_latency > 0;
    bit same;
    string what = episode_name(episode);
    logic [31:0] value;
    logic [31:0] read_value = 32'h0;
    logic [31:0] with_error;
    logic [31:0] without_error;
    logic [31:0] read_mask = 32'hFFFF_FFFF;
    logic [3:0] status = episode.status;
    logic [3:0] enable = episode.enable;
    logic [3:0] enable_next;
    logic [3:0] clears;
    logic [3:0] sets;
    logic flag = 1'b0;
    logic level;
    bit wakes;
    longint taken_aim;
    longint present;
    longint effect;
    longint access_edge = 0;
    longint times [$];
    longint expected_edge [$];
    logic expected_level [$];
    int distance;

    // input state, and bit 3 set beforehand by an error of the preparation
    if (episode.status[3])
      reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
    if (kind == INPUT_MISSING_START && episode.again) begin
      if (parse_started)
        complete_frame();
      if (block_waits || episode.status[3])
        drive_beats(1, 1'b0, 1'b0, 0);
    end else if (kind == INPUT_MISSING_START) begin
      if (!parse_started)
        drive_beats(1, 1'b1, 1'b0, 0);
      complete_frame();
    end else begin
      if (!parse_started)
        drive_beats(1, 1'b1, 1'b0, 0);
      if (parse_tail)
        drive_beats(1, 1'b0, 1'b1, 0);
      if (episode.status[3] || parse_line > LINE_LIMIT)
        drive_beats(1, 1'b1, 1'b0, 0);
      if (kind == INPUT_SHORT_LINE && parse_beat == 31)
        drive_beats(1, 1'b0, 1'b1, 0);
      if (kind == INPUT_LONG_LINE && parse_beat < 31)
        drive_beats(31 - parse_beat, 1'b0, 1'b0, 0);
    end

    // registers before the error, with the block busy unless the error beat is to wake it
    reg_write(ADDR_IRQ_STATUS, {28'h0, ~episode.status});
    reg_write(ADDR_STATUS, STATUS_INPUT_ERROR);
    if (!episode.released)
      reg_write(ADDR_IRQ_ENABLE, {28'h0, episode.enable});
    reg_read(ADDR_IRQ_STATUS, value);
    if (value !== {28'h0, episode.status})
      fail($sformatf("%s: IRQ_STATUS %s before the error", what, hex32(value)));
    reg_read(ADDR_IRQ_ENABLE, value);
    if (value !== {28'h0, episode.enable})
      fail($sformatf("%s: IRQ_ENABLE %s before the error", what, hex32(value)));
    reg_read(ADDR_STATUS, value);
    if (value[3] !== 1'b0 || value[0] !== !block_waits)
      fail($sformatf("%s: STATUS %s before the error", what, hex32(value)));
    level = |(status & enable);
    if (irq !== level)
      fail($sformatf("%s: irq %b before the error", what, irq));

    // the error beat, and the access aimed at the cycle in which it sets the bit
    irq_edge.delete();
    irq_level.delete();
    error_beat_edge.delete();
    error_beat_kind.delete();
    wakes = block_waits;
    taken_aim = core_cycle + AIM_LEAD;
    present = taken_aim - (wakes && wake_offset > 0 ? wake_offset : 0);
    fork
      drive_beats(1, kind == INPUT_REPEATED_START, kind == INPUT_SHORT_LINE, present);
      if (episode.access != ACCESS_NONE)
        aimed_access(episode.access == ACCESS_WRITE, episode.address, {28'h0, episode.data},
                     taken_aim + INPUT_IRQ_EDGES + shift - write_latency, read_value);
    join
    if (wakes && wake_offset < 0) begin
      wake_offset = int'(beat_taken - present);
      taken_aim = beat_taken;
      note($sformatf("a beat that wakes the block is taken %0d cycles after in_valid rises", wake_offset));
    end
    if (beat_taken != taken_aim)
      fail($sformatf("%s: the error beat was taken on cycle %0d, aimed at %0d", what, beat_taken, taken_aim));
    if (error_beat_edge.size() != 1 || error_beat_kind[0] != kind)
      fail($sformatf("%s: the stimulus gave %0d error beats", what, error_beat_edge.size()));
    while (core_cycle < beat_taken + INPUT_IRQ_EDGES + SETTLE_CYCLES)
      @(posedge clk);
    effect = beat_taken + INPUT_IRQ_EDGES;

    // the expected status, enable, STATUS.input_error and irq edges
    times.push_back(effect);
    if (episode.access != ACCESS_NONE) begin
      access_edge = req_edge + write_latency;
      if (episode.access == ACCESS_WRITE && access_edge != effect)
        times.push_back(access_edge);
      times.sort();
    end
    foreach (times[i]) begin
      sets = 4'h0;
      clears = 4'h0;
      enable_next = enable;
      if (times[i] == effect)
        sets[3] = enable[3];
      if (episode.access == ACCESS_WRITE && times[i] == access_edge)
        case (episode.address)
          ADDR_IRQ_STATUS:
            clears = episode.data;
          ADDR_IRQ_ENABLE:
            enable_next = episode.data;
          default:
            if (times[i] != effect)
              flag = flag & !episode.data[3];
        endcase
      if (times[i] == effect)
        flag = 1'b1;
      status = sets | (status & ~clears);
      enable = enable_next;
      if ((|(status & enable)) !== level) begin
        level = !level;
        expected_edge.push_back(times[i]);
        expected_level.push_back(level);
      end
    end

    same = expected_edge.size() == irq_edge.size();
    foreach (expected_edge[i])
      if (same && (expected_level[i] !== irq_level[i] || (timed && expected_edge[i] != irq_edge[i])))
        same = 1'b0;
    frame_edge = beat_taken;
    if (!same)
      fail($sformatf("%s: irq changes%s after the error beat, expected%s", what, edge_list(irq_edge, irq_level),
                     edge_list(expected_edge, expected_level)));

    // A read returns the value from before the error if the error came after the access, and keeps it
    // through the acknowledge. Within a cycle of the access either value is correct.
    if (episode.access == ACCESS_READ) begin
      distance = int'(effect - access_edge);
      case (episode.address)
        ADDR_IRQ_STATUS: begin
          without_error = {28'h0, episode.status};
          with_error = {28'h0, episode.status | {episode.enable[3], 3'b000}};
        end
        ADDR_IRQ_ENABLE: begin
          without_error = {28'h0, episode.enable};
          with_error = without_error;
        end
        default: begin
          read_mask = STATUS_INPUT_ERROR;
          without_error = 32'h0;
          with_error = STATUS_INPUT_ERROR;
        end
      endcase
      if ((read_value & read_mask) !== (distance <= -2 ? with_error : without_error)
          && !(distance >= -1 && distance <= 0 && (read_value & read_mask) === with_error))
        fail($sformatf("%s: the read returned %s (%s before the error, %s after)", what, hex32(read_value),
                       hex32(without_error), hex32(with_error)));
    end

    reg_expect(ADDR_IRQ_STATUS, {28'h0, status}, what);
    reg_expect(ADDR_IRQ_ENABLE, {28'h0, enable}, what);
    reg_read(ADDR_STATUS, value);
    if (value[3] !== flag)
      fail($sformatf("%s: STATUS.input_error %b, expected %b", what, value[3], flag));
    if (irq !== level)
      fail($sformatf("%s: irq %b after the error, expected %b", what, irq, level));

    // A bit 3 that stayed clear while disabled leaves irq low once enabled. Each set bit then holds irq up
    // until its own clear, and IRQ_STATUS reads 0 right after the last one.
    if (!episode.released && !enable[3]) begin
      enable[3] = 1'b1;
      irq_write(ADDR_IRQ_ENABLE, {28'h0, enable}, |(status & enable));
    end
    for (int i = 0; i < 4; i++)
      if (status[i]) begin
        status[i] = 1'b0;
        irq_write(ADDR_IRQ_STATUS, 32'h1 << i, |(status & enable));
      end
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", after the clears"});
    episodes_run++;
  endtask

  // one process runs every episode, since each task call is inlined
  task automatic run_episodes();
    while (episodes.size() > 0) begin
      run_episode(episodes[0]);
      void'(episodes.pop_front());
    end
  endtask

  // a case with only input_error enabled: the first error beat of each frame sets bit 3 and raises irq
  bit option_error_frames = 1'b0;

  task automatic judge_error_frame();
    int frame = case_frames;
    longint expected_edge [$];
    logic expected_level [$];

    if (error_beat_edge.size() == 0)
      fail($sformatf("frame %0d: no input error", frame));
    else begin
      frame_edge = error_beat_edge[0];
      expected_edge.push_back(error_beat_edge[0] + INPUT_IRQ_EDGES);
      expected_level.push_back(1'b1);
      if (irq_edge.size() != 1 || irq_level[0] !== 1'b1 || irq_edge[0] != expected_edge[0])
        fail($sformatf("frame %0d: irq changes%s after its first error beat (%s), expected%s", frame,
                       edge_list(irq_edge, irq_level), input_error_name(error_beat_kind[0]),
                       edge_list(expected_edge, expected_level)));
      else
        note($sformatf("frame %0d: %0d error beats, the first a %s", frame, error_beat_edge.size(),
                       input_error_name(error_beat_kind[0])));
    end
    reg_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_INPUT_ERROR, $sformatf("frame %0d", frame));
    irq_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_INPUT_ERROR, 1'b0);
    error_beat_edge.delete();
    error_beat_kind.delete();
    irq_edge.delete();
    irq_level.delete();
  endtask

  task automatic frame_step(input int pc);
    int count = word(pc + 1);
    int tiles = word(pc + 2);
    int next = pc + 3;
    int flush_tiles = 0;
    logic [31:0] cycles;
    int offset;

    if (queued_frame_pc != pc)
      queue_beats(case_beat, count);
    queued_frame_pc = -1;
    if (case_frames == 0)
      first_frame_ns = $realtime;
    case_beat += count;
    case_frames++;
    wait_completed(completed_base + case_frames, 400000);
    if (case_aborted)
      return;

    // the case starts with the block waiting, so the wake takes its stated two cycles
    if (case_frames == 1 && !option_late_start && idle_wake_latency != 2)
      fail($sformatf("in_ready rose %0d cycles after in_valid reached the waiting block", idle_wake_latency));

    if (option_irq_model)
      begin_frame_irq();

    // busy writes, then the next frame waits at the port
    while (busy_address.size() > 0) begin
      reg_write(busy_address[0], busy_data[0]);
      if (busy_address[0] == ADDR_CTRL) begin
        held_commands |= busy_data[0] & 32'h3;
        reg_expect(ADDR_CTRL, held_commands, "CTRL with held commands");
      end

      // held self-test start
      if (busy_address[0] == ADDR_MBIST_CTRL && busy_data[0][0]) begin
        reg_expect(ADDR_MBIST_CTRL, (busy_data[0] & MBIST_CTRL_FIELDS) | MBIST_START, "MBIST_CTRL with a held start");
        reg_expect(ADDR_MBIST_STATUS, mbist_status_value, "MBIST_STATUS with a start held");
      end
      void'(busy_address.pop_front());
      void'(busy_data.pop_front());
    end
    if (option_busy_writes)
      protected_writes();

    while (word(next) == OP_CHECK || word(next) == OP_BOUND || word(next) == OP_BUSY_WRITE ||
           word(next) == OP_FLUSH_DONE) begin
      if (word(next) == OP_FLUSH_DONE)
        flush_tiles = word(next + 1);
      next += command_length(word(next));
    end
    if (option_back_to_back && word(next) == OP_FRAME) begin
      input_gate_beat = accepted_base + case_beat;
      input_gate_tiles = flush_tiles;
      queue_beats(case_beat, word(next + 1));
      queued_frame_pc = next;
    end

    if (option_hammer)
      hammer_reads(pc, done_base + case_frames);
    if (option_targeted_clear && case_frames > 1)
      targeted_clear();
    if (option_irq_model)
      aim_irq_write();
    wait_done(done_base + case_frames, 400000);
    if (case_aborted)
      return;
    last_done_ns = $realtime;
    held_commands = 32'h0;
    if (option_targeted_clear && case_frames > 1)
      judge_clear();
    if (option_irq_model)
      judge_frame_irq(pc);
    else if (option_targeted_clear && case_frames == 1)
      measure_clear_latency();
    else if (option_error_frames)
      judge_error_frame();
    else if (option_clear_irq)
      reg_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);

    if (tiles_at_done >= 0 && tiles_at_done != tiles)
      fail($sformatf("frame %0d: %0d tile beats by its done, expected %0d", case_frames, tiles_at_done, tiles));
    if (tiles_at_done < 0 && tile_beats < tiles)
      fail($sformatf("frame %0d: %0d tile beats after its done, expected %0d", case_frames, tile_beats, tiles));

    reg_read(ADDR_FRAME_CYCLES, cycles);
    frame_cycles_seen.push_back(cycles);
    if (cycles == 0 || cycles >= 32'h8000_0000)
      fail($sformatf("frame %0d: FRAME_CYCLES reads %0d", case_frames, cycles));
    if (option_frame_limit && cycles >= FRAME_LIMIT)
      fail($sformatf("frame %0d: FRAME_CYCLES %0d, limit %0d", case_frames, cycles, FRAME_LIMIT));
    if (int'(cycles) > worst_frame_cycles)
      worst_frame_cycles = cycles;

    // irq is seen one or two cycles after the done, since IRQ_STATUS and irq are both flops
    if (own_frame_cycles > 0) begin
      offset = own_frame_cycles - int'(cycles);
      if (offset < 1 || offset > 2)
        fail($sformatf("frame %0d: irq rose %0d cycles after the last beat, FRAME_CYCLES %0d", case_frames,
                       own_frame_cycles, cycles));
      else if (cycles_offset >= 0 && offset != cycles_offset)
        fail($sformatf("frame %0d: irq delay after the done changed from %0d to %0d", case_frames, cycles_offset, offset));
      cycles_offset = offset;
      if (own_frame_cycles - offset > worst_own_cycles)
        worst_own_cycles = own_frame_cycles - offset;
    end
    note($sformatf("frame %0d done, FRAME_CYCLES %0d, irq %0d cycles after the last beat, %0d tile beats",
                   case_frames, cycles, own_frame_cycles, tile_beats));
  endtask

  task automatic flush_step(input int pc);
    int tiles = word(pc + 1);
    int next = pc + 2;
    logic [31:0] irq_status;
    longint waited = 0;

    // a start written now is held while the flush runs, and the frame waits at the port
    if (option_late_start) begin
      while (word(next) == OP_WRITE && word(next + 1) == ADDR_CTRL && word(next + 2) == CTRL_START) begin
        reg_write(ADDR_CTRL, CTRL_START);
        next += 3;
      end
      if (word(next) == OP_FRAME && queued_frame_pc < 0) begin
        input_gate_beat = accepted_base + case_beat;
        input_gate_tiles = tiles;
        queue_beats(case_beat, word(next + 1));
        queued_frame_pc = next;
      end
    end

    do begin
      reg_read(ADDR_IRQ_STATUS, irq_status);
      waited++;
    end while (!irq_status[1] && waited < 20000 && !case_aborted);
    if (case_aborted)
      return;
    if (!irq_status[1])
      fail("flush_done not set");
    if (tile_beats != tiles)
      fail($sformatf("%0d tile beats by the flush's end, expected %0d", tile_beats, tiles));
    reg_write(ADDR_IRQ_STATUS, IRQ_FLUSH_DONE);
    case_pc = next;
  endtask

  // expected self-test results
  int self_test_cycles = 0;
  longint test_start_edge = 0;
  real test_start_ns = 0.0;

  function automatic logic [9:0] injected_flips(input logic [31:0] control);
    return control[1] ? control[25:16] : 10'h0;
  endfunction

  function automatic logic [31:0] mbist_result(input logic [31:0] control);
    logic [9:0] flip = injected_flips(control);
    if (flip == 10'h0)
      return MBIST_DONE;
    return MBIST_DONE | MBIST_FAILED | {6'h0, flip, 16'h0};
  endfunction

  // background 0, element 1, the lowest flipped macro, its data bit and word
  function automatic logic [31:0] mbist_record(input logic [31:0] control);
    logic [9:0] flip = injected_flips(control);
    for (int m = 0; m < MACROS; m++)
      if (flip[m])
        return (32'd1 << 20) | (32'(m) << 16) | (32'(6 * m + 3) << 10) | 32'(10'h0F0 + m);
    return 32'h0;
  endfunction

  // MBIST_STATUS while a test runs
  function automatic bit running_status(input logic [31:0] value, input logic [31:0] result);
    return value[1:0] == 2'b01 && (value & ~(MBIST_RUNNING | MBIST_FAILED | MBIST_FLAGS)) == 32'h0
           && (value & (MBIST_FAILED | MBIST_FLAGS) & ~result) == 32'h0;
  endfunction

  // no port activity during the March or the clear after it
  task automatic check_test_window(input longint done_edge, input string what);
    test_clear_until = done_edge + MOSAIC_CLEAR_CYCLES - 4;
    if (last_tile_valid_edge > done_edge - MARCH_CYCLES)
      fail($sformatf("%s: tile_valid 1 on cycle %0d, %0d cycles before the self-test's end at irq", what,
                     last_tile_valid_edge, done_edge - last_tile_valid_edge));
    if (last_in_ready_edge > done_edge - MARCH_CYCLES && last_in_ready_edge < done_edge)
      fail($sformatf("%s: in_ready 1 on cycle %0d, %0d cycles before the self-test's end at irq", what,
                     last_in_ready_edge, done_edge - last_in_ready_edge));
    if (last_in_ready_edge >= done_edge)
      fail($sformatf("%s: in_ready 1 %0d cycles after the self-test's end, inside the clear", what,
                     last_in_ready_edge - done_edge));
  endtask

  // the clear after a test
  task automatic after_self_test(input longint done_edge, input bit offered, input string what);
    int latency;

    if (offered) begin
      while (in_ready_rise_edge <= done_edge && core_cycle < done_edge + 4 * MOSAIC_CLEAR_CYCLES)
        @(posedge clk);
      latency = int'(in_ready_rise_edge - done_edge);
      if (in_ready_rise_edge <= done_edge)
        fail($sformatf("%s: the frame offered during the test was not taken after it", what));
      else if (latency < MOSAIC_CLEAR_CYCLES || latency > MOSAIC_CLEAR_CYCLES + 16)
        fail($sformatf("%s: in_ready rose %0d cycles after irq for the frame offered during the test", what, latency));
      else
        note($sformatf("%s: in_ready rose %0d cycles after irq for the frame offered during the test", what, latency));
    end else begin
      while (core_cycle < done_edge + MOSAIC_CLEAR_CYCLES + 16)
        @(posedge clk);
    end
    self_test_window = 1'b0;
  endtask

  // opcode 6
  task automatic self_test_step(input int pc);
    logic [31:0] result = word(pc + 1);
    int tiles = word(pc + 2);
    int next = pc + 3;
    logic [31:0] value;
    logic [31:0] irq_status;
    longint done_edge = 0;
    bit offered = 1'b0;
    int polls = 0;

    // the next frame is offered only once the start is taken, so that it meets the running test
    do begin
      reg_read(ADDR_MBIST_CTRL, value);
      polls++;
    end while (value[0] && polls < 20000 && !case_aborted);
    if (case_aborted)
      return;
    if (value[0])
      fail("the self-test start is still held");
    reg_read(ADDR_MBIST_STATUS, value);
    if (!running_status(value, result) && value !== result)
      fail($sformatf("MBIST_STATUS %s after the start was taken, expected running toward %s", hex32(value),
                     hex32(result)));
    if (!result[2]) begin
      reg_read(ADDR_MBIST_FAIL, value);
      if (value !== 32'h0)
        fail($sformatf("MBIST_FAIL %s during a passing test", hex32(value)));
    end
    if (option_back_to_back && word(next) == OP_FRAME && queued_frame_pc < 0) begin
      queue_beats(case_beat, word(next + 1));
      queued_frame_pc = next;
      offered = 1'b1;
    end

    polls = 0;
    do begin
      reg_read(ADDR_IRQ_STATUS, irq_status);
      polls++;
    end while (!irq_status[4] && polls < 20000 && !case_aborted);
    if (case_aborted)
      return;
    if (!irq_status[4])
      fail("self_test_done not set");
    if (irq_enable_value[4] && (irq_status & irq_enable_value) == IRQ_SELF_TEST_DONE
        && irq_rise_edge > start_write_edge) begin
      done_edge = irq_rise_edge;
      check_test_window(done_edge, "self-test of the case");
    end else
      done_edge = core_cycle;
    reg_write(ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE);
    reg_read(ADDR_MBIST_STATUS, value);
    if (value !== result)
      fail($sformatf("after %0d frames: MBIST_STATUS %s at the self-test's end, model %s", case_frames, hex32(value),
                     hex32(result)));
    mbist_status_value = result;
    if (tile_beats != tiles)
      fail($sformatf("%0d tile beats by the self-test's end, expected %0d", tile_beats, tiles));
    after_self_test(done_edge, offered, "self-test of the case");
  endtask

  // runs the case until its end, or until a number of frames is done
  task automatic run_case_body(input int stop_frames);
    logic [31:0] opcode;
    logic [31:0] value;

    while (case_pc < script_words && !case_aborted) begin
      if (case_pc == case_stop_pc)
        return;
      opcode = word(case_pc);
      case (opcode)
        OP_END: begin
          if (tile_beats != expected_tile_beats)
            fail($sformatf("%0d tile beats at the case's end, expected %0d", tile_beats, expected_tile_beats));
          if (case_beat != input_beats || beats_accepted - accepted_base != case_beat)
            fail($sformatf("%0d input beats accepted, the case has %0d", beats_accepted - accepted_base, input_beats));
          return;
        end
        OP_WRITE: begin
          if (option_late_start && word(case_pc + 3) == OP_FRAME && queued_frame_pc < 0) begin
            start_on_ack_first = case_beat;
            start_on_ack_count = word(case_pc + 4);
            queued_frame_pc = case_pc + 3;
          end
          reg_write(word(case_pc + 1), word(case_pc + 2));
          case_pc += 3;
        end
        OP_CHECK: begin
          reg_read(word(case_pc + 1), value);
          if ((value & word(case_pc + 2)) !== word(case_pc + 3))
            fail($sformatf("after %0d frames: register %02h reads %s, model %s (mask %s)", case_frames,
                           word(case_pc + 1), hex32(value), hex32(word(case_pc + 3)), hex32(word(case_pc + 2))));
          case_pc += 4;
        end
        OP_BOUND: begin
          reg_read(word(case_pc + 1), value);
          if ($signed(value) < $signed(word(case_pc + 2)) || $signed(value) > $signed(word(case_pc + 3)))
            fail($sformatf("after %0d frames: register %02h reads %0d, outside %0d to %0d", case_frames,
                           word(case_pc + 1), $signed(value), $signed(word(case_pc + 2)),
                           $signed(word(case_pc + 3))));
          else
            note($sformatf("after %0d frames: register %02h reads %0d, within %0d to %0d", case_frames,
                           word(case_pc + 1), $signed(value), $signed(word(case_pc + 2)),
                           $signed(word(case_pc + 3))));
          case_pc += 4;
        end
        OP_BUSY_WRITE: begin
          busy_address.push_back(word(case_pc + 1));
          busy_data.push_back(word(case_pc + 2));
          case_pc += 3;
        end
        OP_FRAME: begin
          if (stop_frames > 0 && case_frames == stop_frames)
            return;
          frame_step(case_pc);
          case_pc += 3;
        end
        OP_FLUSH_DONE:
          flush_step(case_pc);
        OP_SELF_TEST_DONE: begin
          self_test_step(case_pc);
          case_pc += 3;
        end
        default: begin
          fail($sformatf("unknown script command %0d at word %0d", opcode, case_pc));
          return;
        end
      endcase
    end
    if (!case_aborted)
      fail("script ends without its end command");
  endtask

  // the case code runs in one process too, for the same reason
  bit runner_go = 1'b0;
  int runner_stop = 0;

  initial begin
    forever begin
      wait (runner_go);
      run_case_body(runner_stop);
      runner_go = 1'b0;
    end
  end

  task automatic run_case(input int stop_frames);
    runner_stop = stop_frames;
    runner_go = 1'b1;
    wait (!runner_go);
  endtask

  // register contents
  localparam logic [7:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{
    ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_SEARCH_RANGE, ADDR_SHARPNESS, ADDR_OUTLIER,
    ADDR_FEATHER, ADDR_DET_FLOOR, ADDR_WINDOW_ORIGIN, ADDR_TRANSFORM_ANGLE, ADDR_TRANSFORM_X,
    ADDR_TRANSFORM_Y, ADDR_MOTION_ANGLE, ADDR_MOTION_X, ADDR_MOTION_Y, ADDR_FIT_STATUS, ADDR_FRAME_COUNT,
    ADDR_FRAME_CYCLES, ADDR_IRQ_ENABLE, ADDR_MBIST_CTRL, ADDR_MBIST_STATUS, ADDR_MBIST_FAIL};
  localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
    ID_VALUE, 32'h0, STATUS_FIRST_FRAME, 32'h0, 32'h48, 32'd64, 32'd8, 32'd8, 32'd1, 32'h0, 32'h0,
    32'h4000, 32'h4000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, IRQ_ENABLE_RESET, 32'h0, 32'h0, 32'h0};
  localparam int IRQ_ENABLE_INDEX = 19;
  localparam int MBIST_CTRL_INDEX = 20;
  localparam logic [7:0] RW_ADDRESS [9] = '{
    ADDR_SEARCH_RANGE, ADDR_SHARPNESS, ADDR_OUTLIER, ADDR_FEATHER, ADDR_DET_FLOOR, ADDR_WINDOW_ORIGIN,
    ADDR_TRANSFORM_ANGLE, ADDR_TRANSFORM_X, ADDR_TRANSFORM_Y};

  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_SEARCH_RANGE, ADDR_OUTLIER:
        return data & 32'hFF;
      ADDR_SHARPNESS:
        return data & 32'hFFFF;
      ADDR_FEATHER:
        return data & 32'h7F;
      ADDR_WINDOW_ORIGIN:
        return data & 32'h3FFF;
      ADDR_TRANSFORM_ANGLE:
        if ($signed(data) > 16384)
          return 32'd16384;
        else if ($signed(data) < -16384)
          return -32'sd16384;
        else
          return data;
      default:
        return data;
    endcase
  endfunction

  task automatic read_all(output logic [31:0] values [REGISTER_COUNT]);
    foreach (REGISTER_ADDRESS[i])
      reg_read(REGISTER_ADDRESS[i], values[i]);
  endtask

  task automatic expect_all(input logic [31:0] expected [REGISTER_COUNT], input string what);
    logic [31:0] values [REGISTER_COUNT];
    read_all(values);
    foreach (values[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: register %02h reads %s, expected %s", what, REGISTER_ADDRESS[i], hex32(values[i]),
                       hex32(expected[i])));
  endtask

  task automatic register_map_check();
    logic [31:0] expected [REGISTER_COUNT];
    logic [31:0] data;
    logic [7:0] odd_addresses [7] = '{8'h01, 8'h12, 8'h2F, 8'h5C, 8'h60, 8'h80, 8'hFC};

    expected = RESET_VALUE;
    expect_all(expected, "reset value");
    foreach (odd_addresses[i])
      reg_expect(odd_addresses[i], 32'h0, "address with no register");

    // full patterns and random contents, clamped and masked
    foreach (RW_ADDRESS[i]) begin
      reg_write(RW_ADDRESS[i], 32'hFFFF_FFFF);
      reg_expect(RW_ADDRESS[i], stored_value(RW_ADDRESS[i], 32'hFFFF_FFFF), "all ones");
      reg_write(RW_ADDRESS[i], 32'h0);
      reg_expect(RW_ADDRESS[i], 32'h0, "all zeros");
    end
    reg_write(ADDR_TRANSFORM_ANGLE, 32'h7FFF_FFFF);
    reg_expect(ADDR_TRANSFORM_ANGLE, 32'd16384, "angle clamp");
    reg_write(ADDR_TRANSFORM_ANGLE, 32'h8000_0000);
    reg_expect(ADDR_TRANSFORM_ANGLE, -32'sd16384, "angle clamp");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_MASK, "all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "all zeros");

    // MBIST_CTRL with start at 0, so that no test begins
    reg_write(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_MBIST_CTRL, MBIST_CTRL_FIELDS, "all ones but start");
    reg_write(ADDR_MBIST_CTRL, 32'h0);
    reg_expect(ADDR_MBIST_CTRL, 32'h0, "all zeros");
    foreach (RW_ADDRESS[i]) begin
      data = $urandom;
      reg_write(RW_ADDRESS[i], data);
      expected[4 + i] = stored_value(RW_ADDRESS[i], data);
    end
    data = $urandom;
    reg_write(ADDR_IRQ_ENABLE, data);
    expected[IRQ_ENABLE_INDEX] = data & IRQ_ENABLE_MASK;
    data = $urandom & ~MBIST_START;
    reg_write(ADDR_MBIST_CTRL, data);
    expected[MBIST_CTRL_INDEX] = data & MBIST_CTRL_FIELDS;
    expect_all(expected, "random contents");

    // read-only registers and addresses without a register keep still
    reg_write(ADDR_ID, 32'h0);
    foreach (REGISTER_ADDRESS[i])
      if (i >= 13 && i != IRQ_ENABLE_INDEX && i != MBIST_CTRL_INDEX)
        reg_write(REGISTER_ADDRESS[i], $urandom);
    foreach (odd_addresses[i])
      reg_write(odd_addresses[i], $urandom);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFC);
    expect_all(expected, "writes that do nothing");
  endtask

  // a reset of one domain or both in one reg_clk cycle of a write
  task automatic reset_in_transfer(input int kind, input int delay_edges);
    logic [31:0] previous [REGISTER_COUNT];
    logic [31:0] expected [REGISTER_COUNT];
    logic [31:0] values [REGISTER_COUNT];
    logic [31:0] data;
    logic [31:0] value;
    int target = $urandom_range(8, 0);
    bit core = (kind != 1);
    bit register_side = (kind != 0);
    bit acked = 1'b0;
    bit reset_started = 1'b0;
    bit ack_at_reset = 1'b0;
    bit acknowledged;
    string what = $sformatf("reset of both domains %0d reg_clk cycles into a write", delay_edges);

    if (kind == 0)
      what = $sformatf("rst_n %0d reg_clk cycles into a write", delay_edges);
    else if (kind == 1)
      what = $sformatf("reg_rst_n %0d reg_clk cycles into a write", delay_edges);
    foreach (RW_ADDRESS[i])
      reg_write(RW_ADDRESS[i], $urandom);
    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET ^ $urandom_range(15, 1));
    do
      data = $urandom;
    while (stored_value(RW_ADDRESS[target], data) == stored_value(RW_ADDRESS[target], ~data));
    reg_write(RW_ADDRESS[target], ~data);
    read_all(previous);

    reg_lock();
    fork
      begin
        @(negedge reg_clk);
        reg_we = 1'b1;
        reg_addr = RW_ADDRESS[target];
        reg_wdata = data;
        reg_req = 1'b1;
        for (int waited = 0; waited < reg_timeout_cycles; waited++) begin
          @(negedge reg_clk);
          if (!reg_rst_n) begin
            reg_req = 1'b0;
            break;
          end
          if (reg_ack) begin
            // an acknowledge already crossing may still rise before the third edge of the core reset
            if (reset_started && !ack_at_reset && !rst_n && reg_edges_in_core_reset >= 3)
              fail($sformatf("%s: reg_ack rose %0d reg_clk edges into rst_n", what, reg_edges_in_core_reset));
            acked = !reset_started || ack_at_reset || !rst_n;
            reg_req = 1'b0;
            while (reg_ack)
              @(negedge reg_clk);
            break;
          end
        end
        if (reg_req && reg_rst_n)
          fail($sformatf("%s: the write got no reg_ack", what));
      end
      begin
        @(negedge reg_clk);
        repeat (delay_edges)
          @(posedge reg_clk);
        #(delay_edges * 3.7 - $floor(delay_edges * 3.7 / reg_period_ns) * reg_period_ns);
        reset_started = 1'b1;
        ack_at_reset = reg_ack;
        apply_reset(core, register_side, RESET_NS);
      end
    join

    // an access in the first reg_clk cycle after the release
    reg_locked_transfer(1'b0, ADDR_ID, 32'h0, value, acknowledged);
    reg_unlock();
    if (!acknowledged || value !== ID_VALUE)
      fail($sformatf("%s: first access after the release read %s", what, hex32(value)));
    if (core)
      wait_cycles(MOSAIC_CLEAR_CYCLES + 100);

    if (kind == 1) begin
      expected = previous;
      read_all(values);
      foreach (values[i])
        if (values[i] !== expected[i] && !(i == 4 + target && values[i] === stored_value(RW_ADDRESS[target], data)))
          fail($sformatf("%s: register %02h reads %s, %s before", what, REGISTER_ADDRESS[i], hex32(values[i]),
                         hex32(expected[i])));
    end else begin
      expected = RESET_VALUE;
      if (kind == 0 && !acked)
        expected[4 + target] = stored_value(RW_ADDRESS[target], data);
      expect_all(expected, what);
    end
  endtask

  // runs
  task automatic test_workload();
    real idle_from_ns;

    start_case("sweep");
    run_case(0);

    // idle with reg_clk running
    wait_cycles(200);
    idle_from_ns = $realtime;
    begin
      int tiles_before = tile_beats;
      wait_cycles(20000);
      if (tile_beats != tiles_before || irq !== 1'b0 || in_ready !== 1'b0)
        fail("block not idle after the sweep and its flush");
    end
    $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    if (worst_own_cycles != worst_frame_cycles)
      $display("# frame_cycles counted at the ports %0d, FRAME_CYCLES %0d", worst_own_cycles, worst_frame_cycles);
    $display("FIGURE busy_from_ns %0.0f", first_frame_ns);
    $display("FIGURE busy_to_ns %0.0f", last_done_ns);
    $display("FIGURE idle_from_ns %0.0f", idle_from_ns);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
  endtask

  task automatic test_uniform();
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    source_gap_percent = 10;
    start_case("uniform");
    run_case(0);
    start_case("drift");
    run_case(0);
  endtask

  // a frame placed at whole pixels and angle 0 is copied without interpolation (fx = fy = 0),
  // so its tiles follow from the input beats alone
  byte unsigned canvas [longint];
  bit dirty_column [longint];

  function automatic longint canvas_key(input longint u, input int v);
    return u * 128 + v;
  endfunction

  function automatic int frame_pixel(input int first, input longint x, input int y);
    return beats[first + 32 * y + int'(x) / 4][8 * (int'(x) % 4) +: 8];
  endfunction

  function automatic void place_frame(input int first, input longint window, input longint x0, input int y0,
                                      input int feather);
    for (longint u = 32 * window; u < 32 * window + 256; u++)
      for (int v = 0; v < 128; v++) begin
        longint x = u - x0 + 64;
        int y = v - y0 + 64;
        int value;
        int distance;
        int alpha;
        int old;
        int blended;

        if (x < 0 || x > 126 || y < 0 || y > 126)
          continue;
        value = frame_pixel(first, x, y);
        distance = int'(x);
        if (126 - x < distance)
          distance = int'(126 - x);
        if (y < distance)
          distance = y;
        if (126 - y < distance)
          distance = 126 - y;
        alpha = (distance + 1) * feather;
        if (alpha > 64)
          alpha = 64;
        old = canvas.exists(canvas_key(u, v)) ? canvas[canvas_key(u, v)] : 0;
        blended = old == 0 ? value : (value * alpha + old * (64 - alpha) + 32) >> 6;
        canvas[canvas_key(u, v)] = blended < 1 ? 8'd1 : 8'(blended);
        dirty_column[u / 32] = 1'b1;
      end
  endfunction

  function automatic void predict_column(input longint column);
    if (!dirty_column.exists(column))
      return;
    for (int row = 0; row < 4; row++)
      for (int beat = 0; beat < 128; beat++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
          longint key = canvas_key(32 * column + 8 * (beat % 4) + i, 32 * row + beat / 4);
          data[8 * i +: 8] = canvas.exists(key) ? canvas[key] : 8'd0;
          canvas.delete(key);
        end
        expected_tiles[expected_tile_beats] = {1'b0, beat == 127, column[13:0], 2'(row), data};
        expected_tile_beats++;
      end
    dirty_column.delete(column);
  endfunction

  function automatic void predict_flush(input longint window);
    for (longint column = window; column < window + 8; column++)
      predict_column(column);
  endfunction

  function automatic void script_push(input logic [31:0] value);
    script[script_words] = {1'b0, value};
    script_words++;
  endfunction

  function automatic void script_write(input logic [7:0] address, input logic [31:0] data);
    script_push(OP_WRITE);
    script_push(address);
    script_push(data);
  endfunction

  function automatic void script_check(input logic [7:0] address, input logic [31:0] value);
    script_push(OP_CHECK);
    script_push(address);
    script_push(32'hFFFF_FFFF);
    script_push(value);
  endfunction

  function automatic void script_busy_write(input logic [7:0] address, input logic [31:0] data);
    script_push(OP_BUSY_WRITE);
    script_push(address);
    script_push(data);
  endfunction

  function automatic void script_self_test(input logic [31:0] status);
    script_push(OP_SELF_TEST_DONE);
    script_push(status);
    script_push(expected_tile_beats);
  endfunction

  function automatic void script_frame(input int frame_count, input logic [31:0] fit_status,
                                       input logic [31:0] window, input logic [31:0] x, input logic [31:0] y);
    script_push(OP_FRAME);
    script_push(4096);
    script_push(expected_tile_beats);
    script_check(ADDR_MOTION_ANGLE, 32'h0);
    script_check(ADDR_MOTION_X, 32'h0);
    script_check(ADDR_MOTION_Y, 32'h0);
    script_check(ADDR_FIT_STATUS, fit_status);
    script_check(ADDR_TRANSFORM_ANGLE, 32'h0);
    script_check(ADDR_TRANSFORM_X, x);
    script_check(ADDR_TRANSFORM_Y, y);
    script_check(ADDR_WINDOW_ORIGIN, window);
    script_check(ADDR_FRAME_COUNT, frame_count);
  endfunction

  function automatic void script_flush(input longint window);
    script_write(ADDR_CTRL, 32'h2);
    predict_flush(window);
    script_push(OP_FLUSH_DONE);
    script_push(expected_tile_beats);
  endfunction

  // sine and cosine of an angle in 2^-16 rad, and a motion composed onto the transform
  function automatic void coefficients(input longint angle, output longint sine, output longint cosine);
    longint p2 = (angle * angle) >>> 16;
    longint p3 = (p2 * angle) >>> 16;
    longint p4 = (p2 * p2) >>> 16;
    sine = angle - ((p3 * 10923) >>> 16);
    cosine = 65536 - (p2 >>> 1) + ((p4 * 2731) >>> 16);
  endfunction

  function automatic void compose(input longint angle, input longint motion_x, input longint motion_y,
                                  inout logic [31:0] x, inout logic [31:0] y);
    longint sine;
    longint cosine;
    coefficients(angle, sine, cosine);
    x = x - 32'((cosine * motion_x - sine * motion_y) >>> 16);
    y = y - 32'((sine * motion_x + cosine * motion_y) >>> 16);
  endfunction

  localparam int EDGE_FEATHER = 5;
  localparam int TOP_ORIGIN = 16376;
  localparam int TOP_FRAME_X = 524257;

  // a value that the loaded case checks after one of its frames
  task automatic case_value(input int frame, input logic [7:0] address, output logic [31:0] value);
    int frames = 0;
    for (int pc = 0; pc < script_words && word(pc) != OP_END; pc += command_length(word(pc))) begin
      if (word(pc) == OP_FRAME)
        frames++;
      if (frames == frame && word(pc) == OP_CHECK && word(pc + 1) == address && word(pc + 2) == 32'hFFFF_FFFF) begin
        value = word(pc + 3);
        return;
      end
    end
    value = 32'h0;
    fail($sformatf("case checks no register %02h after frame %0d", address, frame));
  endtask

  // first frames at both ends of the window's range, where the window must not move
  task automatic window_edges();
    logic [31:0] motion_angle;
    logic [31:0] motion_x;
    logic [31:0] motion_y;
    logic [31:0] fit_status;

    start_case("sweep");
    case_value(6, ADDR_MOTION_ANGLE, motion_angle);
    case_value(6, ADDR_MOTION_X, motion_x);
    case_value(6, ADDR_MOTION_Y, motion_y);
    case_value(6, ADDR_FIT_STATUS, fit_status);
    script_words = 0;
    expected_tile_beats = 0;
    input_beats = 6 * 4096;
    canvas.delete();
    dirty_column.delete();

    // frame 1 hangs over the left end of the window at W = 0
    script_write(ADDR_FEATHER, EDGE_FEATHER);
    script_write(ADDR_TRANSFORM_X, -30 * 256);
    script_write(ADDR_TRANSFORM_Y, 58 * 256);
    script_frame(1, 32'h2_0000, 0, -30 * 256, 58 * 256);
    place_frame(0, 0, -30, 58, EDGE_FEATHER);

    // frame 2 is searched and its fit fails on DET_FLOOR, so it blends in at the same place
    // and SEARCH_RANGE above its limits acts as 0x48
    script_write(ADDR_DET_FLOOR, 32'hFFFF_FFFF);
    script_write(ADDR_SEARCH_RANGE, 32'hFF);
    script_check(ADDR_SEARCH_RANGE, 32'hFF);
    script_frame(2, 32'h1_0020, 0, -30 * 256, 58 * 256);
    place_frame(4096, 0, -30, 58, EDGE_FEATHER);
    script_flush(0);

    // frame 3 runs off the top of the last window position
    script_write(ADDR_WINDOW_ORIGIN, TOP_ORIGIN);
    script_write(ADDR_TRANSFORM_X, TOP_FRAME_X * 256);
    script_write(ADDR_TRANSFORM_Y, 71 * 256);
    script_write(ADDR_CTRL, CTRL_START);
    script_frame(3, 32'h2_0000, TOP_ORIGIN, TOP_FRAME_X * 256, 71 * 256);
    place_frame(8192, TOP_ORIGIN, TOP_FRAME_X, 71, EDGE_FEATHER);
    script_flush(TOP_ORIGIN);

    // frame 4 lies 512 pixels left of the window at W = 0 and writes nothing
    script_write(ADDR_WINDOW_ORIGIN, 0);
    script_write(ADDR_TRANSFORM_X, -131076);
    script_write(ADDR_TRANSFORM_Y, 64 * 256);
    script_write(ADDR_CTRL, CTRL_START);
    script_frame(4, 32'h2_0000, 0, -131076, 64 * 256);
    script_flush(0);

    // frames 5 and 6 drive the angle past its negative limit, with the motion of sweep frame 6
    script_write(ADDR_DET_FLOOR, 1);
    script_write(ADDR_TRANSFORM_ANGLE, -16334);
    script_write(ADDR_TRANSFORM_X, 128 * 256);
    script_write(ADDR_CTRL, CTRL_START);
    script_push(OP_FRAME);
    script_push(4096);
    script_push(expected_tile_beats);
    script_push(OP_FRAME);
    script_push(4096);
    script_push(expected_tile_beats);
    script_check(ADDR_MOTION_ANGLE, motion_angle);
    script_check(ADDR_MOTION_X, motion_x);
    script_check(ADDR_MOTION_Y, motion_y);
    script_check(ADDR_FIT_STATUS, fit_status);
    if ($signed(motion_angle) <= 50)
      fail($sformatf("sweep frame 6 turns by %0d, too little to reach the angle limit", $signed(motion_angle)));
    script_check(ADDR_TRANSFORM_ANGLE, -32'sd16384);
    begin
      logic [31:0] x = 128 * 256;
      logic [31:0] y = 64 * 256;
      compose(-16334, longint'($signed(motion_x)), longint'($signed(motion_y)), x, y);
      script_check(ADDR_TRANSFORM_X, x);
      script_check(ADDR_TRANSFORM_Y, y);
    end
    script_check(ADDR_WINDOW_ORIGIN, 0);
    script_push(OP_END);

    note($sformatf("window edges: %0d script words, %0d tile beats predicted", script_words, expected_tile_beats));
    run_case(0);
  endtask

  task automatic test_limits();
    start_case("limits");
    run_case(0);
    note($sformatf("worst FRAME_CYCLES %0d", worst_frame_cycles));
    window_edges();
  endtask

  // long stretches of tile_ready low, while the pending column streams and during the flush
  task automatic test_stall();
    sink_mode = SINK_STALL;
    sink_low_cycles = 3000;
    sink_high_cycles = 300;
    source_gap_percent = 5;
    start_case("reverse");
    run_case(10);
    fork
      begin
        sink_mode = SINK_HOLD;
        wait_cycles(30000);
        sink_mode = SINK_STALL;
      end
    join_none
    run_case(0);
  endtask

  task automatic test_errors();
    option_late_start = 1'b1;
    source_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    start_case("errors");
    run_case(0);
  endtask

  task automatic test_collide();
    option_late_start = 1'b1;
    option_busy_writes = 1'b1;
    option_hammer = 1'b1;
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    source_gap_percent = 10;
    start_case("slow");
    run_case(0);
  endtask

  localparam int IRQ_EXTRA_WAIT = 53;

  // irq left set across frames, then clears aimed at the done
  task automatic test_irq();
    int falls;

    option_clear_irq = 1'b0;
    irq_marks_done = 1'b0;
    start_case("slow");
    falls = irq_falls;
    run_case(0);
    if (irq_falls != falls || irq !== 1'b1)
      fail("irq fell while frame_done was left set");
    reg_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, "frame_done left set");
    predicted_cycles = frame_cycles_seen;
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);

    // The same frames again, after a longer wait and with gaps in the input. The units that work on a
    // frame after its last beat are not clocked while the block waits or takes in beats, so every
    // frame must take exactly as long as before.
    option_clear_irq = 1'b1;
    irq_marks_done = 1'b1;
    option_targeted_clear = 1'b1;
    clear_shift = '{0, 0, 1, -1, 0};
    source_gap_percent = 10;
    reset_block(RESET_NS);
    wait_cycles(IRQ_EXTRA_WAIT);
    begin_case("slow");
    run_case(0);
    if (frame_cycles_seen.size() != predicted_cycles.size())
      fail($sformatf("%0d frames done on the second pass, %0d on the first", frame_cycles_seen.size(),
                     predicted_cycles.size()));
    foreach (predicted_cycles[i])
      if (i < frame_cycles_seen.size() && predicted_cycles[i] != frame_cycles_seen[i])
        fail($sformatf("frame %0d took %0d cycles with another input pace, %0d before", i + 1, frame_cycles_seen[i],
                       predicted_cycles[i]));
    if (exact_hits == 0 && reg_period_ns == 2.0 * clk_period_ns)
      fail("no clear met a frame_done in its own cycle");
    else if (exact_hits == 0)
      note("no clear met a frame_done in its own cycle, since reg_clk is not twice the clk period");
  endtask

  // The uniform frame of the uniform case, sent again and again: a first frame, then fits that fail on
  // no weighted vector. With no axial search the frames from the third on take the same cycles, and the
  // window never moves.
  task automatic uniform_frames(input int count);
    begin_case("uniform");
    for (int frame = 0; frame < count; frame++)
      for (int i = 0; i < 4096; i++)
        beats[4096 * frame + i] = beats[4096 + i];
    input_beats = 4096 * count;
    script_words = 0;
    expected_tile_beats = 0;
    canvas.delete();
    dirty_column.delete();
    script_write(ADDR_SEARCH_RANGE, 32'h08);
    for (int frame = 1; frame <= count; frame++)
      script_frame(frame, frame == 1 ? 32'h2_0000 : 32'h1_0000, 0, 32'h4000, 32'h4000);
    script_push(OP_END);
  endtask

  // IRQ_ENABLE contents, masks of frame_done and flush_done, writes while busy and while waiting
  task automatic test_irq_enable();
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'h5, 32'h2, 32'h0};
    logic [31:0] status;
    int polls = 0;

    reset_block(RESET_NS);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "reset value");
    foreach (patterns[i]) begin
      reg_write(ADDR_IRQ_ENABLE, patterns[i]);
      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_ENABLE_MASK, "read back");
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_ENABLE writes");
    if (irq !== 1'b0)
      fail("irq set by IRQ_ENABLE writes alone");

    // frames with frame_done masked, enabled, and enabled by a write aimed at the done
    reset_block(RESET_NS);
    option_irq_model = 1'b1;
    irq_marks_done = 1'b0;
    source_gap_percent = 10;
    clear_irq_plan();
    uniform_frames(9);
    plan_enable[2] = 3'b000;
    plan_enable[3] = 3'b100;
    plan_measure[3] = EVENT_FIT;
    plan_enable[4] = 3'b001;
    plan_measure[4] = EVENT_DONE;
    plan_enable[5] = 3'b001;
    plan_busy_enable[5] = 3'b000;
    plan_enable[6] = 3'b000;
    plan_busy_enable[6] = 3'b011;
    for (int shift = -1; shift <= 1; shift++) begin
      plan_enable[8 + shift] = 3'b000;
      plan_aim(8 + shift, EVENT_DONE, ADDR_IRQ_ENABLE, 3'b001, shift);
    end
    enable_while_waiting(32'h1, 1'b0);
    run_case(0);

    // flush_done masked, then enabled while waiting
    enable_while_waiting(32'h5, 1'b0);
    place_frame(0, 0, 64, 64, 8);
    predict_flush(0);
    irq_edge.delete();
    irq_level.delete();
    reg_write(ADDR_CTRL, 32'h2);
    do begin
      reg_read(ADDR_IRQ_STATUS, status);
      polls++;
    end while (!status[1] && polls < 2000);
    if (status !== IRQ_FLUSH_DONE)
      fail($sformatf("IRQ_STATUS %s after the flush", hex32(status)));
    if (irq_edge.size() != 0 || irq !== 1'b0)
      fail("irq rose for a flush_done under its mask");
    if (tile_beats != expected_tile_beats)
      fail($sformatf("%0d tile beats by the flush's end, expected %0d", tile_beats, expected_tile_beats));
    enable_while_waiting(32'h3, 1'b1);
    irq_write(ADDR_IRQ_STATUS, IRQ_FLUSH_DONE, 1'b0);
  endtask

  localparam int AIM_FIRST_FRAME = 5;

  // fit_failed under the reset enable, under its own enable, and with writes aimed at the fit's update
  task automatic test_fit_irq();
    int frame = AIM_FIRST_FRAME;

    // a released driver clears frame_done alone and must see the released registers and irq
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    source_gap_percent = 10;
    option_irq_model = 1'b1;
    irq_clear_bits = IRQ_FRAME_DONE;
    clear_irq_plan();
    start_case("uniform");
    run_case(0);

    // only fit_failed enabled while the fit's update is measured, then only frame_done
    reset_block(RESET_NS);
    irq_marks_done = 1'b0;
    irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
    clear_irq_plan();
    uniform_frames(15);
    plan_enable[3] = 3'b100;
    plan_measure[3] = EVENT_FIT;
    plan_enable[4] = 3'b001;
    plan_measure[4] = EVENT_DONE;

    // clears of fit_failed, enables and disables around the update
    for (int shift = -2; shift <= 2; shift++) begin
      plan_enable[frame] = 3'b100;
      plan_aim(frame, EVENT_FIT, ADDR_IRQ_STATUS, IRQ_FIT_FAILED, shift);
      frame++;
    end
    for (int shift = -1; shift <= 1; shift++) begin
      plan_enable[frame] = 3'b000;
      plan_aim(frame, EVENT_FIT, ADDR_IRQ_ENABLE, 3'b100, shift);
      frame++;
    end
    for (int shift = -1; shift <= 1; shift++) begin
      plan_enable[frame] = 3'b100;
      plan_aim(frame, EVENT_FIT, ADDR_IRQ_ENABLE, 3'b000, shift);
      frame++;
    end
    enable_while_waiting(32'h7, 1'b0);
    run_case(0);
  endtask

  task automatic pulse_register_reset(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit acknowledged;

    reg_lock();
    #($urandom_range(19, 0) * 1.0);
    apply_reset(1'b0, 1'b1, RESET_NS);
    reg_locked_transfer(1'b0, address, 32'h0, value, acknowledged);
    reg_unlock();
    if (!acknowledged || value !== expected)
      fail($sformatf("first access after reg_rst_n read %s from %02h, expected %s", hex32(value), address,
                     hex32(expected)));
  endtask

  task automatic test_resets();
    longint start;
    int transfer_edges;
    int tiles;

    reset_block(RESET_NS);
    register_map_check();

    // each reset in each reg_clk cycle of a write
    start = reg_cycle;
    reg_write(ADDR_SHARPNESS, 32'h1234);
    transfer_edges = int'(reg_cycle - start);
    note($sformatf("a write takes %0d reg_clk cycles", transfer_edges));
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= transfer_edges + 1; delay++)
        reset_in_transfer(kind, delay);

    // a read held over each reset alone
    check_held_request(1'b1, 1'b0);
    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
    check_held_request(1'b0, 1'b1);

    // an acknowledged request still held over each reset and both
    for (int kind = 0; kind < 3; kind++)
      for (int bus = BUS_NEXT_WRITE; bus <= BUS_SAME_WRITE; bus++)
        check_acknowledged_request(kind != 1, kind != 0, bus);

    // rst_n during frame input, with a read in flight
    load_case("sweep");
    accepted_base = beats_accepted;
    tiles = accepted_base + $urandom_range(4000, 200);
    queue_beats(0, 4096);
    wait (beats_accepted >= tiles);
    fork
      begin
        logic [31:0] count;
        reg_read(ADDR_FRAME_COUNT, count);
        if (count !== 32'h0)
          fail($sformatf("FRAME_COUNT %s across a core reset", hex32(count)));
      end
      begin
        wait_cycles(4);
        apply_reset(1'b1, 1'b0, RESET_NS);
      end
    join
    abort_source();
    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);

    // both resets during the search of a second frame
    accepted_base = beats_accepted;
    queue_beats(0, 8192);
    wait (beats_accepted == accepted_base + 8192);
    wait_cycles($urandom_range(15000, 500));
    apply_reset(1'b1, 1'b1, RESET_NS);
    reg_expect(ADDR_ID, ID_VALUE, "first access after both resets");
    abort_source();
    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);

    // reg_rst_n alone during a frame and during a flush leaves the core's work as it was,
    // IRQ_ENABLE included
    begin_case("errors");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    fork
      begin
        wait (frames_completed > completed_base);
        wait_cycles($urandom_range(3000, 100));
        pulse_register_reset(ADDR_IRQ_ENABLE, 32'h5);
        wait (tile_beats >= 300);
        pulse_register_reset(ADDR_ID, ID_VALUE);
      end
      run_case(2);
    join

    // rst_n in the middle of the next flush's stream
    tiles = 32'h1000 + $urandom_range(1500, 50);
    fork
      begin
        wait (tile_beats >= tiles);
        case_aborted = 1'b1;
        apply_reset(1'b1, 1'b0, RESET_NS);
        reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "first access after rst_n");
      end
      run_case(0);
    join
    abort_source();
    tiles = tile_beats;
    wait_cycles(MOSAIC_CLEAR_CYCLES + 2000);
    if (tile_beats != tiles)
      fail("tile beats streamed after the core reset");

    // a first frame and a searched one
    begin_case("sweep");
    run_case(2);
  endtask

  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 (release 2.1) against each kind of input error
  task automatic test_input_irq();
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hFFFF_FFF7, 32'h8, 32'h0, 32'h7};
    int kinds [4] = '{INPUT_MISSING_START, INPUT_SHORT_LINE, INPUT_LONG_LINE, INPUT_REPEATED_START};
    logic [7:0] targets [3] = '{ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_STATUS};

    option_input_irq = 1'b1;
    irq_marks_done = 1'b0;
    reset_block(RESET_NS);

    // software that never writes IRQ_ENABLE sees release 2.0's registers and irq
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "reset value");
    foreach (kinds[i])
      plan_released(kinds[i], 4'h0);
    plan_released(INPUT_MISSING_START, 4'h1);
    run_episodes();

    // contents, then each kind with only input_error enabled
    foreach (patterns[i]) begin
      reg_write(ADDR_IRQ_ENABLE, patterns[i]);
      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_ENABLE_MASK, "read back");
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_ENABLE writes");
    if (irq !== 1'b0)
      fail("irq set by IRQ_ENABLE writes alone");
    foreach (kinds[i])
      plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);

    // enabled among the others, disabled, and irq as the OR of four bits
    foreach (kinds[i]) begin
      plan_episode(kinds[i], 4'h0, 4'hF, ACCESS_NONE, 8'h0, 4'h0, 0);
      plan_episode(kinds[i], 4'h0, 4'h7, ACCESS_NONE, 8'h0, 4'h0, 0);
      plan_episode(kinds[i], 4'h0, 4'h0, ACCESS_NONE, 8'h0, 4'h0, 0);
    end
    plan_episode(INPUT_MISSING_START, 4'h1, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
    plan_episode(INPUT_MISSING_START, 4'h1, 4'h9, ACCESS_NONE, 8'h0, 4'h0, 0);
    plan_episode(INPUT_MISSING_START, 4'h9, 4'h9, ACCESS_NONE, 8'h0, 4'h0, 0);
    plan_episode(INPUT_SHORT_LINE, 4'h8, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);

    // every beat dropped for a missing start reports an error
    plan_again(4'h0, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
    plan_again(4'h0, 4'h0, ACCESS_NONE, 8'h0, 4'h0, 0);
    for (int shift = -1; shift <= 1; shift++) begin
      plan_again(4'h8, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
      plan_again(4'h0, 4'h0, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h8, shift);
    end

    // clears of bit 3 from 0 and from 1, enable writes both ways and clears of STATUS.input_error, each in
    // the cycle before the error's, in the same cycle and in the cycle after
    foreach (kinds[i])
      for (int shift = -1; shift <= 1; shift++) begin
        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
        plan_episode(kinds[i], 4'h8, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
        plan_episode(kinds[i], 4'h0, 4'h0, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h8, shift);
        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h0, shift);
        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_STATUS, 4'h8, shift);
      end

    // errors around and during the acknowledge of reads
    for (int shift = -20; shift <= 3; shift++)
      plan_episode(INPUT_SHORT_LINE, 4'h0, 4'h8, ACCESS_READ, ADDR_IRQ_STATUS, 4'h0, shift);
    for (int shift = -18; shift <= 3; shift += 3)
      foreach (targets[i])
        plan_episode(INPUT_LONG_LINE, 4'h0, i == 1 ? 4'h7 : 4'h8, ACCESS_READ, targets[i], 4'h0, shift);
    foreach (kinds[i])
      foreach (targets[j])
        plan_episode(kinds[i], kinds[i] == INPUT_MISSING_START ? 4'h1 : 4'h0, 4'hB, ACCESS_READ, targets[j], 4'h0,
                     -4 - 3 * j);
    run_episodes();
    note($sformatf("%0d input errors, each with its registers and irq checked", episodes_run));

    // the errors case with only input_error enabled, against the reference model
    option_error_frames = 1'b1;
    option_late_start = 1'b1;
    source_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    reset_block(RESET_NS);
    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
    begin_case("errors");
    error_beat_edge.delete();
    error_beat_kind.delete();
    irq_edge.delete();
    irq_level.delete();
    run_case(0);
  endtask

  // a reset of one domain in mid-traffic, and an access in the first reg_clk cycle after it
  task automatic reset_then_access(input bit core, input bit write, input logic [7:0] address,
                                   input logic [31:0] data, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit acknowledged;
    string access = "read";

    if (write)
      access = "write";
    reg_lock();
    #($urandom_range(19, 0) * 1.0);
    apply_reset(core, !core, RESET_NS);
    reg_locked_transfer(write, address, data, value, acknowledged);
    reg_unlock();
    if (!acknowledged || (!write && value !== expected))
      fail($sformatf("%s: first access after the release, a %s of %02h, returned %s, expected %s", what, access,
                     address, hex32(value), hex32(expected)));
  endtask

  // beats of the errors case's first frame, which starts with six beats without in_sof
  task automatic error_traffic(input string what);
    logic [31:0] status;
    int beats;

    accepted_base = beats_accepted;
    beats = accepted_base + $urandom_range(2000, 100);
    queue_beats(0, 4102);
    wait (beats_accepted >= beats);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status !== IRQ_INPUT_ERROR || irq !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %s and irq %b after a missing start", what, hex32(status), irq));
  endtask

  task automatic expect_reset_state(input string what);
    logic [31:0] status;

    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
    reg_read(ADDR_STATUS, status);
    if (status[3] !== 1'b0 || irq !== 1'b0)
      fail($sformatf("%s: STATUS %s and irq %b", what, hex32(status), irq));
  endtask

  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 across each reset alone
  task automatic test_input_irq_resets();
    logic [31:0] status;
    int falls;

    option_input_irq = 1'b1;
    irq_marks_done = 1'b0;
    source_gap_percent = 10;
    reset_block(RESET_NS);
    expect_reset_state("reset value");
    load_case("errors");
    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
    error_traffic("before rst_n");

    // rst_n alone; irq falls with it, and a missing start after it leaves bit 3 at its reset value
    fork
      reset_then_access(1'b1, 1'b0, ADDR_IRQ_ENABLE, 32'h0, IRQ_ENABLE_RESET, "rst_n in mid-traffic");
      begin
        wait (!rst_n);
        #(RESET_NS / 2.0);
        if (irq !== 1'b0)
          fail("irq still 1 during rst_n");
      end
    join
    abort_source();
    expect_reset_state("after rst_n in mid-traffic");
    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
    drive_beats(1, 1'b0, 1'b0, 0);
    wait_cycles(INPUT_IRQ_EDGES + SETTLE_CYCLES);
    reg_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1)
      fail("STATUS.input_error not set by a missing start after rst_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "a missing start after rst_n");
    if (irq !== 1'b0)
      fail("irq set by a missing start after rst_n");

    // rst_n alone with a write of IRQ_ENABLE first, which is performed
    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
    reg_write(ADDR_STATUS, STATUS_INPUT_ERROR);
    error_traffic("before the second rst_n");
    reset_then_access(1'b1, 1'b1, ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR, 32'h0, "rst_n with a write first");
    abort_source();
    reg_expect(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR, "IRQ_ENABLE written first after rst_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_n with a write first");
    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
    drive_beats(1, 1'b0, 1'b0, 0);
    wait_cycles(INPUT_IRQ_EDGES + SETTLE_CYCLES);
    if (irq !== 1'b1)
      fail("irq not set by a missing start with IRQ_ENABLE written first after rst_n");
    reg_expect(ADDR_IRQ_STATUS, IRQ_INPUT_ERROR, "a missing start after rst_n, enabled");

    // reg_rst_n alone leaves bit 3, its enable and irq, and a read or a clear follows at once
    reg_write(ADDR_IRQ_STATUS, IRQ_INPUT_ERROR);
    error_traffic("before reg_rst_n");
    falls = irq_falls;
    reset_then_access(1'b0, 1'b0, ADDR_IRQ_ENABLE, 32'h0, IRQ_INPUT_ERROR, "reg_rst_n in mid-traffic");
    reset_then_access(1'b0, 1'b0, ADDR_IRQ_STATUS, 32'h0, IRQ_INPUT_ERROR, "reg_rst_n in mid-traffic");
    if (irq_falls != falls || irq !== 1'b1)
      fail("irq fell across reg_rst_n");
    reset_then_access(1'b0, 1'b1, ADDR_IRQ_STATUS, IRQ_INPUT_ERROR, 32'h0, "reg_rst_n with a clear first");
    wait_cycles(4 * REG_ACK_CYCLES);
    if (irq !== 1'b0)
      fail("irq still 1 after a clear written first after reg_rst_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "a clear written first after reg_rst_n");

    // an input error while reg_rst_n is asserted sets bit 3 in the core
    abort_source();
    if (!parse_started || parse_tail)
      fail("frame input not in progress for an error during reg_rst_n");
    fork
      reset_then_access(1'b0, 1'b0, ADDR_IRQ_STATUS, 32'h0, IRQ_INPUT_ERROR, "an error during reg_rst_n");
      begin
        wait (!reg_rst_n);
        drive_beats(1, 1'b1, 1'b0, 0);
      end
    join
    if (irq !== 1'b1)
      fail("irq not set by an error during reg_rst_n");
    reg_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1)
      fail("STATUS.input_error not set by an error during reg_rst_n");

    // both resets, with a read of IRQ_STATUS first
    reg_lock();
    apply_reset(1'b1, 1'b1, RESET_NS);
    reg_unlock();
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "first access after both resets");
    expect_reset_state("after both resets");
  endtask

  // start from the waiting block
  task automatic start_test(input logic [31:0] control, input string what);
    logic [31:0] value;

    reg_read(ADDR_STATUS, value);
    if (value[0])
      fail($sformatf("%s: STATUS.busy 1 before the start", what));
    reg_write(ADDR_MBIST_CTRL, control);
    test_start_edge = ack_rise_edge;
    test_start_ns = ack_rise_ns;
    reg_expect(ADDR_MBIST_CTRL, control & MBIST_CTRL_FIELDS, {what, ", start taken"});
    reg_read(ADDR_MBIST_STATUS, value);
    if (!running_status(value, mbist_result(control)))
      fail($sformatf("%s: MBIST_STATUS %s once the start was taken", what, hex32(value)));
    reg_read(ADDR_MBIST_FAIL, value);
    if (value !== 32'h0 && value !== mbist_record(control))
      fail($sformatf("%s: MBIST_FAIL %s once the start was taken", what, hex32(value)));
    reg_read(ADDR_STATUS, value);
    if (!value[0])
      fail($sformatf("%s: STATUS.busy 0 while the test runs", what));
  endtask

  // end of a test
  task automatic await_test(input string what, output longint done_edge);
    logic [31:0] value;
    int polls = 0;

    if (irq_enable_value[4]) begin
      while (irq_rise_edge <= test_start_edge && core_cycle < test_start_edge + SELF_TEST_LIMIT)
        @(posedge clk);
      if (irq_rise_edge <= test_start_edge) begin
        fail($sformatf("%s: irq did not rise within %0d cycles of the start", what, SELF_TEST_LIMIT));
        done_edge = core_cycle;
        return;
      end
      done_edge = irq_rise_edge;
      check_test_window(done_edge, what);
    end else begin
      do begin
        reg_read(ADDR_IRQ_STATUS, value);
        polls++;
      end while (!value[4] && polls < 20000);
      if (!value[4])
        fail($sformatf("%s: self_test_done not set", what));
      done_edge = core_cycle;
    end
  endtask

  task automatic expect_result(input logic [31:0] control, input logic [31:0] ctrl_value, input string what);
    reg_expect(ADDR_MBIST_STATUS, mbist_result(control), what);
    reg_expect(ADDR_MBIST_FAIL, mbist_record(control), what);
    reg_expect(ADDR_MBIST_CTRL, ctrl_value, what);
    mbist_status_value = mbist_result(control);
  endtask

  // clear of self_test_done
  task automatic clear_test_irq(input string what);
    logic [31:0] value;

    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[4])
      fail($sformatf("%s: IRQ_STATUS %s, self_test_done not set", what, hex32(value)));
    irq_write(ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE, |(value & irq_enable_value & ~IRQ_SELF_TEST_DONE));
  endtask

  // MBIST_CTRL and MBIST_STATUS until a held start is taken
  task automatic watch_take(input logic [31:0] control, input logic [31:0] status_before, input int release_after,
                            input string what);
    logic [31:0] ctrl_value;
    logic [31:0] value;
    longint release_at = core_cycle + release_after;
    longint taken_read = 0;
    int held_reads = 0;
    int reads = 0;

    do begin
      if (sink_mode == SINK_HOLD && core_cycle >= release_at)
        sink_mode = SINK_READY;
      reg_read(ADDR_MBIST_CTRL, ctrl_value);
      taken_read = req_edge;
      reg_read(ADDR_MBIST_STATUS, value);
      reads++;
      if (ctrl_value[0]) begin
        held_reads++;
        if (ctrl_value !== ((control & MBIST_CTRL_FIELDS) | MBIST_START))
          fail($sformatf("%s: MBIST_CTRL %s while the start is held", what, hex32(ctrl_value)));
        if (value !== status_before && !running_status(value, mbist_result(control)))
          fail($sformatf("%s: MBIST_STATUS %s while the start is held, %s before", what, hex32(value),
                         hex32(status_before)));
      end
    end while (ctrl_value[0] && reads < 5000);
    sink_mode = SINK_READY;
    if (ctrl_value[0]) begin
      fail($sformatf("%s: the start is never taken", what));
      return;
    end

    if (ctrl_value !== (control & MBIST_CTRL_FIELDS))
      fail($sformatf("%s: MBIST_CTRL %s once the start was taken", what, hex32(ctrl_value)));
    if (!running_status(value, mbist_result(control)))
      fail($sformatf("%s: MBIST_STATUS %s once the start was taken, %s before", what, hex32(value),
                     hex32(status_before)));
    reg_read(ADDR_MBIST_FAIL, value);
    if (value !== 32'h0)
      fail($sformatf("%s: MBIST_FAIL %s right after the start was taken", what, hex32(value)));
    if (last_tile_valid_edge >= taken_read)
      fail($sformatf("%s: tile_valid 1 on cycle %0d, after the start was seen taken on cycle %0d", what,
                     last_tile_valid_edge, taken_read));
    if (held_reads == 0)
      fail($sformatf("%s: the start was never seen held", what));
    note($sformatf("%s: start held over %0d reads, taken by cycle %0d, last tile beat on cycle %0d", what, held_reads,
                   taken_read, last_tile_valid_edge));
  endtask

  // irq at the end of a test, with an optional write aimed at the cycle in which self_test_done shows.
  // The set ignores the enable and wins over a clear, and irq follows the new status and enable.
  task automatic irq_test(input logic [31:0] control, input logic [31:0] enable, input logic [7:0] address,
                          input logic [31:0] data, input int shift, input logic [31:0] held_control);
    logic [31:0] unused;
    logic [31:0] enable_after = enable;
    longint set_edge;
    longint write_edge = 0;
    longint done_edge;
    longint times [$];
    longint expected_edge [$];
    logic expected_level [$];
    logic status = 1'b0;
    logic level = 1'b0;
    bit same;
    string what = $sformatf("test with MBIST_CTRL %s, IRQ_ENABLE %s", hex32(control), hex32(enable));

    if (address != 8'h0)
      what = {what, $sformatf(", write of %s to %02h %0d cycles from the end", hex32(data), address, shift)};
    if (irq_enable_value != enable)
      irq_write(ADDR_IRQ_ENABLE, enable, 1'b0);
    start_test(control, what);
    irq_edge.delete();
    irq_level.delete();
    set_edge = test_start_edge + self_test_cycles;
    if (held_control != 32'h0) begin
      reg_write(ADDR_MBIST_CTRL, held_control);
      reg_expect(ADDR_MBIST_CTRL, (held_control & MBIST_CTRL_FIELDS) | MBIST_START, {what, ", second start held"});
    end
    if (address != 8'h0) begin
      aimed_access(1'b1, address, data, set_edge + shift - write_latency, unused);
      write_edge = req_edge + write_latency;
      if (address == ADDR_IRQ_ENABLE)
        enable_after = data & IRQ_ENABLE_MASK;
    end
    while (core_cycle < set_edge + SETTLE_CYCLES || core_cycle < write_edge + SETTLE_CYCLES)
      @(posedge clk);

    // expected irq changes
    times.push_back(set_edge);
    if (address != 8'h0 && write_edge != set_edge)
      times.push_back(write_edge);
    times.sort();
    foreach (times[i]) begin
      logic enabled = (times[i] >= write_edge && address == ADDR_IRQ_ENABLE) ? data[4] : enable[4];
      if (times[i] == write_edge && address == ADDR_IRQ_STATUS && data[4])
        status = 1'b0;
      if (times[i] == set_edge)
        status = 1'b1;
      if ((status & enabled) !== level) begin
        level = !level;
        expected_edge.push_back(times[i]);
        expected_level.push_back(level);
      end
    end
    same = expected_edge.size() == irq_edge.size();
    foreach (expected_edge[i])
      if (same && (expected_level[i] !== irq_level[i] || expected_edge[i] != irq_edge[i]))
        same = 1'b0;
    frame_edge = test_start_edge;
    if (!same)
      fail($sformatf("%s: irq changes%s after the start, expected%s", what, edge_list(irq_edge, irq_level),
                     edge_list(expected_edge, expected_level)));

    done_edge = set_edge;
    check_test_window(done_edge, what);
    reg_expect(ADDR_IRQ_STATUS, {27'h0, status, 4'h0}, what);
    reg_expect(ADDR_IRQ_ENABLE, enable_after, what);
    if (irq !== level)
      fail($sformatf("%s: irq %b after the end, expected %b", what, irq, level));
    expect_result(control, held_control != 32'h0 ? (held_control & MBIST_CTRL_FIELDS) | MBIST_START
                                                 : control & MBIST_CTRL_FIELDS, what);

    // enable and clear
    if (status) begin
      if (!enable_after[4])
        irq_write(ADDR_IRQ_ENABLE, enable_after | IRQ_SELF_TEST_DONE, 1'b1);
      irq_write(ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE, 1'b0);
    end
    if (held_control == 32'h0)
      after_self_test(done_edge, 1'b0, what);
  endtask

  // passing test, checker test on every macro, IRQ bit 4
  task automatic test_self_test();
    logic [31:0] control;
    logic [31:0] written;
    logic [9:0] flip;
    longint done_edge;
    longint first_done;
    int shift;

    option_self_test_irq = 1'b1;
    reset_block(RESET_NS);
    reg_expect(ADDR_MBIST_CTRL, 32'h0, "reset value");
    reg_expect(ADDR_MBIST_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, "reset value");
    irq_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET | IRQ_SELF_TEST_DONE, 1'b0);

    // flips without inject, and writes while the test runs
    control = MBIST_START | {6'h0, 10'h3FF, 16'h0};
    start_test(control, "first test");
    protected_writes();
    written = MBIST_INJECT | {6'h0, 10'h155, 16'h0};
    reg_write(ADDR_MBIST_CTRL, written);
    reg_expect(ADDR_MBIST_CTRL, written, "MBIST_CTRL written during a test");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_MASK, "IRQ_ENABLE written during a test");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET | IRQ_SELF_TEST_DONE);
    await_test("first test", done_edge);
    self_test_cycles = int'(done_edge - test_start_edge);
    $display("FIGURE self_test_cycles %0d", self_test_cycles);
    $display("FIGURE self_test_from_ns %0.0f", test_start_ns);
    $display("FIGURE self_test_to_ns %0.0f", irq_rise_ns);
    if (self_test_cycles < MARCH_CYCLES || self_test_cycles >= SELF_TEST_LIMIT)
      fail($sformatf("a self-test took %0d cycles from the acknowledge to irq", self_test_cycles));
    expect_result(control, written & MBIST_CTRL_FIELDS, "first test");
    reg_expect(ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE, "first test");
    clear_test_irq("first test");
    after_self_test(done_edge, 1'b0, "first test");
    reg_expect(ADDR_TRANSFORM_ANGLE, 32'h0, "TRANSFORM_ANGLE written during a test");
    reg_expect(ADDR_TRANSFORM_X, 32'h4000, "TRANSFORM_X written during a test");
    reg_expect(ADDR_TRANSFORM_Y, 32'h4000, "TRANSFORM_Y written during a test");
    reg_expect(ADDR_STATUS, STATUS_FIRST_FRAME, "after the first test");

    // each macro the lowest flipped one once
    for (int m = 0; m < MACROS; m++) begin
      flip = (m % 2 == 1 ? 10'h2AA : 10'h155) & (10'h3FF << m);
      control = MBIST_START | MBIST_INJECT | {6'h0, flip, 16'h0};
      shift = (m - 2) % 3 - 1;
      case (m)
        0:
          irq_test(control, 32'h13, 8'h0, 32'h0, 0, 32'h0);
        1:
          irq_test(control, 32'h03, 8'h0, 32'h0, 0, 32'h0);
        2, 3, 4:
          irq_test(control, 32'h03, ADDR_IRQ_ENABLE, 32'h13, shift, 32'h0);
        5, 6, 7:
          irq_test(control, 32'h13, ADDR_IRQ_ENABLE, 32'h03, shift, 32'h0);
        default:
          irq_test(control, 32'h13, ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE, m - 8, 32'h0);
      endcase
    end

    // a second start held during a test
    control = MBIST_START | MBIST_INJECT | {6'h0, 10'h201, 16'h0};
    irq_test(control, 32'h13, ADDR_IRQ_STATUS, IRQ_SELF_TEST_DONE, -1, MBIST_START | MBIST_INJECT);
    first_done = test_start_edge + self_test_cycles;
    control = MBIST_START | MBIST_INJECT;
    test_start_edge = core_cycle;
    await_test("second start held during a test", done_edge);
    if (done_edge - first_done < MOSAIC_CLEAR_CYCLES + MARCH_CYCLES)
      fail($sformatf("a start held during a test ended %0d cycles after that test", done_edge - first_done));
    expect_result(control, MBIST_INJECT, "second start held during a test");
    clear_test_irq("second start held during a test");
    after_self_test(done_edge, 1'b0, "second start held during a test");

    // frames after a test
    start_case("selftest");
    run_case(0);
  endtask

  // self-test starts against resets, frames, columns and commands
  task automatic test_self_test_meet();
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] pending_control = MBIST_START | MBIST_INJECT | {6'h0, 10'h030, 16'h0};
    longint done_edge;
    int column_pc;
    int pending_pc;

    option_self_test_irq = 1'b1;
    reset_block(RESET_NS);
    irq_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET | IRQ_SELF_TEST_DONE, 1'b0);

    // reg_rst_n alone in mid-test
    control = MBIST_START | MBIST_INJECT | {6'h0, 10'h0C0, 16'h0};
    start_test(control, "reg_rst_n in mid-test");
    wait_cycles(3000);
    reset_then_access(1'b0, 1'b0, ADDR_MBIST_CTRL, 32'h0, control & MBIST_CTRL_FIELDS, "reg_rst_n in mid-test");
    reg_read(ADDR_MBIST_STATUS, value);
    if (!running_status(value, mbist_result(control)))
      fail($sformatf("reg_rst_n in mid-test: MBIST_STATUS %s after it", hex32(value)));
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET | IRQ_SELF_TEST_DONE, "reg_rst_n in mid-test");
    await_test("reg_rst_n in mid-test", done_edge);
    self_test_cycles = int'(done_edge - test_start_edge);
    note($sformatf("a self-test takes %0d cycles from the acknowledge of its start to irq", self_test_cycles));
    expect_result(control, control & MBIST_CTRL_FIELDS, "reg_rst_n in mid-test");
    clear_test_irq("reg_rst_n in mid-test");
    after_self_test(done_edge, 1'b0, "reg_rst_n in mid-test");

    // rst_n alone in mid-test, then a start during the clear
    control = MBIST_START | MBIST_INJECT | {6'h0, 10'h3FF, 16'h0};
    start_test(control, "rst_n in mid-test");
    wait_cycles(5000);
    reg_read(ADDR_MBIST_STATUS, value);
    if (!running_status(value, mbist_result(control)))
      fail($sformatf("rst_n in mid-test: MBIST_STATUS %s before it", hex32(value)));
    reset_then_access(1'b1, 1'b1, ADDR_MBIST_CTRL, MBIST_START, 32'h0, "rst_n in mid-test");
    reg_expect(ADDR_MBIST_CTRL, MBIST_START, "start written during the clear after rst_n");
    reg_expect(ADDR_MBIST_STATUS, 32'h0, "after rst_n in mid-test");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, "after rst_n in mid-test");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_n in mid-test");
    reg_expect(ADDR_STATUS, STATUS_FIRST_FRAME, "during the clear after rst_n, a start held");
    irq_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET | IRQ_SELF_TEST_DONE, 1'b0);
    test_start_edge = core_release_edge;
    await_test("start held during the clear after rst_n", done_edge);
    if (done_edge - core_release_edge < MOSAIC_CLEAR_CYCLES + MARCH_CYCLES)
      fail($sformatf("a start written during the clear after rst_n ended %0d cycles after the release",
                     done_edge - core_release_edge));
    expect_result(MBIST_START, 32'h0, "start held during the clear after rst_n");
    clear_test_irq("start held during the clear after rst_n");
    after_self_test(done_edge, 1'b0, "start held during the clear after rst_n");

    // first frames at whole pixels, predicted by the bench
    begin_case("sweep");
    script_words = 0;
    expected_tile_beats = 0;
    input_beats = 6 * 4096;
    canvas.delete();
    dirty_column.delete();

    // start held across a frame that advances over a written column
    script_frame(1, 32'h2_0000, 0, 64 * 256, 64 * 256);
    place_frame(0, 0, 64, 64, 8);
    script_write(ADDR_TRANSFORM_X, 180 * 256);
    script_write(ADDR_CTRL, CTRL_START);
    script_busy_write(ADDR_MBIST_CTRL, MBIST_START);
    script_frame(2, 32'h2_0000, 1, 180 * 256, 64 * 256);
    place_frame(4096, 0, 180, 64, 8);
    predict_column(0);
    column_pc = script_words;
    script_self_test(MBIST_DONE);

    // start written with a column pending
    script_check(ADDR_WINDOW_ORIGIN, 1);
    script_check(ADDR_TRANSFORM_X, 180 * 256);
    script_push(OP_CHECK);
    script_push(ADDR_STATUS);
    script_push(STATUS_FIRST_FRAME);
    script_push(STATUS_FIRST_FRAME);
    canvas.delete();
    dirty_column.delete();
    script_write(ADDR_WINDOW_ORIGIN, 0);
    script_write(ADDR_TRANSFORM_X, 64 * 256);
    script_frame(3, 32'h2_0000, 0, 64 * 256, 64 * 256);
    place_frame(8192, 0, 64, 64, 8);
    script_write(ADDR_TRANSFORM_X, 180 * 256);
    script_write(ADDR_CTRL, CTRL_START);
    script_frame(4, 32'h2_0000, 1, 180 * 256, 64 * 256);
    place_frame(12288, 0, 180, 64, 8);
    predict_column(0);
    pending_pc = script_words;
    script_self_test(mbist_result(pending_control));

    // Frame 5 covers pixels that the test must have cleared. A start and a flush held with the test go
    // first, and frame 6 is offered while the test runs.
    canvas.delete();
    dirty_column.delete();
    script_write(ADDR_TRANSFORM_X, 150 * 256);
    script_busy_write(ADDR_CTRL, 32'h3);
    script_busy_write(ADDR_MBIST_CTRL, MBIST_START);
    script_frame(5, 32'h2_0000, 1, 150 * 256, 64 * 256);
    place_frame(16384, 1, 150, 64, 8);
    predict_flush(1);
    script_push(OP_FLUSH_DONE);
    script_push(expected_tile_beats);
    script_self_test(MBIST_DONE);
    canvas.delete();
    dirty_column.delete();
    script_frame(6, 32'h2_0000, 1, 150 * 256, 64 * 256);
    place_frame(20480, 1, 150, 64, 8);
    script_flush(1);
    script_push(OP_END);
    note($sformatf("self-test meets: %0d script words, %0d tile beats predicted", script_words, expected_tile_beats));

    sink_mode = SINK_HOLD;
    case_stop_pc = column_pc;
    run_case(0);
    reg_read(ADDR_STATUS, value);
    if ((value & (STATUS_PENDING_COLUMN | 32'h1)) !== STATUS_PENDING_COLUMN)
      fail($sformatf("STATUS %s with column 0 pending and a start held", hex32(value)));
    watch_take(MBIST_START, MBIST_DONE, 3000, "start held across a frame that leaves a column");

    sink_mode = SINK_HOLD;
    case_stop_pc = pending_pc;
    run_case(0);
    reg_read(ADDR_STATUS, value);
    if ((value & (STATUS_PENDING_COLUMN | 32'h1)) !== STATUS_PENDING_COLUMN)
      fail($sformatf("STATUS %s with column 0 pending again", hex32(value)));
    reg_write(ADDR_MBIST_CTRL, pending_control);
    reg_write(ADDR_MBIST_CTRL, pending_control & ~MBIST_START);
    watch_take(pending_control, MBIST_DONE, 2000, "start written with a column pending, then a write of 0");

    case_stop_pc = -1;
    run_case(0);

    // test_mode holds A_BIST_EN at 0, so a test then reaches no array and every macro fails
    test_mode = 1'b1;
    reg_write(ADDR_MBIST_CTRL, MBIST_START);
    test_start_edge = ack_rise_edge;
    await_test("self-test with test_mode at 1", done_edge);
    reg_expect(ADDR_MBIST_STATUS, 32'h03FF_0006, "self-test with test_mode at 1");
    clear_test_irq("self-test with test_mode at 1");
    test_mode = 1'b0;
    mbist_status_value = 32'h03FF_0006;
  endtask

  // defaults between chained tests
  task automatic restore_defaults();
    option_back_to_back = 1'b1;
    option_clear_irq = 1'b1;
    option_late_start = 1'b0;
    option_busy_writes = 1'b0;
    option_hammer = 1'b0;
    option_frame_limit = 1'b1;
    option_targeted_clear = 1'b0;
    option_irq_model = 1'b0;
    option_input_irq = 1'b0;
    option_self_test_irq = 1'b0;
    option_error_frames = 1'b0;
    irq_marks_done = 1'b1;
    irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
    clear_irq_plan();
    frame_enable = IRQ_ENABLE_RESET[2:0];
    source_gap_percent = 0;
    source_gap_max = 4;
    sink_mode = SINK_READY;
    sink_percent = 50;
    sink_low_cycles = 0;
    sink_high_cycles = 0;
    episodes.delete();
    wake_offset = -1;
    block_waits = 1'b0;
    frame_time_noted = 1'b0;
    error_beat_edge.delete();
    error_beat_kind.delete();
    irq_edge.delete();
    irq_level.delete();
    event_edge.delete();
    event_kind.delete();
    event_data.delete();
    predicted_cycles.delete();
    clear_shift.delete();
    cycles_offset = -1;
    worst_frame_cycles = 0;
    worst_own_cycles = 0;
    exact_hits = 0;
    case_stop_pc = -1;
  endtask

  // main
  initial begin
    int watchdog_us;

    #1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 20000;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog after %0d us in %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    fork
      begin
        #1;
        reset_acted = 1'b1;
      end
    join_none
    check_release_latency();
    check_held_request(1'b1, 1'b1);
    out_of_reset = 1'b1;
    case (test_name)
      "workload":
        test_workload();
      "uniform":
        test_uniform();
      "limits":
        test_limits();
      "stall":
        test_stall();
      "collide":
        test_collide();
      "irq":
        test_irq();
      "resets":
        test_resets();
      "irq_enable":
        test_irq_enable();
      "fit_irq":
        test_fit_irq();
      "input_irq": begin
        test_input_irq();
        restore_defaults();
        test_input_irq_resets();
        restore_defaults();
        test_errors();
      end
      "self_test":
        test_self_test();
      "self_test_meet":
        test_self_test_meet();
      default:
        fail({"unknown test ", test_name});
    endcase

    if (tile_mismatches > 0)
      fail($sformatf("%0d tile beats differ from the expected ones", tile_mismatches));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
