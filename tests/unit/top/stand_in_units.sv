// Stand-ins for the search, fit and warp, with their real port lists. They
// keep to the sequencer handshake and touch the stores the way the real units
// do, so that the top unit test checks the sequencer, the input unit, the
// mosaic manager and the stores alone.

module efov_search #(
  parameter int SEARCH_ROWS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic [3:0]        cfg_lateral,
  input  logic [3:0]        cfg_axial,
  input  logic [15:0]       cfg_sharpness,
  output logic [3:0]        frame_en,
  output logic [3:0][8:0]   frame_addr,
  input  logic [3:0][63:0]  frame_rdata,
  output logic [1:0]        kernel_en,
  output logic [1:0][8:0]   kernel_addr,
  input  logic [1:0][63:0]  kernel_rdata,
  input  logic              self_test,
  output logic [3:0][63:0]  frame_capture,
  output logic [1:0][63:0]  kernel_capture,
  input  logic [4:0]        vector_index,
  output logic signed [7:0] vector_dx,
  output logic signed [7:0] vector_dy,
  output logic [7:0]        vector_weight
);

  localparam int SEARCH_CYCLES = 1500;

  // read captures for the self-test's compare, as the real unit loads them
  always_ff @(posedge clk) begin
    if (self_test) begin
      frame_capture <= frame_rdata;
      kernel_capture <= kernel_rdata;
    end
  end

  logic        active;
  logic [10:0] count;
  logic        late;
  int          starts;

  // +search_conflict reads the frame banks once after done, which the frame
  // store must refuse by assertion
  bit          conflict = $test$plusargs("search_conflict");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      done <= 1'b0;
      frame_en <= '0;
      frame_addr <= '0;
      kernel_en <= '0;
      kernel_addr <= '0;
      late <= 1'b0;
      starts <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count <= '0;
        starts <= starts + 1;
      end else if (active) begin
        count <= count + 1'b1;
        if (count == 11'(SEARCH_CYCLES - 1)) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
      late <= done & conflict;
      frame_en <= {4{(active && count < 11'd1024) || late}};
      kernel_en <= {2{active && count < 11'd512}};
      for (int b = 0; b < 4; b++) begin
        frame_addr[b] <= count[8:0];
      end
      for (int b = 0; b < 2; b++) begin
        kernel_addr[b] <= count[8:0];
      end
    end
  end

  assign vector_dx = 8'sd0;
  assign vector_dy = 8'sd0;
  assign vector_weight = 8'd0;

endmodule

module efov_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               first,
  output logic               done,
  output logic [4:0]         vector_index,
  input  logic signed [7:0]  vector_dx,
  input  logic signed [7:0]  vector_dy,
  input  logic [7:0]         vector_weight,
  input  logic [7:0]         cfg_outlier,
  input  logic [31:0]        cfg_det_floor,
  input  logic signed [31:0] transform_angle,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  output logic               transform_update,
  output logic signed [31:0] transform_angle_next,
  output logic signed [31:0] transform_x_next,
  output logic signed [31:0] transform_y_next,
  output logic               motion_update,
  output logic signed [17:0] motion_angle,
  output logic signed [15:0] motion_x,
  output logic signed [15:0] motion_y,
  output logic [5:0]         fit_weighted,
  output logic [5:0]         fit_kept,
  output logic               fit_failed,
  output logic               fit_skipped,
  output logic signed [17:0] coef_c,
  output logic signed [17:0] coef_s,
  output logic signed [24:0] footprint_min,
  output logic signed [24:0] footprint_max
);

  localparam int FIT_CYCLES = 300;

  logic    active;
  logic [8:0] count;
  int      starts;
  int      first_starts;

  // zero motion; the footprint of angle 0 is Tx >> 8 +/- 66
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      done <= 1'b0;
      motion_update <= 1'b0;
      fit_skipped <= 1'b0;
      coef_c <= 18'sd65536;
      footprint_min <= '0;
      footprint_max <= '0;
      starts <= 0;
      first_starts <= 0;
    end else begin
      done <= 1'b0;
      motion_update <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count <= '0;
        starts <= starts + 1;
        first_starts <= first_starts + int'(first);
        fit_skipped <= first;
      end else if (active) begin
        count <= count + 1'b1;
        if (count == 9'(FIT_CYCLES - 1)) begin
          active <= 1'b0;
          done <= 1'b1;
          motion_update <= 1'b1;
          footprint_min <= 25'(transform_x >>> 8) - 25'sd66;
          footprint_max <= 25'(transform_x >>> 8) + 25'sd66;
        end
      end
    end
  end

  assign vector_index = 5'd0;
  assign transform_update = 1'b0;
  assign transform_angle_next = transform_angle;
  assign transform_x_next = transform_x;
  assign transform_y_next = transform_y;
  assign motion_angle = 18'sd0;
  assign motion_x = 16'sd0;
  assign motion_y = 16'sd0;
  assign fit_weighted = 6'd0;
  assign fit_kept = 6'd0;
  assign fit_failed = 1'b0;
  assign coef_s = 18'sd0;

endmodule

module efov_warp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  output logic               done,
  input  logic signed [17:0] coef_c,
  input  logic signed [17:0] coef_s,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  input  logic [13:0]        window_origin,
  input  logic [6:0]         cfg_feather,
  output logic [3:0]         frame_en,
  output logic [3:0][8:0]    frame_addr,
  input  logic [3:0][63:0]   frame_rdata,
  output logic [3:0]         mosaic_en,
  output logic [3:0]         mosaic_we,
  output logic [3:0][9:0]    mosaic_addr,
  output logic [3:0][63:0]   mosaic_wdata,
  input  logic [3:0][63:0]   mosaic_rdata,
  output logic [7:0]         slot_written
);

  // Every window column that the footprint touches is written in full, each
  // word naming the frame, column, tile row and word, so that a stream-out
  // shows where its beats came from.
  logic        active;
  logic [13:0] column;
  logic [13:0] last_column;
  logic [6:0]  index;
  logic [7:0]  frame_tag;
  logic [7:0]  column_tag [64];
  int          left;
  int          right;

  always_comb begin
    left = (int'(transform_x) >>> 8) - 66;
    right = (int'(transform_x) >>> 8) + 66;
    if (left < 32 * int'(window_origin)) begin
      left = 32 * int'(window_origin);
    end
    if (right > 32 * int'(window_origin) + 255) begin
      right = 32 * int'(window_origin) + 255;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= '0;
      last_column <= '0;
      index <= '0;
      frame_tag <= '0;
      done <= 1'b0;
      mosaic_en <= '0;
      mosaic_we <= '0;
      slot_written <= '0;
      for (int c = 0; c < 64; c++) begin
        column_tag[c] <= '0;
      end
    end else begin
      done <= 1'b0;
      mosaic_en <= '0;
      mosaic_we <= '0;
      slot_written <= '0;
      if (start) begin
        active <= 1'b1;
        frame_tag <= frame_tag + 1'b1;
        column <= 14'(left >> 5);
        last_column <= 14'(right >> 5);
        index <= '0;
      end else if (active) begin
        mosaic_en <= 4'hF;
        mosaic_we <= 4'hF;
        for (int b = 0; b < 4; b++) begin
          mosaic_addr[b] <= {column[2:0], index};
          mosaic_wdata[b] <= {16'hC0DE, frame_tag, column, 2'(b), 9'd0, index, 8'h01};
        end
        slot_written[column[2:0]] <= 1'b1;
        column_tag[column[5:0]] <= frame_tag;
        index <= index + 1'b1;
        if (index == 7'd127) begin
          column <= column + 1'b1;
          if (column == last_column) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  assign frame_en = '0;
  assign frame_addr = '0;

endmodule
