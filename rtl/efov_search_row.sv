module efov_search_row (
  input  logic                  clk,

  input  logic                  load_window,
  input  logic                  load_kernel,
  input  logic                  first,

  input  logic [31:0][7:0]      window_word,
  input  logic [7:0][7:0]       kernel_word,

  // dump chain
  input  logic                  carry_load,
  input  logic [15:0]           carry_sum,
  input  logic [15:0]           shift_in,
  output logic [15:0]           head,
  output logic [15:0]           last_total
);

  logic [31:0][7:0]  window;
  logic [7:0][7:0]   kernel;
  logic [16:0][15:0] total;
  logic [15:0][15:0] held;

  // search row window
  // the top pixel is read only in the cycle after a load, so it loads every cycle
  always_ff @(posedge clk) begin
    if (load_window)
      window[30:0] <= window_word[30:0];
    else
      window[30:0] <= window[31:1];
    window[31] <= window_word[31];
  end

  // kernel half row, pixel 0 is the broadcast
  always_ff @(posedge clk) begin
    if (load_kernel)
      kernel[6:0] <= kernel_word[6:0];
    else
      kernel[6:0] <= kernel[7:1];
    kernel[7] <= kernel_word[7];
  end

  for (genvar lateral = 0; lateral < 17; lateral++) begin : g_element
    efov_search_element u_element (
      .clk          (clk),
      .pixel        (window[lateral]),
      .kernel_pixel (kernel[0]),
      .first        (first),
      .total        (total[lateral])
    );
  end

  // dump chain segment
  // the totals still hold the previous task in the first cycle of a task
  // rows dump one cycle apart while the chain shifts, so a segment takes 16
  // sums and passes the 17th to the first place of the next segment
  always_ff @(posedge clk) begin
    if (first) begin
      held <= total[15:0];
    end else begin
      held <= {shift_in, held[15:1]};
      if (carry_load)
        held[0] <= carry_sum;
    end
  end

  assign head = held[0];
  assign last_total = total[16];

endmodule
