`timescale 1ns/1ps

module efov_top_tb;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_WINDOW_ORIGIN = 8'h24;
  localparam logic [7:0] ADDR_TRANSFORM_X = 8'h2C;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h44;
  localparam logic [7:0] ADDR_FRAME_CYCLES = 8'h48;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h4C;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h50;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h54;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h58;
  localparam int FRAMES = 5;
  localparam int MAX_BEATS = 8192;

  // ctrl state codes, in the order of the RTL enumeration
  localparam int STATE_WAIT = 0;
  localparam int STATE_START = 1;
  localparam int STATE_CLEAR = 2;
  localparam int STATE_FLUSH = 3;
  localparam int STATE_INPUT = 4;
  localparam int STATE_TEST = 9;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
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
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  efov dut (.*);

  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  int errors = 0;
  string case_dir;
  bit verbose = $test$plusargs("verbose");
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // register port
  // The bench drives and samples on the falling edges, away from the gated
  // clocks, whose edges settle later than clk in simulation.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    result = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
    end
  endtask

  // macro contents
  function automatic logic [63:0] frame_word(input int bank, input int address);
    case (bank)
      0: return dut.u_frame_store.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_frame_store.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_frame_store.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_frame_store.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [63:0] kernel_word(input int bank, input int address);
    if (bank == 0) begin
      return dut.u_kernel_store.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end
    return dut.u_kernel_store.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  function automatic logic [63:0] mosaic_word(input int bank, input int address);
    case (bank)
      0: return dut.u_mosaic_store.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_mosaic_store.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_mosaic_store.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_mosaic_store.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  task automatic check_mosaic_clear(input string when);
    int nonzero = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 1024; a++) begin
        if (mosaic_word(b, a) !== 64'd0) begin
          nonzero++;
        end
      end
    end
    if (nonzero != 0) begin
      fail($sformatf("%0d mosaic words not zero %s", nonzero, when));
    end
  endtask

  // expected banks of each frame, from the reference model
  logic [47:0] beats [MAX_BEATS];
  logic [63:0] expected_frame [2048];
  logic [63:0] expected_kernel [1024];
  int beat_count [FRAMES];
  int error_flag [FRAMES];

  task automatic check_frame(input int number);
    int wrong = 0;
    $readmemh($sformatf("%s/frame%0d.hex", case_dir, number), expected_frame);
    $readmemh($sformatf("%s/kernel%0d.hex", case_dir, number), expected_kernel);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (frame_word(b, a) !== expected_frame[512 * b + a]) begin
          if (wrong < 4) begin
            fail($sformatf("frame %0d bank %0d word %0d is %h, expected %h", number, b, a, frame_word(b, a), expected_frame[512 * b + a]));
          end
          wrong++;
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (kernel_word(b, a) !== expected_kernel[512 * b + a]) begin
          if (wrong < 8) begin
            fail($sformatf("frame %0d kernel bank %0d word %0d is %h, expected %h", number, b, a, kernel_word(b, a), expected_kernel[512 * b + a]));
          end
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("frame %0d: %0d words differ", number, wrong));
    end
  endtask

  // frame source
  longint last_accept;

  task automatic send_frame(input int number);
    int handle;
    int count;
    handle = $fopen($sformatf("%s/count%0d.txt", case_dir, number), "r");
    void'($fscanf(handle, "%d %d", count, error_flag[number]));
    $fclose(handle);
    $readmemh($sformatf("%s/beats%0d.hex", case_dir, number), beats, 0, count - 1);
    beat_count[number] = count;
    for (int i = 0; i < count; i++) begin
      for (int gap = 0; gap < int'(beats[i][47:40]); gap++) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_data = beats[i][31:0];
      in_sof = beats[i][36];
      in_eol = beats[i][32];
      #4;
      while (!in_ready) begin
        @(negedge clk);
        #4;
      end
      last_accept = cycle;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // tile sink
  int ready_percent = 100;
  string columns = "";
  int stream_beats = 0;
  logic [13:0] stream_column;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic [15:0] held_addr;
  logic held_last;

  always @(negedge clk) begin
    tile_ready = ($urandom_range(99) < ready_percent);
    #4;
    if (rst_n) begin
      if (held_valid && !(tile_valid && tile_data === held_data && tile_addr === held_addr && tile_last === held_last)) begin
        fail("tile output changed before it was accepted");
      end
      held_valid = tile_valid & ~tile_ready;
      held_data = tile_data;
      held_addr = tile_addr;
      held_last = tile_last;
      if (tile_valid && tile_ready) begin
        check_beat();
      end
    end
  end

  task automatic check_beat();
    int tile_row;
    int index;
    logic [63:0] expected;
    if (stream_beats == 0) begin
      stream_column = tile_addr[15:2];
      columns = {columns, $sformatf(" %0d", stream_column)};
    end
    tile_row = stream_beats / 128;
    index = stream_beats % 128;
    expected = {16'hC0DE, dut.u_warp.column_tag[stream_column[5:0]], stream_column, 2'(tile_row), 9'd0, 7'(index), 8'h01};
    if (tile_addr !== {stream_column, 2'(tile_row)}) begin
      fail($sformatf("tile_addr %h, expected column %0d row %0d", tile_addr, stream_column, tile_row));
    end
    if (tile_data !== expected) begin
      fail($sformatf("tile data %h, expected %h", tile_data, expected));
    end
    if (tile_last !== (index == 127)) begin
      fail($sformatf("tile_last %b on beat %0d", tile_last, index));
    end
    stream_beats++;
    if (stream_beats == 512) begin
      stream_beats = 0;
    end
  endtask

  // sequencer watch: wake timing, frame-done cycle, order of steps
  longint wake_cycle = -10;
  longint done_cycle;
  int state_log [$];
  string state_text = "";
  logic in_ready_seen = 1'b0;
  longint copy_begin;
  longint clear_begin;
  longint column_begin;
  int input_errors = 0;
  logic search_clock_seen = 1'b0;
  longint test_begin = -1;
  longint last_stream_end = -1;

  // four-state: no control output or macro control pin is unknown once the core reset has acted
  // (a reduction, because the Icarus $isunknown misreads wide concatenations)
  always @(negedge clk) begin
    #4;
    if (dut.core_rst_n && (^{in_ready, tile_valid, tile_addr, tile_last, irq, reg_ack, scan_out,
                                      dut.enable_input, dut.enable_search, dut.enable_fit, dut.enable_warp,
                                      dut.enable_mosaic, dut.enable_frame, dut.enable_kernel, dut.enable_mstore,
                                      dut.u_frame_store.bank_en, dut.u_frame_store.bank_we,
                                      dut.u_kernel_store.bank_en, dut.u_mosaic_store.bank_en, dut.u_mosaic_store.bank_we}) === 1'bx) begin
      fail($sformatf("a control output is unknown: ports %b %b %b %b %b %b %b, gates %b%b%b%b%b%b%b%b, banks %b %b %b %b %b",
                     in_ready, tile_valid, tile_addr, tile_last, irq, reg_ack, scan_out,
                     dut.enable_input, dut.enable_search, dut.enable_fit, dut.enable_warp,
                     dut.enable_mosaic, dut.enable_frame, dut.enable_kernel, dut.enable_mstore,
                     dut.u_frame_store.bank_en, dut.u_frame_store.bank_we,
                     dut.u_kernel_store.bank_en, dut.u_mosaic_store.bank_en, dut.u_mosaic_store.bank_we));
    end
  end

  always @(negedge clk) begin
    #4;
    if (dut.core_rst_n) begin
      if (dut.u_ctrl.state != dut.u_ctrl.state_next) begin
        state_log.push_back(int'(dut.u_ctrl.state_next));
        state_text = {state_text, $sformatf(" %0d", dut.u_ctrl.state_next)};
        if (verbose) begin
          $display("cycle %0d: step %0d to %0d", cycle, dut.u_ctrl.state, dut.u_ctrl.state_next);
        end
      end
      if (int'(dut.u_ctrl.state) == STATE_WAIT && int'(dut.u_ctrl.state_next) == STATE_INPUT) begin
        wake_cycle = cycle;
      end
      if (in_ready && !in_ready_seen && cycle != wake_cycle + 2) begin
        fail($sformatf("in_ready rose %0d cycles after the wake", cycle - wake_cycle));
      end
      if (verbose && in_ready != in_ready_seen) begin
        $display("cycle %0d: in_ready %b", cycle, in_ready);
      end
      in_ready_seen = in_ready;
      if (in_ready && int'(dut.u_ctrl.state) != STATE_INPUT) begin
        fail("in_ready outside the input step");
      end
      if (dut.frame_done) begin
        done_cycle = cycle;
      end
      // A first frame has no search and fits no vectors, so the search unit stays unclocked. Its
      // gate opens in the self-test for the read captures, and the test leaves a first frame.
      if (dut.first_frame && dut.enable_search && !search_clock_seen
          && int'(dut.u_ctrl.state) != STATE_TEST && int'(dut.u_ctrl.state_next) != STATE_TEST) begin
        fail("the search unit is clocked during a first frame");
      end
      search_clock_seen = dut.first_frame && dut.enable_search;
      if (dut.input_error) begin
        input_errors++;
      end
      if (dut.copy_start) begin
        copy_begin = cycle;
      end
      if (dut.copy_done) begin
        $display("copy: %0d cycles from copy_start to copy_done", cycle - copy_begin);
      end
      if (dut.u_mosaic.begin_stream) begin
        column_begin = cycle;
      end
      if (dut.u_mosaic.stream_end) begin
        $display("column %0d: %0d cycles from its start to its slot cleared, tile_ready %0d%%", dut.u_mosaic.stream_column, cycle - column_begin + 1, ready_percent);
      end
      if (dut.clear_start) begin
        clear_begin = cycle;
      end
      if (dut.u_mosaic.stream_end) begin
        last_stream_end = cycle;
      end
      if (int'(dut.u_ctrl.state_next) == STATE_TEST && int'(dut.u_ctrl.state) != STATE_TEST) begin
        test_begin = cycle;
      end
      // the self-test owns every bank through the BIST port
      if (int'(dut.u_ctrl.state) == STATE_TEST) begin
        if (tile_valid || dut.pending_column || dut.u_mosaic.stream_active || !dut.busy) begin
          fail("the mosaic manager is not idle in the self-test step");
        end
        if (|dut.u_frame_store.bank_en || |dut.u_kernel_store.bank_en || |dut.u_mosaic_store.bank_en) begin
          fail("functional bank access in the self-test step");
        end
      end
      if (dut.clear_done) begin
        $display("clear after reset: %0d cycles", cycle - clear_begin);
      end
    end
  end

  // after the monitors of the same cycle
  task automatic next_cycle();
    @(negedge clk);
    #4.5;
  endtask

  task automatic wait_idle();
    do next_cycle(); while (dut.busy || dut.pending_column || in_valid);
    repeat (4) next_cycle();
  endtask

  task automatic wait_frame_done(input int number);
    logic [31:0] value;
    do next_cycle(); while (!dut.frame_done);
    check_frame(number);
    if (dut.frame_cycles != 32'(done_cycle - last_accept)) begin
      fail($sformatf("frame_cycles %0d, expected %0d", dut.frame_cycles, done_cycle - last_accept));
    end
    if ((input_errors != 0) != (error_flag[number] != 0)) begin
      fail($sformatf("frame %0d: %0d input errors, the model gives %0d", number, input_errors, error_flag[number]));
    end
    $display("frame %0d: %0d beats, %0d input errors, frame_cycles %0d", number, beat_count[number], input_errors, dut.frame_cycles);
    input_errors = 0;
  endtask

  task automatic check_idle_gates();
    string running = "";
    if (dut.enable_input) running = {running, " input"};
    if (dut.enable_search) running = {running, " search"};
    if (dut.enable_fit) running = {running, " fit"};
    if (dut.enable_warp) running = {running, " warp"};
    if (dut.enable_mosaic) running = {running, " mosaic"};
    if (dut.enable_frame) running = {running, " frame store"};
    if (dut.enable_kernel) running = {running, " kernel store"};
    if (dut.enable_mstore) running = {running, " mosaic store"};
    if (running != "") begin
      fail({"unit clocks run while idle:", running});
    end
  endtask

  // end of a self-test, then the clear that follows it
  task automatic wait_self_test(input logic [31:0] status);
    logic [31:0] value;
    do reg_read(ADDR_IRQ_STATUS, value); while (!value[4]);
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    reg_expect(ADDR_MBIST_STATUS, status, "MBIST_STATUS after the self-test");
    if (dut.u_ctrl.mosaic_cleared) begin
      fail("the mosaic is not cleared again after the self-test");
    end
    do next_cycle(); while (!dut.u_ctrl.mosaic_cleared);
    check_mosaic_clear("after the self-test");
    reg_expect(ADDR_STATUS, 32'h10, "STATUS after the self-test");
    check_idle_gates();
  endtask

  // Icarus passes no queue to a subroutine, so the columns are kept as text.
  task automatic expect_columns(input string expected);
    if (columns != expected) begin
      fail({"columns streamed", columns, ", expected", expected});
    end
    columns = "";
  endtask

  initial begin
    int first_start;
    int sequence_expected [$];
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "build/rtl-top/cases";
    end

    // resets and the clear after reset
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    do next_cycle(); while (!dut.u_ctrl.mosaic_cleared);
    check_mosaic_clear("after reset");
    repeat (4) next_cycle();
    check_idle_gates();

    // first frame after reset, placed at Tx = 64
    send_frame(0);
    wait_frame_done(0);
    wait_idle();
    check_idle_gates();
    reg_expect(ADDR_FRAME_CYCLES, dut.frame_cycles, "FRAME_CYCLES");
    if (dut.u_fit.first_starts != 1 || dut.u_search.starts != 0) begin
      fail("first frame ran the search or a fit without first");
    end

    // Frame 1 moves the footprint right, so column 0 leaves before its warp
    // and column 1 after it. Frames 2 and 3 wait at the port. Frame 2 has
    // input errors, and while it is processed a start and a flush are held.
    reg_write(ADDR_TRANSFORM_X, 32'(200 << 8));
    fork
      begin
        send_frame(1);
        send_frame(2);
        send_frame(3);
      end
      begin
        wait_frame_done(1);
        expect_columns(" 0");
        ready_percent = 60;
        next_cycle();
        if (wake_cycle != done_cycle) begin
          fail("a frame waiting at the port was not woken in the frame-done cycle");
        end
        if (!dut.pending_column) begin
          fail("no pending column after the advance");
        end
        do next_cycle(); while (int'(dut.u_ctrl.state) != STATE_INPUT);
        reg_write(ADDR_CTRL, 32'h3);
        wait_frame_done(2);
        expect_columns(" 1");
        wait_frame_done(3);
      end
    join

    first_start = -1;
    foreach (state_log[i]) begin
      if (first_start < 0 && state_log[i] == STATE_START) begin
        first_start = i;
      end
    end
    sequence_expected = '{STATE_WAIT, STATE_START, STATE_WAIT, STATE_FLUSH, STATE_WAIT, STATE_INPUT};
    if (first_start < 1 || first_start + 5 > state_log.size()) begin
      fail({"steps after the held commands:", state_text});
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (state_log[first_start - 1 + i] != sequence_expected[i]) begin
          fail({"steps after the held commands:", state_text});
          break;
        end
      end
    end
    expect_columns(" 2 3 4 5 6 7 8");
    if (dut.u_fit.first_starts != 2) begin
      fail("the frame after a start is not a first frame");
    end
    wait_idle();
    check_idle_gates();
    reg_expect(ADDR_STATUS, 32'h08, "STATUS after the error frame");
    reg_write(ADDR_STATUS, 32'h08);
    reg_expect(ADDR_STATUS, 32'h00, "STATUS after its clear");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_expect(ADDR_WINDOW_ORIGIN, 32'd2, "WINDOW_ORIGIN");

    // two left moves, the second over a dirty column
    reg_write(ADDR_TRANSFORM_X, 32'(40 << 8));
    ready_percent = 30;
    send_frame(4);
    wait_frame_done(4);
    wait_idle();
    expect_columns(" 8");
    reg_expect(ADDR_WINDOW_ORIGIN, 32'd0, "WINDOW_ORIGIN after the left moves");

    // flush while idle
    reg_write(ADDR_CTRL, 32'h2);
    do next_cycle(); while (!dut.flush_done);
    wait_idle();
    expect_columns(" 0 1 2 3 4 5 6 7");
    check_mosaic_clear("after the flush");
    check_idle_gates();
    reg_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after the flush");
    reg_expect(ADDR_FRAME_COUNT, 32'd5, "FRAME_COUNT");
    reg_write(ADDR_WINDOW_ORIGIN, 32'd5);
    reg_expect(ADDR_WINDOW_ORIGIN, 32'd5, "WINDOW_ORIGIN after a write");
    if (dut.u_search.starts != 3) begin
      fail($sformatf("%0d searches, expected 3", dut.u_search.starts));
    end

    // A self-test start held across a frame whose warp moves the window over
    // a written column is taken only once that column has streamed. Frame A
    // writes columns 8 to 12 and moves the window right to 6; frame B moves
    // it left before its warp, and left again after it, sending column 12.
    reg_write(ADDR_TRANSFORM_X, 32'(340 << 8));
    send_frame(0);
    wait_frame_done(0);
    wait_idle();
    expect_columns("");
    reg_expect(ADDR_WINDOW_ORIGIN, 32'd6, "WINDOW_ORIGIN after frame A");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_write(ADDR_TRANSFORM_X, 32'(250 << 8));
    fork
      send_frame(1);
      begin
        do next_cycle(); while (int'(dut.u_ctrl.state) != STATE_INPUT);
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        reg_expect(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL with the start held");
        reg_expect(ADDR_MBIST_STATUS, 32'h0, "MBIST_STATUS with the start held");
      end
    join
    wait_frame_done(1);
    wait_self_test(32'h2);
    expect_columns(" 12");
    if (last_stream_end < 0 || test_begin <= last_stream_end) begin
      fail($sformatf("self-test taken in cycle %0d, the column ended in cycle %0d", test_begin, last_stream_end));
    end
    reg_expect(ADDR_WINDOW_ORIGIN, 32'd4, "WINDOW_ORIGIN after the self-test");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after a passing test");

    // checker test on macros 0 and 9 with its interrupt enabled, and a frame
    // offered during it, which waits for the clear and is a first frame
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    reg_write(ADDR_MBIST_CTRL, 32'h0201_0003);
    do next_cycle(); while (int'(dut.u_ctrl.state) != STATE_TEST);
    reg_expect(ADDR_MBIST_STATUS, 32'h1, "MBIST_STATUS while running");
    reg_expect(ADDR_STATUS, 32'h11, "STATUS while running");
    fork
      send_frame(0);
      begin
        do next_cycle(); while (!irq);
        reg_expect(ADDR_MBIST_STATUS, 32'h0201_0006, "MBIST_STATUS after the checker test");
        reg_expect(ADDR_MBIST_FAIL, 32'h0010_0CF0, "MBIST_FAIL after the checker test");
        reg_write(ADDR_IRQ_STATUS, 32'h10);
      end
    join
    wait_frame_done(0);
    wait_idle();
    if (dut.u_fit.first_starts != 3) begin
      fail($sformatf("%0d first frames, expected 3: a frame after a self-test is a first frame", dut.u_fit.first_starts));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    check_idle_gates();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
