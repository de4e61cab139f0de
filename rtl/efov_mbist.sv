module efov_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // start and end
  input  logic            go,
  input  logic            inject,
  input  logic [9:0]      flip,
  output logic            done,

  // pin channels
  output logic            active,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [9:0]      bist_addr,
  output logic            bist_din_even,
  output logic            bist_din_odd,
  output logic            check,
  output logic            expect_even,
  output logic            expect_odd,
  output logic            first_read,
  output logic [9:0]      inject_flip,
  input  logic [9:0]      fail,
  input  logic [9:0][5:0] fail_bit,

  // status
  output logic            running,
  output logic            finished,
  output logic            failed,
  output logic [9:0]      fail_flags,
  output logic [23:0]     fail_record
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_ENABLE0,
    PHASE_ENABLE1,
    PHASE_MARCH,
    PHASE_DRAIN0,
    PHASE_DRAIN1,
    PHASE_DISABLE0,
    PHASE_DISABLE1,
    PHASE_DISABLE2
  } phase_t;

  // an operation's fail flag returns four cycles after it leaves the controller
  localparam int FAIL_LATENCY = 4;

  logic                          clk_test;
  logic                          clk_tag;
  logic                          clk_status;
  logic                          test_enable;
  phase_t                        phase;
  phase_t                        phase_next;
  logic [2:0]                    element;
  logic [2:0]                    element_next;
  logic                          operation;
  logic                          operation_next;
  logic                          background;
  logic                          background_next;
  logic [9:0]                    address;
  logic [9:0]                    address_next;
  logic                          down;
  logic                          single;
  logic                          last_operation;
  logic                          last_address;
  logic                          element_end;
  logic                          turn;
  logic                          march_end;
  logic                          march_next;
  logic                          read_next;
  logic                          write_next;
  logic                          value_next;
  logic                          even_next;
  logic                          odd_next;
  logic                          enable_next;
  logic [FAIL_LATENCY-1:0][13:0] tag;
  logic                          any_fail;
  logic [3:0]                    fail_macro;

  // leaf gates, open from go until the edge after done, three so that none
  // clocks more than 64 registers
  assign test_enable = go | running | done;

  efov_clock_gate u_cg_test (
    .clk     (clk),
    .enable  (test_enable),
    .scan_en (scan_en),
    .gclk    (clk_test)
  );

  efov_clock_gate u_cg_tag (
    .clk     (clk),
    .enable  (test_enable),
    .scan_en (scan_en),
    .gclk    (clk_tag)
  );

  efov_clock_gate u_cg_status (
    .clk     (clk),
    .enable  (test_enable),
    .scan_en (scan_en),
    .gclk    (clk_status)
  );

  // test phases
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (go) begin
          phase_next = PHASE_SETUP;
        end
      end
      PHASE_SETUP: phase_next = PHASE_ENABLE0;
      PHASE_ENABLE0: phase_next = PHASE_ENABLE1;
      PHASE_ENABLE1: phase_next = PHASE_MARCH;
      PHASE_MARCH: begin
        if (march_end) begin
          phase_next = PHASE_DRAIN0;
        end
      end
      PHASE_DRAIN0: phase_next = PHASE_DRAIN1;
      PHASE_DRAIN1: phase_next = PHASE_DISABLE0;
      PHASE_DISABLE0: phase_next = PHASE_DISABLE1;
      PHASE_DISABLE1: phase_next = PHASE_DISABLE2;
      default: phase_next = PHASE_IDLE;
    endcase
  end

  // march order
  assign down = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign last_operation = single | operation;
  assign last_address = down ? (address == 10'd0) : (address == 10'h3FF);
  assign element_end = last_operation & last_address;
  assign march_end = element_end & (element == 3'd5) & background;

  // Elements 3 and 5 turn the direction and start on the word where the one
  // before ended; every other element wraps around to its first word.
  assign turn = (element == 3'd2) | (element == 3'd4);

  always_comb begin
    element_next = element;
    operation_next = operation;
    background_next = background;
    address_next = address;
    if (go) begin
      element_next = 3'd0;
      operation_next = 1'b0;
      background_next = 1'b0;
      address_next = 10'd0;
    end else if (phase == PHASE_MARCH) begin
      operation_next = ~last_operation;
      if (last_operation && !(element_end && turn)) begin
        address_next = down ? address - 10'd1 : address + 10'd1;
      end
      if (element_end) begin
        element_next = (element == 3'd5) ? 3'd0 : element + 3'd1;
        background_next = background ^ (element == 3'd5);
      end
    end
  end

  // operation decode, registered from the next state
  // Reads expect the inverse of the element's written value: r0 in elements
  // 1, 3 and 5, r1 in 2 and 4. The checkerboard flips odd bits and odd words.
  assign march_next = phase_next == PHASE_MARCH;
  assign read_next = march_next & (element_next != 3'd0) & ~operation_next;
  assign write_next = march_next & ((element_next == 3'd0) | operation_next);
  assign value_next = element_next[0] ^ read_next;
  assign even_next = value_next ^ (background_next & address_next[0]);
  assign odd_next = value_next ^ (background_next & ~address_next[0]);
  assign enable_next = (phase_next != PHASE_IDLE) & (phase_next != PHASE_SETUP) & (phase_next != PHASE_DISABLE0) & (phase_next != PHASE_DISABLE1) & (phase_next != PHASE_DISABLE2);

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      operation <= 1'b0;
      background <= 1'b0;
      address <= 10'd0;
    end else begin
      phase <= phase_next;
      element <= element_next;
      operation <= operation_next;
      background <= background_next;
      address <= address_next;
    end
  end

  assign bist_addr = address;

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_din_even <= 1'b0;
      bist_din_odd <= 1'b0;
      check <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
      first_read <= 1'b0;
    end else begin
      bist_en <= enable_next;
      bist_men <= march_next;
      bist_wen <= write_next;
      bist_ren <= read_next;
      check <= read_next;
      first_read <= read_next & (element_next == 3'd1) & ~background_next;
      if (write_next) begin
        bist_din_even <= even_next;
        bist_din_odd <= odd_next;
      end
      if (read_next) begin
        expect_even <= even_next;
        expect_odd <= odd_next;
      end
    end
  end

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      inject_flip <= 10'd0;
    end else if (go) begin
      inject_flip <= {10{inject}} & flip;
    end
  end

  // background, element and word of each operation, lined up with its fail flag
  always_ff @(posedge clk_tag) begin
    tag[0] <= {background, element, address};
    for (int s = 1; s < FAIL_LATENCY; s++) begin
      tag[s] <= tag[s - 1];
    end
  end

  // lowest failing macro
  assign any_fail = |fail;

  always_comb begin
    fail_macro = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (fail[m]) begin
        fail_macro = 4'(m);
      end
    end
  end

  // status and fail record
  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      active <= 1'b0;
      running <= 1'b0;
      finished <= 1'b0;
      failed <= 1'b0;
      fail_flags <= 10'd0;
      fail_record <= 24'd0;
    end else begin
      done <= phase == PHASE_DISABLE2;
      if (go) begin
        active <= 1'b1;
        running <= 1'b1;
        finished <= 1'b0;
        failed <= 1'b0;
        fail_flags <= 10'd0;
        fail_record <= 24'd0;
      end else begin
        // the channels take the last zeros on the edge that ends DISABLE1
        if (phase == PHASE_DISABLE1) begin
          active <= 1'b0;
        end
        if (phase == PHASE_DISABLE2) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
        fail_flags <= fail_flags | fail;
        if (any_fail && !failed) begin
          failed <= 1'b1;
          fail_record <= {tag[FAIL_LATENCY - 1][13:10], fail_macro, fail_bit[fail_macro], tag[FAIL_LATENCY - 1][9:0]};
        end
      end
    end
  end

  // a start is taken only while no test runs, and fails come only from a march
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(go && running));
      assert (!(fail != 10'd0 && !running));
    end
  end

endmodule
