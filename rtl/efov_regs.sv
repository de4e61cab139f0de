module efov_regs (
  // register port side
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // core side, free-running clock and synchronized core reset
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // configuration
  output logic [3:0]         cfg_lateral,
  output logic [3:0]         cfg_axial,
  output logic [15:0]        cfg_sharpness,
  output logic [7:0]         cfg_outlier,
  output logic [6:0]         cfg_feather,
  output logic [31:0]        cfg_det_floor,

  // commands, held until the sequencer takes them
  output logic               cmd_start,
  output logic               cmd_flush,
  input  logic               cmd_start_taken,
  input  logic               cmd_flush_taken,

  // window origin, held in the mosaic manager
  output logic               window_write,
  output logic [13:0]        window_wdata,
  input  logic [13:0]        window_origin,

  // accumulated transform
  output logic signed [31:0] transform_angle,
  output logic signed [31:0] transform_x,
  output logic signed [31:0] transform_y,
  input  logic               transform_update,
  input  logic signed [31:0] transform_angle_next,
  input  logic signed [31:0] transform_x_next,
  input  logic signed [31:0] transform_y_next,

  // frame motion and fit status
  input  logic               motion_update,
  input  logic signed [17:0] motion_angle,
  input  logic signed [15:0] motion_x,
  input  logic signed [15:0] motion_y,
  input  logic [5:0]         fit_weighted,
  input  logic [5:0]         fit_kept,
  input  logic               fit_failed,
  input  logic               fit_skipped,

  // sequencer status and events
  input  logic               busy,
  input  logic               flushing,
  input  logic               pending_column,
  input  logic               first_frame,
  input  logic               input_error,
  input  logic               frame_done,
  input  logic               flush_done,
  input  logic [31:0]        frame_count,
  input  logic [31:0]        frame_cycles,

  // memory self-test
  output logic               mbist_start,
  output logic               mbist_inject,
  output logic [9:0]         mbist_flip,
  input  logic               mbist_start_taken,
  input  logic               self_test_done,
  input  logic               mbist_running,
  input  logic               mbist_finished,
  input  logic               mbist_failed,
  input  logic [9:0]         mbist_fail_flags,
  input  logic [23:0]        mbist_fail_record,

  output logic               irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4546_4F56;

  localparam logic [7:0] ID_ADDR = 8'h00;
  localparam logic [7:0] CTRL_ADDR = 8'h04;
  localparam logic [7:0] STATUS_ADDR = 8'h08;
  localparam logic [7:0] IRQ_STATUS_ADDR = 8'h0C;
  localparam logic [7:0] SEARCH_RANGE_ADDR = 8'h10;
  localparam logic [7:0] SHARPNESS_ADDR = 8'h14;
  localparam logic [7:0] OUTLIER_ADDR = 8'h18;
  localparam logic [7:0] FEATHER_ADDR = 8'h1C;
  localparam logic [7:0] DET_FLOOR_ADDR = 8'h20;
  localparam logic [7:0] WINDOW_ORIGIN_ADDR = 8'h24;
  localparam logic [7:0] TRANSFORM_ANGLE_ADDR = 8'h28;
  localparam logic [7:0] TRANSFORM_X_ADDR = 8'h2C;
  localparam logic [7:0] TRANSFORM_Y_ADDR = 8'h30;
  localparam logic [7:0] MOTION_ANGLE_ADDR = 8'h34;
  localparam logic [7:0] MOTION_X_ADDR = 8'h38;
  localparam logic [7:0] MOTION_Y_ADDR = 8'h3C;
  localparam logic [7:0] FIT_STATUS_ADDR = 8'h40;
  localparam logic [7:0] FRAME_COUNT_ADDR = 8'h44;
  localparam logic [7:0] FRAME_CYCLES_ADDR = 8'h48;
  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h4C;
  localparam logic [7:0] MBIST_CTRL_ADDR = 8'h50;
  localparam logic [7:0] MBIST_STATUS_ADDR = 8'h54;
  localparam logic [7:0] MBIST_FAIL_ADDR = 8'h58;

  localparam logic signed [31:0] ANGLE_LIMIT = 32'sd16384;

  logic               access;
  logic               access_write;
  logic [7:0]         access_addr;
  logic [31:0]        access_wdata;
  logic [31:0]        access_rdata;

  logic               write;
  logic               setting_write;
  logic               ctrl_write;
  logic               status_write;
  logic               irq_status_write;
  logic               irq_enable_write;
  logic               mbist_ctrl_write;

  logic               input_error_flag;
  logic [4:0]         irq_status;
  logic [4:0]         irq_status_next;
  logic [4:0]         irq_enable;
  logic [4:0]         irq_enable_next;
  logic               fit_failed_event;
  logic               input_error_event;
  logic signed [15:0] angle;
  logic signed [31:0] written_angle;
  logic signed [15:0] clamped_angle;

  logic signed [17:0] motion_angle_q;
  logic signed [15:0] motion_x_q;
  logic signed [15:0] motion_y_q;
  logic [5:0]         fit_weighted_q;
  logic [5:0]         fit_kept_q;
  logic               fit_failed_q;
  logic               fit_skipped_q;
  logic [31:0]        motion_angle_read;
  logic [31:0]        motion_x_read;
  logic [31:0]        motion_y_read;

  logic               range_write;
  logic               sharpness_write;
  logic               outlier_write;
  logic               feather_write;
  logic               det_floor_write;
  logic               window_origin_write;
  logic               angle_load;
  logic               transform_x_load;
  logic               transform_y_load;
  logic               clk_range;
  logic               clk_sharpness;
  logic               clk_outlier;
  logic               clk_det_floor;
  logic               clk_window;
  logic               clk_angle;
  logic               clk_transform_x;
  logic               clk_transform_y;
  logic               clk_motion;
  logic               clk_mbist_ctrl;

  efov_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // write strobes
  // a settings write while busy is acknowledged and dropped
  assign write = access & access_write;
  assign setting_write = write & ~busy;
  assign ctrl_write = write & (access_addr == CTRL_ADDR);
  assign status_write = write & (access_addr == STATUS_ADDR);
  assign irq_status_write = write & (access_addr == IRQ_STATUS_ADDR);
  assign irq_enable_write = write & (access_addr == IRQ_ENABLE_ADDR);
  assign mbist_ctrl_write = write & (access_addr == MBIST_CTRL_ADDR);

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_flush <= 1'b0;
    end else begin
      cmd_start <= (ctrl_write & access_wdata[0]) | (cmd_start & ~cmd_start_taken);
      cmd_flush <= (ctrl_write & access_wdata[1]) | (cmd_flush & ~cmd_flush_taken);
    end
  end

  // sticky flags, a set wins over a clear
  // a failed fit or an input error sets its flag only while enabled, so that software unaware of IRQ_ENABLE sees no change
  assign fit_failed_event = motion_update & fit_failed & irq_enable[2];
  assign input_error_event = input_error & irq_enable[3];
  assign irq_status_next = {self_test_done, input_error_event, fit_failed_event, flush_done, frame_done}
                         | (irq_status & ~({5{irq_status_write}} & access_wdata[4:0]));
  assign irq_enable_next = irq_enable_write ? access_wdata[4:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'b00000;
      irq_enable <= 5'b00011;
      irq <= 1'b0;
      input_error_flag <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      input_error_flag <= input_error | (input_error_flag & ~(status_write & access_wdata[3]));
    end
  end

  // self-test request, held like the commands and written even while busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= (mbist_ctrl_write & access_wdata[0]) | (mbist_start & ~mbist_start_taken);
    end
  end

  efov_clock_gate u_cg_mbist_ctrl (
    .clk     (clk),
    .enable  (mbist_ctrl_write),
    .scan_en (scan_en),
    .gclk    (clk_mbist_ctrl)
  );

  always_ff @(posedge clk_mbist_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      mbist_inject <= 1'b0;
      mbist_flip <= 10'd0;
    end else begin
      mbist_inject <= access_wdata[1];
      mbist_flip <= access_wdata[25:16];
    end
  end

  // settings
  assign range_write = setting_write & (access_addr == SEARCH_RANGE_ADDR);
  assign sharpness_write = setting_write & (access_addr == SHARPNESS_ADDR);
  assign outlier_write = setting_write & (access_addr == OUTLIER_ADDR);
  assign feather_write = setting_write & (access_addr == FEATHER_ADDR);
  assign det_floor_write = setting_write & (access_addr == DET_FLOOR_ADDR);

  efov_clock_gate u_cg_range (
    .clk     (clk),
    .enable  (range_write),
    .scan_en (scan_en),
    .gclk    (clk_range)
  );

  always_ff @(posedge clk_range or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lateral <= 4'd8;
      cfg_axial <= 4'd4;
    end else begin
      cfg_lateral <= access_wdata[3:0];
      cfg_axial <= access_wdata[7:4];
    end
  end

  efov_clock_gate u_cg_sharpness (
    .clk     (clk),
    .enable  (sharpness_write),
    .scan_en (scan_en),
    .gclk    (clk_sharpness)
  );

  always_ff @(posedge clk_sharpness or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sharpness <= 16'd64;
    end else begin
      cfg_sharpness <= access_wdata[15:0];
    end
  end

  efov_clock_gate u_cg_outlier (
    .clk     (clk),
    .enable  (outlier_write),
    .scan_en (scan_en),
    .gclk    (clk_outlier)
  );

  always_ff @(posedge clk_outlier or negedge rst_n) begin
    if (!rst_n) begin
      cfg_outlier <= 8'd8;
    end else begin
      cfg_outlier <= access_wdata[7:0];
    end
  end

  efov_clock_gate u_cg_det_floor (
    .clk     (clk),
    .enable  (det_floor_write),
    .scan_en (scan_en),
    .gclk    (clk_det_floor)
  );

  always_ff @(posedge clk_det_floor or negedge rst_n) begin
    if (!rst_n) begin
      cfg_det_floor <= 32'd1;
    end else begin
      cfg_det_floor <= access_wdata;
    end
  end

  // seven bits, too few for a gate of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_feather <= 7'd8;
    end else if (feather_write) begin
      cfg_feather <= access_wdata[6:0];
    end
  end

  // window origin, stored by the mosaic manager
  assign window_origin_write = setting_write & (access_addr == WINDOW_ORIGIN_ADDR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= window_origin_write;
    end
  end

  efov_clock_gate u_cg_window (
    .clk     (clk),
    .enable  (window_origin_write),
    .scan_en (scan_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_wdata <= 14'd0;
    end else begin
      window_wdata <= access_wdata[13:0];
    end
  end

  // accumulated transform
  // the angle stays within +/-16384 from both sources, so 16 bits hold it
  assign written_angle = access_wdata;
  assign clamped_angle = written_angle > ANGLE_LIMIT ? 16'sd16384
                       : written_angle < -ANGLE_LIMIT ? -16'sd16384
                       : access_wdata[15:0];

  // an update and a write in the same cycle both open the gate, and the update is taken
  assign angle_load = transform_update | (setting_write & (access_addr == TRANSFORM_ANGLE_ADDR));
  assign transform_x_load = transform_update | (setting_write & (access_addr == TRANSFORM_X_ADDR));
  assign transform_y_load = transform_update | (setting_write & (access_addr == TRANSFORM_Y_ADDR));

  efov_clock_gate u_cg_angle (
    .clk     (clk),
    .enable  (angle_load),
    .scan_en (scan_en),
    .gclk    (clk_angle)
  );

  always_ff @(posedge clk_angle or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 16'sd0;
    end else if (transform_update) begin
      angle <= transform_angle_next[15:0];
    end else begin
      angle <= clamped_angle;
    end
  end

  efov_clock_gate u_cg_transform_x (
    .clk     (clk),
    .enable  (transform_x_load),
    .scan_en (scan_en),
    .gclk    (clk_transform_x)
  );

  always_ff @(posedge clk_transform_x or negedge rst_n) begin
    if (!rst_n) begin
      transform_x <= 32'sh4000;
    end else if (transform_update) begin
      transform_x <= transform_x_next;
    end else begin
      transform_x <= access_wdata;
    end
  end

  efov_clock_gate u_cg_transform_y (
    .clk     (clk),
    .enable  (transform_y_load),
    .scan_en (scan_en),
    .gclk    (clk_transform_y)
  );

  always_ff @(posedge clk_transform_y or negedge rst_n) begin
    if (!rst_n) begin
      transform_y <= 32'sh4000;
    end else if (transform_update) begin
      transform_y <= transform_y_next;
    end else begin
      transform_y <= access_wdata;
    end
  end

  assign transform_angle = {{16{angle[15]}}, angle};

  // frame motion and fit status
  efov_clock_gate u_cg_motion (
    .clk     (clk),
    .enable  (motion_update),
    .scan_en (scan_en),
    .gclk    (clk_motion)
  );

  always_ff @(posedge clk_motion or negedge rst_n) begin
    if (!rst_n) begin
      motion_angle_q <= 18'sd0;
      motion_x_q <= 16'sd0;
      motion_y_q <= 16'sd0;
      fit_weighted_q <= 6'd0;
      fit_kept_q <= 6'd0;
      fit_failed_q <= 1'b0;
      fit_skipped_q <= 1'b0;
    end else begin
      motion_angle_q <= motion_angle;
      motion_x_q <= motion_x;
      motion_y_q <= motion_y;
      fit_weighted_q <= fit_weighted;
      fit_kept_q <= fit_kept;
      fit_failed_q <= fit_failed;
      fit_skipped_q <= fit_skipped;
    end
  end

  // read data
  assign motion_angle_read = {{14{motion_angle_q[17]}}, motion_angle_q};
  assign motion_x_read = {{16{motion_x_q[15]}}, motion_x_q};
  assign motion_y_read = {{16{motion_y_q[15]}}, motion_y_q};

  always_comb begin
    case (access_addr)
      ID_ADDR: access_rdata = BLOCK_ID;
      CTRL_ADDR: access_rdata = {30'd0, cmd_flush, cmd_start};
      STATUS_ADDR: access_rdata = {27'd0, first_frame, input_error_flag, pending_column, flushing, busy};
      IRQ_STATUS_ADDR: access_rdata = {27'd0, irq_status};
      SEARCH_RANGE_ADDR: access_rdata = {24'd0, cfg_axial, cfg_lateral};
      SHARPNESS_ADDR: access_rdata = {16'd0, cfg_sharpness};
      OUTLIER_ADDR: access_rdata = {24'd0, cfg_outlier};
      FEATHER_ADDR: access_rdata = {25'd0, cfg_feather};
      DET_FLOOR_ADDR: access_rdata = cfg_det_floor;
      WINDOW_ORIGIN_ADDR: access_rdata = {18'd0, window_origin};
      TRANSFORM_ANGLE_ADDR: access_rdata = transform_angle;
      TRANSFORM_X_ADDR: access_rdata = transform_x;
      TRANSFORM_Y_ADDR: access_rdata = transform_y;
      MOTION_ANGLE_ADDR: access_rdata = motion_angle_read;
      MOTION_X_ADDR: access_rdata = motion_x_read;
      MOTION_Y_ADDR: access_rdata = motion_y_read;
      FIT_STATUS_ADDR: access_rdata = {14'd0, fit_skipped_q, fit_failed_q, 2'd0, fit_kept_q, 2'd0, fit_weighted_q};
      FRAME_COUNT_ADDR: access_rdata = frame_count;
      FRAME_CYCLES_ADDR: access_rdata = frame_cycles;
      IRQ_ENABLE_ADDR: access_rdata = {27'd0, irq_enable};
      MBIST_CTRL_ADDR: access_rdata = {6'd0, mbist_flip, 14'd0, mbist_inject, mbist_start};
      MBIST_STATUS_ADDR: access_rdata = {6'd0, mbist_fail_flags, 13'd0, mbist_failed, mbist_finished, mbist_running};
      MBIST_FAIL_ADDR: access_rdata = {8'd0, mbist_fail_record};
      default: access_rdata = 32'd0;
    endcase
  end

  // sequencer and fit contract
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!transform_update || busy);
      assert (!motion_update || busy);
      assert (!transform_update || (transform_angle_next >= -ANGLE_LIMIT && transform_angle_next <= ANGLE_LIMIT));
      assert (!cmd_start_taken || cmd_start);
      assert (!cmd_flush_taken || cmd_flush);
      assert (!mbist_start_taken || mbist_start);
    end
  end

endmodule
