module mbist_fault_sram #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [63:0]           A_DIN,
  input  logic                  A_DLY,
  output logic [63:0]           A_DOUT,
  input  logic [63:0]           A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [63:0]           A_BIST_DIN,
  input  logic [63:0]           A_BIST_BM
);

  // fault of this macro
  logic                  cell_fault = 1'b0;
  logic [ADDR_WIDTH-1:0] cell_address = '0;
  int                    cell_bit = 0;
  logic                  block_rise = 1'b0;
  logic                  block_fall = 1'b0;
  logic                  cell_state = 1'b0;
  logic                  bridge = 1'b0;
  logic                  last_read = 1'b0;
  logic [ADDR_WIDTH-1:0] line_mask = '0;
  logic                  line_value = 1'b0;
  logic                  pin_checks = 1'b1;
  int                    macro = -1;

  // Bank m is found from the instance path, because the wrapper must keep the kit's ports and
  // takes no parameter from the store.
  function automatic int macro_index(string path);
    string stores[3] = '{"u_frame_store.u_bank", "u_kernel_store.u_bank", "u_mosaic_store.u_bank"};
    int first[3] = '{0, 4, 6};
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i + stores[s].len() < path.len(); i++) begin
        if (path.substr(i, i + stores[s].len() - 1) == stores[s]) begin
          return first[s] + int'(path.getc(i + stores[s].len())) - int'("0");
        end
      end
    end
    return -1;
  endfunction

  // A stuck-at cell is a cell that can neither rise nor fall from its value. A transition
  // fault starts from the value it can still leave, so its first write takes effect. A bridge
  // reads bit b of one word as the AND of bits b and b + 1, which a solid background cannot
  // show.
  initial begin
    string kind;
    int chosen = -1;
    int second = -1;
    int number = 0;
    int check = 1;

    macro = macro_index($sformatf("%m"));
    if ($value$plusargs("pin_checks=%d", check)) begin
      pin_checks = check != 0;
    end
    void'($value$plusargs("macro=%d", chosen));
    void'($value$plusargs("macro2=%d", second));
    if (macro >= 0 && (chosen == macro || second == macro) && $value$plusargs("fault=%s", kind)) begin
      case (kind)
        "stuck0", "stuck1", "rise", "fall": begin
          if (!$value$plusargs("address=%d", number) || number >= (1 << ADDR_WIDTH)) begin
            $fatal(1, "%m: fault %s needs +address below %0d", kind, 1 << ADDR_WIDTH);
          end
          cell_address = ADDR_WIDTH'(number);
          if (!$value$plusargs("bit=%d", cell_bit) || cell_bit < 0 || cell_bit > 63) begin
            $fatal(1, "%m: fault %s needs +bit from 0 to 63", kind);
          end
          cell_fault = 1'b1;
          block_rise = kind != "fall";
          block_fall = kind != "rise";
          cell_state = kind == "stuck1" || kind == "rise";
        end
        "bridge", "last": begin
          if (!$value$plusargs("address=%d", number) || number >= (1 << ADDR_WIDTH)) begin
            $fatal(1, "%m: fault %s needs +address below %0d", kind, 1 << ADDR_WIDTH);
          end
          cell_address = ADDR_WIDTH'(number);
          if (!$value$plusargs("bit=%d", cell_bit) || cell_bit < 0 || cell_bit > 62) begin
            $fatal(1, "%m: fault %s needs +bit from 0 to 62", kind);
          end
          bridge = kind == "bridge";
          last_read = kind == "last";
        end
        "line0", "line1": begin
          if (!$value$plusargs("line=%d", number) || number < 0 || number >= ADDR_WIDTH) begin
            $fatal(1, "%m: fault %s needs +line below %0d", kind, ADDR_WIDTH);
          end
          line_mask = ADDR_WIDTH'(1) << number;
          line_value = kind == "line1";
        end
        default: $fatal(1, "%m: unknown fault %s", kind);
      endcase
      $display("fault: macro %0d %s", macro, kind);
    end
  end

  // stuck address line on both ports
  logic [ADDR_WIDTH-1:0] core_address;
  logic [ADDR_WIDTH-1:0] core_bist_address;
  logic [63:0]           core_dout;

  assign core_address = (A_ADDR & ~line_mask) | ({ADDR_WIDTH{line_value}} & line_mask);
  assign core_bist_address = (A_BIST_ADDR & ~line_mask) | ({ADDR_WIDTH{line_value}} & line_mask);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (ADDR_WIDTH)
  ) u_core (
    .A_ADDR      (core_address),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (core_bist_address),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // the port that the core selects
  logic                  port_clk;
  logic                  port_men;
  logic                  port_wen;
  logic                  port_ren;
  logic [ADDR_WIDTH-1:0] port_address;
  logic [63:0]           port_din;
  logic [63:0]           port_bm;

  assign port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign port_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign port_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign port_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign port_address = A_BIST_EN ? core_bist_address : core_address;
  assign port_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign port_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // faulty cell beside the core, which keeps the value written
  logic read_hit = 1'b0;
  logic read_value = 1'b0;
  logic read_bridge = 1'b0;
  logic read_last = 1'b0;
  int   word_reads = 0;

  always @(posedge port_clk) begin
    logic next_state;
    logic hit;

    hit = cell_fault && port_address == cell_address;
    next_state = cell_state;
    if (port_men && port_wen && hit && port_bm[cell_bit]) begin
      next_state = port_din[cell_bit];
      if (block_rise && !cell_state && next_state) begin
        next_state = 1'b0;
      end
      if (block_fall && cell_state && !next_state) begin
        next_state = 1'b1;
      end
      cell_state <= next_state;
    end
    if (port_men && port_ren) begin
      read_hit <= hit;
      read_value <= next_state;
      read_bridge <= bridge && port_address == cell_address;
      read_last <= last_read && port_address == cell_address && word_reads == 9;
      if (port_address == cell_address) begin
        word_reads <= word_reads + 1;
      end
    end
  end

  always_comb begin
    A_DOUT = core_dout;
    if (read_hit) begin
      A_DOUT[cell_bit] = read_value;
    end
    if (read_bridge) begin
      A_DOUT[cell_bit] = core_dout[cell_bit] & core_dout[cell_bit + 1];
    end
    if (read_last) begin
      A_DOUT[cell_bit] = ~core_dout[cell_bit];
    end
  end

  // pin checks and counts at the macro
  // A core reset drops A_BIST_EN asynchronously, possibly in the middle of an access and
  // with the store clock stopped, so the checks restart after every reset the bench reports.
  int   bist_reads = 0;
  int   bist_writes = 0;
  int   bist_enables = 0;
  int   resets_seen = 0;
  logic enable_last = 1'b0;
  logic [1:0] access_last = 2'b00;
  logic after_change = 1'b0;

  always @(posedge A_CLK) begin
    logic access;
    logic changed;
    logic restart;

    access = (A_MEN && (A_REN || A_WEN)) || (A_BIST_MEN && (A_BIST_REN || A_BIST_WEN));
    changed = A_BIST_EN != enable_last;
    restart = mbist_bench_pkg::core_reset || mbist_bench_pkg::core_resets != resets_seen;
    if (pin_checks && !restart) begin
      if (changed && (access || access_last != 2'b00)) begin
        $error("%m: A_BIST_EN %0b -> %0b with an access on this edge or one of the two before", enable_last, A_BIST_EN);
      end
      if (after_change && access) begin
        $error("%m: access on the edge after A_BIST_EN changed");
      end
      if (A_BIST_EN && A_MEN && (A_REN || A_WEN)) begin
        $error("%m: functional access while A_BIST_EN is 1");
      end
      if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN && A_BIST_BM != '1) begin
        $error("%m: A_BIST_BM %h is not all ones", A_BIST_BM);
      end
      if (A_BIST_CLK !== A_CLK) begin
        $error("%m: A_BIST_CLK differs from A_CLK");
      end
    end
    if (A_BIST_EN && A_BIST_MEN && A_BIST_REN) begin
      bist_reads <= bist_reads + 1;
    end
    if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN) begin
      bist_writes <= bist_writes + 1;
    end
    if (A_BIST_EN && !enable_last) begin
      bist_enables <= bist_enables + 1;
    end
    resets_seen <= mbist_bench_pkg::core_resets;
    enable_last <= A_BIST_EN;
    access_last <= restart ? 2'b00 : {access_last[0], access};
    after_change <= changed && !restart;
  end

endmodule
