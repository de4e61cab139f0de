module efov_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sequencer
  input  logic             input_start,
  output logic             input_done,
  input  logic             copy_start,
  output logic             copy_done,
  output logic             input_error,

  // frame input port
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [31:0]      in_data,
  input  logic             in_sof,
  input  logic             in_eol,

  // frame banks, half-word beat writes and copy reads
  output logic [3:0]       frame_en,
  output logic             frame_we,
  output logic [1:0]       frame_half,
  output logic [3:0][8:0]  frame_addr,
  output logic [31:0]      frame_wdata,
  input  logic [3:0][63:0] frame_rdata,

  // kernel banks, copy writes
  output logic [1:0]       kernel_en,
  output logic [1:0][8:0]  kernel_addr,
  output logic [1:0][63:0] kernel_wdata
);

  logic             accept;
  logic             seeking;
  logic             dropping;
  logic [6:0]       line;
  logic [4:0]       beat;
  logic             restart;
  logic             store;
  logic [6:0]       store_line;
  logic [4:0]       store_beat;
  logic [1:0]       store_bank;
  logic             full_line;
  logic             line_end;
  logic             last_line;
  logic             error;

  logic             copy_active;
  logic [9:0]       copy_count;
  logic             odd_issue;
  logic             even_issue;
  logic [8:0]       odd_word;
  logic [8:0]       even_word;
  logic [1:0]       odd_bank;
  logic [1:0]       even_bank;
  logic [8:0]       odd_addr;
  logic [8:0]       even_addr;

  logic             read_odd_valid;
  logic             read_even_valid;
  logic [8:0]       read_odd_word;
  logic [8:0]       read_even_word;
  logic             macro_odd_valid;
  logic             macro_even_valid;
  logic [8:0]       macro_odd_word;
  logic [8:0]       macro_even_word;
  logic             capture_odd_valid;
  logic             capture_even_valid;
  logic [8:0]       capture_odd_word;
  logic [8:0]       capture_even_word;

  logic             copy_running;
  logic             clk_copy;
  logic             capture_load;
  logic [63:0]      capture [4];

  // beat reception
  assign accept = in_valid & in_ready;
  assign restart = in_sof & ~dropping;
  assign store = accept & ~dropping & (in_sof | ~seeking);
  assign store_line = restart ? 7'd0 : line;
  assign store_beat = restart ? 5'd0 : beat;
  assign store_bank = {store_beat[2] ^ store_line[0], store_beat[1]};
  assign full_line = store_beat == 5'd31;
  assign line_end = in_eol | full_line;
  assign last_line = store_line == 7'd127;

  // missing start, repeated start, short line and long line
  assign error = accept & ~dropping & ((seeking & ~in_sof) | (~seeking & in_sof) | (store & (in_eol != full_line)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      seeking <= 1'b0;
      dropping <= 1'b0;
      line <= 7'd0;
      beat <= 5'd0;
      input_done <= 1'b0;
      input_error <= 1'b0;
    end else begin
      input_done <= store & line_end & last_line;
      input_error <= error;
      if (input_start) begin
        in_ready <= 1'b1;
        seeking <= 1'b1;
        dropping <= 1'b0;
        line <= 7'd0;
        beat <= 5'd0;
      end else if (accept && dropping) begin
        dropping <= ~in_eol;
      end else if (store) begin
        seeking <= 1'b0;
        if (line_end) begin
          line <= store_line + 7'd1;
          beat <= 5'd0;
          dropping <= ~in_eol & ~last_line;
          in_ready <= ~last_line;
        end else begin
          line <= store_line;
          beat <= store_beat + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      frame_wdata <= in_data;
    end
  end

  // kernel copy addressing
  // Word n of every kernel is in frame bank (n + 1) mod 4, so the odd stream
  // reads word g while the even stream reads word g - 1 from the next bank.
  assign odd_issue = copy_active & ~copy_count[9];
  assign even_issue = copy_active & (copy_count != 10'd0);
  assign odd_word = copy_count[8:0];
  assign even_word = copy_count[8:0] - 9'd1;
  assign odd_bank = odd_word[1:0] + 2'd1;
  assign even_bank = even_word[1:0] + 2'd1;
  assign odd_addr = copy_address(odd_word, 1'b1);
  assign even_addr = copy_address(even_word, 1'b0);

  // Kernel 2p + odd, row r, half h sits at frame row 6 + 14 (p >> 1) + r,
  // word column 1 + 4 (2 (p mod 2) + odd) + h.
  function automatic logic [8:0] copy_address(input logic [8:0] word, input logic odd);
    logic [6:0] row;
    row = 7'd6 + 7'd14 * {4'd0, word[8:6]} + {3'd0, word[4:1]};
    return {row, word[5], odd};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
    end else if (copy_active) begin
      copy_active <= ~copy_count[9];
    end
  end

  // copy counter and word tags
  // The gate stays open until the last word has left the macro stage.
  assign copy_running = copy_start | copy_active | read_odd_valid | read_even_valid | macro_odd_valid | macro_even_valid;

  efov_clock_gate u_cg_copy (
    .clk     (clk),
    .enable  (copy_running),
    .scan_en (scan_en),
    .gclk    (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_n) begin
    if (!rst_n) begin
      copy_count <= 10'd0;
      read_odd_word <= 9'd0;
      read_even_word <= 9'd0;
      macro_odd_word <= 9'd0;
      macro_even_word <= 9'd0;
      capture_odd_word <= 9'd0;
      capture_even_word <= 9'd0;
    end else begin
      copy_count <= copy_start ? 10'd0 : copy_count + 10'd1;
      read_odd_word <= odd_word;
      read_even_word <= even_word;
      macro_odd_word <= read_odd_word;
      macro_even_word <= read_even_word;
      capture_odd_word <= macro_odd_word;
      capture_even_word <= macro_even_word;
    end
  end

  // frame bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_en <= 4'd0;
      frame_we <= 1'b0;
      frame_half <= 2'b00;
      frame_addr <= '0;
    end else begin
      frame_we <= store;
      frame_half <= {store_beat[0], ~store_beat[0]};
      for (int b = 0; b < 4; b++) begin
        frame_en[b] <= (store & (store_bank == 2'(b))) | (odd_issue & (odd_bank == 2'(b))) | (even_issue & (even_bank == 2'(b)));
        if (copy_active) begin
          frame_addr[b] <= (odd_issue & (odd_bank == 2'(b))) ? odd_addr : even_addr;
        end else begin
          frame_addr[b] <= {store_line, store_beat[4:3]};
        end
      end
    end
  end

  // copy stream valids: request, macro output, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd_valid <= 1'b0;
      read_even_valid <= 1'b0;
      macro_odd_valid <= 1'b0;
      macro_even_valid <= 1'b0;
      capture_odd_valid <= 1'b0;
      capture_even_valid <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      read_odd_valid <= odd_issue;
      read_even_valid <= even_issue;
      macro_odd_valid <= read_odd_valid;
      macro_even_valid <= read_even_valid;
      capture_odd_valid <= macro_odd_valid;
      capture_even_valid <= macro_even_valid;
      copy_done <= macro_even_valid & (macro_even_word == 9'd511);
    end
  end

  // capture flops, straight from the macros
  assign capture_load = macro_odd_valid | macro_even_valid;

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic        clk_word;
    logic [63:0] word;

    efov_clock_gate u_cg_capture (
      .clk     (clk),
      .enable  (capture_load),
      .scan_en (scan_en),
      .gclk    (clk_word)
    );

    always_ff @(posedge clk_word)
      word <= frame_rdata[b];

    assign capture[b] = word;
  end

  // kernel bank writes
  assign kernel_en = {capture_odd_valid, capture_even_valid};
  assign kernel_addr[1] = capture_odd_word;
  assign kernel_addr[0] = capture_even_word;
  assign kernel_wdata[1] = capture[capture_odd_word[1:0] + 2'd1];
  assign kernel_wdata[0] = capture[capture_even_word[1:0] + 2'd1];

endmodule
