module efov_search_row (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  load_window,
  input  logic                  load_kernel,
  input  logic                  first,

  input  logic [31:0][7:0]      window_word,
  input  logic [7:0][7:0]       kernel_word,

  // dump chain
  input  logic                  chain_enable,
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
  logic [15:0][15:0] held_next;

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
  always_comb begin
    if (first) begin
      held_next = total[15:0];
    end else begin
      held_next = {shift_in, held[15:1]};
      if (carry_load)
        held_next[0] = carry_sum;
    end
  end

  // four sums under each gate
  for (genvar part = 0; part < 4; part++) begin : g_held
    logic             held_clock;
    logic [3:0][15:0] sums;

    efov_clock_gate u_cg_held (
      .clk     (clk),
      .enable  (chain_enable),
      .scan_en (scan_en),
      .gclk    (held_clock)
    );

    always_ff @(posedge held_clock)
      sums <= held_next[4 * part +: 4];

    assign held[4 * part +: 4] = sums;
  end

  assign head = held[0];
  assign last_total = total[16];

endmodule
