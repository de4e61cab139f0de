`timescale 1ns / 1ps

module efov_search_tb;

  parameter int SEARCH_ROWS = 4;

  localparam int TEXTURE = 192;
  localparam int MARGIN = 32;
  localparam int WATCHDOG = 40000;
  localparam int SCENARIOS = 13;

  // scene kinds
  localparam int SMOOTH = 0;
  localparam int UNIFORM = 1;
  localparam int EXTREME = 2;
  localparam int NOISE = 3;
  localparam int STRIPES = 4;
  localparam int PLANTED = 5;
  localparam int KEEP = 6;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              start = 1'b0;
  logic              done;
  logic [3:0]        cfg_lateral = 4'd8;
  logic [3:0]        cfg_axial = 4'd4;
  logic [15:0]       cfg_sharpness = 16'd64;
  logic [3:0]        frame_en;
  logic [3:0][8:0]   frame_addr;
  logic [3:0][63:0]  frame_rdata;
  logic [1:0]        kernel_en;
  logic [1:0][8:0]   kernel_addr;
  logic [1:0][63:0]  kernel_rdata;
  logic [4:0]        vector_index = 5'd0;
  logic signed [7:0] vector_dx;
  logic signed [7:0] vector_dy;
  logic [7:0]        vector_weight;

  efov_search #(
    .SEARCH_ROWS (SEARCH_ROWS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .done          (done),
    .cfg_lateral   (cfg_lateral),
    .cfg_axial     (cfg_axial),
    .cfg_sharpness (cfg_sharpness),
    .frame_en      (frame_en),
    .frame_addr    (frame_addr),
    .frame_rdata   (frame_rdata),
    .kernel_en     (kernel_en),
    .kernel_addr   (kernel_addr),
    .kernel_rdata  (kernel_rdata),
    .vector_index  (vector_index),
    .vector_dx     (vector_dx),
    .vector_dy     (vector_dy),
    .vector_weight (vector_weight)
  );

  always #5 clk = ~clk;

  int unsigned random_state = 1;
  bit          trace = 1'b0;
  int          errors = 0;
  int          margins [32];
  int          boundaries = 0;
  int          searches = 0;
  int unsigned core_edges = 0;

  logic [7:0]  previous_frame [128][128];
  logic [7:0]  current_frame [128][128];
  int          texture [TEXTURE][TEXTURE];
  int          raw [TEXTURE][TEXTURE];
  logic [63:0] frame_bank [4][512];
  logic [63:0] kernel_bank [2][512];

  // search bookkeeping
  bit          searching = 1'b0;
  int          frame_reads = 0;
  int          kernel_reads = 0;
  int          done_pulses = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic int clamp_pixel(int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  // stores, with read data one cycle after the request and garbage otherwise
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      frame_rdata[bank] <= frame_en[bank] ? frame_bank[bank][frame_addr[bank]] : {$urandom, $urandom};
    for (int bank = 0; bank < 2; bank++)
      kernel_rdata[bank] <= kernel_en[bank] ? kernel_bank[bank][kernel_addr[bank]] : {$urandom, $urandom};
  end

  // clock edges since reset, which the search's rotation counter follows
  always @(posedge clk or negedge rst_n)
    core_edges <= rst_n ? core_edges + 1 : 0;

  // bank ownership and access counts
  always @(posedge clk) begin
    if (rst_n) begin
      if (!searching && (frame_en != 4'd0 || kernel_en != 2'd0)) begin
        errors++;
        $display("ERROR bank access outside a search at %0t", $time);
      end
      if (frame_en != 4'd0 && frame_en != 4'hf) begin
        errors++;
        $display("ERROR partial search row read at %0t", $time);
      end
      if (frame_en == 4'hf)
        frame_reads++;
      kernel_reads += int'(kernel_en[0]) + int'(kernel_en[1]);
      if (done)
        done_pulses++;
    end
  end

  // scene generation
  function automatic int sample_texture(int xq, int yq);
    int u;
    int v;
    int fu;
    int fv;
    u = xq >> 2;
    v = yq >> 2;
    fu = xq & 3;
    fv = yq & 3;
    return ((4 - fu) * (4 - fv) * texture[u][v] + fu * (4 - fv) * texture[u + 1][v]
          + (4 - fu) * fv * texture[u][v + 1] + fu * fv * texture[u + 1][v + 1] + 8) >> 4;
  endfunction

  task automatic make_texture(int kind);
    int total;
    for (int u = 0; u < TEXTURE; u++)
      for (int v = 0; v < TEXTURE; v++)
        raw[u][v] = pick(0, 255);
    for (int u = 0; u < TEXTURE; u++) begin
      for (int v = 0; v < TEXTURE; v++) begin
        total = 0;
        for (int du = 0; du < 4; du++)
          for (int dv = 0; dv < 4; dv++)
            total += raw[(u + du) % TEXTURE][(v + dv) % TEXTURE];
        case (kind)
          NOISE: texture[u][v] = raw[u][v];
          STRIPES: texture[u][v] = (u % 4 == 0) ? 200 : 40 + (v % 3) * 10;
          default: texture[u][v] = total >> 4;
        endcase
      end
    end
  endtask

  // the current frame is the previous one moved by (lateral, axial) quarter
  // pixels, turned by about rotation / 64 rad, plus noise
  task automatic make_scene(int kind, int lateral, int axial, int rotation, int noise);
    int xq;
    int yq;
    if (kind == KEEP)
      return;
    if (kind == PLANTED) begin
      make_planted();
      return;
    end
    make_texture(kind);
    for (int x = 0; x < 128; x++) begin
      for (int y = 0; y < 128; y++) begin
        case (kind)
          UNIFORM: begin
            previous_frame[x][y] = 8'd90;
            current_frame[x][y] = 8'd90;
          end
          EXTREME: begin
            previous_frame[x][y] = 8'd0;
            current_frame[x][y] = 8'd255;
          end
          default: begin
            xq = 4 * (x + MARGIN) + lateral + ((y - 64) * rotation) / 64;
            yq = 4 * (y + MARGIN) + axial - ((x - 64) * rotation) / 64;
            previous_frame[x][y] = 8'(sample_texture(4 * (x + MARGIN), 4 * (y + MARGIN)));
            current_frame[x][y] = 8'(clamp_pixel(sample_texture(xq, yq) + pick(-noise, noise)));
          end
        endcase
      end
    end
  endtask

  // zero kernels against a zero block with chosen border values, so that the
  // axial neighbours of the best are 16 times the border and 8 |e| meets
  // (2 j - 1) m for the first eight pairs
  task automatic make_planted();
    int borders [12][2];
    int x0;
    int y0;
    int pair;
    borders = '{'{8, 7}, '{5, 8}, '{8, 3}, '{1, 8}, '{16, 14}, '{10, 16}, '{16, 6}, '{2, 16},
                '{7, 1}, '{0, 9}, '{2, 2}, '{6, 10}};
    for (int x = 0; x < 128; x++) begin
      for (int y = 0; y < 128; y++) begin
        previous_frame[x][y] = 8'd0;
        current_frame[x][y] = 8'(pick(150, 250));
      end
    end
    for (int k = 0; k < 32; k++) begin
      if ((k / 4) % 2 == 1)
        continue;
      x0 = 8 + 32 * (k % 4);
      y0 = 6 + 14 * (k / 4);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++)
          current_frame[x0 + c][y0 + r] = 8'd0;
        pair = pick(0, 11);
        current_frame[x0 - 1][y0 + r] = 8'(borders[pair][0]);
        current_frame[x0 + 16][y0 + r] = 8'(borders[pair][1]);
      end
      pair = pick(0, 11);
      for (int c = 0; c < 16; c++) begin
        current_frame[x0 + c][y0 - 1] = 8'(borders[pair][0]);
        current_frame[x0 + c][y0 + 16] = 8'(borders[pair][1]);
      end
    end
  endtask

  // frame pixel (x, y): word w = x / 8 in bank (w + 2y) mod 4 at 4y + w / 4
  task automatic load_stores();
    int bank;
    logic [63:0] word;
    for (int y = 0; y < 128; y++) begin
      for (int w = 0; w < 16; w++) begin
        for (int pixel = 0; pixel < 8; pixel++)
          word[8 * pixel +: 8] = current_frame[8 * w + pixel][y];
        bank = (w + 2 * y) % 4;
        frame_bank[bank][4 * y + w / 4] = word;
      end
    end
    for (int k = 0; k < 32; k++) begin
      for (int r = 0; r < 16; r++) begin
        for (int h = 0; h < 2; h++) begin
          for (int pixel = 0; pixel < 8; pixel++)
            word[8 * pixel +: 8] = previous_frame[8 + 32 * (k % 4) + 8 * h + pixel][6 + 14 * (k / 4) + r];
          kernel_bank[k % 2][32 * (k / 2) + 2 * r + h] = word;
        end
      end
    end
  endtask

  // reference: the sums, then the compare rule over the samples in task order
  function automatic int difference_sum(int k, int axial, int lateral);
    int x0;
    int y0;
    int total;
    x0 = 8 + 32 * (k % 4);
    y0 = 6 + 14 * (k / 4);
    total = 0;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        total += current_frame[x0 + lateral + c][y0 + axial + r] > previous_frame[x0 + c][y0 + r]
               ? int'(current_frame[x0 + lateral + c][y0 + axial + r]) - int'(previous_frame[x0 + c][y0 + r])
               : int'(previous_frame[x0 + c][y0 + r]) - int'(current_frame[x0 + lateral + c][y0 + axial + r]);
      end
    end
    return total;
  endfunction

  function automatic int fraction(bit present, int minus, int plus, int best);
    int e;
    int m;
    int magnitude;
    int size;
    if (!present)
      return 0;
    e = minus - plus;
    m = (minus > plus ? minus : plus) - best;
    magnitude = e < 0 ? -e : e;
    if (m == 0)
      return 0;
    size = 0;
    for (int j = 1; j <= 4; j++) begin
      if (8 * magnitude == (2 * j - 1) * m)
        boundaries++;
      if (8 * magnitude >= (2 * j - 1) * m)
        size++;
    end
    return e < 0 ? -size : size;
  endfunction

  task automatic check_vectors(int axial_range, int lateral_range, int sharpness);
    int sums [9][17];
    int best;
    int best_axial;
    int best_lateral;
    int second;
    bit started;
    bit near;
    int qx;
    int qy;
    int dx;
    int dy;
    int weight;
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < 32; k++) begin
      started = 1'b0;
      second = 65535;
      best = 0;
      best_axial = 0;
      best_lateral = 0;
      for (int a = -axial_range; a <= axial_range; a++) begin
        for (int l = -8; l <= 8; l++) begin
          sums[a + 4][l + 8] = difference_sum(k, a, l);
          if (l < -lateral_range || l > lateral_range)
            continue;
          if (!started) begin
            started = 1'b1;
            best = sums[a + 4][l + 8];
            best_axial = a;
            best_lateral = l;
            continue;
          end
          near = (a - best_axial) <= 1 && (best_axial - a) <= 1 && (l - best_lateral) <= 1 && (best_lateral - l) <= 1;
          if (sums[a + 4][l + 8] < best) begin
            if (!near && best < second)
              second = best;
            best = sums[a + 4][l + 8];
            best_axial = a;
            best_lateral = l;
          end else if (!near && sums[a + 4][l + 8] < second) begin
            second = sums[a + 4][l + 8];
          end
        end
      end
      qx = fraction(best_lateral > -lateral_range && best_lateral < lateral_range,
                   best_lateral > -8 ? sums[best_axial + 4][best_lateral + 7] : 0,
                   best_lateral < 8 ? sums[best_axial + 4][best_lateral + 9] : 0, best);
      qy = fraction(best_axial > -axial_range && best_axial < axial_range,
                   best_axial > -4 ? sums[best_axial + 3][best_lateral + 8] : 0,
                   best_axial < 4 ? sums[best_axial + 5][best_lateral + 8] : 0, best);
      dx = 8 * best_lateral + qx;
      dy = 8 * best_axial + qy;
      weight = (second - best) < sharpness ? 0 : ((second - best) >> 6 > 255 ? 255 : (second - best) >> 6);
      margins[k] = second - best;
      vector_index = 5'(k);
      #1;
      if (int'(vector_dx) != dx || int'(vector_dy) != dy || int'(vector_weight) != weight) begin
        mismatches++;
        if (mismatches <= 4)
          $display("ERROR kernel %0d: got dx %0d dy %0d weight %0d, expected %0d %0d %0d (best %0d at %0d %0d, second %0d)",
                   k, vector_dx, vector_dy, vector_weight, dx, dy, weight, best, best_axial, best_lateral, second);
      end
      if (trace)
        $display("VECTOR %0d %0d %0d %0d", k, vector_dx, vector_dy, vector_weight);
    end
    errors += mismatches;
  endtask

  task automatic trace_scene(int axial, int lateral, int sharpness);
    string line;
    if (!trace)
      return;
    $display("SCENE %0d %0d %0d", axial, lateral, sharpness);
    for (int y = 0; y < 128; y++) begin
      line = "";
      for (int x = 0; x < 128; x++)
        line = {line, $sformatf("%02x", previous_frame[x][y])};
      $display("PREVIOUS %0d %s", y, line);
      line = "";
      for (int x = 0; x < 128; x++)
        line = {line, $sformatf("%02x", current_frame[x][y])};
      $display("CURRENT %0d %s", y, line);
    end
  endtask

  // one search from start to done, timed from the cycle that samples start
  task automatic run_search(int axial, int lateral, int sharpness);
    int cycles;
    int axial_range;
    int lateral_range;
    int steps;
    int bound;
    int last_write;
    int done_rotation;
    axial_range = axial > 4 ? 4 : axial;
    lateral_range = lateral > 8 ? 8 : lateral;
    steps = (32 * (2 * axial_range + 1) + SEARCH_ROWS - 1) / SEARCH_ROWS;
    bound = 256 * steps + 256;
    last_write = 256 * steps + 17 * ((32 * (2 * axial_range + 1) - 1) % SEARCH_ROWS) + 24;
    load_stores();
    trace_scene(axial, lateral, sharpness);
    @(negedge clk);
    cfg_axial = 4'(axial);
    cfg_lateral = 4'(lateral);
    cfg_sharpness = 16'(sharpness);
    start = 1'b1;
    searching = 1'b1;
    frame_reads = 0;
    kernel_reads = 0;
    done_pulses = 0;
    @(negedge clk);
    start = 1'b0;
    cfg_axial = 4'(next_random());
    cfg_lateral = 4'(next_random());
    cfg_sharpness = 16'(next_random());
    cycles = 1;
    while (!done && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      errors++;
      $display("ERROR no done after %0d cycles", cycles);
      return;
    end
    done_rotation = int'(core_edges % 16);
    @(negedge clk);
    searching = 1'b0;
    if (done) begin
      errors++;
      $display("ERROR done longer than one cycle");
    end
    searches++;
    $display("search rows %0d axial %0d lateral %0d sharpness %0d: %0d cycles, bound %0d",
             SEARCH_ROWS, axial_range, lateral_range, sharpness, cycles, bound);
    if (cycles > bound) begin
      errors++;
      $display("ERROR search over its bound");
    end
    // the last vector is written from the stream after its task, and done
    // follows in the first cycle after it in which the rotation is back at 0
    if (cycles < last_write + 2 || cycles > last_write + 17 || done_rotation != 0) begin
      errors++;
      $display("ERROR done after %0d cycles at rotation %0d, last vector written after %0d", cycles,
               done_rotation, last_write);
    end
    if (frame_reads != 16 * 32 * (2 * axial_range + 1) || kernel_reads != 2 * frame_reads) begin
      errors++;
      $display("ERROR %0d search row reads and %0d kernel reads", frame_reads, kernel_reads);
    end
    if (done_pulses != 1) begin
      errors++;
      $display("ERROR %0d done pulses", done_pulses);
    end
    check_vectors(axial_range, lateral_range, sharpness);
  endtask

  // core reset in the middle of a search
  task automatic reset_during_search(int wait_cycles);
    load_stores();
    @(negedge clk);
    cfg_axial = 4'd4;
    cfg_lateral = 4'd8;
    start = 1'b1;
    searching = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (wait_cycles) @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (done !== 1'b0 || frame_en !== 4'd0 || kernel_en !== 2'd0) begin
      errors++;
      $display("ERROR outputs not cleared by reset");
    end
    searching = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
  endtask

  // scenes and settings, the last one after a reset in mid-search
  task automatic run_scenario(int number);
    int kind;
    int lateral;
    int axial;
    int rotation;
    int noise;
    int axial_setting;
    int lateral_setting;
    int sharpness;
    kind = SMOOTH;
    lateral = pick(-6, 6);
    axial = pick(-6, 6);
    rotation = pick(-4, 4);
    noise = 2;
    axial_setting = 4;
    lateral_setting = 8;
    sharpness = 64;
    case (number)
      // motion beyond the range puts the best on its edge
      1: begin
        lateral = pick(36, 44);
        axial = pick(-24, -18);
      end
      // narrowed ranges and a high sharpness threshold
      2: begin
        lateral = pick(-12, 12);
        rotation = pick(-8, 8);
        axial_setting = 2;
        lateral_setting = 5;
        sharpness = 400;
      end
      // a single offset, so the second best stays at its start value
      3: begin
        axial_setting = 0;
        lateral_setting = 0;
      end
      // the same scene with the threshold equal to one margin
      4: begin
        kind = KEEP;
        axial_setting = 0;
        lateral_setting = 0;
        sharpness = margins[pick(0, 31)];
      end
      // range settings just above the limits
      5: begin
        lateral = pick(-10, 10);
        axial = pick(-10, 10);
        noise = 4;
        axial_setting = 5;
        lateral_setting = 9;
        sharpness = 0;
      end
      // equal sums everywhere
      6: begin
        kind = UNIFORM;
        sharpness = 1;
      end
      // full-scale sums
      7: begin
        kind = EXTREME;
        sharpness = 0;
      end
      // equal minima four pixels apart
      8: begin
        kind = STRIPES;
        axial = 0;
        axial_setting = 3;
        sharpness = 0;
      end
      // no match at all
      9: begin
        kind = NOISE;
        lateral = pick(-8, 8);
        axial = pick(-8, 8);
        axial_setting = 1;
        lateral_setting = 6;
        sharpness = 16;
      end
      // borders that put 8 |e| exactly on (2 j - 1) m
      10: begin
        kind = PLANTED;
        axial_setting = 2;
      end
      // the same scene with the threshold equal to the margin of a planted kernel
      11: begin
        kind = KEEP;
        axial_setting = 2;
        sharpness = margins[8 * pick(0, 3) + pick(0, 3)];
      end
      // after a reset in mid-search, with the largest range settings
      12: begin
        lateral = pick(-20, 20);
        axial = pick(-10, 10);
        rotation = pick(-8, 8);
        axial_setting = 15;
        lateral_setting = 15;
      end
      default: ;
    endcase
    make_scene(kind, lateral, axial, rotation, noise);
    run_search(axial_setting, lateral_setting, sharpness);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = random_state * 2654435761 + 12345;
    trace = $test$plusargs("trace");

    repeat (3) @(negedge clk);
    if (done !== 1'b0 || frame_en !== 4'd0 || kernel_en !== 2'd0) begin
      errors++;
      $display("ERROR outputs unknown in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < SCENARIOS; number++) begin
      if (number == SCENARIOS - 1)
        reset_during_search(pick(300, 9000));
      run_scenario(number);
    end

    $display("%0d fractions on a rounding boundary", boundaries);
    if (boundaries == 0) begin
      errors++;
      $display("ERROR no fraction on a rounding boundary");
    end
    if (errors == 0 && searches == SCENARIOS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d searches)", errors, searches);
    $finish;
  end

endmodule
