module efov #(
  parameter int SEARCH_ROWS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [63:0] tile_data,
  output logic [15:0] tile_addr,
  output logic        tile_last,
  output logic        irq,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // resets
  logic core_rst_n;
  logic reg_sync_rst_n;

  // gated clocks
  logic clk_input;
  logic clk_search;
  logic clk_fit;
  logic clk_warp;
  logic clk_mosaic;
  logic clk_frame;
  logic clk_kernel;
  logic clk_mstore;

  // sequencer
  logic enable_input;
  logic enable_search;
  logic enable_fit;
  logic enable_warp;
  logic enable_mosaic;
  logic enable_frame;
  logic enable_kernel;
  logic enable_mstore;
  logic frame_to_input;
  logic frame_to_search;
  logic frame_to_warp;
  logic kernel_to_input;
  logic kernel_to_search;
  logic mosaic_to_manager;
  logic mosaic_to_warp;
  logic input_start;
  logic input_done;
  logic copy_start;
  logic copy_done;
  logic search_start;
  logic search_done;
  logic fit_start;
  logic fit_first;
  logic fit_done;
  logic warp_start;
  logic warp_done;
  logic clear_start;
  logic clear_done;
  logic move_start;
  logic move_done;
  logic flush_start;
  logic mosaic_flush_done;
  logic advance;
  logic warp_active;
  logic pending_column;
  logic mosaic_idle;

  // register file
  logic               busy;
  logic               flushing;
  logic               first_frame;
  logic               input_error;
  logic               frame_done;
  logic               flush_done;
  logic [31:0]        frame_count;
  logic [31:0]        frame_cycles;
  logic [3:0]         cfg_lateral;
  logic [3:0]         cfg_axial;
  logic [15:0]        cfg_sharpness;
  logic [7:0]         cfg_outlier;
  logic [6:0]         cfg_feather;
  logic [31:0]        cfg_det_floor;
  logic               cmd_start;
  logic               cmd_flush;
  logic               cmd_start_taken;
  logic               cmd_flush_taken;
  logic               window_write;
  logic               mosaic_window_write;
  logic [13:0]        window_wdata;
  logic [13:0]        window_origin;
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

  // memory self-test
  logic               mbist_start;
  logic               mbist_inject;
  logic [9:0]         mbist_flip;
  logic               mbist_start_taken;
  logic               mbist_done;
  logic               mbist_running;
  logic               mbist_finished;
  logic               mbist_failed;
  logic [9:0]         mbist_fail_flags;
  logic [23:0]        mbist_fail_record;
  logic               bist_active;
  logic [3:0][63:0]   frame_capture;
  logic [1:0][63:0]   kernel_capture;
  logic [3:0][63:0]   mosaic_capture;
  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [9:0]         bist_addr;
  logic               bist_din_even;
  logic               bist_din_odd;
  logic               bist_check;
  logic               bist_expect_even;
  logic               bist_expect_odd;
  logic               bist_first_read;
  logic [9:0]         bist_inject_flip;
  logic [9:0]         bist_fail;
  logic [9:0][5:0]    bist_fail_bit;

  // search and fit
  logic [4:0]         vector_index;
  logic signed [7:0]  vector_dx;
  logic signed [7:0]  vector_dy;
  logic [7:0]         vector_weight;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_s;
  logic signed [24:0] footprint_min;
  logic signed [24:0] footprint_max;
  logic [7:0]         slot_written;

  // store requests
  logic [3:0]         input_frame_en;
  logic               input_frame_we;
  logic [1:0]         input_frame_half;
  logic [3:0][8:0]    input_frame_addr;
  logic [31:0]        input_frame_wdata;
  logic [1:0]         input_kernel_en;
  logic [1:0][8:0]    input_kernel_addr;
  logic [1:0][63:0]   input_kernel_wdata;
  logic [3:0]         search_frame_en;
  logic [3:0][8:0]    search_frame_addr;
  logic [1:0]         search_kernel_en;
  logic [1:0][8:0]    search_kernel_addr;
  logic [3:0]         warp_frame_en;
  logic [3:0][8:0]    warp_frame_addr;
  logic [3:0]         warp_mosaic_en;
  logic [3:0]         warp_mosaic_we;
  logic [3:0][9:0]    warp_mosaic_addr;
  logic [3:0][63:0]   warp_mosaic_wdata;
  logic [3:0]         manager_mosaic_en;
  logic [3:0]         manager_mosaic_we;
  logic [3:0][9:0]    manager_mosaic_addr;
  logic [3:0][63:0]   frame_rdata;
  logic [1:0][63:0]   kernel_rdata;
  logic [3:0][63:0]   mosaic_rdata;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  efov_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  efov_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_sync_rst_n)
  );

  // unit and store clock gates
  efov_clock_gate u_cg_input (
    .clk     (clk),
    .enable  (enable_input),
    .scan_en (scan_en),
    .gclk    (clk_input)
  );

  efov_clock_gate u_cg_search (
    .clk     (clk),
    .enable  (enable_search),
    .scan_en (scan_en),
    .gclk    (clk_search)
  );

  efov_clock_gate u_cg_fit (
    .clk     (clk),
    .enable  (enable_fit),
    .scan_en (scan_en),
    .gclk    (clk_fit)
  );

  efov_clock_gate u_cg_warp (
    .clk     (clk),
    .enable  (enable_warp),
    .scan_en (scan_en),
    .gclk    (clk_warp)
  );

  efov_clock_gate u_cg_mosaic (
    .clk     (clk),
    .enable  (enable_mosaic),
    .scan_en (scan_en),
    .gclk    (clk_mosaic)
  );

  efov_clock_gate u_cg_frame (
    .clk     (clk),
    .enable  (enable_frame),
    .scan_en (scan_en),
    .gclk    (clk_frame)
  );

  efov_clock_gate u_cg_kernel (
    .clk     (clk),
    .enable  (enable_kernel),
    .scan_en (scan_en),
    .gclk    (clk_kernel)
  );

  efov_clock_gate u_cg_mstore (
    .clk     (clk),
    .enable  (enable_mstore),
    .scan_en (scan_en),
    .gclk    (clk_mstore)
  );

  efov_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .cmd_start           (cmd_start),
    .cmd_flush           (cmd_flush),
    .cmd_start_taken     (cmd_start_taken),
    .cmd_flush_taken     (cmd_flush_taken),
    .mbist_start         (mbist_start),
    .mbist_start_taken   (mbist_start_taken),
    .mbist_done          (mbist_done),
    .window_write        (window_write),
    .mosaic_window_write (mosaic_window_write),
    .input_start         (input_start),
    .input_done          (input_done),
    .copy_start          (copy_start),
    .copy_done           (copy_done),
    .search_start        (search_start),
    .search_done         (search_done),
    .fit_start           (fit_start),
    .fit_first           (fit_first),
    .fit_done            (fit_done),
    .warp_start          (warp_start),
    .warp_done           (warp_done),
    .clear_start         (clear_start),
    .clear_done          (clear_done),
    .move_start          (move_start),
    .move_done           (move_done),
    .flush_start         (flush_start),
    .mosaic_flush_done   (mosaic_flush_done),
    .advance             (advance),
    .warp_active         (warp_active),
    .pending_column      (pending_column),
    .mosaic_idle         (mosaic_idle),
    .enable_input        (enable_input),
    .enable_search       (enable_search),
    .enable_fit          (enable_fit),
    .enable_warp         (enable_warp),
    .enable_mosaic       (enable_mosaic),
    .enable_frame        (enable_frame),
    .enable_kernel       (enable_kernel),
    .enable_mstore       (enable_mstore),
    .frame_to_input      (frame_to_input),
    .frame_to_search     (frame_to_search),
    .frame_to_warp       (frame_to_warp),
    .kernel_to_input     (kernel_to_input),
    .kernel_to_search    (kernel_to_search),
    .mosaic_to_manager   (mosaic_to_manager),
    .mosaic_to_warp      (mosaic_to_warp),
    .busy                (busy),
    .flushing            (flushing),
    .first_frame         (first_frame),
    .frame_done          (frame_done),
    .flush_done          (flush_done),
    .frame_count         (frame_count),
    .frame_cycles        (frame_cycles)
  );

  efov_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .go            (mbist_start_taken),
    .inject        (mbist_inject),
    .flip          (mbist_flip),
    .done          (mbist_done),
    .active        (bist_active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_even (bist_din_even),
    .bist_din_odd  (bist_din_odd),
    .check         (bist_check),
    .expect_even   (bist_expect_even),
    .expect_odd    (bist_expect_odd),
    .first_read    (bist_first_read),
    .inject_flip   (bist_inject_flip),
    .fail          (bist_fail),
    .fail_bit      (bist_fail_bit),
    .running       (mbist_running),
    .finished      (mbist_finished),
    .failed        (mbist_failed),
    .fail_flags    (mbist_fail_flags),
    .fail_record   (mbist_fail_record)
  );

  efov_input u_input (
    .clk          (clk_input),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .input_start  (input_start),
    .input_done   (input_done),
    .copy_start   (copy_start),
    .copy_done    (copy_done),
    .input_error  (input_error),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_sof       (in_sof),
    .in_eol       (in_eol),
    .frame_en     (input_frame_en),
    .frame_we     (input_frame_we),
    .frame_half   (input_frame_half),
    .frame_addr   (input_frame_addr),
    .frame_wdata  (input_frame_wdata),
    .frame_rdata  (frame_rdata),
    .kernel_en    (input_kernel_en),
    .kernel_addr  (input_kernel_addr),
    .kernel_wdata (input_kernel_wdata)
  );

  efov_search #(
    .SEARCH_ROWS (SEARCH_ROWS)
  ) u_search (
    .clk            (clk_search),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (search_start),
    .done           (search_done),
    .cfg_lateral    (cfg_lateral),
    .cfg_axial      (cfg_axial),
    .cfg_sharpness  (cfg_sharpness),
    .frame_en       (search_frame_en),
    .frame_addr     (search_frame_addr),
    .frame_rdata    (frame_rdata),
    .kernel_en      (search_kernel_en),
    .kernel_addr    (search_kernel_addr),
    .kernel_rdata   (kernel_rdata),
    .self_test      (bist_active),
    .frame_capture  (frame_capture),
    .kernel_capture (kernel_capture),
    .vector_index   (vector_index),
    .vector_dx      (vector_dx),
    .vector_dy      (vector_dy),
    .vector_weight  (vector_weight)
  );

  efov_fit u_fit (
    .clk                  (clk_fit),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (fit_start),
    .first                (fit_first),
    .done                 (fit_done),
    .vector_index         (vector_index),
    .vector_dx            (vector_dx),
    .vector_dy            (vector_dy),
    .vector_weight        (vector_weight),
    .cfg_outlier          (cfg_outlier),
    .cfg_det_floor        (cfg_det_floor),
    .transform_angle      (transform_angle),
    .transform_x          (transform_x),
    .transform_y          (transform_y),
    .transform_update     (transform_update),
    .transform_angle_next (transform_angle_next),
    .transform_x_next     (transform_x_next),
    .transform_y_next     (transform_y_next),
    .motion_update        (motion_update),
    .motion_angle         (motion_angle),
    .motion_x             (motion_x),
    .motion_y             (motion_y),
    .fit_weighted         (fit_weighted),
    .fit_kept             (fit_kept),
    .fit_failed           (fit_failed),
    .fit_skipped          (fit_skipped),
    .coef_c               (coef_c),
    .coef_s               (coef_s),
    .footprint_min        (footprint_min),
    .footprint_max        (footprint_max)
  );

  efov_warp u_warp (
    .clk           (clk_warp),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (warp_start),
    .done          (warp_done),
    .coef_c        (coef_c),
    .coef_s        (coef_s),
    .transform_x   (transform_x),
    .transform_y   (transform_y),
    .window_origin (window_origin),
    .cfg_feather   (cfg_feather),
    .frame_en      (warp_frame_en),
    .frame_addr    (warp_frame_addr),
    .frame_rdata   (frame_rdata),
    .mosaic_en     (warp_mosaic_en),
    .mosaic_we     (warp_mosaic_we),
    .mosaic_addr   (warp_mosaic_addr),
    .mosaic_wdata  (warp_mosaic_wdata),
    .mosaic_rdata  (mosaic_rdata),
    .slot_written  (slot_written)
  );

  efov_mosaic u_mosaic (
    .clk            (clk_mosaic),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .move_start     (move_start),
    .move_done      (move_done),
    .flush_start    (flush_start),
    .flush_done     (mosaic_flush_done),
    .advance        (advance),
    .warp_active    (warp_active),
    .pending_column (pending_column),
    .mosaic_idle    (mosaic_idle),
    .window_write   (mosaic_window_write),
    .window_wdata   (window_wdata),
    .window_origin  (window_origin),
    .footprint_min  (footprint_min),
    .footprint_max  (footprint_max),
    .slot_written   (slot_written),
    .mosaic_en      (manager_mosaic_en),
    .mosaic_we      (manager_mosaic_we),
    .mosaic_addr    (manager_mosaic_addr),
    .mosaic_rdata   (mosaic_rdata),
    .self_test      (bist_active),
    .mosaic_capture (mosaic_capture),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_addr      (tile_addr),
    .tile_last      (tile_last)
  );

  efov_regs u_regs (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_sync_rst_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg_lateral          (cfg_lateral),
    .cfg_axial            (cfg_axial),
    .cfg_sharpness        (cfg_sharpness),
    .cfg_outlier          (cfg_outlier),
    .cfg_feather          (cfg_feather),
    .cfg_det_floor        (cfg_det_floor),
    .cmd_start            (cmd_start),
    .cmd_flush            (cmd_flush),
    .cmd_start_taken      (cmd_start_taken),
    .cmd_flush_taken      (cmd_flush_taken),
    .window_write         (window_write),
    .window_wdata         (window_wdata),
    .window_origin        (window_origin),
    .transform_angle      (transform_angle),
    .transform_x          (transform_x),
    .transform_y          (transform_y),
    .transform_update     (transform_update),
    .transform_angle_next (transform_angle_next),
    .transform_x_next     (transform_x_next),
    .transform_y_next     (transform_y_next),
    .motion_update        (motion_update),
    .motion_angle         (motion_angle),
    .motion_x             (motion_x),
    .motion_y             (motion_y),
    .fit_weighted         (fit_weighted),
    .fit_kept             (fit_kept),
    .fit_failed           (fit_failed),
    .fit_skipped          (fit_skipped),
    .busy                 (busy),
    .flushing             (flushing),
    .pending_column       (pending_column),
    .first_frame          (first_frame),
    .input_error          (input_error),
    .frame_done           (frame_done),
    .flush_done           (flush_done),
    .frame_count          (frame_count),
    .frame_cycles         (frame_cycles),
    .mbist_start          (mbist_start),
    .mbist_inject         (mbist_inject),
    .mbist_flip           (mbist_flip),
    .mbist_start_taken    (mbist_start_taken),
    .self_test_done       (mbist_done),
    .mbist_running        (mbist_running),
    .mbist_finished       (mbist_finished),
    .mbist_failed         (mbist_failed),
    .mbist_fail_flags     (mbist_fail_flags),
    .mbist_fail_record    (mbist_fail_record),
    .irq                  (irq)
  );

  efov_frame_store u_frame_store (
    .clk              (clk_frame),
    .rst_n            (core_rst_n),
    .select_input     (frame_to_input),
    .select_search    (frame_to_search),
    .select_warp      (frame_to_warp),
    .input_en         (input_frame_en),
    .input_we         (input_frame_we),
    .input_half       (input_frame_half),
    .input_addr       (input_frame_addr),
    .input_wdata      (input_frame_wdata),
    .search_en        (search_frame_en),
    .search_addr      (search_frame_addr),
    .warp_en          (warp_frame_en),
    .warp_addr        (warp_frame_addr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_first_read  (bist_first_read),
    .bist_inject_flip (bist_inject_flip[3:0]),
    .bist_fail        (bist_fail[3:0]),
    .bist_fail_bit    (bist_fail_bit[3:0]),
    .bist_capture     (frame_capture),
    .rdata            (frame_rdata)
  );

  efov_kernel_store u_kernel_store (
    .clk              (clk_kernel),
    .rst_n            (core_rst_n),
    .select_input     (kernel_to_input),
    .select_search    (kernel_to_search),
    .input_en         (input_kernel_en),
    .input_addr       (input_kernel_addr),
    .input_wdata      (input_kernel_wdata),
    .search_en        (search_kernel_en),
    .search_addr      (search_kernel_addr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_first_read  (bist_first_read),
    .bist_inject_flip (bist_inject_flip[5:4]),
    .bist_fail        (bist_fail[5:4]),
    .bist_fail_bit    (bist_fail_bit[5:4]),
    .bist_capture     (kernel_capture),
    .rdata            (kernel_rdata)
  );

  efov_mosaic_store u_mosaic_store (
    .clk              (clk_mstore),
    .rst_n            (core_rst_n),
    .select_manager   (mosaic_to_manager),
    .select_warp      (mosaic_to_warp),
    .manager_en       (manager_mosaic_en),
    .manager_we       (manager_mosaic_we),
    .manager_addr     (manager_mosaic_addr),
    .warp_en          (warp_mosaic_en),
    .warp_we          (warp_mosaic_we),
    .warp_addr        (warp_mosaic_addr),
    .warp_wdata       (warp_mosaic_wdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din_even    (bist_din_even),
    .bist_din_odd     (bist_din_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_first_read  (bist_first_read),
    .bist_inject_flip (bist_inject_flip[9:6]),
    .bist_fail        (bist_fail[9:6]),
    .bist_fail_bit    (bist_fail_bit[9:6]),
    .bist_capture     (mosaic_capture),
    .rdata            (mosaic_rdata)
  );

endmodule
