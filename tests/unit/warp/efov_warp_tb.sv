`timescale 1ns / 1ps

module efov_warp_tb;

  localparam int MAX_CASES = 32;
  localparam int WATCHDOG = 20000;
  localparam int CYCLE_LIMIT = 9400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic               start;
  logic               done;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_s;
  logic signed [31:0] transform_x;
  logic signed [31:0] transform_y;
  logic [13:0]        window_origin;
  logic [6:0]         cfg_feather;
  logic [3:0]         frame_en;
  logic [3:0][8:0]    frame_addr;
  logic [3:0][63:0]   frame_rdata;
  logic [3:0]         mosaic_en;
  logic [3:0]         mosaic_we;
  logic [3:0][9:0]    mosaic_addr;
  logic [3:0][63:0]   mosaic_wdata;
  logic [3:0][63:0]   mosaic_rdata;
  logic [7:0]         slot_written;

  efov_warp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .coef_c        (coef_c),
    .coef_s        (coef_s),
    .transform_x   (transform_x),
    .transform_y   (transform_y),
    .window_origin (window_origin),
    .cfg_feather   (cfg_feather),
    .frame_en      (frame_en),
    .frame_addr    (frame_addr),
    .frame_rdata   (frame_rdata),
    .mosaic_en     (mosaic_en),
    .mosaic_we     (mosaic_we),
    .mosaic_addr   (mosaic_addr),
    .mosaic_wdata  (mosaic_wdata),
    .mosaic_rdata  (mosaic_rdata),
    .slot_written  (slot_written)
  );

  // case files
  logic [31:0] parameters [0:MAX_CASES * 8];
  logic [63:0] frame_image [0:MAX_CASES * 2048 - 1];
  logic [63:0] mosaic_before [0:MAX_CASES * 4096 - 1];
  logic [63:0] mosaic_after [0:MAX_CASES * 4096 - 1];

  // memories with read data valid only in the cycle after a read
  logic [63:0] frame_memory [4][512];
  logic [63:0] mosaic_memory [4][1024];
  logic        word_read [4][1024];
  logic        word_written [4][1024];
  logic        running;
  int          errors;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      frame_rdata[b] <= frame_en[b] ? frame_memory[b][frame_addr[b]] : {$urandom, $urandom};
      mosaic_rdata[b] <= {$urandom, $urandom};
      if (mosaic_en[b] && !mosaic_we[b])
        mosaic_rdata[b] <= mosaic_memory[b][mosaic_addr[b]];
      if (mosaic_en[b] && mosaic_we[b])
        mosaic_memory[b][mosaic_addr[b]] <= mosaic_wdata[b];
    end

  // accesses outside a frame, a write without its read and a second write of a word are errors
  always @(posedge clk)
    if (rst_n) begin
      if (!running && (frame_en != 4'd0 || mosaic_en != 4'd0)) begin
        $display("ERROR access outside a frame at %0t", $time);
        errors++;
      end
      for (int b = 0; b < 4; b++)
        if (mosaic_en[b]) begin
          if (!mosaic_we[b]) begin
            word_read[b][mosaic_addr[b]] = 1'b1;
          end else begin
            if (!word_read[b][mosaic_addr[b]] || word_written[b][mosaic_addr[b]]) begin
              $display("ERROR bank %0d word %0d written without its read or twice", b, mosaic_addr[b]);
              errors++;
            end
            word_written[b][mosaic_addr[b]] = 1'b1;
          end
        end
    end

  function automatic logic control_unknown();
    return (^{done, frame_en, frame_addr, mosaic_en, mosaic_we, mosaic_addr, slot_written}) === 1'bx;
  endfunction

  int case_count;
  int first_case;
  int last_case;
  int reset_case;
  int late_start_case;
  string names [MAX_CASES];

  task automatic load_case(input int n);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++)
        frame_memory[b][a] = frame_image[n * 2048 + b * 512 + a];
      for (int a = 0; a < 1024; a++) begin
        mosaic_memory[b][a] = mosaic_before[n * 4096 + b * 1024 + a];
        word_read[b][a] = 1'b0;
        word_written[b][a] = 1'b0;
      end
    end
    if (parameters[1 + n * 8 + 7] != (32'h3A4B0000 | 32'(n))) begin
      $display("ERROR case file out of step at case %0d", n);
      errors++;
    end
  endtask

  // a second start while the frame runs must be ignored; a reset ends the frame early
  task automatic run_frame(input int n, input int second_start, input int reset_at, output int cycles,
                           output logic [7:0] slots);
    @(negedge clk);
    coef_c = 18'(parameters[1 + n * 8]);
    coef_s = 18'(parameters[1 + n * 8 + 1]);
    transform_x = parameters[1 + n * 8 + 2];
    transform_y = parameters[1 + n * 8 + 3];
    window_origin = 14'(parameters[1 + n * 8 + 4]);
    cfg_feather = 7'(parameters[1 + n * 8 + 5]);
    start = 1'b1;
    running = 1'b1;
    @(negedge clk);
    start = 1'b0;

    cycles = 1;
    slots = '0;
    while (!done && cycles < WATCHDOG) begin
      start = cycles == second_start;
      if (cycles == reset_at) begin
        rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        running = 1'b0;
        rst_n = 1'b1;
        @(negedge clk);
        if (control_unknown()) begin
          $display("ERROR control output unknown after a reset in a frame");
          errors++;
        end
        return;
      end
      @(negedge clk);
      slots |= slot_written;
      cycles++;
    end
    start = 1'b0;
    @(negedge clk);
    if (done) begin
      $display("ERROR case %0d: done longer than one cycle", n);
      errors++;
    end
    running = 1'b0;
  endtask

  task automatic check_case(input int n, input int cycles, input logic [7:0] slots);
    int mismatches;
    mismatches = 0;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 1024; a++)
        if (mosaic_memory[b][a] !== mosaic_after[n * 4096 + b * 1024 + a]) begin
          if (mismatches < 8)
            $display("ERROR case %0d bank %0d word %0d: %016x, expected %016x", n, b, a,
                     mosaic_memory[b][a], mosaic_after[n * 4096 + b * 1024 + a]);
          mismatches++;
        end
    errors += mismatches;
    if (cycles >= WATCHDOG) begin
      $display("ERROR case %0d: no done", n);
      errors++;
    end else if (cycles > CYCLE_LIMIT) begin
      $display("ERROR case %0d: %0d cycles", n, cycles);
      errors++;
    end
    if (slots != 8'(parameters[1 + n * 8 + 6])) begin
      $display("ERROR case %0d: slots written %02x, expected %02x", n, slots, 8'(parameters[1 + n * 8 + 6]));
      errors++;
    end
    $display("case %0d %s: %0d cycles, %0d mismatches", n, names[n], cycles, mismatches);
    $display("FIGURE warp_cycles_%s %0d", names[n], cycles);
  endtask

  initial begin
    int file;
    int index;
    int cycles;
    logic [7:0] slots;
    string directory;
    string name;

    if (!$value$plusargs("cases=%s", directory))
      directory = "build/rtl-warp/cases";
    $readmemh({directory, "/parameters.hex"}, parameters);
    $readmemh({directory, "/frame.hex"}, frame_image);
    $readmemh({directory, "/mosaic_in.hex"}, mosaic_before);
    $readmemh({directory, "/mosaic_out.hex"}, mosaic_after);
    file = $fopen({directory, "/names.txt"}, "r");
    index = 0;
    while (file != 0 && index < MAX_CASES && $fscanf(file, "%s", name) == 1) begin
      names[index] = name;
      index++;
    end
    case_count = parameters[0];
    if (!$value$plusargs("first=%d", first_case))
      first_case = 0;
    if (!$value$plusargs("last=%d", last_case))
      last_case = case_count - 1;
    if (!$value$plusargs("reset_case=%d", reset_case))
      reset_case = -1;
    if (!$value$plusargs("late_start_case=%d", late_start_case))
      late_start_case = -1;

    errors = 0;
    running = 1'b0;
    start = 1'b0;
    coef_c = '0;
    coef_s = '0;
    transform_x = '0;
    transform_y = '0;
    window_origin = '0;
    cfg_feather = '0;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (control_unknown()) begin
      $display("ERROR control output unknown after reset: done %b frame_en %b frame_addr %h mosaic_en %b mosaic_we %b mosaic_addr %h slots %b",
               done, frame_en, frame_addr, mosaic_en, mosaic_we, mosaic_addr, slot_written);
      errors++;
    end

    for (int n = first_case; n <= last_case; n++) begin
      if (n == reset_case) begin
        load_case(n);
        run_frame(n, 50, 1000, cycles, slots);
        $display("case %0d %s: reset after %0d cycles", n, names[n], cycles);
      end
      load_case(n);
      run_frame(n, 50, 0, cycles, slots);
      check_case(n, cycles, slots);

      // The same case again with the second start in the last cycle of the frame, the one
      // before done rises. The frame must still end with a single done.
      if (n == late_start_case) begin
        int expected_cycles;
        expected_cycles = cycles;
        load_case(n);
        run_frame(n, expected_cycles - 1, 0, cycles, slots);
        if (cycles != expected_cycles) begin
          $display("ERROR case %0d: %0d cycles with a start in its last cycle, %0d without", n, cycles,
                   expected_cycles);
          errors++;
        end
        check_case(n, cycles, slots);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
