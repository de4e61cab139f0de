module efov_warp_blend (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  frame_start,
  input  logic                  frame_busy,
  input  logic                  frame_end,
  input  logic [2:0]            slot_base,
  input  logic [6:0]            feather,

  // groups from the crossbar
  input  logic                  pixels_valid,
  input  logic                  pixels_partial,
  input  logic                  pixels_half,
  input  logic [6:0]            pixels_row,
  input  logic [4:0]            pixels_word,
  input  logic [3:0]            pixels_covered,
  input  logic [3:0][3:0]       pixels_fx,
  input  logic [3:0][3:0]       pixels_fy,
  input  logic [3:0][5:0]       pixels_distance,
  input  logic [3:0][3:0][7:0]  pixels_neighbourhood,

  output logic [3:0]            mosaic_en,
  output logic [3:0]            mosaic_we,
  output logic [3:0][9:0]       mosaic_addr,
  output logic [3:0][63:0]      mosaic_wdata,
  input  logic [3:0][63:0]      mosaic_rdata,

  output logic [7:0]            slot_written,
  output logic                  busy
);

  // The first pass of a two-pass group holds the whole blend pipeline and the mosaic port for a
  // cycle, so that reads and writes keep alternating.
  logic run;

  assign run = !pixels_partial;

  // feather saturation
  // Alpha saturates from distance floor(63 / feather) on, which a six-step division finds while
  // the rows are set up.
  logic [2:0] division_step;
  logic [5:0] remainder;
  logic [5:0] quotient;
  logic [6:0] trial;
  logic [6:0] saturation;

  assign trial = {remainder, 1'b1};
  assign saturation = feather == 7'd0 ? 7'd64 : {1'b0, quotient};

  logic       clk_saturation;

  efov_clock_gate u_cg_saturation (
    .clk     (clk),
    .enable  (frame_start || division_step != 3'd0),
    .scan_en (scan_en),
    .gclk    (clk_saturation)
  );

  always_ff @(posedge clk_saturation or negedge rst_n)
    if (!rst_n) begin
      division_step <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (frame_start) begin
      division_step <= 3'd6;
      remainder <= '0;
      quotient <= '0;
    end else begin
      division_step <= division_step - 3'd1;
      quotient <= {quotient[4:0], trial >= feather};
      remainder <= 6'(trial >= feather ? trial - feather : trial);
    end

  function automatic logic [9:0] word_address(input logic [2:0] base,
                                              input logic [4:0] row_in_tile,
                                              input logic [4:0] word);
    return {3'(base + word[4:2]), row_in_tile, word[1:0]};
  endfunction

  // a (16 - f) + b f is taken as 16 a + f (b - a + 256) - 256 f. The offset keeps the product
  // unsigned, and the sum is taken modulo the result width, which the exact result always fits.
  function automatic logic [11:0] interpolate_bytes(input logic [7:0] left,
                                                     input logic [7:0] right,
                                                     input logic [3:0] fraction);
    logic [8:0] difference;
    difference = {1'b1, right} - {1'b0, left};
    return {left, 4'd0} + 12'(difference * fraction) - {fraction, 8'd0};
  endfunction

  function automatic logic [15:0] interpolate_rows(input logic [11:0] upper,
                                                    input logic [11:0] lower,
                                                    input logic [3:0]  fraction);
    logic [12:0] difference;
    difference = {1'b1, lower} - {1'b0, upper};
    return {upper, 4'd0} + 16'd128 + 16'(difference * fraction) - {fraction, 12'd0};
  endfunction

  // horizontal interpolation
  logic [3:0][11:0] upper_value;
  logic [3:0][11:0] lower_value;

  for (genvar j = 0; j < 4; j++) begin : g_horizontal
    assign upper_value[j] = interpolate_bytes(pixels_neighbourhood[j][0], pixels_neighbourhood[j][1], pixels_fx[j]);
    assign lower_value[j] = interpolate_bytes(pixels_neighbourhood[j][2], pixels_neighbourhood[j][3], pixels_fx[j]);
  end

  logic             horizontal_valid;
  logic             horizontal_half;
  logic [6:0]       horizontal_row;
  logic [4:0]       horizontal_word;
  logic [3:0]       horizontal_covered;
  logic [3:0][3:0]  horizontal_fy;
  logic [3:0][5:0]  horizontal_distance;
  logic [3:0][11:0] horizontal_upper;
  logic [3:0][11:0] horizontal_lower;

  // vertical interpolation and feather weight
  logic [3:0][15:0] vertical_sum;
  logic [3:0][5:0]  ramp;
  logic [3:0][7:0]  value;
  logic [3:0][6:0]  alpha;

  for (genvar j = 0; j < 4; j++) begin : g_vertical
    assign vertical_sum[j] = interpolate_rows(horizontal_upper[j], horizontal_lower[j], horizontal_fy[j]);
    assign value[j] = vertical_sum[j][15:8];
    assign ramp[j] = (horizontal_distance[j] + 6'd1) * feather[5:0];
    assign alpha[j] = {1'b0, horizontal_distance[j]} >= saturation ? 7'd64 : {1'b0, ramp[j]};
  end

  logic             vertical_valid;
  logic             vertical_half;
  logic [6:0]       vertical_row;
  logic [4:0]       vertical_word;
  logic [3:0]       vertical_covered;
  logic [3:0][7:0]  vertical_value;
  logic [3:0][6:0]  vertical_alpha;

  // an uncovered pixel blends with alpha 0, which returns its old byte
  logic [3:0][6:0]  blend_alpha;

  for (genvar j = 0; j < 4; j++) begin : g_alpha
    assign blend_alpha[j] = vertical_covered[j] ? vertical_alpha[j] : 7'd0;
  end

  logic             term_valid;
  logic             term_half;
  logic [6:0]       term_row;
  logic [4:0]       term_word;
  logic [3:0]       term_covered;
  logic [3:0][7:0]  term_value;
  logic [3:0][6:0]  term_alpha;

  // old mosaic word
  logic [63:0]      captured [4];
  logic             read_issued;
  logic [1:0]       read_bank;
  logic             landing;
  logic             landed;
  logic [1:0]       landing_bank;
  logic [1:0]       landed_bank;
  logic [63:0]      landed_word;
  logic [63:0]      old_held;
  logic             take_lower;
  logic [3:0]       take_captured;

  // capture flops, each clocked after a read of its bank
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic        clk_word;
    logic [63:0] word;

    efov_clock_gate u_cg_capture (
      .clk     (clk),
      .enable  (landing && landing_bank == 2'(b)),
      .scan_en (scan_en),
      .gclk    (clk_word)
    );

    always_ff @(posedge clk_word)
      word <= mosaic_rdata[b];

    assign captured[b] = word;
  end

  assign read_issued = |mosaic_en && !mosaic_we[0];
  assign read_bank = mosaic_en[3] ? 2'd3 : mosaic_en[2] ? 2'd2 : mosaic_en[1] ? 2'd1 : 2'd0;
  assign landed_word = captured[landed_bank];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      landing <= 1'b0;
      landed <= 1'b0;
      landing_bank <= '0;
      landed_bank <= '0;
    end else begin
      landing <= read_issued;
      landed <= landing;
      landing_bank <= read_bank;
      landed_bank <= landing_bank;
    end

  logic clk_old_word;

  efov_clock_gate u_cg_old_word (
    .clk     (clk),
    .enable  (landed),
    .scan_en (scan_en),
    .gclk    (clk_old_word)
  );

  always_ff @(posedge clk_old_word)
    old_held <= landed_word;

  // When no hold came between, the first half of a word arrives two cycles after its read and
  // takes the word straight from the capture flops. Its byte selects are registered a cycle ahead
  // from the next term_half, landed and landed_bank, to keep their decode off the blend.
  logic next_term_half;

  assign next_term_half = run ? vertical_half : term_half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_lower <= 1'b1;
      take_captured <= '0;
    end else begin
      take_lower <= !next_term_half && !landing;
      for (int b = 0; b < 4; b++)
        take_captured[b] <= !next_term_half && landing && landing_bank == 2'(b);
    end

  // blend as (64 old + 32 + alpha (val - old)) >> 6, unsigned as above
  logic [3:0][7:0]  old_byte;
  logic [3:0][8:0]  difference;
  logic [3:0][13:0] product;
  logic [3:0][13:0] total;
  logic [3:0][7:0]  mixed;
  logic [3:0]       old_empty;
  logic [3:0][7:0]  fill;

  for (genvar j = 0; j < 4; j++) begin : g_mix
    assign old_byte[j] = ({8{term_half}} & old_held[32 + 8 * j +: 8])
                       | ({8{take_lower}} & old_held[8 * j +: 8])
                       | ({8{take_captured[0]}} & captured[0][8 * j +: 8])
                       | ({8{take_captured[1]}} & captured[1][8 * j +: 8])
                       | ({8{take_captured[2]}} & captured[2][8 * j +: 8])
                       | ({8{take_captured[3]}} & captured[3][8 * j +: 8]);
    assign difference[j] = {1'b1, term_value[j]} - {1'b0, old_byte[j]};
    assign product[j] = term_alpha[j][6] ? 14'({difference[j], 6'd0}) : 14'(difference[j] * term_alpha[j][5:0]);
    assign total[j] = {old_byte[j], 6'd32} + product[j] - 14'({term_alpha[j], 8'd0});
    assign mixed[j] = total[j][13:6];
    assign old_empty[j] = old_byte[j] == 8'd0;
    assign fill[j] = !term_covered[j] ? 8'd0 : term_value[j] == 8'd0 ? 8'd1 : term_value[j];
  end

  logic            result_valid;
  logic            result_half;
  logic [6:0]      result_row;
  logic [4:0]      result_word;
  logic            result_covered;
  logic [3:0][7:0] result_mixed;
  logic [3:0]      result_old_empty;
  logic [3:0][7:0] result_fill;
  logic [3:0][7:0] result_byte;

  for (genvar j = 0; j < 4; j++) begin : g_result
    assign result_byte[j] = result_old_empty[j] ? result_fill[j] : result_mixed[j] == 8'd0 ? 8'd1 : result_mixed[j];
  end

  logic [31:0] first_half;
  logic        first_covered;

  // pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      horizontal_half <= 1'b0;
      vertical_valid <= 1'b0;
      vertical_half <= 1'b0;
      term_valid <= 1'b0;
      term_half <= 1'b0;
      result_valid <= 1'b0;
      result_half <= 1'b0;
    end else if (run) begin
      horizontal_valid <= pixels_valid;
      horizontal_half <= pixels_half;
      vertical_valid <= horizontal_valid;
      vertical_half <= horizontal_half;
      term_valid <= vertical_valid;
      term_half <= vertical_half;
      result_valid <= term_valid;
      result_half <= term_half;
    end

  always_ff @(posedge clk)
    if (run) begin
      horizontal_row <= pixels_row;
      horizontal_word <= pixels_word;
      horizontal_covered <= pixels_covered;
      horizontal_fy <= pixels_fy;
      horizontal_distance <= pixels_distance;
      horizontal_upper <= upper_value;
      horizontal_lower <= lower_value;
      vertical_row <= horizontal_row;
      vertical_word <= horizontal_word;
      vertical_covered <= horizontal_covered;
      vertical_value <= value;
      vertical_alpha <= alpha;
      term_row <= vertical_row;
      term_word <= vertical_word;
      term_covered <= vertical_covered;
      term_value <= vertical_value;
      term_alpha <= blend_alpha;
      result_row <= term_row;
      result_word <= term_word;
      result_covered <= |term_covered;
      result_mixed <= mixed;
      result_old_empty <= old_empty;
      result_fill <= fill;
    end

  // first half of a word, held for its write
  logic clk_first_half;

  efov_clock_gate u_cg_first_half (
    .clk     (clk),
    .enable  (run && !result_half),
    .scan_en (scan_en),
    .gclk    (clk_first_half)
  );

  always_ff @(posedge clk_first_half) begin
    first_half <= result_byte;
    first_covered <= result_covered;
  end

  // mosaic port
  // A word is read as its first half leaves the crossbar and written five slots later, so reads
  // and writes fall on alternate slots.
  logic [3:0]  port_en;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [63:0] port_wdata;
  logic [7:0]  port_slots;
  logic        port_read;
  logic        port_write;
  logic [2:0]  write_slot;

  assign port_read = pixels_valid && !pixels_half;
  assign port_write = result_valid && result_half;
  assign write_slot = 3'(slot_base + result_word[4:2]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_en <= '0;
      port_we <= 1'b0;
      port_addr <= '0;
      port_slots <= '0;
    end else if (run) begin
      port_en <= '0;
      port_we <= 1'b0;
      port_slots <= '0;
      if (port_read) begin
        port_en[pixels_row[6:5]] <= 1'b1;
        port_addr <= word_address(slot_base, pixels_row[4:0], pixels_word);
      end else if (port_write) begin
        port_en[result_row[6:5]] <= 1'b1;
        port_we <= 1'b1;
        port_addr <= word_address(slot_base, result_row[4:0], result_word);
        if (result_covered || first_covered)
          port_slots[write_slot] <= 1'b1;
      end
    end

  logic clk_write_data;

  efov_clock_gate u_cg_write_data (
    .clk     (clk),
    .enable  (run && !port_read && port_write),
    .scan_en (scan_en),
    .gclk    (clk_write_data)
  );

  always_ff @(posedge clk_write_data)
    port_wdata <= {result_byte, first_half};

  // a held slot keeps its access for the next running cycle
  assign mosaic_en = run ? port_en : 4'd0;
  assign mosaic_we = {4{port_we}};
  assign mosaic_addr = {4{port_addr}};
  assign mosaic_wdata = {4{port_wdata}};
  assign slot_written = run ? port_slots : 8'd0;

  assign busy = horizontal_valid || vertical_valid || term_valid || result_valid || |port_en;

  // read and write order
  // Each bank reads on one phase of the running slots and writes on the other, and each write goes
  // to the oldest address read and not yet written, at most three reads ahead.
  logic slot_phase;
  logic read_phase;
  logic phase_known;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_known <= 1'b0;
    end else begin
      one_bank: assert ((mosaic_en & (mosaic_en - 4'd1)) == 4'd0);
      if (!frame_busy) begin
        phase_known <= 1'b0;
        slot_phase <= 1'b0;
      end else if (run) begin
        slot_phase <= !slot_phase;
        if (|mosaic_en && !mosaic_we[0] && !phase_known) begin
          phase_known <= 1'b1;
          read_phase <= slot_phase;
        end
        if (|mosaic_en && phase_known) begin
          read_write_alternate: assert (mosaic_we[0] == (slot_phase != read_phase));
        end
      end
    end

  for (genvar b = 0; b < 4; b++) begin : g_order
    logic [1:0]      pending;
    logic [2:0][9:0] pending_address;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pending <= '0;
      end else begin
        if (mosaic_en[b] && !mosaic_we[b]) begin
          read_ahead_limit: assert (pending != 2'd3);
          pending <= pending + 2'd1;
        end
        if (mosaic_en[b] && mosaic_we[b]) begin
          write_after_read: assert (pending != 2'd0 && mosaic_addr[b] == pending_address[0]);
          pending <= pending - 2'd1;
        end
        if (frame_end) begin
          all_written: assert (pending == 2'd0);
        end
      end

    always_ff @(posedge clk)
      if (mosaic_en[b] && !mosaic_we[b]) begin
        pending_address[pending] <= mosaic_addr[b];
      end else if (mosaic_en[b] && mosaic_we[b]) begin
        pending_address[0] <= pending_address[1];
        pending_address[1] <= pending_address[2];
      end
  end

endmodule
