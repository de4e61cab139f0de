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

  localparam logic [31:0] ID_VALUE = 32'h4546_4F56;
  localparam int REGISTER_COUNT = 19;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] STATUS_FIRST_FRAME = 32'h10;
  localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h2;

  localparam int FRAME_LIMIT = 36000;
  localparam int RESET_NS = 160;
  localparam int REG_ACK_CYCLES = 10;
  localparam int MOSAIC_CLEAR_CYCLES = 1024;
  localparam int RELEASE_EDGES = 1031;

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
    #(length_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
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
      if ($isunknown({in_ready, tile_valid, irq, scan_out}))
        fail_once("unknown", "unknown value on in_ready, tile_valid, irq or scan_out");
      if (tile_valid && $isunknown({tile_data, tile_addr, tile_last}))
        fail_once("unknown tile", "unknown tile beat");
      if (scan_out !== 8'h00)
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

  task automatic check_held_request(input bit core, input bit register_side);
    int earliest = (core && !register_side) ? HELD_ACK_EARLIEST_CORE : HELD_ACK_EARLIEST;
    int edges = 0;
    string what = core ? (register_side ? "both resets" : "rst_n") : "reg_rst_n";

    reg_lock();
    fork
      apply_reset(core, register_side, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        reg_we = 1'b0;
        reg_addr = ADDR_ID;
        reg_wdata = $urandom;
        reg_req = 1'b1;
      end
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

  // four-phase rules at the port
  logic ack_q = 1'b0;
  logic req_q = 1'b0;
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
      if (reg_req && !reg_ack && reg_edges_since_release >= 6)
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
  end

  // test cases from the reference model
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_FRAME = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_FLUSH_DONE = 4;
  localparam int OP_BUSY_WRITE = 5;
  localparam int MAX_SCRIPT_WORDS = 4096;
  localparam int MAX_INPUT_BEATS = 65536;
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
        wake_from_idle = !in_valid_q;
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
      OP_WRITE, OP_FRAME, OP_BUSY_WRITE:
        return 3;
      OP_CHECK:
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

    // busy writes, then the next frame waits at the port
    while (busy_address.size() > 0) begin
      reg_write(busy_address[0], busy_data[0]);
      if (busy_address[0] == ADDR_CTRL) begin
        held_commands |= busy_data[0] & 32'h3;
        reg_expect(ADDR_CTRL, held_commands, "CTRL with held commands");
      end
      void'(busy_address.pop_front());
      void'(busy_data.pop_front());
    end
    if (option_busy_writes)
      protected_writes();

    while (word(next) == OP_CHECK || word(next) == OP_BUSY_WRITE || word(next) == OP_FLUSH_DONE) begin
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
    wait_done(done_base + case_frames, 400000);
    if (case_aborted)
      return;
    last_done_ns = $realtime;
    held_commands = 32'h0;
    if (option_targeted_clear && case_frames > 1)
      judge_clear();
    if (option_targeted_clear && case_frames == 1)
      measure_clear_latency();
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

  // runs the case until its end, or until a number of frames is done
  task automatic run_case_body(input int stop_frames);
    logic [31:0] opcode;
    logic [31:0] value;

    while (case_pc < script_words && !case_aborted) begin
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
    ADDR_FRAME_CYCLES};
  localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
    ID_VALUE, 32'h0, STATUS_FIRST_FRAME, 32'h0, 32'h48, 32'd64, 32'd8, 32'd8, 32'd1, 32'h0, 32'h0,
    32'h4000, 32'h4000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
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
    logic [7:0] odd_addresses [6] = '{8'h01, 8'h12, 8'h2F, 8'h4C, 8'h80, 8'hFC};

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
    foreach (RW_ADDRESS[i]) begin
      data = $urandom;
      reg_write(RW_ADDRESS[i], data);
      expected[4 + i] = stored_value(RW_ADDRESS[i], data);
    end
    expect_all(expected, "random contents");

    // read-only registers and addresses without a register keep still
    reg_write(ADDR_ID, 32'h0);
    foreach (REGISTER_ADDRESS[i])
      if (i >= 13)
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

  function automatic void predict_flush(input longint window);
    for (longint column = window; column < window + 8; column++) begin
      if (!dirty_column.exists(column))
        continue;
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
    end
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

  // first frames at both ends of the window's range, where the window must not move
  task automatic window_edges();
    start_case("sweep");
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
    script_check(ADDR_MOTION_ANGLE, 32'h71);
    script_check(ADDR_MOTION_X, 32'hFFFF_F93E);
    script_check(ADDR_MOTION_Y, 32'h1B);
    script_check(ADDR_FIT_STATUS, 32'h2020);
    script_check(ADDR_TRANSFORM_ANGLE, -32'sd16384);
    begin
      logic [31:0] x = 128 * 256;
      logic [31:0] y = 64 * 256;
      compose(-16334, -32'sh6C2, 32'h1B, x, y);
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

  task automatic pulse_register_reset();
    logic [31:0] value;
    bit acknowledged;

    reg_lock();
    #($urandom_range(19, 0) * 1.0);
    apply_reset(1'b0, 1'b1, RESET_NS);
    reg_locked_transfer(1'b0, ADDR_ID, 32'h0, value, acknowledged);
    reg_unlock();
    if (!acknowledged || value !== ID_VALUE)
      fail($sformatf("first access after reg_rst_n read %s", hex32(value)));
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

    // reg_rst_n alone during a frame and during a flush leaves the core's work as it was
    begin_case("errors");
    fork
      begin
        wait (frames_completed > completed_base);
        wait_cycles($urandom_range(3000, 100));
        pulse_register_reset();
        wait (tile_beats >= 300);
        pulse_register_reset();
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
        reg_expect(ADDR_ID, ID_VALUE, "first access after rst_n");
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
      "errors":
        test_errors();
      "collide":
        test_collide();
      "irq":
        test_irq();
      "resets":
        test_resets();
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
