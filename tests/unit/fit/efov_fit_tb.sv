module efov_fit_tb;

  // case words: 0 first, 1 outlier, 2 floor, 3 to 5 transform, 6 to 37
  // vectors, 38 to 49 expected results, 63 case number
  localparam int WORDS = 64;
  localparam int MAX_CASES = 2000;
  localparam int CYCLE_LIMIT = 1500;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               start;
  logic               first;
  logic               done;
  logic [4:0]         vector_index;
  logic signed [7:0]  vector_dx;
  logic signed [7:0]  vector_dy;
  logic [7:0]         vector_weight;
  logic [7:0]         cfg_outlier;
  logic [31:0]        cfg_det_floor;
  logic signed [31:0] transform_angle;
  logic signed [31:0] transform_x;
  logic signed [31:0] transform_y;
  logic               transform_update;
  logic signed [31:0] transform_angle_next;
  logic signed [31:0] transform_x_next;
  logic signed [31:0] transform_y_next;
  logic               motion_update;
  logic signed [17:0] motion_angle;
  logic signed [15:0] motion_x;
  logic signed [15:0] motion_y;
  logic [5:0]         fit_weighted;
  logic [5:0]         fit_kept;
  logic               fit_failed;
  logic               fit_skipped;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_s;
  logic signed [24:0] footprint_min;
  logic signed [24:0] footprint_max;

  logic [31:0] cases [0:WORDS * MAX_CASES - 1];
  logic [23:0] vectors [0:31];
  logic [23:0] read_data;
  logic [23:0] read_held;

  string path;
  int    count;
  int    read_latency;
  int    errors = 0;
  int    cycle;
  int    motion_updates;
  int    transform_updates;
  int    cycles_normal_max = 0;
  int    cycles_failed_max = 0;
  int    cycles_first_max = 0;
  logic [31:0] motion_seen [0:3];
  logic [31:0] transform_seen [0:2];

  efov_fit dut (.*);

  always #5 clk = ~clk;

  // search side, read with zero or one cycle of latency
  assign read_data = vectors[vector_index];

  always_ff @(posedge clk)
    read_held <= read_data;

  assign {vector_weight, vector_dy, vector_dx} = (read_latency == 0) ? read_data : read_held;

  // register file side
  always @(posedge clk) begin
    if (transform_update) begin
      transform_angle <= transform_angle_next;
      transform_x <= transform_x_next;
      transform_y <= transform_y_next;
      transform_seen[0] <= transform_angle_next;
      transform_seen[1] <= transform_x_next;
      transform_seen[2] <= transform_y_next;
      transform_updates <= transform_updates + 1;
    end
    if (motion_update) begin
      motion_seen[0] <= 32'(motion_angle);
      motion_seen[1] <= 32'(motion_x);
      motion_seen[2] <= 32'(motion_y);
      motion_seen[3] <= {14'd0, fit_skipped, fit_failed, 2'd0, fit_kept, 2'd0, fit_weighted};
      motion_updates <= motion_updates + 1;
    end
  end

  // a reduction rather than $isunknown, which Icarus gets wrong on a concatenation
  function automatic logic control_unknown();
    return (^{done, vector_index, transform_update, motion_update, fit_weighted, fit_kept, fit_failed, fit_skipped}) === 1'bx;
  endfunction

  task automatic compare(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("case %0d %s: got %0d (%08x) expected %0d (%08x)", index, name, $signed(got), got, $signed(want), want);
    end
  endtask

  task automatic run_case(input int index);
    int base;
    logic [31:0] held [0:3];
    base = WORDS * index;

    for (int k = 0; k < 32; k++)
      vectors[k] = cases[base + 6 + k][23:0];
    first = cases[base][0];
    cfg_outlier = cases[base + 1][7:0];
    cfg_det_floor = cases[base + 2];
    transform_angle = cases[base + 3];
    transform_x = cases[base + 4];
    transform_y = cases[base + 5];
    transform_updates = 0;
    motion_updates = 0;

    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycle = 1;
    while (!done && cycle <= 2 * CYCLE_LIMIT) begin
      @(negedge clk);
      cycle++;
    end

    if (!done) begin
      errors++;
      $display("case %0d: no done", index);
      return;
    end
    if (cycle > CYCLE_LIMIT) begin
      errors++;
      $display("case %0d: %0d cycles", index, cycle);
    end
    if (first)
      cycles_first_max = (cycle > cycles_first_max) ? cycle : cycles_first_max;
    else if (cases[base + 41][16])
      cycles_failed_max = (cycle > cycles_failed_max) ? cycle : cycles_failed_max;
    else
      cycles_normal_max = (cycle > cycles_normal_max) ? cycle : cycles_normal_max;

    compare("motion updates", index, motion_updates, 1);
    compare("motion angle", index, motion_seen[0], cases[base + 38]);
    compare("motion x", index, motion_seen[1], cases[base + 39]);
    compare("motion y", index, motion_seen[2], cases[base + 40]);
    compare("fit status", index, motion_seen[3], cases[base + 41]);
    compare("transform updates", index, transform_updates, cases[base + 42]);
    if (cases[base + 42][0]) begin
      compare("transform angle", index, transform_seen[0], cases[base + 43]);
      compare("transform x", index, transform_seen[1], cases[base + 44]);
      compare("transform y", index, transform_seen[2], cases[base + 45]);
    end
    compare("transform angle input", index, transform_angle, cases[base + 43]);
    compare("transform x input", index, transform_x, cases[base + 44]);
    compare("transform y input", index, transform_y, cases[base + 45]);
    compare("coef_c", index, 32'(coef_c), cases[base + 46]);
    compare("coef_s", index, 32'(coef_s), cases[base + 47]);
    compare("footprint_min", index, 32'(footprint_min), cases[base + 48]);
    compare("footprint_max", index, 32'(footprint_max), cases[base + 49]);

    // the results hold until the next start, which may come at once
    held[0] = 32'(coef_c);
    held[1] = 32'(coef_s);
    held[2] = 32'(footprint_min);
    held[3] = 32'(footprint_max);
    repeat (index % 4) begin
      @(negedge clk);
      compare("coef_c held", index, 32'(coef_c), held[0]);
      compare("coef_s held", index, 32'(coef_s), held[1]);
      compare("footprint_min held", index, 32'(footprint_min), held[2]);
      compare("footprint_max held", index, 32'(footprint_max), held[3]);
      if (done || motion_update || transform_update) begin
        errors++;
        $display("case %0d: pulse while idle", index);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path))
      path = "build/rtl-fit/fit_cases.hex";
    if (!$value$plusargs("count=%d", count))
      count = 400;
    if (!$value$plusargs("read_latency=%d", read_latency))
      read_latency = 0;
    for (int n = 0; n < WORDS * MAX_CASES; n++)
      cases[n] = '0;
    $readmemh(path, cases, 0, WORDS * count - 1);
    for (int index = 0; index < count; index++) begin
      if (cases[WORDS * index + WORDS - 1] != (32'h0F17_0000 | index)) begin
        $display("BENCH FAIL: %s holds no case %0d", path, index);
        $finish;
      end
    end

    start = 1'b0;
    first = 1'b0;
    cfg_outlier = '0;
    cfg_det_floor = '0;
    transform_angle = '0;
    transform_x = '0;
    transform_y = '0;
    repeat (4) @(negedge clk);

    // control outputs must be known during and after reset
    if (control_unknown()) begin
      errors++;
      $display("control output unknown in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (control_unknown()) begin
      errors++;
      $display("control output unknown after reset");
    end

    for (int index = 0; index < count; index++)
      run_case(index);

    $display("FIGURE fit_cycles_normal %0d", cycles_normal_max);
    $display("FIGURE fit_cycles_failed %0d", cycles_failed_max);
    $display("FIGURE fit_cycles_first %0d", cycles_first_max);
    $display("%0d cases, read latency %0d, %0d errors", count, read_latency, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100 * 1000 * 1000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
