module efov_warp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // sequencer
  input  logic               start,
  output logic               done,

  // transform of this frame, stable from start to done
  input  logic signed [17:0] coef_c,
  input  logic signed [17:0] coef_s,
  input  logic signed [31:0] transform_x,
  input  logic signed [31:0] transform_y,
  input  logic [13:0]        window_origin,
  input  logic [6:0]         cfg_feather,

  // frame banks, read data one cycle after the request
  output logic [3:0]         frame_en,
  output logic [3:0][8:0]    frame_addr,
  input  logic [3:0][63:0]   frame_rdata,

  // mosaic banks
  output logic [3:0]         mosaic_en,
  output logic [3:0]         mosaic_we,
  output logic [3:0][9:0]    mosaic_addr,
  output logic [3:0][63:0]   mosaic_wdata,
  input  logic [3:0][63:0]   mosaic_rdata,

  // slots that received a covered pixel
  output logic [7:0]         slot_written
);

  localparam int PW = 28;

  logic busy;
  logic finish;
  logic stall;
  logic advance;

  // frame constants
  logic signed [17:0] c_held;
  logic signed [17:0] s_held;
  logic signed [19:0] c3_held;
  logic signed [19:0] s3_held;
  logic [6:0]         feather;
  logic [13:0]        window_held;
  logic               frame_start;
  logic               clk_setup_cosine;
  logic               clk_setup_sine;

  assign frame_start = start && !busy;

  efov_clock_gate u_cg_setup_cosine (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (clk_setup_cosine)
  );

  always_ff @(posedge clk_setup_cosine) begin
    c_held <= coef_c;
    c3_held <= 20'(coef_c) + (20'(coef_c) <<< 1);
    window_held <= window_origin;
  end

  efov_clock_gate u_cg_setup_sine (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (clk_setup_sine)
  );

  always_ff @(posedge clk_setup_sine) begin
    s_held <= coef_s;
    s3_held <= 20'(coef_s) + (20'(coef_s) <<< 1);
    feather <= cfg_feather;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start && !busy)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
    end

  // row bounds
  logic               row_valid;
  logic               row_take;
  logic [6:0]         row_index;
  logic [4:0]         row_first;
  logic signed [PW-1:0] row_xf;
  logic signed [PW-1:0] row_yf;
  logic               rows_done;

  efov_warp_rows u_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (frame_start),
    .c_held        (c_held),
    .s_held        (s_held),
    .transform_x   (transform_x),
    .transform_y   (transform_y),
    .window_origin (window_held),
    .row_valid     (row_valid),
    .row_take      (row_take),
    .row_index     (row_index),
    .row_first     (row_first),
    .row_xf        (row_xf),
    .row_yf        (row_yf),
    .rows_done     (rows_done)
  );

  // group generator
  logic                 group_valid;
  logic                 group_half;
  logic [6:0]           group_row;
  logic [4:0]           group_word;
  logic signed [PW-1:0] group_xf;
  logic signed [PW-1:0] group_yf;
  logic signed [PW-1:0] next_xf;
  logic                 row_ends;
  logic                 word_continues;

  // a row ends before a word that starts right of the frame
  assign next_xf = group_xf + (PW'(c_held) <<< 2);
  assign row_ends = group_word == 5'd31 || next_xf >= PW'(127 * 65536);
  assign advance = busy && !stall;
  assign word_continues = group_valid && (!group_half || !row_ends);
  assign row_take = advance && group_half && !word_continues && row_valid;

  // The half toggles on empty slots too, so every word starts on an even slot and mosaic reads
  // and writes stay on alternate slots.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_half <= 1'b0;
    end else if (!busy) begin
      group_valid <= 1'b0;
      group_half <= 1'b0;
    end else if (!stall) begin
      group_half <= !group_half;
      group_valid <= word_continues || row_take;
    end

  always_ff @(posedge clk)
    if (advance) begin
      if (word_continues) begin
        group_xf <= next_xf;
        group_yf <= group_yf - (PW'(s_held) <<< 2);
        if (group_half)
          group_word <= group_word + 5'd1;
      end else if (row_take) begin
        group_row <= row_index;
        group_word <= row_first;
        group_xf <= row_xf;
        group_yf <= row_yf;
      end
    end

  // pixel positions
  logic signed [3:0][PW-1:0] step_x;
  logic signed [3:0][PW-1:0] step_y;
  logic [3:0]                covered;
  logic [3:0][PW-1:0]        pixel_xf;
  logic [3:0][PW-1:0]        pixel_yf;

  assign step_x[0] = '0;
  assign step_x[1] = PW'(c_held);
  assign step_x[2] = PW'(c_held) <<< 1;
  assign step_x[3] = PW'(c3_held);
  assign step_y[0] = '0;
  assign step_y[1] = PW'(s_held);
  assign step_y[2] = PW'(s_held) <<< 1;
  assign step_y[3] = PW'(s3_held);

  function automatic logic inside_frame(input logic [PW-1:16] position);
    return position[PW-1:23] == '0 && position[22:16] != 7'd127;
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_position
    assign pixel_xf[j] = group_xf + step_x[j];
    assign pixel_yf[j] = group_yf - step_y[j];
    assign covered[j] = inside_frame(pixel_xf[j][PW-1:16]) && inside_frame(pixel_yf[j][PW-1:16]);
  end

  logic            position_valid;
  logic            position_half;
  logic [6:0]      position_row;
  logic [4:0]      position_word;
  logic [3:0]      position_covered;
  logic [3:0][6:0] position_xi;
  logic [3:0][3:0] position_fx;
  logic [3:0][6:0] position_yi;
  logic [3:0][3:0] position_fy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_half <= 1'b0;
    end else if (!busy) begin
      position_valid <= 1'b0;
      position_half <= 1'b0;
    end else if (!stall) begin
      position_valid <= group_valid;
      position_half <= group_half;
    end

  always_ff @(posedge clk)
    if (advance) begin
      position_row <= group_row;
      position_word <= group_word;
      position_covered <= covered;
    end

  for (genvar j = 0; j < 4; j++) begin : g_fields
    always_ff @(posedge clk)
      if (advance) begin
        position_xi[j] <= pixel_xf[j][22:16];
        position_fx[j] <= pixel_xf[j][15:12];
        position_yi[j] <= pixel_yf[j][22:16];
        position_fy[j] <= pixel_yf[j][15:12];
      end
  end

  // frame request
  logic       second_pass;
  logic       any_covered;
  logic [1:0] first_pixel;
  logic [1:0] last_pixel;
  logic [6:0] xi_first;
  logic [6:0] xi_last;
  logic [6:0] yi_first;
  logic [6:0] yi_last;
  logic [6:0] top_row;
  logic [3:0] word_base;
  logic       need_right;
  logic [1:0] bank_base;
  logic [3:0] pass_active;
  logic [3:0][8:0] word_address;
  logic [3:0][3:0] pixel_offset;
  logic [3:0][5:0] pixel_distance;

  // covered pixels of a group are contiguous
  assign any_covered = |position_covered;
  assign first_pixel = position_covered[0] ? 2'd0 : position_covered[1] ? 2'd1 : position_covered[2] ? 2'd2 : 2'd3;
  assign last_pixel = position_covered[3] ? 2'd3 : position_covered[2] ? 2'd2 : position_covered[1] ? 2'd1 : 2'd0;
  assign xi_first = position_xi[first_pixel];
  assign xi_last = position_xi[last_pixel];
  assign yi_first = position_yi[first_pixel];
  assign yi_last = position_yi[last_pixel];

  // a group whose pixels start in two frame rows needs three rows and a second pass
  assign stall = position_valid && any_covered && yi_first != yi_last && !second_pass;
  assign top_row = (yi_first < yi_last ? yi_first : yi_last) + 7'(second_pass);

  assign word_base = 4'(xi_first >> 3);
  assign need_right = 4'((7'(xi_last) + 7'd1) >> 3) != word_base;
  assign bank_base = word_base[1:0] + {top_row[0], 1'b0};

  for (genvar d = 0; d < 4; d++) begin : g_word
    assign word_address[d] = {top_row + 7'(d >> 1), 2'(5'(word_base) + 5'(d & 1) >> 2)};
  end

  function automatic logic [5:0] edge_distance(input logic [6:0] xi, input logic [6:0] yi);
    logic [6:0] near_x;
    logic [6:0] near_y;
    near_x = xi < 7'd126 - xi ? xi : 7'd126 - xi;
    near_y = yi < 7'd126 - yi ? yi : 7'd126 - yi;
    return 6'(near_x < near_y ? near_x : near_y);
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    assign pass_active[j] = position_covered[j] && position_yi[j] == top_row;
    assign pixel_offset[j] = 4'(position_xi[j] - {word_base, 3'd0});
    assign pixel_distance[j] = edge_distance(position_xi[j], position_yi[j]);
  end

  // word d of the neighbourhood lies in bank bank_base + d
  logic [3:0][1:0] bank_position;
  logic [3:0]      bank_enable;
  logic [3:0][8:0] bank_address;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_position[b] = 2'(b) - bank_base;
    assign bank_enable[b] = position_valid && any_covered && (!bank_position[b][0] || need_right);
    assign bank_address[b] = word_address[bank_position[b]];
  end

  logic            request_valid;
  logic            request_partial;
  logic            request_half;
  logic [6:0]      request_row;
  logic [4:0]      request_word;
  logic [1:0]      request_bank_base;
  logic [3:0]      request_active;
  logic [3:0]      request_covered;
  logic [3:0][3:0] request_offset;
  logic [3:0][3:0] request_fx;
  logic [3:0][3:0] request_fy;
  logic [3:0][5:0] request_distance;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_pass <= 1'b0;
      request_valid <= 1'b0;
      request_partial <= 1'b0;
      request_half <= 1'b0;
      frame_en <= '0;
    end else begin
      second_pass <= stall;
      request_valid <= position_valid;
      request_partial <= stall;
      request_half <= position_half;
      frame_en <= bank_enable;
    end

  // addresses change only with a read
  for (genvar b = 0; b < 4; b++) begin : g_address
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        frame_addr[b] <= '0;
      else if (bank_enable[b])
        frame_addr[b] <= bank_address[b];
  end

  always_ff @(posedge clk) begin
    request_row <= position_row;
    request_word <= position_word;
    request_bank_base <= bank_base;
    request_active <= pass_active;
    request_covered <= position_covered;
    request_offset <= pixel_offset;
    request_fx <= position_fx;
    request_fy <= position_fy;
    request_distance <= pixel_distance;
  end

  // crossbar on the frame side
  logic                  pixels_valid;
  logic                  pixels_partial;
  logic                  pixels_half;
  logic [6:0]            pixels_row;
  logic [4:0]            pixels_word;
  logic [3:0]            pixels_covered;
  logic [3:0][3:0]       pixels_fx;
  logic [3:0][3:0]       pixels_fy;
  logic [3:0][5:0]       pixels_distance;
  logic [3:0][3:0][7:0]  pixels_neighbourhood;
  logic                  crossbar_busy;

  efov_warp_crossbar u_crossbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_rdata          (frame_rdata),
    .request_valid        (request_valid),
    .request_partial      (request_partial),
    .request_half         (request_half),
    .request_row          (request_row),
    .request_word         (request_word),
    .request_bank_base    (request_bank_base),
    .request_active       (request_active),
    .request_covered      (request_covered),
    .request_offset       (request_offset),
    .request_fx           (request_fx),
    .request_fy           (request_fy),
    .request_distance     (request_distance),
    .pixels_valid         (pixels_valid),
    .pixels_partial       (pixels_partial),
    .pixels_half          (pixels_half),
    .pixels_row           (pixels_row),
    .pixels_word          (pixels_word),
    .pixels_covered       (pixels_covered),
    .pixels_fx            (pixels_fx),
    .pixels_fy            (pixels_fy),
    .pixels_distance      (pixels_distance),
    .pixels_neighbourhood (pixels_neighbourhood),
    .busy                 (crossbar_busy)
  );

  // blend loop on the mosaic side
  logic blend_busy;

  efov_warp_blend u_blend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_busy           (busy),
    .frame_end            (finish),
    .slot_base            (window_held[2:0]),
    .feather              (feather),
    .pixels_valid         (pixels_valid),
    .pixels_partial       (pixels_partial),
    .pixels_half          (pixels_half),
    .pixels_row           (pixels_row),
    .pixels_word          (pixels_word),
    .pixels_covered       (pixels_covered),
    .pixels_fx            (pixels_fx),
    .pixels_fy            (pixels_fy),
    .pixels_distance      (pixels_distance),
    .pixels_neighbourhood (pixels_neighbourhood),
    .mosaic_en            (mosaic_en),
    .mosaic_we            (mosaic_we),
    .mosaic_addr          (mosaic_addr),
    .mosaic_wdata         (mosaic_wdata),
    .mosaic_rdata         (mosaic_rdata),
    .slot_written         (slot_written),
    .busy                 (blend_busy)
  );

  assign finish = busy && rows_done && !group_valid && !position_valid && !request_valid &&
                  !crossbar_busy && !blend_busy;

  // the row stepping and the crossbar rely on the angle limit
  always_ff @(posedge clk)
    if (rst_n && start && !busy) begin
      coefficient_range: assert (coef_c >= 18'sd61440 && coef_c <= 18'sd65536 &&
                                 coef_s >= -18'sd16384 && coef_s <= 18'sd16384);
    end

endmodule
