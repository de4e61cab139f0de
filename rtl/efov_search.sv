module efov_search #(
  parameter int SEARCH_ROWS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // sequencer
  input  logic              start,
  output logic              done,

  // configuration, sampled at start
  input  logic [3:0]        cfg_lateral,
  input  logic [3:0]        cfg_axial,
  input  logic [15:0]       cfg_sharpness,

  // frame banks, read data one cycle after the request
  output logic [3:0]        frame_en,
  output logic [3:0][8:0]   frame_addr,
  input  logic [3:0][63:0]  frame_rdata,

  // kernel banks
  output logic [1:0]        kernel_en,
  output logic [1:0][8:0]   kernel_addr,
  input  logic [1:0][63:0]  kernel_rdata,

  // read captures, open during the self-test for its compare
  input  logic              self_test,
  output logic [3:0][63:0]  frame_capture,
  output logic [1:0][63:0]  kernel_capture,

  // motion vectors of the last search
  input  logic [4:0]        vector_index,
  output logic signed [7:0] vector_dx,
  output logic signed [7:0] vector_dy,
  output logic [7:0]        vector_weight
);

  logic [2:0]  axial_range;
  logic [3:0]  lateral_range;
  logic [15:0] sharpness;

  logic        busy;
  logic [7:0]  phase;
  logic        dumps_ready;
  logic        last_vector;

  logic [5:0]  base_kernel;
  logic [3:0]  base_axial;
  logic [5:0]  fetch_kernel;
  logic [3:0]  fetch_axial;
  logic [5:0]  next_kernel;
  logic [3:0]  next_axial;
  logic [3:0]  slot;
  logic        first_pass;
  logic        second_pass;
  logic        fetch_valid;
  logic [6:0]  fetch_row;

  logic [8:0]  frame_address;
  logic [8:0]  kernel_address;
  logic        request_odd_row;
  logic        request_odd_kernel;
  logic        read_odd_row;
  logic        read_odd_kernel;
  logic        capture_odd_row;
  logic        capture_odd_kernel;
  logic        frame_read;
  logic [1:0]  kernel_read;

  logic [31:0][7:0]  window_word;
  logic [7:0][7:0]   kernel_word;

  logic [SEARCH_ROWS-1:0]       load_window;
  logic [SEARCH_ROWS-1:0]       load_kernel;
  logic [SEARCH_ROWS-1:0]       first;
  logic [SEARCH_ROWS-1:0][15:0] head;
  logic [SEARCH_ROWS-1:0][15:0] last_total;
  logic [15:0]                  tail;
  logic                         stream_start;
  logic                         streaming;
  logic                         chain_enable;
  logic                         tail_clock;

  logic              vector_write;
  logic [4:0]        vector_kernel;
  logic signed [7:0] vector_write_dx;
  logic signed [6:0] vector_write_dy;
  logic [7:0]        vector_write_weight;
  logic [22:0]       vector_data;
  logic [31:0]       vector_select;
  logic [22:0]       vector_store [32];
  logic [22:0]       read_vector;
  logic [3:0]        rotation;
  logic              last_pending;

  logic              configuration_clock;

  // configuration
  efov_clock_gate u_cg_configuration (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (configuration_clock)
  );

  always_ff @(posedge configuration_clock or negedge rst_n) begin
    if (!rst_n) begin
      axial_range <= '0;
      lateral_range <= '0;
      sharpness <= '0;
    end else begin
      axial_range <= cfg_axial > 4'd4 ? 3'd4 : cfg_axial[2:0];
      lateral_range <= cfg_lateral > 4'd8 ? 4'd8 : cfg_lateral;
      sharpness <= cfg_sharpness;
    end
  end

  // step timing
  assign last_vector = last_pending && rotation == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      dumps_ready <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_vector;
      if (start) begin
        busy <= 1'b1;
        phase <= '0;
        dumps_ready <= 1'b0;
      end else if (busy) begin
        phase <= phase + 8'd1;
        if (phase == 8'd255)
          dumps_ready <= 1'b1;
        if (last_vector)
          busy <= 1'b0;
      end
    end
  end

  // task fetch
  // row i reads its search row and kernel word h = 0 in slot i and word h = 1
  // in slot 8 + i of each kernel row, so no bank sees two reads in a cycle
  assign slot = phase[3:0];
  assign first_pass = busy && slot < 4'(SEARCH_ROWS);
  assign second_pass = busy && slot >= 4'd8 && slot < 4'(8 + SEARCH_ROWS);
  assign fetch_valid = !fetch_kernel[5];

  always_comb begin
    next_kernel = fetch_kernel;
    next_axial = fetch_axial + 4'd1;
    if (fetch_axial == {axial_range, 1'b0}) begin
      next_kernel = fetch_kernel + {5'd0, fetch_valid};
      next_axial = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_kernel <= '0;
      base_axial <= '0;
      fetch_kernel <= '0;
      fetch_axial <= '0;
    end else if (start) begin
      base_kernel <= '0;
      base_axial <= '0;
      fetch_kernel <= '0;
      fetch_axial <= '0;
    end else if (first_pass || second_pass) begin
      fetch_kernel <= next_kernel;
      fetch_axial <= next_axial;
    end else if (phase == 8'd255) begin
      base_kernel <= fetch_kernel;
      base_axial <= fetch_axial;
    end else if (slot == 4'd7 || slot == 4'd15) begin
      fetch_kernel <= base_kernel;
      fetch_axial <= base_axial;
    end
  end

  // y = y0 + a + r with y0 = 6 + 14 j and a = axial index - A
  assign fetch_row = 7'd6 + 7'(fetch_kernel[4:2]) * 7'd14 + 7'(fetch_axial) - 7'(axial_range) + 7'(phase[7:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_en <= '0;
      kernel_en <= '0;
      frame_address <= '0;
      kernel_address <= '0;
      request_odd_row <= 1'b0;
      request_odd_kernel <= 1'b0;
    end else begin
      frame_en <= {4{first_pass && fetch_valid}};
      kernel_en[0] <= (first_pass || second_pass) && fetch_valid && !fetch_kernel[0];
      kernel_en[1] <= (first_pass || second_pass) && fetch_valid && fetch_kernel[0];
      frame_address <= {fetch_row, fetch_kernel[1:0]};
      kernel_address <= {fetch_kernel[4:1], phase[7:4], second_pass};
      request_odd_row <= fetch_row[0];
      request_odd_kernel <= fetch_kernel[0];
    end
  end

  assign frame_addr = {4{frame_address}};
  assign kernel_addr = {2{kernel_address}};

  // read data capture
  // each capture is clocked only in the cycle in which its bank's read data is valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      kernel_read <= '0;
      read_odd_row <= 1'b0;
      read_odd_kernel <= 1'b0;
      capture_odd_row <= 1'b0;
      capture_odd_kernel <= 1'b0;
    end else begin
      frame_read <= frame_en[0];
      kernel_read <= kernel_en;
      read_odd_row <= request_odd_row;
      read_odd_kernel <= request_odd_kernel;
      capture_odd_row <= read_odd_row;
      capture_odd_kernel <= read_odd_kernel;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_frame_capture
    logic        capture_clock;
    logic [63:0] capture;

    efov_clock_gate u_cg_frame_capture (
      .clk     (clk),
      .enable  (frame_read | self_test),
      .scan_en (scan_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock)
      capture <= frame_rdata[bank];

    assign frame_capture[bank] = capture;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_kernel_capture
    logic        capture_clock;
    logic [63:0] capture;

    efov_clock_gate u_cg_kernel_capture (
      .clk     (clk),
      .enable  (kernel_read[bank] | self_test),
      .scan_en (scan_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock)
      capture <= kernel_rdata[bank];

    assign kernel_capture[bank] = capture;
  end

  // an odd frame row starts its search row in bank 2
  assign window_word = capture_odd_row
                     ? {frame_capture[1], frame_capture[0], frame_capture[3], frame_capture[2]}
                     : frame_capture;
  assign kernel_word = capture_odd_kernel ? kernel_capture[1] : kernel_capture[0];

  // row strobes
  // the data of row 0 is in the capture registers in phase 3 of each kernel
  // row, and every further row runs one cycle behind the row before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_window <= '0;
      load_kernel <= '0;
      first <= '0;
      stream_start <= 1'b0;
    end else begin
      load_window <= {load_window[SEARCH_ROWS-2:0], busy && slot == 4'd2};
      load_kernel <= {load_kernel[SEARCH_ROWS-2:0], busy && phase[2:0] == 3'd2};
      first <= {first[SEARCH_ROWS-2:0], busy && phase == 8'd3};
      stream_start <= busy && dumps_ready && phase == 8'd3;
    end
  end

  // search array
  for (genvar row = 0; row < SEARCH_ROWS; row++) begin : g_row
    logic        carry_load;
    logic [15:0] carry_sum;
    logic [15:0] shift_in;

    if (row == 0) begin : g_first
      assign carry_load = 1'b0;
      assign carry_sum = '0;
    end else begin : g_next
      assign carry_load = first[row - 1];
      assign carry_sum = last_total[row - 1];
    end

    if (row == SEARCH_ROWS - 1) begin : g_tail
      assign shift_in = tail;
    end else begin : g_shift
      assign shift_in = head[row + 1];
    end

    efov_search_row u_row (
      .clk          (clk),
      .scan_en      (scan_en),
      .chain_enable (chain_enable),
      .load_window  (load_window[row]),
      .load_kernel  (load_kernel[row]),
      .first        (first[row]),
      .window_word  (window_word),
      .kernel_word  (kernel_word),
      .carry_load   (carry_load),
      .carry_sum    (carry_sum),
      .shift_in     (shift_in),
      .head         (head[row]),
      .last_total   (last_total[row])
    );
  end

  // dump chain clock
  // the chain is clocked from the dump of row 0 to the end of the stream, and
  // only the shifts that reach the stream need to be correct
  assign chain_enable = stream_start || streaming;

  efov_clock_gate u_cg_tail (
    .clk     (clk),
    .enable  (chain_enable),
    .scan_en (scan_en),
    .gclk    (tail_clock)
  );

  // the chain fills with zeros behind the last dump
  always_ff @(posedge tail_clock)
    tail <= first[SEARCH_ROWS - 1] ? last_total[SEARCH_ROWS - 1] : '0;

  efov_search_compare #(
    .SEARCH_ROWS (SEARCH_ROWS)
  ) u_compare (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .axial_range   (axial_range),
    .lateral_range (lateral_range),
    .sharpness     (sharpness),
    .stream_start  (stream_start),
    .sample        (head[0]),
    .streaming     (streaming),
    .vector_write  (vector_write),
    .vector_kernel (vector_kernel),
    .vector_dx     (vector_write_dx),
    .vector_dy     (vector_write_dy),
    .vector_weight (vector_write_weight)
  );

  // motion vector store
  // every entry has its own gate, opened only by the write of its kernel
  assign vector_data = {vector_write_dx, vector_write_dy, vector_write_weight};
  assign vector_select = vector_write ? 32'd1 << vector_kernel : '0;

  for (genvar entry = 0; entry < 32; entry++) begin : g_vector
    logic        vector_clock;
    logic [22:0] vector;

    efov_clock_gate u_cg_vector (
      .clk     (clk),
      .enable  (vector_select[entry]),
      .scan_en (scan_en),
      .gclk    (vector_clock)
    );

    always_ff @(posedge vector_clock)
      vector <= vector_data;

    assign vector_store[entry] = vector;
  end

  assign read_vector = vector_store[vector_index];
  assign vector_dx = read_vector[22:15];
  assign vector_dy = 8'(signed'(read_vector[14:8]));
  assign vector_weight = read_vector[7:0];

  // search end
  // done still waits after the last vector until rotation reaches 15, where
  // the former rotating store took kernel 31, so that frame times stay as
  // released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      last_pending <= 1'b0;
    end else begin
      rotation <= rotation + 4'd1;
      if (vector_select[31])
        last_pending <= 1'b1;
      else if (last_vector)
        last_pending <= 1'b0;
    end
  end

  // schedule checks
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(start && busy));

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(vector_write && last_pending));

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(kernel_en[0] && kernel_en[1]));

endmodule
