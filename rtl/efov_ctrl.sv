module efov_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // wake
  input  logic        in_valid,

  // held commands
  input  logic        cmd_start,
  input  logic        cmd_flush,
  output logic        cmd_start_taken,
  output logic        cmd_flush_taken,

  // memory self-test
  input  logic        mbist_start,
  output logic        mbist_start_taken,
  input  logic        mbist_done,

  // window origin write, passed on once the mosaic manager is clocked
  input  logic        window_write,
  output logic        mosaic_window_write,

  // input unit
  output logic        input_start,
  input  logic        input_done,
  output logic        copy_start,
  input  logic        copy_done,

  // search and fit
  output logic        search_start,
  input  logic        search_done,
  output logic        fit_start,
  output logic        fit_first,
  input  logic        fit_done,

  // warp
  output logic        warp_start,
  input  logic        warp_done,

  // mosaic manager
  output logic        clear_start,
  input  logic        clear_done,
  output logic        move_start,
  input  logic        move_done,
  output logic        flush_start,
  input  logic        mosaic_flush_done,
  output logic        advance,
  output logic        warp_active,
  input  logic        pending_column,
  input  logic        mosaic_idle,

  // unit and store clock gate enables
  output logic        enable_input,
  output logic        enable_search,
  output logic        enable_fit,
  output logic        enable_warp,
  output logic        enable_mosaic,
  output logic        enable_frame,
  output logic        enable_kernel,
  output logic        enable_mstore,

  // store owners
  output logic        frame_to_input,
  output logic        frame_to_search,
  output logic        frame_to_warp,
  output logic        kernel_to_input,
  output logic        kernel_to_search,
  output logic        mosaic_to_manager,
  output logic        mosaic_to_warp,

  // status and events
  output logic        busy,
  output logic        flushing,
  output logic        first_frame,
  output logic        frame_done,
  output logic        flush_done,
  output logic [31:0] frame_count,
  output logic [31:0] frame_cycles
);

  typedef enum logic [3:0] {
    STATE_WAIT,
    STATE_START,
    STATE_CLEAR,
    STATE_FLUSH,
    STATE_INPUT,
    STATE_SEARCH,
    STATE_PROCESS,
    STATE_MOVE,
    STATE_WARP,
    STATE_TEST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        mosaic_cleared;
  logic        copy_finished;
  logic        copy_finished_next;
  logic        fit_finished;
  logic        fit_finished_next;
  logic        entering;
  logic        frame_end;
  logic        copy_running;
  logic        fit_running;
  logic        mosaic_running;
  logic        test_allowed;
  logic        testing;

  logic        clk_statistics;
  logic        clk_frame_figures;
  logic        counting;
  logic        statistics_enable;
  logic [31:0] elapsed;
  logic [31:0] elapsed_next;

  // A self-test waits for the manager to be idle, because the manager decides
  // a column's stream-out in the first wait cycle after a frame, while advance
  // is high, and would otherwise read the banks inside the test.
  assign test_allowed = mbist_start & ~advance & mosaic_idle;

  // frame sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_WAIT: begin
        if (!mosaic_cleared) begin
          state_next = STATE_CLEAR;
        end else if (cmd_start) begin
          state_next = STATE_START;
        end else if (cmd_flush) begin
          state_next = STATE_FLUSH;
        end else if (test_allowed) begin
          state_next = STATE_TEST;
        end else if (in_valid) begin
          state_next = STATE_INPUT;
        end
      end
      STATE_START: state_next = STATE_WAIT;
      STATE_CLEAR: begin
        if (clear_done) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_FLUSH: begin
        if (mosaic_flush_done) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_INPUT: begin
        if (input_done && first_frame) begin
          state_next = STATE_PROCESS;
        end else if (input_done) begin
          state_next = STATE_SEARCH;
        end
      end
      STATE_SEARCH: begin
        if (search_done) begin
          state_next = STATE_PROCESS;
        end
      end
      STATE_PROCESS: begin
        if (copy_finished_next && fit_finished_next) begin
          state_next = STATE_MOVE;
        end
      end
      STATE_MOVE: begin
        if (move_done) begin
          state_next = STATE_WARP;
        end
      end
      STATE_WARP: begin
        if (warp_done) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_TEST: begin
        if (mbist_done) begin
          state_next = STATE_WAIT;
        end
      end
      default: state_next = STATE_WAIT;
    endcase
  end

  assign entering = state_next != state;
  assign frame_end = (state == STATE_WARP) & warp_done;

  // copy and fit run side by side and finish in either order
  always_comb begin
    if (state != STATE_PROCESS) begin
      copy_finished_next = 1'b0;
      fit_finished_next = 1'b0;
    end else begin
      copy_finished_next = copy_finished | copy_done;
      fit_finished_next = fit_finished | fit_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      mosaic_cleared <= 1'b0;
      first_frame <= 1'b1;
      copy_finished <= 1'b0;
      fit_finished <= 1'b0;
    end else begin
      state <= state_next;
      copy_finished <= copy_finished_next;
      fit_finished <= fit_finished_next;
      // the test leaves every bank undefined, so the mosaic is cleared again
      if (state == STATE_CLEAR && clear_done) begin
        mosaic_cleared <= 1'b1;
      end else if (state == STATE_TEST && mbist_done) begin
        mosaic_cleared <= 1'b0;
      end
      if (state == STATE_START || (state == STATE_TEST && mbist_done)) begin
        first_frame <= 1'b1;
      end else if (frame_end) begin
        first_frame <= 1'b0;
      end
    end
  end

  // start pulses and events, one cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start_taken <= 1'b0;
      cmd_flush_taken <= 1'b0;
      mbist_start_taken <= 1'b0;
      clear_start <= 1'b0;
      flush_start <= 1'b0;
      input_start <= 1'b0;
      search_start <= 1'b0;
      copy_start <= 1'b0;
      fit_start <= 1'b0;
      move_start <= 1'b0;
      warp_start <= 1'b0;
      advance <= 1'b0;
      frame_done <= 1'b0;
      flush_done <= 1'b0;
      mosaic_window_write <= 1'b0;
    end else begin
      cmd_start_taken <= entering & (state_next == STATE_START);
      cmd_flush_taken <= entering & (state_next == STATE_FLUSH);
      mbist_start_taken <= entering & (state_next == STATE_TEST);
      clear_start <= entering & (state_next == STATE_CLEAR);
      flush_start <= entering & (state_next == STATE_FLUSH);
      input_start <= entering & (state_next == STATE_INPUT);
      search_start <= entering & (state_next == STATE_SEARCH);
      copy_start <= entering & (state_next == STATE_PROCESS);
      fit_start <= entering & (state_next == STATE_PROCESS);
      move_start <= entering & (state_next == STATE_MOVE);
      warp_start <= entering & (state_next == STATE_WARP);
      advance <= frame_end;
      frame_done <= frame_end;
      flush_done <= (state == STATE_FLUSH) & mosaic_flush_done;
      mosaic_window_write <= window_write;
    end
  end

  assign fit_first = first_frame;
  assign warp_active = (state == STATE_WARP) & ~warp_start;
  // the clear after reset leaves the settings open to software
  assign busy = (state != STATE_WAIT) && (state != STATE_CLEAR);
  assign flushing = state == STATE_FLUSH;

  // clock gate enables
  // Each enable is registered from the next state, so a gate opens in the
  // cycle that carries the start pulse and closes one edge after the done
  // pulse, which lets every unit clear its done before it stops.
  assign copy_running = (state_next == STATE_PROCESS) & ~copy_finished_next;
  assign fit_running = (state_next == STATE_PROCESS) & ~fit_finished_next;
  assign mosaic_running = (state_next == STATE_CLEAR) | (state_next == STATE_FLUSH) | (state_next == STATE_MOVE) | (state_next == STATE_WARP);
  assign testing = state_next == STATE_TEST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_input <= 1'b0;
      enable_search <= 1'b0;
      enable_fit <= 1'b0;
      enable_warp <= 1'b0;
      enable_mosaic <= 1'b0;
      enable_frame <= 1'b0;
      enable_kernel <= 1'b0;
      enable_mstore <= 1'b0;
    end else begin
      enable_input <= (state_next == STATE_INPUT) | copy_running;
      enable_search <= (state_next == STATE_SEARCH) | (fit_running & ~first_frame) | testing;
      enable_fit <= fit_running;
      enable_warp <= state_next == STATE_WARP;
      // a held self-test start keeps mosaic_idle fresh
      enable_mosaic <= mosaic_running | pending_column | frame_end | advance | window_write | mbist_start | testing;
      enable_frame <= (state_next == STATE_INPUT) | (state_next == STATE_SEARCH) | (state_next == STATE_WARP) | copy_running | testing;
      enable_kernel <= (state_next == STATE_SEARCH) | copy_running | testing;
      enable_mstore <= mosaic_running | pending_column | testing;
    end
  end

  // store owners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_to_input <= 1'b1;
      frame_to_search <= 1'b0;
      frame_to_warp <= 1'b0;
      kernel_to_input <= 1'b1;
      kernel_to_search <= 1'b0;
      mosaic_to_manager <= 1'b1;
      mosaic_to_warp <= 1'b0;
    end else begin
      frame_to_input <= (state_next != STATE_SEARCH) & (state_next != STATE_WARP);
      frame_to_search <= state_next == STATE_SEARCH;
      frame_to_warp <= state_next == STATE_WARP;
      kernel_to_input <= state_next != STATE_SEARCH;
      kernel_to_search <= state_next == STATE_SEARCH;
      mosaic_to_manager <= state_next != STATE_WARP;
      mosaic_to_warp <= state_next == STATE_WARP;
    end
  end

  // frame statistics, on a leaf gate that runs only while a frame is timed
  assign counting = (state == STATE_SEARCH) | (state == STATE_PROCESS) | (state == STATE_MOVE) | (state == STATE_WARP);
  assign statistics_enable = counting | ((state == STATE_INPUT) & input_done);
  assign elapsed_next = (elapsed == 32'hFFFF_FFFF) ? elapsed : elapsed + 32'd1;

  efov_clock_gate u_cg_statistics (
    .clk     (clk),
    .enable  (statistics_enable),
    .scan_en (scan_en),
    .gclk    (clk_statistics)
  );

  // The last beat was accepted one cycle before input_done, so the count
  // restarts at 2 and reads the frame-done cycle minus the acceptance cycle.
  always_ff @(posedge clk_statistics or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 32'd0;
    end else if (state == STATE_INPUT) begin
      elapsed <= 32'd2;
    end else begin
      elapsed <= elapsed_next;
    end
  end

  // frame count and time, once a frame
  efov_clock_gate u_cg_frame_figures (
    .clk     (clk),
    .enable  (frame_end),
    .scan_en (scan_en),
    .gclk    (clk_frame_figures)
  );

  always_ff @(posedge clk_frame_figures or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
      frame_cycles <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
      frame_cycles <= elapsed_next;
    end
  end

  // unit handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!input_done || state == STATE_INPUT);
      assert (!search_done || state == STATE_SEARCH);
      assert (!copy_done || (state == STATE_PROCESS && !copy_finished));
      assert (!fit_done || (state == STATE_PROCESS && !fit_finished));
      assert (!move_done || state == STATE_MOVE);
      assert (!warp_done || state == STATE_WARP);
      assert (!clear_done || state == STATE_CLEAR);
      assert (!mosaic_flush_done || state == STATE_FLUSH);
      assert (!mbist_done || state == STATE_TEST);
      assert (!(state == STATE_TEST && (pending_column || advance)));
      assert (!(mosaic_idle && pending_column));
    end
  end

endmodule
