module efov_warp_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0][63:0]      frame_rdata,

  // group descriptor at the frame request
  input  logic                  request_valid,
  input  logic                  request_partial,
  input  logic                  request_half,
  input  logic [6:0]            request_row,
  input  logic [4:0]            request_word,
  input  logic [1:0]            request_bank_base,
  input  logic [3:0]            request_active,
  input  logic [3:0]            request_covered,
  input  logic [3:0][3:0]       request_offset,
  input  logic [3:0][3:0]       request_fx,
  input  logic [3:0][3:0]       request_fy,
  input  logic [3:0][5:0]       request_distance,

  // neighbourhood of each pixel: top left, top right, bottom left, bottom right
  output logic                  pixels_valid,
  output logic                  pixels_partial,
  output logic                  pixels_half,
  output logic [6:0]            pixels_row,
  output logic [4:0]            pixels_word,
  output logic [3:0]            pixels_covered,
  output logic [3:0][3:0]       pixels_fx,
  output logic [3:0][3:0]       pixels_fy,
  output logic [3:0][5:0]       pixels_distance,
  output logic [3:0][3:0][7:0]  pixels_neighbourhood,

  output logic                  busy
);

  // descriptor delay
  logic            read_valid;
  logic            read_partial;
  logic            read_half;
  logic [6:0]      read_row;
  logic [4:0]      read_word;
  logic [1:0]      read_bank_base;
  logic [3:0]      read_active;
  logic [3:0]      read_covered;
  logic [3:0][3:0] read_offset;
  logic [3:0][3:0] read_fx;
  logic [3:0][3:0] read_fy;
  logic [3:0][5:0] read_distance;

  logic            select_valid;
  logic            select_partial;
  logic            select_half;
  logic [6:0]      select_row;
  logic [4:0]      select_word;
  logic [1:0]      select_bank_base;
  logic [3:0]      select_active;
  logic [3:0]      select_covered;
  logic [3:0][3:0] select_offset;
  logic [3:0][3:0] select_fx;
  logic [3:0][3:0] select_fy;
  logic [3:0][5:0] select_distance;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_partial <= 1'b0;
      read_half <= 1'b0;
      read_active <= '0;
      select_valid <= 1'b0;
      select_partial <= 1'b0;
      select_half <= 1'b0;
      select_active <= '0;
    end else begin
      read_valid <= request_valid;
      read_partial <= request_partial;
      read_half <= request_half;
      read_active <= request_active;
      select_valid <= read_valid;
      select_partial <= read_partial;
      select_half <= read_half;
      select_active <= read_active;
    end

  always_ff @(posedge clk) begin
    read_row <= request_row;
    read_word <= request_word;
    read_bank_base <= request_bank_base;
    read_covered <= request_covered;
    read_offset <= request_offset;
    read_fx <= request_fx;
    read_fy <= request_fy;
    read_distance <= request_distance;
    select_row <= read_row;
    select_word <= read_word;
    select_bank_base <= read_bank_base;
    select_covered <= read_covered;
    select_offset <= read_offset;
    select_fx <= read_fx;
    select_fy <= read_fy;
    select_distance <= read_distance;
  end

  // capture
  logic [3:0][63:0] captured;

  always_ff @(posedge clk)
    captured <= frame_rdata;

  // upper and lower strips
  logic [3:0][63:0] word_by_position;
  logic [95:0]      upper_strip;
  logic [95:0]      lower_strip;

  for (genvar d = 0; d < 4; d++) begin : g_position
    assign word_by_position[d] = captured[2'(select_bank_base + 2'(d))];
  end

  assign upper_strip = {word_by_position[1][31:0], word_by_position[0]};
  assign lower_strip = {word_by_position[3][31:0], word_by_position[2]};

  logic [3:0][3:0][7:0] selected;

  // a second pass fills in only its own pixels, so the group is whole after its last pass
  for (genvar j = 0; j < 4; j++) begin : g_pixel
    assign selected[j][0] = upper_strip[8 * select_offset[j] +: 8];
    assign selected[j][1] = upper_strip[8 * (select_offset[j] + 4'd1) +: 8];
    assign selected[j][2] = lower_strip[8 * select_offset[j] +: 8];
    assign selected[j][3] = lower_strip[8 * (select_offset[j] + 4'd1) +: 8];

    always_ff @(posedge clk)
      if (select_active[j])
        pixels_neighbourhood[j] <= selected[j];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pixels_valid <= 1'b0;
      pixels_partial <= 1'b0;
      pixels_half <= 1'b0;
    end else begin
      pixels_valid <= select_valid;
      pixels_partial <= select_partial;
      pixels_half <= select_half;
    end

  always_ff @(posedge clk) begin
    pixels_row <= select_row;
    pixels_word <= select_word;
    pixels_covered <= select_covered;
    pixels_fx <= select_fx;
    pixels_fy <= select_fy;
    pixels_distance <= select_distance;
  end

  assign busy = read_valid || select_valid || pixels_valid;

endmodule
