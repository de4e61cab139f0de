`timescale 1ns / 1ps

module efov_regs_tb;

  localparam int CORE = 0;
  localparam int PORT = 1;
  localparam int BOTH = 2;

  localparam logic [7:0] CTRL_ADDR = 8'h04;
  localparam logic [7:0] STATUS_ADDR = 8'h08;
  localparam logic [7:0] IRQ_STATUS_ADDR = 8'h0C;
  localparam logic [7:0] DET_FLOOR_ADDR = 8'h20;
  localparam logic [7:0] WINDOW_ORIGIN_ADDR = 8'h24;
  localparam logic [7:0] TRANSFORM_ANGLE_ADDR = 8'h28;
  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h4C;
  localparam logic [7:0] MBIST_CTRL_ADDR = 8'h50;
  localparam logic [7:0] MBIST_STATUS_ADDR = 8'h54;
  localparam logic [7:0] MBIST_FAIL_ADDR = 8'h58;

  localparam int SETTINGS = 8;
  localparam int TRANSFER_LIMIT = 64;

  // run settings
  int unsigned seed = 1;
  int unsigned clk_period_ps = 10000;
  int unsigned reg_period_ps = 20500;
  int unsigned reg_phase_ps = 3300;
  int unsigned sweep_step_ps = 2500;
  real clk_period;
  real reg_period;
  real reset_length = 160.0;

  // clocks and resets, the pins of the block ahead of its reset synchronizers
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic reg_rst_pin_n = 1'b1;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en = 1'b0;

  logic               reg_req = 1'b0;
  logic               reg_we;
  logic [7:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  logic [3:0]         cfg_lateral;
  logic [3:0]         cfg_axial;
  logic [15:0]        cfg_sharpness;
  logic [7:0]         cfg_outlier;
  logic [6:0]         cfg_feather;
  logic [31:0]        cfg_det_floor;
  logic               cmd_start;
  logic               cmd_flush;
  logic               cmd_start_taken = 1'b0;
  logic               cmd_flush_taken = 1'b0;
  logic               window_write;
  logic [13:0]        window_wdata;
  logic [13:0]        window_origin;
  logic signed [31:0] transform_angle;
  logic signed [31:0] transform_x;
  logic signed [31:0] transform_y;
  logic               transform_update = 1'b0;
  logic signed [31:0] transform_angle_next = 32'sd0;
  logic signed [31:0] transform_x_next = 32'sd0;
  logic signed [31:0] transform_y_next = 32'sd0;
  logic               motion_update = 1'b0;
  logic signed [17:0] motion_angle = 18'sd0;
  logic signed [15:0] motion_x = 16'sd0;
  logic signed [15:0] motion_y = 16'sd0;
  logic [5:0]         fit_weighted = 6'd0;
  logic [5:0]         fit_kept = 6'd0;
  logic               fit_failed = 1'b0;
  logic               fit_skipped = 1'b0;
  logic               busy = 1'b0;
  logic               flushing = 1'b0;
  logic               pending_column = 1'b0;
  logic               first_frame = 1'b0;
  logic               input_error = 1'b0;
  logic               frame_done = 1'b0;
  logic               flush_done = 1'b0;
  logic [31:0]        frame_count = 32'd0;
  logic [31:0]        frame_cycles = 32'd0;
  logic               mbist_start;
  logic               mbist_inject;
  logic [9:0]         mbist_flip;
  logic               mbist_start_taken = 1'b0;
  logic               self_test_done = 1'b0;
  logic               mbist_running = 1'b0;
  logic               mbist_finished = 1'b0;
  logic               mbist_failed = 1'b0;
  logic [9:0]         mbist_fail_flags = 10'd0;
  logic [23:0]        mbist_fail_record = 24'd0;
  logic               irq;

  // master fields, replaced while reg_rst_n is asserted by a write to another
  // setting, as from a master that shares the reset
  logic        master_we = 1'b0;
  logic [7:0]  master_address = 8'd0;
  logic [31:0] master_data = 32'd0;
  logic        scramble_on = 1'b0;
  logic [7:0]  scramble_address = 8'd0;
  logic [31:0] scramble_data = 32'd0;

  assign reg_we = scramble_on ? 1'b1 : master_we;
  assign reg_addr = scramble_on ? scramble_address : master_address;
  assign reg_wdata = scramble_on ? scramble_data : master_data;

  efov_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  efov_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  efov_regs dut (.*);

  // the mosaic manager holds the window origin
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_origin <= 14'd0;
    end else if (window_write) begin
      window_origin <= window_wdata;
    end
  end

  // errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // register model
  logic [31:0] setting_model [SETTINGS];
  logic [1:0]  command_model;
  logic        self_test_model;
  logic [10:0] self_test_setting_model;
  logic [4:0]  irq_model;
  logic [4:0]  irq_enable_model;
  logic        input_error_model;
  logic [13:0] window_model;
  logic [31:0] motion_angle_model;
  logic [31:0] motion_x_model;
  logic [31:0] motion_y_model;
  logic [31:0] fit_status_model;

  function automatic logic [7:0] setting_address(input int index);
    case (index)
      0: return 8'h10;
      1: return 8'h14;
      2: return 8'h18;
      3: return 8'h1C;
      4: return 8'h20;
      5: return 8'h28;
      6: return 8'h2C;
      default: return 8'h30;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    case (index)
      0: return 32'h48;
      1: return 32'd64;
      2: return 32'd8;
      3: return 32'd8;
      4: return 32'd1;
      5: return 32'd0;
      default: return 32'h4000;
    endcase
  endfunction

  function automatic logic [31:0] clamp_angle(input logic [31:0] data);
    logic signed [31:0] value;
    value = data;
    if (value > 32'sd16384) begin
      return 32'd16384;
    end
    if (value < -32'sd16384) begin
      return -32'sd16384;
    end
    return data;
  endfunction

  function automatic logic [31:0] setting_value(input int index, input logic [31:0] data);
    case (index)
      0: return {24'd0, data[7:0]};
      1: return {16'd0, data[15:0]};
      2: return {24'd0, data[7:0]};
      3: return {25'd0, data[6:0]};
      5: return clamp_angle(data);
      default: return data;
    endcase
  endfunction

  function automatic logic [31:0] setting_output(input int index);
    case (index)
      0: return {24'd0, cfg_axial, cfg_lateral};
      1: return {16'd0, cfg_sharpness};
      2: return {24'd0, cfg_outlier};
      3: return {25'd0, cfg_feather};
      4: return cfg_det_floor;
      5: return transform_angle;
      6: return transform_x;
      default: return transform_y;
    endcase
  endfunction

  function automatic int setting_index(input logic [7:0] address);
    for (int index = 0; index < SETTINGS; index++) begin
      if (setting_address(index) == address) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] address);
    if (setting_index(address) >= 0) begin
      return setting_model[setting_index(address)];
    end
    case (address)
      8'h00: return 32'h4546_4F56;
      8'h04: return {30'd0, command_model};
      8'h08: return {27'd0, first_frame, input_error_model, pending_column, flushing, busy};
      8'h0C: return {27'd0, irq_model};
      8'h24: return {18'd0, window_model};
      8'h34: return motion_angle_model;
      8'h38: return motion_x_model;
      8'h3C: return motion_y_model;
      8'h40: return fit_status_model;
      8'h44: return frame_count;
      8'h48: return frame_cycles;
      8'h4C: return {27'd0, irq_enable_model};
      8'h50: return {6'd0, self_test_setting_model[10:1], 14'd0, self_test_setting_model[0], self_test_model};
      8'h54: return {6'd0, mbist_fail_flags, 13'd0, mbist_failed, mbist_finished, mbist_running};
      8'h58: return {8'd0, mbist_fail_record};
      default: return 32'd0;
    endcase
  endfunction

  task automatic reset_model();
    for (int index = 0; index < SETTINGS; index++) begin
      setting_model[index] = setting_reset(index);
    end
    command_model = 2'b00;
    self_test_model = 1'b0;
    self_test_setting_model = 11'd0;
    irq_model = 5'b00000;
    irq_enable_model = 5'b00011;
    input_error_model = 1'b0;
    window_model = 14'd0;
    motion_angle_model = 32'd0;
    motion_x_model = 32'd0;
    motion_y_model = 32'd0;
    fit_status_model = 32'd0;
  endtask

  // the effect of a completed write, with busy as it stood during the access
  task automatic apply_write(input logic [7:0] address, input logic [31:0] data, input logic was_busy);
    if (setting_index(address) >= 0 && !was_busy) begin
      setting_model[setting_index(address)] = setting_value(setting_index(address), data);
    end
    if (address == WINDOW_ORIGIN_ADDR && !was_busy) begin
      window_model = data[13:0];
    end
    if (address == CTRL_ADDR) begin
      command_model = command_model | data[1:0];
    end
    if (address == STATUS_ADDR) begin
      input_error_model = input_error_model & ~data[3];
    end
    if (address == IRQ_STATUS_ADDR) begin
      irq_model = irq_model & ~data[4:0];
    end
    if (address == IRQ_ENABLE_ADDR) begin
      irq_enable_model = data[4:0];
    end
    if (address == MBIST_CTRL_ADDR) begin
      self_test_model = self_test_model | data[0];
      self_test_setting_model = {data[25:16], data[1]};
    end
  endtask

  // output monitors
  // a setting shows its model value, the value of the write in flight or,
  // during a core reset, its reset value; anything else is a partial, mixed
  // or misdirected write
  logic        monitor_on = 1'b0;
  int          flight_index = -1;
  logic [31:0] flight_value;
  logic        core_reset_seen = 1'b0;
  logic [1:0]  command_flight = 2'b00;
  logic        self_test_flight = 1'b0;
  logic        self_test_setting_flight = 1'b0;
  logic [10:0] self_test_setting_value;
  logic        window_expected = 1'b0;
  logic [13:0] window_expected_value;
  int          window_pulses = 0;

  always @(posedge clk) begin
    #2;
    if (monitor_on) begin
      for (int index = 0; index < SETTINGS; index++) begin
        if (setting_output(index) !== setting_model[index]
            && !(index == flight_index && setting_output(index) === flight_value)
            && !(core_reset_seen && setting_output(index) === setting_reset(index))) begin
          fail($sformatf("setting %02h shows %08h, model %08h", setting_address(index), setting_output(index), setting_model[index]));
        end
      end
      if ({cmd_flush, cmd_start} !== command_model && {cmd_flush, cmd_start} !== (command_model | command_flight)) begin
        if (!core_reset_seen) begin
          fail($sformatf("commands %b%b, model %b", cmd_flush, cmd_start, command_model));
        end
      end
      if (mbist_start !== self_test_model && mbist_start !== (self_test_model | self_test_flight) && !core_reset_seen) begin
        fail($sformatf("self-test start %b, model %b", mbist_start, self_test_model));
      end
      if ({mbist_flip, mbist_inject} !== self_test_setting_model
          && !(self_test_setting_flight && {mbist_flip, mbist_inject} === self_test_setting_value)
          && !(core_reset_seen && {mbist_flip, mbist_inject} === 11'd0)) begin
        fail($sformatf("self-test setting %h, model %h", {mbist_flip, mbist_inject}, self_test_setting_model));
      end
      if (window_write === 1'b1) begin
        window_pulses++;
        if (!window_expected || window_wdata !== window_expected_value) begin
          fail($sformatf("window_write with %h", window_wdata));
        end
      end
    end
  end

  // reg_ack against the resets
  realtime core_assert_time = -1.0e9;
  realtime port_assert_time = -1.0e9;
  realtime release_time = -1.0e9;

  always @(negedge rst_pin_n) begin
    core_assert_time = $realtime;
  end

  always @(negedge reg_rst_pin_n) begin
    port_assert_time = $realtime;
    #0.001;
    if (monitor_on && reg_ack !== 1'b0) begin
      fail("reg_ack did not fall at once with reg_rst_n");
    end
  end

  // an acknowledge already crossing when rst_n asserts can still rise in the first cycles
  logic ack_sampled = 1'b0;
  int   acks_risen_in_reset = 0;

  always @(posedge reg_clk) begin
    #1;
    if (!reg_rst_pin_n && reg_ack !== 1'b0) begin
      fail("reg_ack high during reg_rst_n");
    end
    if (!rst_pin_n && reg_ack !== 1'b0 && $realtime - 1.0 > core_assert_time + 2.0 * reg_period) begin
      fail("reg_ack still high three reg_clk cycles into rst_n");
    end
    if (!rst_pin_n && reg_ack === 1'b1 && !ack_sampled && core_assert_time < $realtime - 1.0) begin
      acks_risen_in_reset++;
    end
    ack_sampled = reg_ack;
  end

  // reg_rdata changes only where reg_ack rises
  // a reg_rst_n right after the edge can clear the new reg_ack before it is sampled
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge reg_clk) begin
    #1;
    if (monitor_on && reg_rdata !== last_rdata && !(reg_ack && !last_ack) && port_assert_time < $realtime - 1.0) begin
      fail("reg_rdata changed without a rising reg_ack");
    end
    last_ack = reg_ack;
    last_rdata = reg_rdata;
  end

  // change times of the outputs that mark an access cycle
  realtime irq_change_time = 0.0;
  realtime det_floor_change_time = 0.0;
  realtime start_change_time = 0.0;
  int      start_changes = 0;
  realtime self_test_change_time = 0.0;
  int      self_test_changes = 0;

  logic        last_irq;
  logic [31:0] last_det_floor;
  logic        last_start;
  logic        last_self_test;

  always @(posedge clk) begin
    #0.5;
    if (irq !== last_irq) begin
      irq_change_time = $realtime - 0.5;
    end
    if (cfg_det_floor !== last_det_floor) begin
      det_floor_change_time = $realtime - 0.5;
    end
    if (cmd_start !== last_start) begin
      start_change_time = $realtime - 0.5;
      start_changes++;
    end
    last_irq = irq;
    last_det_floor = cfg_det_floor;
    last_start = cmd_start;
    if (mbist_start !== last_self_test) begin
      self_test_change_time = $realtime - 0.5;
      self_test_changes++;
    end
    last_self_test = mbist_start;
  end

  // register port master
  realtime ack_time;
  int      rise_cycles;
  int      fall_cycles;
  int      rise_max = 0;
  int      fall_max = 0;
  int      rise_min = 1000;
  int      released_rise_max = 0;
  int      transfers = 0;

  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  // one four-phase transfer, called just after a reg_clk edge
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    int cycles;
    master_we = write;
    master_address = address;
    master_data = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles <= TRANSFER_LIMIT) begin
      reg_edge();
      cycles++;
    end
    ack_time = $realtime - 1.0;
    rise_cycles = cycles;
    rdata = reg_rdata;
    reg_req = 1'b0;
    master_data = $urandom;
    master_we = master_data[31];
    master_address = master_data[7:0];
    master_data = $urandom;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles <= TRANSFER_LIMIT) begin
      reg_edge();
      cycles++;
    end
    fall_cycles = cycles;
    transfers++;
    if (rise_cycles > TRANSFER_LIMIT || fall_cycles > TRANSFER_LIMIT) begin
      fail($sformatf("transfer to %02h hangs", address));
    end
  endtask

  // a transfer with both domains out of reset, held to the port's limits
  task automatic checked_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] rdata);
    transfer(write, address, data, rdata);
    if (rise_cycles > 10 || fall_cycles > 10) begin
      fail($sformatf("reg_ack took %0d cycles to rise and %0d to fall", rise_cycles, fall_cycles));
    end
    if (rise_cycles > rise_max) begin
      rise_max = rise_cycles;
    end
    if (rise_cycles < rise_min) begin
      rise_min = rise_cycles;
    end
    if (fall_cycles > fall_max) begin
      fall_max = fall_cycles;
    end
    if (write && rdata !== 32'd0) begin
      fail($sformatf("reg_rdata %08h after a write", rdata));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    if (setting_index(address) >= 0 && !busy) begin
      flight_index = setting_index(address);
      flight_value = setting_value(flight_index, data);
    end
    window_expected = address == WINDOW_ORIGIN_ADDR && !busy;
    window_expected_value = data[13:0];
    if (address == CTRL_ADDR) begin
      command_flight = data[1:0];
    end
    if (address == MBIST_CTRL_ADDR) begin
      self_test_flight = data[0];
      self_test_setting_flight = 1'b1;
      self_test_setting_value = {data[25:16], data[1]};
    end
    checked_transfer(1'b1, address, data, rdata);
    apply_write(address, data, busy);
    flight_index = -1;
    window_expected = 1'b0;
    command_flight = 2'b00;
    self_test_flight = 1'b0;
    self_test_setting_flight = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address);
    logic [31:0] rdata;
    checked_transfer(1'b0, address, $urandom, rdata);
    if (rdata !== expected_read(address)) begin
      fail($sformatf("read %02h gives %08h, expected %08h", address, rdata, expected_read(address)));
    end
  endtask

  task automatic read_all();
    for (int address = 0; address <= 8'h5C; address += 4) begin
      read_register(address[7:0]);
    end
  endtask

  task automatic check_outputs();
    for (int index = 0; index < SETTINGS; index++) begin
      if (setting_output(index) !== setting_model[index]) begin
        fail($sformatf("setting %02h output %08h, model %08h", setting_address(index), setting_output(index), setting_model[index]));
      end
    end
    if ({cmd_flush, cmd_start} !== command_model) begin
      fail("command outputs differ from the model");
    end
    if (mbist_start !== self_test_model || {mbist_flip, mbist_inject} !== self_test_setting_model) begin
      fail("self-test outputs differ from the model");
    end
    if (irq !== |(irq_model & irq_enable_model)) begin
      fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, irq_model, irq_enable_model));
    end
    if (window_origin !== window_model) begin
      fail("window origin differs from the model");
    end
  endtask

  // events from the sequencer, one clk cycle long
  task automatic raise_event(input int which, input logic value);
    case (which)
      0: frame_done = value;
      1: flush_done = value;
      2: input_error = value;
      3: cmd_start_taken = value;
      4: cmd_flush_taken = value;
      6: self_test_done = value;
      7: mbist_start_taken = value;
      default: busy = value;
    endcase
  endtask

  task automatic pulse(input int which);
    clk_edge();
    raise_event(which, 1'b1);
    clk_edge();
    raise_event(which, 1'b0);
    case (which)
      0: irq_model[0] = 1'b1;
      1: irq_model[1] = 1'b1;
      2: begin
        input_error_model = 1'b1;
        irq_model[3] = irq_model[3] | irq_enable_model[3];
      end
      3: command_model[0] = 1'b0;
      4: command_model[1] = 1'b0;
      6: irq_model[4] = 1'b1;
      7: self_test_model = 1'b0;
      default: ;
    endcase
  endtask

  // an event seen by exactly the clk edge at the given time
  task automatic pulse_at(input int which, input realtime at);
    if (at - clk_period + 1.0 < $realtime) begin
      fail("event placed in the past");
      at = $realtime + clk_period;
    end
    #(at - clk_period + 1.0 - $realtime);
    raise_event(which, 1'b1);
    #(clk_period);
    raise_event(which, 1'b0);
  endtask

  task automatic reset_pins(input int kind, input realtime at);
    #(at - $realtime);
    if (kind != PORT) begin
      core_reset_seen = 1'b1;
      rst_pin_n = 1'b0;
    end
    if (kind != CORE) begin
      reg_rst_pin_n = 1'b0;
      scramble_data = $urandom;
      scramble_on = 1'b1;
    end
    #(reset_length);
    scramble_on = 1'b0;
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic core_events_after_reset(input int kind);
    if (kind != PORT) begin
      reset_model();
      busy = 1'b0;
    end
  endtask

  // replays at one phase of both clocks
  // the clocks return to the same phase every least common multiple of their
  // periods, and a transfer started there from an idle bridge reaches the core
  // on the same clk edge each time; the edge is measured once and the
  // same-cycle cases are placed on it
  realtime align_base;
  longint  align_period_ps;
  realtime access_offset;

  function automatic longint gcd(input longint a, input longint b);
    longint x;
    longint y;
    longint t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  task automatic align();
    longint now_ps;
    longint base_ps;
    longint target_ps;
    repeat (24) reg_edge();
    now_ps = picoseconds($realtime);
    base_ps = picoseconds(align_base);
    target_ps = base_ps + ((now_ps - base_ps + align_period_ps - 1) / align_period_ps) * align_period_ps;
    #((target_ps - now_ps) / 1000.0);
  endtask

  task automatic measure_access_edge();
    logic [31:0] rdata;
    realtime start;
    pulse(0);
    align();
    start = $realtime;
    checked_transfer(1'b1, IRQ_STATUS_ADDR, 32'd1, rdata);
    irq_model[0] = 1'b0;
    access_offset = irq_change_time - start;
    if (irq !== 1'b0 || irq_change_time <= start) begin
      fail("the IRQ_STATUS clear did not show on irq");
    end
    $display("access edge %0.3f ns after the request", access_offset);
  endtask

  task automatic same_cycle_irq(input int bit_index, input int which);
    logic [31:0] rdata;
    realtime start;

    // set and clear in one cycle
    pulse(which);
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, IRQ_STATUS_ADDR, 32'd1 << bit_index, rdata);
      pulse_at(which, start + access_offset);
    join
    if (irq !== 1'b1 || irq_change_time >= start) begin
      fail($sformatf("IRQ_STATUS bit %0d lost to a clear in its set cycle", bit_index));
    end
    read_register(IRQ_STATUS_ADDR);

    // set one cycle ahead of the clear
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, IRQ_STATUS_ADDR, 32'd1 << bit_index, rdata);
      pulse_at(which, start + access_offset - clk_period);
    join
    irq_model[bit_index] = 1'b0;
    if (irq !== 1'b0 || picoseconds(irq_change_time) != picoseconds(start + access_offset)) begin
      fail($sformatf("IRQ_STATUS bit %0d clear is not on the measured edge", bit_index));
    end
    read_register(IRQ_STATUS_ADDR);
  endtask

  task automatic same_cycle_input_error();
    logic [31:0] rdata;
    realtime start;

    pulse(2);
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, STATUS_ADDR, 32'h8, rdata);
      pulse_at(2, start + access_offset);
    join
    read_register(STATUS_ADDR);

    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, STATUS_ADDR, 32'h8, rdata);
      pulse_at(2, start + access_offset - clk_period);
    join
    input_error_model = 1'b0;
    read_register(STATUS_ADDR);
  endtask

  task automatic same_cycle_busy();
    logic [31:0] rdata;
    logic [31:0] value;
    realtime start;

    // busy from the cycle after the access: the write stands
    value = $urandom | 32'h100;
    flight_index = 4;
    flight_value = value;
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, DET_FLOOR_ADDR, value, rdata);
      begin
        #(start + access_offset + 1.0 - $realtime);
        busy = 1'b1;
      end
    join
    setting_model[4] = value;
    flight_index = -1;
    if (cfg_det_floor !== value || picoseconds(det_floor_change_time) != picoseconds(start + access_offset)) begin
      fail("a write in the cycle before busy was not performed on the measured edge");
    end
    busy = 1'b0;

    // busy in the access cycle: the write is dropped
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, DET_FLOOR_ADDR, ~value, rdata);
      begin
        #(start + access_offset - clk_period + 1.0 - $realtime);
        busy = 1'b1;
      end
    join
    busy = 1'b0;
    read_register(DET_FLOOR_ADDR);

    // busy ends one cycle ahead of the access: the write stands
    value = ~value & 32'hFFFF_FEFF;
    flight_index = 4;
    flight_value = value;
    busy = 1'b1;
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, DET_FLOOR_ADDR, value, rdata);
      begin
        #(start + access_offset - clk_period + 1.0 - $realtime);
        busy = 1'b0;
      end
    join
    setting_model[4] = value;
    flight_index = -1;
    if (cfg_det_floor !== value || picoseconds(det_floor_change_time) != picoseconds(start + access_offset)) begin
      fail("a write in the first cycle after busy was not performed on the measured edge");
    end
  endtask

  task automatic same_cycle_start_taken();
    logic [31:0] rdata;
    realtime start;
    int changes;

    write_register(CTRL_ADDR, 32'd1);
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, CTRL_ADDR, 32'd1, rdata);
      pulse_at(3, start + access_offset);
    join
    if (cmd_start !== 1'b1 || start_change_time >= start) begin
      fail("a start written in the cycle its predecessor was taken got lost");
    end

    align();
    start = $realtime;
    changes = start_changes;
    monitor_on = 1'b0;
    fork
      checked_transfer(1'b1, CTRL_ADDR, 32'd1, rdata);
      pulse_at(3, start + access_offset - clk_period);
    join
    monitor_on = 1'b1;
    if (cmd_start !== 1'b1 || picoseconds(start_change_time) != picoseconds(start + access_offset) || start_changes != changes + 2) begin
      fail("the start taken one cycle ahead of a new one is not seen on the measured edge");
    end
    pulse(3);
    read_register(CTRL_ADDR);
  endtask

  task automatic same_cycle_self_test_taken();
    logic [31:0] rdata;
    realtime start;
    int changes;

    write_register(MBIST_CTRL_ADDR, 32'd1);
    align();
    start = $realtime;
    fork
      checked_transfer(1'b1, MBIST_CTRL_ADDR, 32'd1, rdata);
      pulse_at(7, start + access_offset);
    join
    if (mbist_start !== 1'b1 || self_test_change_time >= start) begin
      fail("a self-test start written in the cycle its predecessor was taken got lost");
    end

    align();
    start = $realtime;
    changes = self_test_changes;
    monitor_on = 1'b0;
    fork
      checked_transfer(1'b1, MBIST_CTRL_ADDR, 32'd1, rdata);
      pulse_at(7, start + access_offset - clk_period);
    join
    monitor_on = 1'b1;
    if (mbist_start !== 1'b1 || picoseconds(self_test_change_time) != picoseconds(start + access_offset) || self_test_changes != changes + 2) begin
      fail("the self-test start taken one cycle ahead of a new one is not seen on the measured edge");
    end
    pulse(7);
    read_register(MBIST_CTRL_ADDR);
  endtask

  // reset sweep
  int trials = 0;
  int served_after = 0;
  int acked_before = 0;
  int acked_during = 0;

  task automatic pick_pair(output int target, output int decoy);
    target = $urandom % SETTINGS;
    decoy = (target + 1 + $urandom % (SETTINGS - 1)) % SETTINGS;
  endtask

  function automatic logic [31:0] fresh_value(input int index, input logic [31:0] avoid);
    logic [31:0] value;
    value = setting_value(index, $urandom);
    while (value == avoid || value == setting_reset(index) || value == setting_model[index]) begin
      value = setting_value(index, $urandom);
    end
    return value;
  endfunction

  // a transfer with a reset of the given kind starting offset ns after its request
  task automatic reset_trial(input int kind, input logic write, input real offset);
    int target;
    int decoy;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    realtime request_time;

    // random start state, the decoy write leaves its fields in the bridge
    pick_pair(target, decoy);
    write_register(setting_address(target), fresh_value(target, 32'd0));
    old_value = setting_model[target];
    write_register(setting_address(decoy), fresh_value(decoy, 32'd0));
    new_value = fresh_value(target, old_value);

    scramble_address = setting_address(decoy);
    reg_edge();
    request_time = $realtime + 12.0 * reg_period;
    if (write) begin
      flight_index = target;
      flight_value = new_value;
    end
    fork
      begin
        repeat (12) reg_edge();
        transfer(write, setting_address(target), new_value, rdata);
      end
      reset_pins(kind, request_time + offset);
    join
    repeat (8) reg_edge();

    trials++;
    if (ack_time > release_time) begin
      served_after++;
      if (rise_cycles > released_rise_max) begin
        released_rise_max = rise_cycles;
      end
    end else if (ack_time < release_time - reset_length) begin
      acked_before++;
    end else begin
      acked_during++;
    end

    if (write) begin
      core_events_after_reset(kind);
      if (kind == PORT || ack_time > release_time) begin
        setting_model[target] = new_value;
      end
    end else begin
      expected = old_value;
      if (kind != PORT && ack_time > release_time) begin
        expected = setting_reset(target);
      end
      if (rdata !== expected) begin
        fail($sformatf("read of %02h across a reset gives %08h, expected %08h", setting_address(target), rdata, expected));
      end
      core_events_after_reset(kind);
    end
    clk_edge();
    flight_index = -1;
    core_reset_seen = 1'b0;
    clk_edge();
    check_outputs();
    read_register(setting_address(target));
    read_register(setting_address(decoy));
  endtask

  // an access in the first cycles after a reset ends
  task automatic release_trial(input int kind, input logic write, input int delay);
    int target;
    int decoy;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;

    pick_pair(target, decoy);
    write_register(setting_address(target), fresh_value(target, 32'd0));
    old_value = setting_model[target];
    write_register(setting_address(decoy), fresh_value(decoy, 32'd0));
    new_value = fresh_value(target, old_value);

    scramble_address = setting_address(decoy);
    reg_edge();
    reset_pins(kind, $realtime + 3.37);
    core_events_after_reset(kind);
    core_reset_seen = 1'b0;
    repeat (delay) reg_edge();
    if (write) begin
      flight_index = target;
      flight_value = new_value;
    end
    transfer(write, setting_address(target), new_value, rdata);
    if (rise_cycles > released_rise_max) begin
      released_rise_max = rise_cycles;
    end
    if (write) begin
      setting_model[target] = new_value;
    end else if (rdata !== setting_model[target]) begin
      fail($sformatf("first read after a reset gives %08h, expected %08h", rdata, setting_model[target]));
    end
    clk_edge();
    flight_index = -1;
    check_outputs();
    read_register(setting_address(target));
    read_register(setting_address(decoy));
  endtask

  // watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    int          pulses;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("reg_period_ps=%d", reg_period_ps));
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    clk_period = clk_period_ps / 1000.0;
    reg_period = reg_period_ps / 1000.0;
    align_period_ps = longint'(clk_period_ps) / gcd(longint'(clk_period_ps), longint'(reg_period_ps)) * longint'(reg_period_ps);
    $display("clk %0.3f ns, reg_clk %0.3f ns, phase repeats every %0.3f ns, seed %0d",
             clk_period, reg_period, align_period_ps / 1000.0, seed);
    void'($urandom(seed));

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ps / 1000.0);
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    // power-on reset
    #1.0;
    rst_pin_n = 1'b0;
    reg_rst_pin_n = 1'b0;
    #0.001;
    if ((^{reg_ack, cfg_lateral, cfg_axial, cfg_sharpness, cfg_outlier, cfg_feather, cfg_det_floor,
           cmd_start, cmd_flush, window_write, window_wdata, transform_angle, transform_x, transform_y,
           mbist_start, mbist_inject, mbist_flip, irq}) === 1'bx) begin
      fail("control outputs unknown in reset");
    end
    #(2.0 * reset_length);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    repeat (6) reg_edge();
    if ((^{reg_ack, cfg_lateral, cfg_axial, cfg_sharpness, cfg_outlier, cfg_feather, cfg_det_floor,
           cmd_start, cmd_flush, window_write, window_wdata, transform_angle, transform_x, transform_y,
           mbist_start, mbist_inject, mbist_flip, irq}) === 1'bx) begin
      fail("control outputs unknown after reset");
    end
    reset_model();
    check_outputs();
    monitor_on = 1'b1;
    align_base = $realtime;

    // reset values, and addresses that name no register
    read_all();
    read_register(8'h80);
    read_register(8'hFC);
    read_register(8'h01);
    read_register(8'h23);

    // every register written with random data, then all ones
    for (int address = 0; address <= 8'h5C; address += 4) begin
      write_register(address[7:0], $urandom);
    end
    write_register(8'h81, $urandom);
    read_all();
    check_outputs();
    for (int address = 0; address <= 8'h5C; address += 4) begin
      write_register(address[7:0], 32'hFFFF_FFFF);
    end
    read_all();
    write_register(IRQ_STATUS_ADDR, 32'h1F);
    write_register(IRQ_ENABLE_ADDR, 32'h3);
    read_register(IRQ_ENABLE_ADDR);
    pulse(3);
    pulse(4);
    pulse(7);
    read_register(CTRL_ADDR);
    read_register(MBIST_CTRL_ADDR);

    // angle clamp
    write_register(TRANSFORM_ANGLE_ADDR, 32'd16384);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, 32'd16385);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, 32'h7FFF_FFFF);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, -32'sd16384);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, -32'sd16385);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, 32'h8000_0000);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, 32'h0001_0000);
    read_register(TRANSFORM_ANGLE_ADDR);
    write_register(TRANSFORM_ANGLE_ADDR, -32'sd77);
    read_register(TRANSFORM_ANGLE_ADDR);
    check_outputs();

    // held commands
    write_register(CTRL_ADDR, 32'd1);
    write_register(CTRL_ADDR, 32'd0);
    read_register(CTRL_ADDR);
    check_outputs();
    write_register(CTRL_ADDR, 32'd2);
    read_register(CTRL_ADDR);
    pulse(3);
    check_outputs();
    read_register(CTRL_ADDR);
    pulse(4);
    check_outputs();

    // self-test request, held until taken; a zero does not cancel it
    write_register(MBIST_CTRL_ADDR, 32'h02A5_0003);
    read_register(MBIST_CTRL_ADDR);
    check_outputs();
    write_register(MBIST_CTRL_ADDR, 32'hFC00_FFFC);
    read_register(MBIST_CTRL_ADDR);
    check_outputs();
    pulse(7);
    read_register(MBIST_CTRL_ADDR);
    check_outputs();
    write_register(MBIST_CTRL_ADDR, 32'h0000_0000);
    read_register(MBIST_CTRL_ADDR);

    // self-test status and fail record, straight from the controller
    for (int pattern = 0; pattern < 8; pattern++) begin
      value = $urandom;
      {mbist_failed, mbist_finished, mbist_running} = value[2:0];
      mbist_fail_flags = value[12:3];
      mbist_fail_record = $urandom;
      read_register(MBIST_STATUS_ADDR);
      read_register(MBIST_FAIL_ADDR);
    end
    {mbist_failed, mbist_finished, mbist_running} = 3'b000;
    mbist_fail_flags = 10'd0;
    mbist_fail_record = 24'd0;

    // self_test_done sets its flag whatever its enable, which starts at 0
    pulse(6);
    clk_edge();
    check_outputs();
    read_register(IRQ_STATUS_ADDR);
    write_register(IRQ_ENABLE_ADDR, 32'h10);
    clk_edge();
    check_outputs();
    write_register(IRQ_STATUS_ADDR, 32'h10);
    clk_edge();
    check_outputs();
    read_register(IRQ_STATUS_ADDR);
    pulse(6);
    clk_edge();
    check_outputs();
    write_register(IRQ_STATUS_ADDR, 32'hF);
    read_register(IRQ_STATUS_ADDR);
    write_register(IRQ_STATUS_ADDR, 32'h10);
    write_register(IRQ_ENABLE_ADDR, 32'h3);
    read_register(IRQ_ENABLE_ADDR);

    // interrupts and sticky flags
    pulse(0);
    clk_edge();
    check_outputs();
    pulse(1);
    read_register(IRQ_STATUS_ADDR);
    write_register(IRQ_STATUS_ADDR, 32'd2);
    read_register(IRQ_STATUS_ADDR);
    check_outputs();
    write_register(IRQ_STATUS_ADDR, 32'd1);
    check_outputs();
    pulse(2);
    read_register(STATUS_ADDR);
    write_register(STATUS_ADDR, 32'hFFFF_FFF7);
    read_register(STATUS_ADDR);
    write_register(STATUS_ADDR, 32'h8);
    read_register(STATUS_ADDR);

    // input error and failed fit, each only while enabled
    write_register(IRQ_ENABLE_ADDR, 32'hC);
    pulse(2);
    clk_edge();
    check_outputs();
    read_register(IRQ_STATUS_ADDR);
    write_register(IRQ_STATUS_ADDR, 32'h8);
    read_register(IRQ_STATUS_ADDR);
    check_outputs();
    write_register(STATUS_ADDR, 32'h8);
    busy = 1'b1;
    for (int failed = 0; failed < 2; failed++) begin
      clk_edge();
      motion_update = 1'b1;
      fit_failed = failed[0];
      clk_edge();
      motion_update = 1'b0;
      fit_failed = 1'b0;
      irq_model[2] = irq_model[2] | failed[0];
      motion_angle_model = {{14{motion_angle[17]}}, motion_angle};
      motion_x_model = {{16{motion_x[15]}}, motion_x};
      motion_y_model = {{16{motion_y[15]}}, motion_y};
      fit_status_model = {14'd0, fit_skipped, failed[0], 2'd0, fit_kept, 2'd0, fit_weighted};
      clk_edge();
      check_outputs();
      read_register(IRQ_STATUS_ADDR);
      read_register(8'h40);
    end
    busy = 1'b0;
    write_register(IRQ_STATUS_ADDR, 32'h4);
    write_register(IRQ_ENABLE_ADDR, 32'h3);
    pulse(2);
    clk_edge();
    check_outputs();
    read_register(IRQ_STATUS_ADDR);
    write_register(STATUS_ADDR, 32'h8);
    read_register(STATUS_ADDR);

    // live status and counters
    for (int pattern = 0; pattern < 16; pattern++) begin
      {first_frame, pending_column, flushing} = pattern[2:0];
      busy = pattern[3];
      frame_count = $urandom;
      frame_cycles = $urandom;
      read_register(STATUS_ADDR);
      read_register(8'h44);
      read_register(8'h48);
    end
    busy = 1'b0;

    // protected settings while busy
    busy = 1'b1;
    pulses = window_pulses;
    for (int index = 0; index < SETTINGS; index++) begin
      write_register(setting_address(index), ~setting_model[index]);
    end
    write_register(WINDOW_ORIGIN_ADDR, {18'd0, ~window_model});
    write_register(CTRL_ADDR, 32'd3);
    write_register(MBIST_CTRL_ADDR, 32'h0155_0003);
    read_all();
    check_outputs();
    if (window_pulses != pulses) begin
      fail("window_write while busy");
    end
    pulse(3);
    pulse(4);
    pulse(7);

    // fit and motion updates, which come only while busy
    for (int update = 0; update < 4; update++) begin
      value = $urandom;
      monitor_on = 1'b0;
      clk_edge();
      transform_update = 1'b1;
      transform_angle_next = 32'(signed'(value[15:0])) % 16385;
      transform_x_next = $urandom;
      transform_y_next = $urandom;
      motion_update = 1'b1;
      value = $urandom;
      motion_angle = value[17:0];
      motion_x = value[31:16];
      value = $urandom;
      motion_y = value[15:0];
      {fit_skipped, fit_failed, fit_kept, fit_weighted} = value[29:16];
      clk_edge();
      transform_update = 1'b0;
      motion_update = 1'b0;
      irq_model[2] = irq_model[2] | (fit_failed & irq_enable_model[2]);
      setting_model[5] = transform_angle_next;
      setting_model[6] = transform_x_next;
      setting_model[7] = transform_y_next;
      motion_angle_model = {{14{motion_angle[17]}}, motion_angle};
      motion_x_model = {{16{motion_x[15]}}, motion_x};
      motion_y_model = {{16{motion_y[15]}}, motion_y};
      fit_status_model = {14'd0, fit_skipped, fit_failed, 2'd0, fit_kept, 2'd0, fit_weighted};
      value = $urandom;
      {fit_skipped, fit_failed, fit_kept, fit_weighted} = value[13:0];
      motion_angle = value[31:14];
      clk_edge();
      monitor_on = 1'b1;
      check_outputs();
      read_all();
    end
    busy = 1'b0;

    // window origin goes to the mosaic manager
    pulses = window_pulses;
    write_register(WINDOW_ORIGIN_ADDR, 32'hFFFF_A5A5);
    read_register(WINDOW_ORIGIN_ADDR);
    write_register(WINDOW_ORIGIN_ADDR, 32'h0000_1234);
    read_register(WINDOW_ORIGIN_ADDR);
    if (window_pulses != pulses + 2) begin
      fail("one window_write a write expected");
    end

    // back-to-back random traffic
    for (int access = 0; access < 200; access++) begin
      value = $urandom;
      if (value[0]) begin
        write_register({1'b0, value[5:1], 2'b00} % 8'h4C, $urandom);
      end else begin
        read_register({1'b0, value[5:1], 2'b00});
      end
    end

    // requests that meet in one cycle
    measure_access_edge();
    same_cycle_irq(0, 0);
    same_cycle_irq(1, 1);
    write_register(IRQ_ENABLE_ADDR, 32'h13);
    same_cycle_irq(4, 6);
    write_register(IRQ_ENABLE_ADDR, 32'h3);
    same_cycle_input_error();
    same_cycle_busy();
    same_cycle_start_taken();
    same_cycle_self_test_taken();
    check_outputs();

    // each reset at its minimum length in every cycle of a transfer
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (longint offset_ps = -220370; offset_ps < 260000; offset_ps += longint'(sweep_step_ps)) begin
          reset_trial(kind, write[0], offset_ps / 1000.0);
        end
      end
    end

    // an access in the first cycles after each reset
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int delay = 0; delay < 4; delay++) begin
          release_trial(kind, write[0], delay);
        end
      end
    end

    read_all();
    check_outputs();

    $display("transfers %0d, reg_ack rise %0d to %0d cycles, fall at most %0d cycles",
             transfers, rise_min, rise_max, fall_max);
    $display("reset trials %0d: acknowledged before the reset %0d, in the reset %0d, served after it %0d",
             trials, acked_before, acked_during, served_after);
    $display("after a reset, reg_ack rose at most %0d cycles after the request", released_rise_max);
    $display("reg_ack rose after rst_n asserted %0d times, each within two reg_clk cycles", acks_risen_in_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
