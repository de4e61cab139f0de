--- a/tb/efov_tb.sv
+++ b/tb/efov_tb.sv
@@ -22,14 +22,17 @@
   localparam logic [7:0] ADDR_FIT_STATUS = 8'h40;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h44;
   localparam logic [7:0] ADDR_FRAME_CYCLES = 8'h48;
+  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h4C;
 
   localparam logic [31:0] ID_VALUE = 32'h4546_4F56;
-  localparam int REGISTER_COUNT = 19;
+  localparam int REGISTER_COUNT = 20;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] STATUS_FIRST_FRAME = 32'h10;
   localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
   localparam logic [31:0] IRQ_FLUSH_DONE = 32'h2;
+  localparam logic [31:0] IRQ_FIT_FAILED = 32'h4;
+  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h3;
 
   localparam int FRAME_LIMIT = 36000;
   localparam int RESET_NS = 160;
@@ -493,7 +496,7 @@
   int tile_beats = 0;
 
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"build/eco1/src/tests/cases/", name, "/"};
 
     foreach (script[i])
       script[i] = {1'b1, 32'h0};
@@ -1045,6 +1048,294 @@
       exact_hits++;
   endtask
 
+  // IRQ_STATUS, IRQ_ENABLE and irq over one frame, from the cycles in which the events show at irq
+  localparam int EVENT_FIT = 0;
+  localparam int EVENT_DONE = 1;
+  localparam int EVENT_CLEAR = 2;
+  localparam int EVENT_ENABLE = 3;
+  localparam int WRITE_LATENCY_GUESS = 4;
+  localparam int PORT_REST_CYCLES = 10;
+  localparam int UNTIMED_FIT = 1000000;
+  localparam int UNTIMED_DONE = 2000000;
+
+  bit option_irq_model = 1'b0;
+  logic [31:0] irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
+  logic [2:0] enable_shadow = 3'b011;
+  logic [2:0] frame_enable = 3'b011;
+  int fit_cycles = 0;
+  int done_cycles = 0;
+  int write_latency = 0;
+  longint frame_edge = 0;
+  longint event_edge [$];
+  int event_kind [$];
+  logic [2:0] event_data [$];
+  longint irq_edge [$];
+  logic irq_level [$];
+
+  // per frame of a case: IRQ_ENABLE at its last beat, a write while busy, a write aimed at an event
+  logic [2:0] plan_enable [int];
+  logic [2:0] plan_busy_enable [int];
+  int plan_measure [int];
+  int plan_aim_event [int];
+  logic [7:0] plan_aim_address [int];
+  logic [2:0] plan_aim_data [int];
+  int plan_aim_shift [int];
+
+  always @(posedge clk)
+    if (option_irq_model && rst_n && out_of_reset && irq !== irq_q) begin
+      irq_edge.push_back(core_cycle);
+      irq_level.push_back(irq);
+    end
+
+  function automatic void add_event(input longint cycle, input int kind, input logic [2:0] data);
+    int index = event_edge.size();
+    while (index > 0 && event_edge[index - 1] > cycle)
+      index--;
+    event_edge.insert(index, cycle);
+    event_kind.insert(index, kind);
+    event_data.insert(index, data);
+  endfunction
+
+  function automatic void clear_irq_plan();
+    plan_enable.delete();
+    plan_busy_enable.delete();
+    plan_measure.delete();
+    plan_aim_event.delete();
+    plan_aim_address.delete();
+    plan_aim_data.delete();
+    plan_aim_shift.delete();
+    fit_cycles = 0;
+    done_cycles = 0;
+    write_latency = 0;
+    enable_shadow = IRQ_ENABLE_RESET;
+  endfunction
+
+  function automatic void plan_aim(input int frame, input int event_kind_aimed, input logic [7:0] address,
+                                   input logic [2:0] data, input int shift);
+    plan_aim_event[frame] = event_kind_aimed;
+    plan_aim_address[frame] = address;
+    plan_aim_data[frame] = data;
+    plan_aim_shift[frame] = shift;
+  endfunction
+
+  // A write outside the events of a frame, and the irq level that it must leave. A request that closely
+  // follows another access waits for the previous acknowledge to clear in the bridge, so the port rests
+  // first, as it does before an aimed write, and every write reaches the core with the same latency.
+  task automatic irq_write(input logic [7:0] address, input logic [31:0] data, input logic level);
+    logic [31:0] unused;
+    bit acknowledged;
+    logic previous;
+    int found = -1;
+
+    reg_lock();
+    repeat (PORT_REST_CYCLES)
+      @(negedge reg_clk);
+    previous = irq;
+    reg_start_now = 1'b1;
+    reg_locked_transfer(1'b1, address, data, unused, acknowledged);
+    reg_unlock();
+    if (address == ADDR_IRQ_ENABLE)
+      enable_shadow = data[2:0];
+    foreach (irq_edge[i])
+      if (found < 0 && irq_edge[i] > req_edge)
+        found = i;
+    if (level === previous) begin
+      if (found >= 0 || irq !== level)
+        fail($sformatf("irq changed after a write of %s to %02h, expected to stay %0d", hex32(data), address, level));
+    end else if (found < 0 || irq_level[found] !== level || irq !== level) begin
+      fail($sformatf("irq stayed %0d after a write of %s to %02h", previous, hex32(data), address));
+    end else if (write_latency == 0) begin
+      write_latency = int'(irq_edge[found] - req_edge);
+      note($sformatf("a write to %02h shows at irq %0d cycles after reg_req", address, write_latency));
+    end else if (irq_edge[found] - req_edge != write_latency) begin
+      fail($sformatf("a write to %02h showed at irq %0d cycles after reg_req, %0d when measured", address,
+                     int'(irq_edge[found] - req_edge), write_latency));
+    end
+  endtask
+
+  task automatic enable_while_waiting(input logic [31:0] data, input logic level);
+    logic [31:0] status;
+
+    reg_read(ADDR_STATUS, status);
+    if (status[0])
+      fail("STATUS.busy is 1 where the block should wait");
+    irq_write(ADDR_IRQ_ENABLE, data, level);
+    reg_expect(ADDR_IRQ_ENABLE, data & 32'h7, "IRQ_ENABLE written while waiting");
+  endtask
+
+  // from the frame's last beat on
+  task automatic begin_frame_irq();
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic [2:0] data;
+    bit acknowledged;
+
+    frame_edge = last_beat_edge;
+    frame_enable = enable_shadow;
+    event_edge.delete();
+    event_kind.delete();
+    event_data.delete();
+    irq_edge.delete();
+    irq_level.delete();
+    if (!plan_busy_enable.exists(case_frames))
+      return;
+
+    data = plan_busy_enable[case_frames];
+    reg_lock();
+    reg_locked_transfer(1'b1, ADDR_IRQ_ENABLE, data, unused, acknowledged);
+    reg_unlock();
+    add_event(req_edge + (write_latency > 0 ? write_latency : WRITE_LATENCY_GUESS), EVENT_ENABLE, data);
+    enable_shadow = data;
+    reg_read(ADDR_STATUS, status);
+    if (!status[0])
+      fail($sformatf("frame %0d: STATUS.busy 0 right after the last beat", case_frames));
+    reg_expect(ADDR_IRQ_ENABLE, data, "IRQ_ENABLE written while busy");
+  endtask
+
+  // a write that shows at irq in a chosen cycle around the fit's update or the done
+  task automatic aim_irq_write();
+    logic [31:0] unused;
+    bit acknowledged;
+    int frame = case_frames;
+    longint target;
+    logic [7:0] address;
+    logic [2:0] data;
+
+    if (!plan_aim_event.exists(frame))
+      return;
+    if (fit_cycles == 0 || done_cycles == 0 || write_latency == 0) begin
+      fail($sformatf("frame %0d: a write is aimed before the cycles were measured", frame));
+      return;
+    end
+    address = plan_aim_address[frame];
+    data = plan_aim_data[frame];
+    target = frame_edge + (plan_aim_event[frame] == EVENT_FIT ? fit_cycles : done_cycles) + plan_aim_shift[frame]
+             - write_latency;
+
+    reg_lock();
+    @(negedge reg_clk);
+    if ((target - core_cycle) % 2 != 0) begin
+      reg_stretch_ns = clk_period_ns;
+      @(negedge reg_clk);
+    end
+    while (core_cycle < target)
+      @(negedge reg_clk);
+    reg_start_now = 1'b1;
+    reg_locked_transfer(1'b1, address, data, unused, acknowledged);
+    reg_unlock();
+    if (req_edge != target)
+      fail($sformatf("frame %0d: the aimed write started on cycle %0d, aimed at %0d", frame, req_edge, target));
+    add_event(req_edge + write_latency, address == ADDR_IRQ_ENABLE ? EVENT_ENABLE : EVENT_CLEAR, data);
+    if (address == ADDR_IRQ_ENABLE)
+      enable_shadow = data;
+  endtask
+
+  function automatic int first_rise();
+    foreach (irq_edge[i])
+      if (irq_level[i] === 1'b1)
+        return int'(irq_edge[i] - frame_edge);
+    return 0;
+  endfunction
+
+  function automatic string edge_list(input longint cycles [$], input logic levels [$]);
+    string text = "";
+    foreach (cycles[i])
+      text = {text, $sformatf(" %s@%0d", levels[i] ? "rise" : "fall", cycles[i] - frame_edge)};
+    return cycles.size() == 0 ? " none" : text;
+  endfunction
+
+  // the frame's irq changes, IRQ_STATUS and IRQ_ENABLE against the rules, then the clear
+  task automatic judge_frame_irq(input int pc);
+    logic [31:0] fit_status = 32'h0;
+    logic [2:0] status = 3'b000;
+    logic [2:0] enable = frame_enable;
+    logic [2:0] enable_next;
+    logic [2:0] sets;
+    logic [2:0] clears;
+    logic level = 1'b0;
+    longint expected_edge [$];
+    logic expected_level [$];
+    longint cycle;
+    int index = 0;
+    bit timed;
+    bit same;
+    int frame = case_frames;
+
+    for (int next = pc + 3; word(next) == OP_CHECK; next += 4)
+      if (word(next + 1) == ADDR_FIT_STATUS)
+        fit_status = word(next + 3);
+
+    if (plan_measure.exists(frame)) begin
+      if (plan_measure[frame] == EVENT_FIT)
+        fit_cycles = first_rise();
+      else
+        done_cycles = first_rise();
+      note($sformatf("frame %0d: irq rose %0d cycles after the last beat for %s", frame, first_rise(),
+                     plan_measure[frame] == EVENT_FIT ? "fit_failed" : "frame_done"));
+      if (first_rise() == 0)
+        fail($sformatf("frame %0d: irq did not rise for the measurement", frame));
+    end
+    timed = fit_cycles > 0 && done_cycles > 0 && write_latency > 0;
+    if (fit_status[16])
+      add_event(frame_edge + (fit_cycles > 0 ? fit_cycles : UNTIMED_FIT), EVENT_FIT, 3'b000);
+    add_event(frame_edge + (done_cycles > 0 ? done_cycles : UNTIMED_DONE), EVENT_DONE, 3'b000);
+
+    // a fit sets its flag under the enable from before a write in the same cycle,
+    // and irq follows the new status and the new enable
+    while (index < event_edge.size()) begin
+      cycle = event_edge[index];
+      sets = 3'b000;
+      clears = 3'b000;
+      enable_next = enable;
+      while (index < event_edge.size() && event_edge[index] == cycle) begin
+        case (event_kind[index])
+          EVENT_FIT:
+            sets[2] = enable[2];
+          EVENT_DONE:
+            sets[0] = 1'b1;
+          EVENT_CLEAR:
+            clears = clears | event_data[index];
+          default:
+            enable_next = event_data[index];
+        endcase
+        index++;
+      end
+      status = sets | (status & ~clears);
+      enable = enable_next;
+      if ((|(status & enable)) !== level) begin
+        level = !level;
+        expected_edge.push_back(cycle);
+        expected_level.push_back(level);
+      end
+    end
+
+    same = expected_edge.size() == irq_edge.size();
+    foreach (expected_edge[i])
+      if (same && (expected_level[i] !== irq_level[i] || (timed && expected_edge[i] != irq_edge[i])))
+        same = 1'b0;
+    if (!same)
+      fail($sformatf("frame %0d: irq changes%s, expected%s%s", frame, edge_list(irq_edge, irq_level),
+                     edge_list(expected_edge, expected_level), timed ? "" : " (order only)"));
+    else
+      note($sformatf("frame %0d: IRQ_STATUS %0d, IRQ_ENABLE %0d, irq changes%s", frame, status, enable,
+                     edge_list(irq_edge, irq_level)));
+    reg_expect(ADDR_IRQ_STATUS, status, $sformatf("frame %0d", frame));
+    reg_expect(ADDR_IRQ_ENABLE, enable, $sformatf("frame %0d", frame));
+    if (irq !== level)
+      fail($sformatf("frame %0d: irq %b after the done, expected %b", frame, irq, level));
+
+    // a flag held under its mask raises irq once enabled, and the clear lowers it
+    if ((status & ~enable) != 3'b000) begin
+      enable = enable | status;
+      irq_write(ADDR_IRQ_ENABLE, enable, 1'b1);
+    end
+    status = status & ~irq_clear_bits[2:0];
+    irq_write(ADDR_IRQ_STATUS, irq_clear_bits, |(status & enable));
+    reg_expect(ADDR_IRQ_STATUS, status, $sformatf("frame %0d, after the clear of %0d", frame, irq_clear_bits));
+    if (plan_enable.exists(frame + 1))
+      irq_write(ADDR_IRQ_ENABLE, plan_enable[frame + 1], |(status & plan_enable[frame + 1]));
+  endtask
+
   task automatic frame_step(input int pc);
     int count = word(pc + 1);
     int tiles = word(pc + 2);
@@ -1068,6 +1359,9 @@
     if (case_frames == 1 && !option_late_start && idle_wake_latency != 2)
       fail($sformatf("in_ready rose %0d cycles after in_valid reached the waiting block", idle_wake_latency));
 
+    if (option_irq_model)
+      begin_frame_irq();
+
     // busy writes, then the next frame waits at the port
     while (busy_address.size() > 0) begin
       reg_write(busy_address[0], busy_data[0]);
@@ -1097,6 +1391,8 @@
       hammer_reads(pc, done_base + case_frames);
     if (option_targeted_clear && case_frames > 1)
       targeted_clear();
+    if (option_irq_model)
+      aim_irq_write();
     wait_done(done_base + case_frames, 400000);
     if (case_aborted)
       return;
@@ -1104,7 +1400,9 @@
     held_commands = 32'h0;
     if (option_targeted_clear && case_frames > 1)
       judge_clear();
-    if (option_targeted_clear && case_frames == 1)
+    if (option_irq_model)
+      judge_frame_irq(pc);
+    else if (option_targeted_clear && case_frames == 1)
       measure_clear_latency();
     else if (option_clear_irq)
       reg_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
@@ -1250,10 +1548,11 @@
     ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_SEARCH_RANGE, ADDR_SHARPNESS, ADDR_OUTLIER,
     ADDR_FEATHER, ADDR_DET_FLOOR, ADDR_WINDOW_ORIGIN, ADDR_TRANSFORM_ANGLE, ADDR_TRANSFORM_X,
     ADDR_TRANSFORM_Y, ADDR_MOTION_ANGLE, ADDR_MOTION_X, ADDR_MOTION_Y, ADDR_FIT_STATUS, ADDR_FRAME_COUNT,
-    ADDR_FRAME_CYCLES};
+    ADDR_FRAME_CYCLES, ADDR_IRQ_ENABLE};
   localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
     ID_VALUE, 32'h0, STATUS_FIRST_FRAME, 32'h0, 32'h48, 32'd64, 32'd8, 32'd8, 32'd1, 32'h0, 32'h0,
-    32'h4000, 32'h4000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    32'h4000, 32'h4000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, IRQ_ENABLE_RESET};
+  localparam int IRQ_ENABLE_INDEX = 19;
   localparam logic [7:0] RW_ADDRESS [9] = '{
     ADDR_SEARCH_RANGE, ADDR_SHARPNESS, ADDR_OUTLIER, ADDR_FEATHER, ADDR_DET_FLOOR, ADDR_WINDOW_ORIGIN,
     ADDR_TRANSFORM_ANGLE, ADDR_TRANSFORM_X, ADDR_TRANSFORM_Y};
@@ -1297,7 +1596,7 @@
   task automatic register_map_check();
     logic [31:0] expected [REGISTER_COUNT];
     logic [31:0] data;
-    logic [7:0] odd_addresses [6] = '{8'h01, 8'h12, 8'h2F, 8'h4C, 8'h80, 8'hFC};
+    logic [7:0] odd_addresses [6] = '{8'h01, 8'h12, 8'h2F, 8'h50, 8'h80, 8'hFC};
 
     expected = RESET_VALUE;
     expect_all(expected, "reset value");
@@ -1315,17 +1614,24 @@
     reg_expect(ADDR_TRANSFORM_ANGLE, 32'd16384, "angle clamp");
     reg_write(ADDR_TRANSFORM_ANGLE, 32'h8000_0000);
     reg_expect(ADDR_TRANSFORM_ANGLE, -32'sd16384, "angle clamp");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h7, "all ones");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "all zeros");
     foreach (RW_ADDRESS[i]) begin
       data = $urandom;
       reg_write(RW_ADDRESS[i], data);
       expected[4 + i] = stored_value(RW_ADDRESS[i], data);
     end
+    data = $urandom;
+    reg_write(ADDR_IRQ_ENABLE, data);
+    expected[IRQ_ENABLE_INDEX] = data & 32'h7;
     expect_all(expected, "random contents");
 
     // read-only registers and addresses without a register keep still
     reg_write(ADDR_ID, 32'h0);
     foreach (REGISTER_ADDRESS[i])
-      if (i >= 13)
+      if (i >= 13 && i != IRQ_ENABLE_INDEX)
         reg_write(REGISTER_ADDRESS[i], $urandom);
     foreach (odd_addresses[i])
       reg_write(odd_addresses[i], $urandom);
@@ -1356,6 +1662,7 @@
       what = $sformatf("reg_rst_n %0d reg_clk cycles into a write", delay_edges);
     foreach (RW_ADDRESS[i])
       reg_write(RW_ADDRESS[i], $urandom);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET ^ $urandom_range(7, 1));
     do
       data = $urandom;
     while (stored_value(RW_ADDRESS[target], data) == stored_value(RW_ADDRESS[target], ~data));
@@ -1743,17 +2050,144 @@
       note("no clear met a frame_done in its own cycle, since reg_clk is not twice the clk period");
   endtask
 
-  task automatic pulse_register_reset();
+  // The uniform frame of the uniform case, sent again and again: a first frame, then fits that fail on
+  // no weighted vector. With no axial search the frames from the third on take the same cycles, and the
+  // window never moves.
+  task automatic uniform_frames(input int count);
+    begin_case("uniform");
+    for (int frame = 0; frame < count; frame++)
+      for (int i = 0; i < 4096; i++)
+        beats[4096 * frame + i] = beats[4096 + i];
+    input_beats = 4096 * count;
+    script_words = 0;
+    expected_tile_beats = 0;
+    canvas.delete();
+    dirty_column.delete();
+    script_write(ADDR_SEARCH_RANGE, 32'h08);
+    for (int frame = 1; frame <= count; frame++)
+      script_frame(frame, frame == 1 ? 32'h2_0000 : 32'h1_0000, 0, 32'h4000, 32'h4000);
+    script_push(OP_END);
+  endtask
+
+  // IRQ_ENABLE contents, masks of frame_done and flush_done, writes while busy and while waiting
+  task automatic test_irq_enable();
+    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'h5, 32'h2, 32'h0};
+    logic [31:0] status;
+    int polls = 0;
+
+    reset_block(RESET_NS);
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "reset value");
+    foreach (patterns[i]) begin
+      reg_write(ADDR_IRQ_ENABLE, patterns[i]);
+      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & 32'h7, "read back");
+    end
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_ENABLE writes");
+    if (irq !== 1'b0)
+      fail("irq set by IRQ_ENABLE writes alone");
+
+    // frames with frame_done masked, enabled, and enabled by a write aimed at the done
+    reset_block(RESET_NS);
+    option_irq_model = 1'b1;
+    irq_marks_done = 1'b0;
+    source_gap_percent = 10;
+    clear_irq_plan();
+    uniform_frames(9);
+    plan_enable[2] = 3'b000;
+    plan_enable[3] = 3'b100;
+    plan_measure[3] = EVENT_FIT;
+    plan_enable[4] = 3'b001;
+    plan_measure[4] = EVENT_DONE;
+    plan_enable[5] = 3'b001;
+    plan_busy_enable[5] = 3'b000;
+    plan_enable[6] = 3'b000;
+    plan_busy_enable[6] = 3'b011;
+    for (int shift = -1; shift <= 1; shift++) begin
+      plan_enable[8 + shift] = 3'b000;
+      plan_aim(8 + shift, EVENT_DONE, ADDR_IRQ_ENABLE, 3'b001, shift);
+    end
+    enable_while_waiting(32'h1, 1'b0);
+    run_case(0);
+
+    // flush_done masked, then enabled while waiting
+    enable_while_waiting(32'h5, 1'b0);
+    place_frame(0, 0, 64, 64, 8);
+    predict_flush(0);
+    irq_edge.delete();
+    irq_level.delete();
+    reg_write(ADDR_CTRL, 32'h2);
+    do begin
+      reg_read(ADDR_IRQ_STATUS, status);
+      polls++;
+    end while (!status[1] && polls < 2000);
+    if (status !== IRQ_FLUSH_DONE)
+      fail($sformatf("IRQ_STATUS %s after the flush", hex32(status)));
+    if (irq_edge.size() != 0 || irq !== 1'b0)
+      fail("irq rose for a flush_done under its mask");
+    if (tile_beats != expected_tile_beats)
+      fail($sformatf("%0d tile beats by the flush's end, expected %0d", tile_beats, expected_tile_beats));
+    enable_while_waiting(32'h3, 1'b1);
+    irq_write(ADDR_IRQ_STATUS, IRQ_FLUSH_DONE, 1'b0);
+  endtask
+
+  localparam int AIM_FIRST_FRAME = 5;
+
+  // fit_failed under the reset enable, under its own enable, and with writes aimed at the fit's update
+  task automatic test_fit_irq();
+    int frame = AIM_FIRST_FRAME;
+
+    // a released driver clears frame_done alone and must see the released registers and irq
+    sink_mode = SINK_RANDOM;
+    sink_percent = 60;
+    source_gap_percent = 10;
+    option_irq_model = 1'b1;
+    irq_clear_bits = IRQ_FRAME_DONE;
+    clear_irq_plan();
+    start_case("uniform");
+    run_case(0);
+
+    // only fit_failed enabled while the fit's update is measured, then only frame_done
+    reset_block(RESET_NS);
+    irq_marks_done = 1'b0;
+    irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
+    clear_irq_plan();
+    uniform_frames(15);
+    plan_enable[3] = 3'b100;
+    plan_measure[3] = EVENT_FIT;
+    plan_enable[4] = 3'b001;
+    plan_measure[4] = EVENT_DONE;
+
+    // clears of fit_failed, enables and disables around the update
+    for (int shift = -2; shift <= 2; shift++) begin
+      plan_enable[frame] = 3'b100;
+      plan_aim(frame, EVENT_FIT, ADDR_IRQ_STATUS, IRQ_FIT_FAILED, shift);
+      frame++;
+    end
+    for (int shift = -1; shift <= 1; shift++) begin
+      plan_enable[frame] = 3'b000;
+      plan_aim(frame, EVENT_FIT, ADDR_IRQ_ENABLE, 3'b100, shift);
+      frame++;
+    end
+    for (int shift = -1; shift <= 1; shift++) begin
+      plan_enable[frame] = 3'b100;
+      plan_aim(frame, EVENT_FIT, ADDR_IRQ_ENABLE, 3'b000, shift);
+      frame++;
+    end
+    enable_while_waiting(32'h7, 1'b0);
+    run_case(0);
+  endtask
+
+  task automatic pulse_register_reset(input logic [7:0] address, input logic [31:0] expected);
     logic [31:0] value;
     bit acknowledged;
 
     reg_lock();
     #($urandom_range(19, 0) * 1.0);
     apply_reset(1'b0, 1'b1, RESET_NS);
-    reg_locked_transfer(1'b0, ADDR_ID, 32'h0, value, acknowledged);
+    reg_locked_transfer(1'b0, address, 32'h0, value, acknowledged);
     reg_unlock();
-    if (!acknowledged || value !== ID_VALUE)
-      fail($sformatf("first access after reg_rst_n read %s", hex32(value)));
+    if (!acknowledged || value !== expected)
+      fail($sformatf("first access after reg_rst_n read %s from %02h, expected %s", hex32(value), address,
+                     hex32(expected)));
   endtask
 
   task automatic test_resets();
@@ -1809,15 +2243,17 @@
     abort_source();
     wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
 
-    // reg_rst_n alone during a frame and during a flush leaves the core's work as it was
+    // reg_rst_n alone during a frame and during a flush leaves the core's work as it was,
+    // IRQ_ENABLE included
     begin_case("errors");
+    reg_write(ADDR_IRQ_ENABLE, 32'h5);
     fork
       begin
         wait (frames_completed > completed_base);
         wait_cycles($urandom_range(3000, 100));
-        pulse_register_reset();
+        pulse_register_reset(ADDR_IRQ_ENABLE, 32'h5);
         wait (tile_beats >= 300);
-        pulse_register_reset();
+        pulse_register_reset(ADDR_ID, ID_VALUE);
       end
       run_case(2);
     join
@@ -1829,7 +2265,7 @@
         wait (tile_beats >= tiles);
         case_aborted = 1'b1;
         apply_reset(1'b1, 1'b0, RESET_NS);
-        reg_expect(ADDR_ID, ID_VALUE, "first access after rst_n");
+        reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "first access after rst_n");
       end
       run_case(0);
     join
@@ -1885,6 +2321,10 @@
         test_irq();
       "resets":
         test_resets();
+      "irq_enable":
+        test_irq_enable();
+      "fit_irq":
+        test_fit_irq();
       default:
         fail({"unknown test ", test_name});
     endcase
