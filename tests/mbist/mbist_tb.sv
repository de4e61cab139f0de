`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 10;
  // cycles from the one that takes the start to the one with the done pulse
  localparam int TEST_CYCLES = 20489;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int INJECT_ADDRESS = 'h0F0;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  // controller
  logic             go = 1'b0;
  logic             inject = 1'b0;
  logic [9:0]       flip = '0;
  logic             done;
  logic             active;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_addr;
  logic             bist_din_even;
  logic             bist_din_odd;
  logic             check;
  logic             expect_even;
  logic             expect_odd;
  logic             first_read;
  logic [9:0]       inject_flip;
  logic [9:0]       fail;
  logic [9:0][5:0]  fail_bit;
  logic             running;
  logic             finished;
  logic             failed;
  logic [9:0]       fail_flags;
  logic [23:0]      fail_record;

  efov_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .go            (go),
    .inject        (inject),
    .flip          (flip),
    .done          (done),
    .active        (active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_even (bist_din_even),
    .bist_din_odd  (bist_din_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .first_read    (first_read),
    .inject_flip   (inject_flip),
    .fail          (fail),
    .fail_bit      (fail_bit),
    .running       (running),
    .finished      (finished),
    .failed        (failed),
    .fail_flags    (fail_flags),
    .fail_record   (fail_record)
  );

  // Store gates are open while the sequencer's next state is the test state, from the cycle
  // that takes the start to the done pulse.
  logic test_state = 1'b0;
  logic store_enable;
  logic clk_frame;
  logic clk_kernel;
  logic clk_mstore;

  assign store_enable = go | (test_state & ~done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_state <= 1'b0;
    end else begin
      test_state <= store_enable;
    end
  end

  efov_clock_gate u_cg_frame (
    .clk     (clk),
    .enable  (store_enable),
    .scan_en (scan_en),
    .gclk    (clk_frame)
  );

  efov_clock_gate u_cg_kernel (
    .clk     (clk),
    .enable  (store_enable),
    .scan_en (scan_en),
    .gclk    (clk_kernel)
  );

  efov_clock_gate u_cg_mstore (
    .clk     (clk),
    .enable  (store_enable),
    .scan_en (scan_en),
    .gclk    (clk_mstore)
  );

  // stores with their functional requests idle
  logic [3:0][63:0] frame_rdata;
  logic [1:0][63:0] kernel_rdata;
  logic [3:0][63:0] mosaic_rdata;

  // The channels compare the units' read captures (u_search for the frame and kernel banks,
  // u_mosaic for the mosaic banks), which load from the macro outputs on every edge of the test.
  // These registers stand in for them, clocked as they are from the open unit gates.
  logic [3:0][63:0] frame_capture;
  logic [1:0][63:0] kernel_capture;
  logic [3:0][63:0] mosaic_capture;

  always_ff @(posedge clk) begin
    if (active) begin
      frame_capture <= frame_rdata;
      kernel_capture <= kernel_rdata;
      mosaic_capture <= mosaic_rdata;
    end
  end

  efov_frame_store u_frame_store (
    .clk              (clk_frame),
    .rst_n            (rst_n),
    .select_input     (1'b1),
    .select_search    (1'b0),
    .select_warp      (1'b0),
    .input_en         (4'b0000),
    .input_we         (1'b0),
    .input_half       (2'b00),
    .input_addr       ('0),
    .input_wdata      ('0),
    .search_en        (4'b0000),
    .search_addr      ('0),
    .warp_en          (4'b0000),
    .warp_addr        ('0),
    .rdata            (frame_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (check),
    .bist_expect_even (expect_even),
    .bist_expect_odd  (expect_odd),
    .bist_first_read  (first_read),
    .bist_inject_flip (inject_flip[3:0]),
    .bist_fail        (fail[3:0]),
    .bist_fail_bit    (fail_bit[3:0]),
    .bist_capture     (frame_capture)
  );

  efov_kernel_store u_kernel_store (
    .clk              (clk_kernel),
    .rst_n            (rst_n),
    .select_input     (1'b1),
    .select_search    (1'b0),
    .input_en         (2'b00),
    .input_addr       ('0),
    .input_wdata      ('0),
    .search_en        (2'b00),
    .search_addr      ('0),
    .rdata            (kernel_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (check),
    .bist_expect_even (expect_even),
    .bist_expect_odd  (expect_odd),
    .bist_first_read  (first_read),
    .bist_inject_flip (inject_flip[5:4]),
    .bist_fail        (fail[5:4]),
    .bist_fail_bit    (fail_bit[5:4]),
    .bist_capture     (kernel_capture)
  );

  efov_mosaic_store u_mosaic_store (
    .clk              (clk_mstore),
    .rst_n            (rst_n),
    .select_manager   (1'b1),
    .select_warp      (1'b0),
    .manager_en       (4'b0000),
    .manager_we       (4'b0000),
    .manager_addr     ('0),
    .warp_en          (4'b0000),
    .warp_we          (4'b0000),
    .warp_addr        ('0),
    .warp_wdata       ('0),
    .rdata            (mosaic_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (check),
    .bist_expect_even (expect_even),
    .bist_expect_odd  (expect_odd),
    .bist_first_read  (first_read),
    .bist_inject_flip (inject_flip[9:6]),
    .bist_fail        (fail[9:6]),
    .bist_fail_bit    (fail_bit[9:6]),
    .bist_capture     (mosaic_capture)
  );

  // counts at the macro pins
  function automatic int macro_count(int m, int which);
    int counts[3];
    case (m)
      0: counts = '{u_frame_store.u_bank0.u_macro.u_model.bist_reads, u_frame_store.u_bank0.u_macro.u_model.bist_writes, u_frame_store.u_bank0.u_macro.u_model.bist_enables};
      1: counts = '{u_frame_store.u_bank1.u_macro.u_model.bist_reads, u_frame_store.u_bank1.u_macro.u_model.bist_writes, u_frame_store.u_bank1.u_macro.u_model.bist_enables};
      2: counts = '{u_frame_store.u_bank2.u_macro.u_model.bist_reads, u_frame_store.u_bank2.u_macro.u_model.bist_writes, u_frame_store.u_bank2.u_macro.u_model.bist_enables};
      3: counts = '{u_frame_store.u_bank3.u_macro.u_model.bist_reads, u_frame_store.u_bank3.u_macro.u_model.bist_writes, u_frame_store.u_bank3.u_macro.u_model.bist_enables};
      4: counts = '{u_kernel_store.u_bank0.u_macro.u_model.bist_reads, u_kernel_store.u_bank0.u_macro.u_model.bist_writes, u_kernel_store.u_bank0.u_macro.u_model.bist_enables};
      5: counts = '{u_kernel_store.u_bank1.u_macro.u_model.bist_reads, u_kernel_store.u_bank1.u_macro.u_model.bist_writes, u_kernel_store.u_bank1.u_macro.u_model.bist_enables};
      6: counts = '{u_mosaic_store.u_bank0.u_macro.u_model.bist_reads, u_mosaic_store.u_bank0.u_macro.u_model.bist_writes, u_mosaic_store.u_bank0.u_macro.u_model.bist_enables};
      7: counts = '{u_mosaic_store.u_bank1.u_macro.u_model.bist_reads, u_mosaic_store.u_bank1.u_macro.u_model.bist_writes, u_mosaic_store.u_bank1.u_macro.u_model.bist_enables};
      8: counts = '{u_mosaic_store.u_bank2.u_macro.u_model.bist_reads, u_mosaic_store.u_bank2.u_macro.u_model.bist_writes, u_mosaic_store.u_bank2.u_macro.u_model.bist_enables};
      default: counts = '{u_mosaic_store.u_bank3.u_macro.u_model.bist_reads, u_mosaic_store.u_bank3.u_macro.u_model.bist_writes, u_mosaic_store.u_bank3.u_macro.u_model.bist_enables};
    endcase
    return counts[which];
  endfunction

  function automatic logic macro_enable(int m);
    case (m)
      0: return u_frame_store.u_bank0.u_macro.A_BIST_EN;
      1: return u_frame_store.u_bank1.u_macro.A_BIST_EN;
      2: return u_frame_store.u_bank2.u_macro.A_BIST_EN;
      3: return u_frame_store.u_bank3.u_macro.A_BIST_EN;
      4: return u_kernel_store.u_bank0.u_macro.A_BIST_EN;
      5: return u_kernel_store.u_bank1.u_macro.A_BIST_EN;
      6: return u_mosaic_store.u_bank0.u_macro.A_BIST_EN;
      7: return u_mosaic_store.u_bank1.u_macro.A_BIST_EN;
      8: return u_mosaic_store.u_bank2.u_macro.A_BIST_EN;
      default: return u_mosaic_store.u_bank3.u_macro.A_BIST_EN;
    endcase
  endfunction

  int counts_before[MACROS][3];

  function automatic int macro_words(int m);
    return m < 6 ? 512 : 1024;
  endfunction

  // fault under test, as the fault model reads it
  string fault = "none";
  int    fault_macro = -1;
  int    second_macro = -1;
  int    fault_address = 0;
  int    fault_bit = 0;
  int    fault_line = 0;

  // expected result
  typedef struct {
    logic        found;
    int          time_index;
    logic        background;
    logic [2:0]  element;
    logic [3:0]  macro;
    logic [5:0]  bit_index;
    logic [9:0]  address;
  } failure_t;

  function automatic logic [23:0] record_of(failure_t failure);
    return {failure.background, failure.element, failure.macro, failure.bit_index, failure.address};
  endfunction

  // checkerboard: odd bits inverted on even words, even bits on odd words
  function automatic logic [63:0] pattern(logic data, logic background, int address);
    logic [63:0] flips;
    flips = address[0] ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
    return {64{data}} ^ ({64{background}} & flips);
  endfunction

  // March C- in software over one faulty macro: its first failing read, the lowest failing
  // bit, and the read's place in the common address sequence
  function automatic failure_t reference_failure(int macro);
    failure_t    failure;
    logic [63:0] memory [1024];
    logic        cell_state;
    logic        cell_fault;
    logic        bridge;
    logic        last_read;
    int          word_reads;
    logic        block_rise;
    logic        block_fall;
    int          words;
    int          line_mask;
    int          line_value;
    // each element's read value and write value (-1 for none) and direction
    int          reads[6] = '{-1, 0, 1, 0, 1, 0};
    int          writes[6] = '{0, 1, 0, 1, 0, -1};
    logic        down[6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};

    failure = '{default: '0};
    words = macro_words(macro);
    cell_fault = fault == "stuck0" || fault == "stuck1" || fault == "rise" || fault == "fall";
    bridge = fault == "bridge";
    last_read = fault == "last";
    word_reads = 0;
    block_rise = fault != "fall";
    block_fall = fault != "rise";
    cell_state = fault == "stuck1" || fault == "rise";
    line_mask = fault == "line0" || fault == "line1" ? 1 << fault_line : 0;
    line_value = fault == "line1" ? line_mask : 0;
    for (int a = 0; a < 1024; a++) begin
      memory[a] = '0;
    end

    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < words; step++) begin
          int address;
          int physical;
          address = down[element] ? words - 1 - step : step;
          physical = (address & ~line_mask) | line_value;

          if (reads[element] >= 0) begin
            logic [63:0] value;
            logic [63:0] wrong;
            value = memory[physical];
            if (cell_fault && physical == fault_address) begin
              value[fault_bit] = cell_state;
            end
            if (bridge && physical == fault_address) begin
              value[fault_bit] = value[fault_bit] & value[fault_bit + 1];
            end
            if (physical == fault_address) begin
              word_reads++;
              if (last_read && word_reads == 10) begin
                value[fault_bit] = ~value[fault_bit];
              end
            end
            wrong = value ^ pattern(1'(reads[element]), 1'(background), address);
            if (wrong != '0 && !failure.found) begin
              failure.found = 1'b1;
              failure.time_index = (background * 6 + element) * 1024 + (down[element] ? 1023 - address : address);
              failure.background = 1'(background);
              failure.element = 3'(element);
              failure.macro = 4'(macro);
              failure.address = 10'(address);
              while (!wrong[failure.bit_index]) begin
                failure.bit_index++;
              end
            end
          end

          if (writes[element] >= 0) begin
            logic [63:0] word;
            word = pattern(1'(writes[element]), 1'(background), address);
            memory[physical] = word;
            if (cell_fault && physical == fault_address) begin
              if (word[fault_bit] && !cell_state && !block_rise) begin
                cell_state = 1'b1;
              end else if (!word[fault_bit] && cell_state && !block_fall) begin
                cell_state = 1'b0;
              end
            end
          end
        end
      end
    end
    return failure;
  endfunction

  int errors = 0;

  // One test from the start taken to done, inputs set at the falling edge. inject and flip
  // change after the start is taken, which a running test must ignore.
  task automatic run_test(input logic inject_value, input logic [9:0] flip_value, input int reset_at, output int cycles);
    logic        failed_last;
    logic [9:0]  flags_last;
    logic [23:0] record_last;

    for (int m = 0; m < MACROS; m++) begin
      for (int which = 0; which < 3; which++) begin
        counts_before[m][which] = macro_count(m, which);
      end
    end

    @(negedge clk);
    go = 1'b1;
    inject = inject_value;
    flip = flip_value;
    @(negedge clk);
    go = 1'b0;
    inject = ~inject_value;
    flip = ~flip_value;
    if (!running || finished || failed || fail_flags != '0 || fail_record != '0) begin
      $error("after the start: running %0b finished %0b failed %0b flags %b record %h", running, finished, failed, fail_flags, fail_record);
      errors++;
    end

    // status while running
    cycles = 1;
    failed_last = 1'b0;
    flags_last = '0;
    record_last = '0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        $fatal(1, "no done within %0d cycles", TIMEOUT_CYCLES);
      end
      if (done ? running || !finished : !running || finished) begin
        $error("running %0b finished %0b done %0b in cycle %0d of the test", running, finished, done, cycles);
        errors++;
      end
      if ((failed_last && !failed) || (flags_last & ~fail_flags) != '0) begin
        $error("failed or a fail flag fell in cycle %0d of the test", cycles);
        errors++;
      end
      if (record_last != '0 && fail_record != record_last) begin
        $error("fail record %h changed to %h in cycle %0d of the test", record_last, fail_record, cycles);
        errors++;
      end
      if (failed != (fail_flags != '0) || failed != (fail_record != '0)) begin
        $error("failed %0b with fail flags %b and record %h in cycle %0d of the test", failed, fail_flags, fail_record, cycles);
        errors++;
      end
      failed_last = failed;
      flags_last = fail_flags;
      record_last = fail_record;

      // A core reset in mid-test ends it at once and clears the result.
      if (cycles == reset_at) begin
        #2;
        rst_n = 1'b0;
        mbist_bench_pkg::core_reset = 1'b1;
        mbist_bench_pkg::core_resets++;
        #1;
        if (done || running || finished || failed || fail_flags != '0 || fail_record != '0 || active || bist_en) begin
          $error("in reset: done %0b running %0b finished %0b failed %0b flags %b record %h active %0b bist_en %0b",
            done, running, finished, failed, fail_flags, fail_record, active, bist_en);
          errors++;
        end
        for (int m = 0; m < MACROS; m++) begin
          if (macro_enable(m)) begin
            $error("macro %0d: A_BIST_EN 1 in reset", m);
            errors++;
          end
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        mbist_bench_pkg::core_reset = 1'b0;
        repeat (4) @(negedge clk);
        if (done || running || finished || failed || fail_flags != '0 || fail_record != '0 || active || bist_en) begin
          $error("after reset: done %0b running %0b finished %0b failed %0b flags %b record %h active %0b bist_en %0b",
            done, running, finished, failed, fail_flags, fail_record, active, bist_en);
          errors++;
        end
        $display("reset in cycle %0d of the test", reset_at);
        return;
      end
    end

    if (cycles != TEST_CYCLES) begin
      $error("test took %0d cycles, expected %0d", cycles, TEST_CYCLES);
      errors++;
    end

    // done is a pulse, and the status holds the result
    @(negedge clk);
    if (done || running || !finished) begin
      $error("after done: done %0b running %0b finished %0b", done, running, finished);
      errors++;
    end
  endtask

  task automatic check_result(input logic [9:0] flags_expected, input logic [23:0] record_expected);
    if (finished !== 1'b1 || running !== 1'b0) begin
      $error("at the end: finished %0b running %0b", finished, running);
      errors++;
    end
    if (failed !== (flags_expected != '0)) begin
      $error("failed %0b, expected %0b", failed, flags_expected != '0);
      errors++;
    end
    if (fail_flags !== flags_expected) begin
      $error("fail flags %b, expected %b", fail_flags, flags_expected);
      errors++;
    end
    if (fail_record !== record_expected) begin
      $error("fail record %h (background %0d element %0d macro %0d bit %0d address %0d), expected %h (background %0d element %0d macro %0d bit %0d address %0d)",
        fail_record, fail_record[23], fail_record[22:20], fail_record[19:16], fail_record[15:10], fail_record[9:0],
        record_expected, record_expected[23], record_expected[22:20], record_expected[19:16], record_expected[15:10], record_expected[9:0]);
      errors++;
    end
    for (int m = 0; m < MACROS; m++) begin
      int reads;
      int writes;
      int enables;
      reads = macro_count(m, 0) - counts_before[m][0];
      writes = macro_count(m, 1) - counts_before[m][1];
      enables = macro_count(m, 2) - counts_before[m][2];
      if (reads != 10 * macro_words(m) || writes != 10 * macro_words(m) || enables != 1) begin
        $error("macro %0d: %0d reads, %0d writes, %0d enables, expected %0d, %0d, 1", m, reads, writes, enables, 10 * macro_words(m), 10 * macro_words(m));
        errors++;
      end
    end
    if (bist_en || active) begin
      $error("bist_en %0b active %0b after done", bist_en, active);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #(1ms);
    $fatal(1, "watchdog");
  end

  initial begin
    failure_t expected;
    logic [9:0] flags_expected;
    int       cycles;
    int       flip_value = 0;
    int       reset_at = 0;
    logic [9:0] flip_mask;
    int       lowest;

    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("macro=%d", fault_macro));
    void'($value$plusargs("macro2=%d", second_macro));
    void'($value$plusargs("address=%d", fault_address));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("line=%d", fault_line));
    void'($value$plusargs("flip=%h", flip_value));
    void'($value$plusargs("reset_at=%d", reset_at));
    if (fault != "none" && (fault_macro < 0 || fault_macro >= MACROS || second_macro >= MACROS)) begin
      $fatal(1, "+macro from 0 to 9 needed");
    end

    // the asynchronous reset acts before the first edge
    #1;
    rst_n = 1'b0;
    mbist_bench_pkg::core_reset = 1'b1;
    mbist_bench_pkg::core_resets++;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    mbist_bench_pkg::core_reset = 1'b0;
    repeat (4) @(negedge clk);

    if (flip_value != 0) begin
      // checker test, then a clean test that must clear its result
      flip_mask = 10'(flip_value);
      lowest = 0;
      while (!flip_mask[lowest]) begin
        lowest++;
      end
      expected = '{found: 1'b1, time_index: 0, background: 1'b0, element: 3'd1, macro: 4'(lowest), bit_index: 6'(6 * lowest + 3), address: 10'(INJECT_ADDRESS + lowest)};
      run_test(1'b1, flip_mask, 0, cycles);
      $display("inject flip %b: %0d cycles, failed %0b flags %b record %h", flip_mask, cycles, failed, fail_flags, fail_record);
      check_result(flip_mask, record_of(expected));
      run_test(1'b0, flip_mask, 0, cycles);
      $display("after inject: %0d cycles, failed %0b flags %b record %h", cycles, failed, fail_flags, fail_record);
      check_result('0, '0);
    end else begin
      // the earliest failing read of the faulty macros, the lowest macro on a tie
      flags_expected = '0;
      expected = '{default: '0};
      for (int m = 0; m < MACROS; m++) begin
        if (fault != "none" && (m == fault_macro || m == second_macro)) begin
          failure_t failure;
          failure = reference_failure(m);
          if (!failure.found) begin
            $fatal(1, "fault %s on macro %0d is not seen by March C-", fault, m);
          end
          flags_expected[m] = 1'b1;
          if (!expected.found || failure.time_index < expected.time_index) begin
            expected = failure;
          end
        end
      end
      if (reset_at > 0) begin
        run_test(1'b0, '0, reset_at, cycles);
      end
      run_test(1'b0, '0, 0, cycles);
      $display("fault %s macro %0d: %0d cycles, failed %0b flags %b record %h", fault, fault_macro, cycles, failed, fail_flags, fail_record);
      check_result(flags_expected, expected.found ? record_of(expected) : '0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
