module efov_mosaic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // sequencer
  input  logic               clear_start,
  output logic               clear_done,
  input  logic               move_start,
  output logic               move_done,
  input  logic               flush_start,
  output logic               flush_done,
  input  logic               advance,
  input  logic               warp_active,
  output logic               pending_column,
  output logic               mosaic_idle,

  // window origin
  input  logic               window_write,
  input  logic [13:0]        window_wdata,
  output logic [13:0]        window_origin,

  // frame footprint from the fit, slots written by the warp
  input  logic signed [24:0] footprint_min,
  input  logic signed [24:0] footprint_max,
  input  logic [7:0]         slot_written,

  // mosaic banks
  output logic [3:0]         mosaic_en,
  output logic [3:0]         mosaic_we,
  output logic [3:0][9:0]    mosaic_addr,
  input  logic [3:0][63:0]   mosaic_rdata,

  // read captures, open during the self-test for its compare
  input  logic               self_test,
  output logic [3:0][63:0]   mosaic_capture,

  // tile output port
  output logic               tile_valid,
  input  logic               tile_ready,
  output logic [63:0]        tile_data,
  output logic [15:0]        tile_addr,
  output logic               tile_last
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_WIPE,
    MODE_MOVE_WAIT,
    MODE_MOVE_CHECK,
    MODE_FLUSH_WAIT,
    MODE_FLUSH_CHECK
  } mode_t;

  mode_t              mode;
  logic [9:0]         wipe_address;
  logic [3:0]         flush_index;
  logic [7:0]         dirty;

  logic signed [20:0] left_column;
  logic signed [20:0] right_column;
  logic signed [20:0] origin;
  logic               origin_below_top;
  logic               right_outside;
  logic               left_outside;
  logic               right_near;
  logic               left_near;
  logic               move_right;
  logic               move_left;
  logic [13:0]        origin_last;
  logic [13:0]        flush_column;

  logic               leave;
  logic [13:0]        leave_column;
  logic               scan_stream;
  logic               begin_stream;
  logic [13:0]        begin_column;
  logic               idle_next;

  logic               stream_active;
  logic [13:0]        stream_column;
  logic [9:0]         fetch_pointer;
  logic [9:0]         accept_count;
  logic [9:0]         clear_pointer;
  logic [9:0]         outstanding;
  logic               accept;
  logic               stream_end;
  logic               fetch_issue;
  logic               clear_issue;
  logic [1:0]         fetch_bank;
  logic [1:0]         clear_bank;

  logic               read_valid;
  logic [8:0]         read_pointer;
  logic               macro_valid;
  logic [8:0]         macro_pointer;
  logic               capture_valid;
  logic [8:0]         capture_pointer;
  logic               skid_valid;
  logic [1:0]         skid_row;
  logic               skid_last;
  logic [63:0]        skid_data;
  logic               output_free;
  logic               load_skid;
  logic               load_capture;
  logic               to_skid;
  logic               capture_out;
  logic               capture_take;
  logic [63:0]        captured_beat;

  logic [63:0]        capture [4];

  logic               wipe_load;
  logic               window_load;
  logic               fetch_load;
  logic               accept_load;
  logic               clear_load;
  logic               tile_load;
  logic               clk_wipe;
  logic               clk_window;
  logic               clk_stream_column;
  logic               clk_fetch_pointer;
  logic               clk_accept_count;
  logic               clk_clear_pointer;
  logic               clk_macro_pointer;
  logic               clk_capture_pointer;
  logic               clk_skid;
  logic               clk_tile_data;
  logic               clk_tile_address;

  // footprint against the window, in tile columns
  // A tile-column boundary is a multiple of 32, so comparing u against
  // 32 (W + k) is the same as comparing u >> 5 against W + k. The window
  // stops moving right at 2^14 - 8, where its last column is the last one
  // that tile_addr can name.
  assign left_column = {footprint_min[24], footprint_min[24:5]};
  assign right_column = {footprint_max[24], footprint_max[24:5]};
  assign origin = 21'(window_origin);
  assign origin_below_top = window_origin < 14'd16376;
  assign right_outside = (right_column >= origin + 21'sd8) & origin_below_top;
  assign left_outside = (left_column < origin) & (window_origin != 14'd0);
  assign right_near = (right_column >= origin + 21'sd7) & origin_below_top;
  assign left_near = (left_column <= origin) & (window_origin != 14'd0);
  assign origin_last = window_origin + 14'd7;
  assign flush_column = window_origin + 14'(flush_index);

  // window moves, before the warp and after it
  always_comb begin
    move_right = 1'b0;
    move_left = 1'b0;
    if (mode == MODE_MOVE_CHECK) begin
      move_right = right_outside;
      move_left = ~right_outside & left_outside;
    end else if (mode == MODE_IDLE && advance) begin
      move_right = right_near;
      move_left = ~right_near & left_near;
    end
  end

  // a column that leaves the window, or is flushed, streams only when dirty
  assign leave = move_right | move_left;
  assign leave_column = move_right ? window_origin : origin_last;
  assign scan_stream = (mode == MODE_FLUSH_CHECK) & ~flush_index[3];
  assign begin_column = scan_stream ? flush_column : leave_column;
  assign begin_stream = (leave | scan_stream) & dirty[begin_column[2:0]];

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      flush_index <= 4'd0;
      clear_done <= 1'b0;
      move_done <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      move_done <= 1'b0;
      flush_done <= 1'b0;
      case (mode)
        MODE_IDLE: begin
          if (clear_start) begin
            mode <= MODE_WIPE;
          end else if (move_start) begin
            mode <= MODE_MOVE_WAIT;
          end else if (flush_start) begin
            mode <= MODE_FLUSH_WAIT;
            flush_index <= 4'd0;
          end
        end
        MODE_WIPE: begin
          if (wipe_address == 10'd1023) begin
            mode <= MODE_IDLE;
            clear_done <= 1'b1;
          end
        end
        MODE_MOVE_WAIT: begin
          if (!stream_active) begin
            mode <= MODE_MOVE_CHECK;
          end
        end
        MODE_MOVE_CHECK: begin
          if (leave) begin
            mode <= MODE_MOVE_WAIT;
          end else begin
            mode <= MODE_IDLE;
            move_done <= 1'b1;
          end
        end
        MODE_FLUSH_WAIT: begin
          if (!stream_active) begin
            mode <= MODE_FLUSH_CHECK;
          end
        end
        MODE_FLUSH_CHECK: begin
          if (flush_index[3]) begin
            mode <= MODE_IDLE;
            flush_done <= 1'b1;
          end else begin
            mode <= MODE_FLUSH_WAIT;
            flush_index <= flush_index + 4'd1;
          end
        end
        default: mode <= MODE_IDLE;
      endcase
    end
  end

  // wipe address
  assign wipe_load = (mode == MODE_WIPE) | ((mode == MODE_IDLE) & clear_start);

  efov_clock_gate u_cg_wipe (
    .clk     (clk),
    .enable  (wipe_load),
    .scan_en (scan_en),
    .gclk    (clk_wipe)
  );

  always_ff @(posedge clk_wipe or negedge rst_n) begin
    if (!rst_n) begin
      wipe_address <= 10'd0;
    end else if (mode == MODE_WIPE) begin
      wipe_address <= wipe_address + 10'd1;
    end else begin
      wipe_address <= 10'd0;
    end
  end

  // window origin
  assign window_load = window_write | move_right | move_left;

  efov_clock_gate u_cg_window (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_origin <= 14'd0;
    end else if (window_write) begin
      window_origin <= window_wdata;
    end else if (move_right) begin
      window_origin <= window_origin + 14'd1;
    end else begin
      window_origin <= window_origin - 14'd1;
    end
  end

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 8'd0;
      pending_column <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (clear_start) begin
          dirty[s] <= 1'b0;
        end else if (stream_end && stream_column[2:0] == 3'(s)) begin
          dirty[s] <= 1'b0;
        end else if (warp_active && slot_written[s]) begin
          dirty[s] <= 1'b1;
        end
      end
      if (begin_stream) begin
        pending_column <= leave;
      end else if (stream_end) begin
        pending_column <= 1'b0;
      end
    end
  end

  // idle for the sequencer's self-test start, registered so that a column
  // decided in this cycle still counts as busy
  assign idle_next = (mode == MODE_IDLE) & ~stream_active & ~pending_column & ~advance & ~begin_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mosaic_idle <= 1'b1;
    end else begin
      mosaic_idle <= idle_next;
    end
  end

  // stream-out and clear of one column
  // Tile row t is fetched from bank t, and a bank is cleared once its last
  // read has been issued. A beat passes from the macro output through the
  // capture flops and a skid register to the output register. Each stage
  // holds while the next is full, the macro output included, because it only
  // changes on a read. At most four beats are in flight, so a read never
  // lands on a macro output that still holds a beat.
  assign accept = tile_valid & tile_ready;
  assign outstanding = fetch_pointer - accept_count;
  assign fetch_issue = stream_active & ~fetch_pointer[9] & ((outstanding < 10'd4) | (accept & (outstanding == 10'd4)));
  assign clear_issue = stream_active & ~clear_pointer[9] & ({1'b0, clear_pointer[8:7]} < fetch_pointer[9:7]);
  assign fetch_bank = fetch_pointer[8:7];
  assign clear_bank = clear_pointer[8:7];
  assign stream_end = stream_active & clear_pointer[9] & accept_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (begin_stream) begin
      stream_active <= 1'b1;
    end else if (stream_end) begin
      stream_active <= 1'b0;
    end
  end

  // stream column and pointers
  efov_clock_gate u_cg_stream_column (
    .clk     (clk),
    .enable  (begin_stream),
    .scan_en (scan_en),
    .gclk    (clk_stream_column)
  );

  always_ff @(posedge clk_stream_column or negedge rst_n) begin
    if (!rst_n) begin
      stream_column <= 14'd0;
    end else begin
      stream_column <= begin_column;
    end
  end

  assign fetch_load = begin_stream | fetch_issue;

  efov_clock_gate u_cg_fetch_pointer (
    .clk     (clk),
    .enable  (fetch_load),
    .scan_en (scan_en),
    .gclk    (clk_fetch_pointer)
  );

  always_ff @(posedge clk_fetch_pointer or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 10'd0;
    end else if (begin_stream) begin
      fetch_pointer <= 10'd0;
    end else begin
      fetch_pointer <= fetch_pointer + 10'd1;
    end
  end

  assign accept_load = begin_stream | accept;

  efov_clock_gate u_cg_accept_count (
    .clk     (clk),
    .enable  (accept_load),
    .scan_en (scan_en),
    .gclk    (clk_accept_count)
  );

  always_ff @(posedge clk_accept_count or negedge rst_n) begin
    if (!rst_n) begin
      accept_count <= 10'd0;
    end else if (begin_stream) begin
      accept_count <= 10'd0;
    end else begin
      accept_count <= accept_count + 10'd1;
    end
  end

  assign clear_load = begin_stream | clear_issue;

  efov_clock_gate u_cg_clear_pointer (
    .clk     (clk),
    .enable  (clear_load),
    .scan_en (scan_en),
    .gclk    (clk_clear_pointer)
  );

  always_ff @(posedge clk_clear_pointer or negedge rst_n) begin
    if (!rst_n) begin
      clear_pointer <= 10'd0;
    end else if (begin_stream) begin
      clear_pointer <= 10'd0;
    end else begin
      clear_pointer <= clear_pointer + 10'd1;
    end
  end

  // mosaic bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mosaic_en <= 4'd0;
      mosaic_we <= 4'd0;
      mosaic_addr <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (mode == MODE_WIPE) begin
          mosaic_en[b] <= 1'b1;
          mosaic_we[b] <= 1'b1;
          mosaic_addr[b] <= wipe_address;
        end else if (clear_issue && clear_bank == 2'(b)) begin
          mosaic_en[b] <= 1'b1;
          mosaic_we[b] <= 1'b1;
          mosaic_addr[b] <= {stream_column[2:0], clear_pointer[6:0]};
        end else begin
          mosaic_en[b] <= fetch_issue & (fetch_bank == 2'(b));
          mosaic_we[b] <= 1'b0;
          mosaic_addr[b] <= {stream_column[2:0], fetch_pointer[6:0]};
        end
      end
    end
  end

  // beat stages: request, macro output, capture, skid, output
  assign output_free = ~tile_valid | tile_ready;
  assign load_skid = output_free & skid_valid;
  assign load_capture = output_free & ~skid_valid & capture_valid;
  assign to_skid = capture_valid & ~load_capture & (~skid_valid | load_skid);
  assign capture_out = load_capture | to_skid;
  assign capture_take = macro_valid & (~capture_valid | capture_out);
  assign captured_beat = capture[capture_pointer[8:7]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pointer <= 9'd0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_row <= 2'd0;
      skid_last <= 1'b0;
    end else begin
      read_valid <= fetch_issue;
      read_pointer <= fetch_pointer[8:0];
      if (read_valid) begin
        macro_valid <= 1'b1;
      end else if (capture_take) begin
        macro_valid <= 1'b0;
      end
      if (capture_take) begin
        capture_valid <= 1'b1;
      end else if (capture_out) begin
        capture_valid <= 1'b0;
      end
      if (to_skid) begin
        skid_valid <= 1'b1;
        skid_row <= capture_pointer[8:7];
        skid_last <= capture_pointer[6:0] == 7'd127;
      end else if (load_skid) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // beat pointers
  efov_clock_gate u_cg_macro_pointer (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (clk_macro_pointer)
  );

  always_ff @(posedge clk_macro_pointer or negedge rst_n) begin
    if (!rst_n) begin
      macro_pointer <= 9'd0;
    end else begin
      macro_pointer <= read_pointer;
    end
  end

  efov_clock_gate u_cg_capture_pointer (
    .clk     (clk),
    .enable  (capture_take),
    .scan_en (scan_en),
    .gclk    (clk_capture_pointer)
  );

  always_ff @(posedge clk_capture_pointer or negedge rst_n) begin
    if (!rst_n) begin
      capture_pointer <= 9'd0;
    end else begin
      capture_pointer <= macro_pointer;
    end
  end

  // skid data
  efov_clock_gate u_cg_skid (
    .clk     (clk),
    .enable  (to_skid),
    .scan_en (scan_en),
    .gclk    (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_data <= captured_beat;
  end

  // capture flops, straight from the macros
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic        clk_word;
    logic [63:0] word;

    efov_clock_gate u_cg_capture (
      .clk     (clk),
      .enable  (capture_take | self_test),
      .scan_en (scan_en),
      .gclk    (clk_word)
    );

    always_ff @(posedge clk_word)
      word <= mosaic_rdata[b];

    assign capture[b] = word;
    assign mosaic_capture[b] = word;
  end

  // tile output register, held until accepted
  assign tile_load = load_skid | load_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (tile_load) begin
      tile_valid <= 1'b1;
    end else if (tile_ready) begin
      tile_valid <= 1'b0;
    end
  end

  efov_clock_gate u_cg_tile_data (
    .clk     (clk),
    .enable  (tile_load),
    .scan_en (scan_en),
    .gclk    (clk_tile_data)
  );

  always_ff @(posedge clk_tile_data or negedge rst_n) begin
    if (!rst_n) begin
      tile_data <= 64'd0;
    end else if (load_skid) begin
      tile_data <= skid_data;
    end else begin
      tile_data <= captured_beat;
    end
  end

  efov_clock_gate u_cg_tile_address (
    .clk     (clk),
    .enable  (tile_load),
    .scan_en (scan_en),
    .gclk    (clk_tile_address)
  );

  always_ff @(posedge clk_tile_address or negedge rst_n) begin
    if (!rst_n) begin
      tile_addr <= 16'd0;
      tile_last <= 1'b0;
    end else if (load_skid) begin
      tile_addr <= {stream_column, skid_row};
      tile_last <= skid_last;
    end else begin
      tile_addr <= {stream_column, capture_pointer[8:7]};
      tile_last <= capture_pointer[6:0] == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(begin_stream && stream_active));
      assert (!(mode == MODE_WIPE && stream_active));
      assert (!(advance && mode != MODE_IDLE));
      assert (!(read_valid && macro_valid && !capture_take));
      assert (outstanding <= 10'd4);
      assert (!(clear_start && (stream_active || pending_column)));
    end
  end

endmodule
