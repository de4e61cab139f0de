--- a/tb/efov_tb.sv
+++ b/tb/efov_tb.sv
@@ -33,6 +33,9 @@
   localparam logic [31:0] IRQ_FLUSH_DONE = 32'h2;
   localparam logic [31:0] IRQ_FIT_FAILED = 32'h4;
   localparam logic [31:0] IRQ_ENABLE_RESET = 32'h3;
+  localparam logic [31:0] IRQ_INPUT_ERROR = 32'h8;
+  localparam logic [31:0] IRQ_ENABLE_MASK = 32'hF;
+  localparam logic [31:0] STATUS_INPUT_ERROR = 32'h8;
 
   localparam int FRAME_LIMIT = 36000;
   localparam int RESET_NS = 160;
@@ -496,7 +499,7 @@
   int tile_beats = 0;
 
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"build/eco2/src/tests/cases/", name, "/"};
 
     foreach (script[i])
       script[i] = {1'b1, 32'h0};
@@ -628,6 +631,58 @@
     return 1'b1;
   endfunction
 
+  // the input error that a beat reports, from the parser's state before the beat
+  localparam int INPUT_NO_ERROR = -1;
+  localparam int INPUT_MISSING_START = 0;
+  localparam int INPUT_REPEATED_START = 1;
+  localparam int INPUT_SHORT_LINE = 2;
+  localparam int INPUT_LONG_LINE = 3;
+
+  longint error_beat_edge [$];
+  int error_beat_kind [$];
+
+  function automatic string input_error_name(input int kind);
+    case (kind)
+      INPUT_MISSING_START:
+        return "missing start";
+      INPUT_REPEATED_START:
+        return "repeated start";
+      INPUT_SHORT_LINE:
+        return "short line";
+      default:
+        return "long line";
+    endcase
+  endfunction
+
+  function automatic int input_error_kind(input bit sof, input bit eol);
+    int position = parse_beat;
+    int kind = INPUT_NO_ERROR;
+
+    if (parse_tail)
+      return INPUT_NO_ERROR;
+    if (!parse_started) begin
+      if (!sof)
+        return INPUT_MISSING_START;
+      position = 0;
+    end else if (sof && (parse_line != 0 || parse_beat != 0)) begin
+      kind = INPUT_REPEATED_START;
+      position = 0;
+    end
+    if (kind == INPUT_NO_ERROR && eol && position < 31)
+      kind = INPUT_SHORT_LINE;
+    if (kind == INPUT_NO_ERROR && !eol && position == 31)
+      kind = INPUT_LONG_LINE;
+    return kind;
+  endfunction
+
+  function automatic void note_input_beat(input bit sof, input bit eol);
+    int kind = input_error_kind(sof, eol);
+    if (kind != INPUT_NO_ERROR) begin
+      error_beat_edge.push_back(core_cycle);
+      error_beat_kind.push_back(kind);
+    end
+  endfunction
+
   // in_ready rules and frame done
   int beats_accepted = 0;
   int frames_completed = 0;
@@ -697,6 +752,7 @@
         if (beats_accepted >= input_gate_beat && tile_beats < input_gate_tiles)
           fail($sformatf("frame input accepted after %0d of the flush's %0d tile beats", tile_beats, input_gate_tiles));
         beats_accepted++;
+        note_input_beat(in_sof, in_eol);
         if (parse_completes(in_sof, in_eol)) begin
           frames_completed++;
           last_beat_edge = core_cycle;
@@ -1059,6 +1115,7 @@
   localparam int UNTIMED_DONE = 2000000;
 
   bit option_irq_model = 1'b0;
+  bit option_input_irq = 1'b0;
   logic [31:0] irq_clear_bits = IRQ_FRAME_DONE | IRQ_FLUSH_DONE | IRQ_FIT_FAILED;
   logic [2:0] enable_shadow = 3'b011;
   logic [2:0] frame_enable = 3'b011;
@@ -1082,7 +1139,7 @@
   int plan_aim_shift [int];
 
   always @(posedge clk)
-    if (option_irq_model && rst_n && out_of_reset && irq !== irq_q) begin
+    if ((option_irq_model || option_input_irq) && rst_n && out_of_reset && irq !== irq_q) begin
       irq_edge.push_back(core_cycle);
       irq_level.push_back(irq);
     end
@@ -1160,7 +1217,7 @@
     if (status[0])
       fail("STATUS.busy is 1 where the block should wait");
     irq_write(ADDR_IRQ_ENABLE, data, level);
-    reg_expect(ADDR_IRQ_ENABLE, data & 32'h7, "IRQ_ENABLE written while waiting");
+    reg_expect(ADDR_IRQ_ENABLE, data & IRQ_ENABLE_MASK, "IRQ_ENABLE written while waiting");
   endtask
 
   // from the frame's last beat on
@@ -1336,6 +1393,389 @@
       irq_write(ADDR_IRQ_ENABLE, plan_enable[frame + 1], |(status & plan_enable[frame + 1]));
   endtask
 
+  // IRQ_STATUS bit 3 against single input errors, each taken on a chosen clk edge, and a register access aimed
+  // at the cycle in which the error sets the bit
+  localparam int ACCESS_NONE = 0;
+  localparam int ACCESS_WRITE = 1;
+  localparam int ACCESS_READ = 2;
+  localparam int AIM_LEAD = 64;
+  // an error beat taken on one clk edge is reported in the next cycle, and bit 3 and irq change on the edge after
+  localparam int INPUT_IRQ_EDGES = 2;
+  localparam int SETTLE_CYCLES = 8;
+  localparam int LINE_LIMIT = 100;
+  localparam int FRAME_WAIT_CYCLES = 3000;
+  localparam int FRAME_WAIT_POLLS = 2000;
+
+  typedef struct packed {
+    logic [1:0] kind;
+    logic [3:0] status;
+    logic [3:0] enable;
+    logic released;
+    logic again;
+    logic [1:0] access;
+    logic [7:0] address;
+    logic [3:0] data;
+    logic signed [7:0] shift;
+  } episode_t;
+
+  episode_t episodes [$];
+  int episodes_run = 0;
+  int wake_offset = -1;
+  longint beat_taken = 0;
+  bit block_waits = 1'b0;
+  bit frame_time_noted = 1'b0;
+
+  function automatic void plan_episode(input int kind, input logic [3:0] status, input logic [3:0] enable,
+                                       input int access, input logic [7:0] address, input logic [3:0] data,
+                                       input int shift);
+    episode_t episode;
+    episode.kind = 2'(kind);
+    episode.status = status;
+    episode.enable = enable;
+    episode.released = 1'b0;
+    episode.again = 1'b0;
+    episode.access = 2'(access);
+    episode.address = address;
+    episode.data = data;
+    episode.shift = 8'(shift);
+    episodes.push_back(episode);
+  endfunction
+
+  // IRQ_ENABLE left at its reset value, as software of release 2.0 leaves it
+  function automatic void plan_released(input int kind, input logic [3:0] status);
+    plan_episode(kind, status, IRQ_ENABLE_RESET[3:0], ACCESS_NONE, 8'h0, 4'h0, 0);
+    episodes[episodes.size() - 1].released = 1'b1;
+  endfunction
+
+  // a missing start on a beat after the frame's first dropped one
+  function automatic void plan_again(input logic [3:0] status, input logic [3:0] enable, input int access,
+                                     input logic [7:0] address, input logic [3:0] data, input int shift);
+    plan_episode(INPUT_MISSING_START, status, enable, access, address, data, shift);
+    episodes[episodes.size() - 1].again = 1'b1;
+  endfunction
+
+  // beats straight onto the port while the case source is idle, the first one presented for the clk edge
+  // present_at and each held until it is taken
+  task automatic drive_beats(input int count, input bit sof, input bit eol, input longint present_at);
+    bit accepted = 1'b1;
+    int waited;
+
+    @(negedge clk);
+    while (core_cycle < present_at)
+      @(negedge clk);
+    for (int i = 0; i < count && accepted; i++) begin
+      in_data = $urandom;
+      in_sof = sof;
+      in_eol = eol;
+      in_valid = 1'b1;
+      waited = 0;
+      do begin
+        accepted = in_ready;
+        beat_taken = core_cycle;
+        @(negedge clk);
+        waited++;
+      end while (!accepted && waited < FRAME_WAIT_POLLS * 10);
+      block_waits = 1'b0;
+    end
+    source_idle();
+    if (!accepted)
+      fail("an input beat was not taken");
+  endtask
+
+  // the rest of the frame as one-beat lines, a start held for the next frame, then the wait for the block
+  // to wait again
+  task automatic complete_frame();
+    logic [31:0] status;
+    int polls = 0;
+
+    reg_write(ADDR_CTRL, CTRL_START);
+    if (parse_tail)
+      drive_beats(1, 1'b0, 1'b1, 0);
+    drive_beats(128 - parse_line, 1'b0, 1'b1, 0);
+    if (parse_started)
+      fail("the frame is not complete after its last line");
+    wait_cycles(FRAME_WAIT_CYCLES);
+    do begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[0] && polls < FRAME_WAIT_POLLS);
+    if (status[0])
+      fail("STATUS.busy still 1 long after a frame's last beat");
+    else if (!frame_time_noted)
+      note($sformatf("a first frame of one-beat lines is processed within %0d cycles", int'(core_cycle - beat_taken)));
+    frame_time_noted = 1'b1;
+    block_waits = 1'b1;
+  endtask
+
+  task automatic aimed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                              input longint target, output logic [31:0] read_data);
+    bit acknowledged;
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
+    reg_locked_transfer(write, address, data, read_data, acknowledged);
+    reg_unlock();
+    if (req_edge != target)
+      fail($sformatf("an access aimed at cycle %0d started on cycle %0d", target, req_edge));
+  endtask
+
+  function automatic string episode_name(input episode_t episode);
+    string text = $sformatf("%s, IRQ_STATUS %0h, IRQ_ENABLE %0h", input_error_name(episode.kind), episode.status,
+                            episode.enable);
+    if (episode.released)
+      text = {text, " from reset"};
+    if (episode.again)
+      text = {text, ", a later dropped beat"};
+    if (episode.access == ACCESS_WRITE)
+      text = {text, $sformatf(", write of %0h to %02h", episode.data, episode.address)};
+    if (episode.access == ACCESS_READ)
+      text = {text, $sformatf(", read of %02h", episode.address)};
+    if (episode.access != ACCESS_NONE && episode.shift < 0)
+      text = {text, $sformatf(" %0d cycles before the error", -episode.shift)};
+    if (episode.access != ACCESS_NONE && episode.shift > 0)
+      text = {text, $sformatf(" %0d cycles after the error", episode.shift)};
+    if (episode.access != ACCESS_NONE && episode.shift == 0)
+      text = {text, " in the error's cycle"};
+    return text;
+  endfunction
+
+  // The set of bit 3 takes the enable from before a write in the same cycle and wins over a clear, as
+  // STATUS.input_error does. irq follows the new status and enable in the same cycle.
+  task automatic run_episode(input episode_t episode);
+    int kind = episode.kind;
+    int shift = episode.shift;
+    bit timed = write_latency > 0;
+    bit same;
+    string what = episode_name(episode);
+    logic [31:0] value;
+    logic [31:0] read_value = 32'h0;
+    logic [31:0] with_error;
+    logic [31:0] without_error;
+    logic [31:0] read_mask = 32'hFFFF_FFFF;
+    logic [3:0] status = episode.status;
+    logic [3:0] enable = episode.enable;
+    logic [3:0] enable_next;
+    logic [3:0] clears;
+    logic [3:0] sets;
+    logic flag = 1'b0;
+    logic level;
+    bit wakes;
+    longint taken_aim;
+    longint present;
+    longint effect;
+    longint access_edge = 0;
+    longint times [$];
+    longint expected_edge [$];
+    logic expected_level [$];
+    int distance;
+
+    // input state, and bit 3 set beforehand by an error of the preparation
+    if (episode.status[3])
+      reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
+    if (kind == INPUT_MISSING_START && episode.again) begin
+      if (parse_started)
+        complete_frame();
+      if (block_waits || episode.status[3])
+        drive_beats(1, 1'b0, 1'b0, 0);
+    end else if (kind == INPUT_MISSING_START) begin
+      if (!parse_started)
+        drive_beats(1, 1'b1, 1'b0, 0);
+      complete_frame();
+    end else begin
+      if (!parse_started)
+        drive_beats(1, 1'b1, 1'b0, 0);
+      if (parse_tail)
+        drive_beats(1, 1'b0, 1'b1, 0);
+      if (episode.status[3] || parse_line > LINE_LIMIT)
+        drive_beats(1, 1'b1, 1'b0, 0);
+      if (kind == INPUT_SHORT_LINE && parse_beat == 31)
+        drive_beats(1, 1'b0, 1'b1, 0);
+      if (kind == INPUT_LONG_LINE && parse_beat < 31)
+        drive_beats(31 - parse_beat, 1'b0, 1'b0, 0);
+    end
+
+    // registers before the error, with the block busy unless the error beat is to wake it
+    reg_write(ADDR_IRQ_STATUS, {28'h0, ~episode.status});
+    reg_write(ADDR_STATUS, STATUS_INPUT_ERROR);
+    if (!episode.released)
+      reg_write(ADDR_IRQ_ENABLE, {28'h0, episode.enable});
+    reg_read(ADDR_IRQ_STATUS, value);
+    if (value !== {28'h0, episode.status})
+      fail($sformatf("%s: IRQ_STATUS %s before the error", what, hex32(value)));
+    reg_read(ADDR_IRQ_ENABLE, value);
+    if (value !== {28'h0, episode.enable})
+      fail($sformatf("%s: IRQ_ENABLE %s before the error", what, hex32(value)));
+    reg_read(ADDR_STATUS, value);
+    if (value[3] !== 1'b0 || value[0] !== !block_waits)
+      fail($sformatf("%s: STATUS %s before the error", what, hex32(value)));
+    level = |(status & enable);
+    if (irq !== level)
+      fail($sformatf("%s: irq %b before the error", what, irq));
+
+    // the error beat, and the access aimed at the cycle in which it sets the bit
+    irq_edge.delete();
+    irq_level.delete();
+    error_beat_edge.delete();
+    error_beat_kind.delete();
+    wakes = block_waits;
+    taken_aim = core_cycle + AIM_LEAD;
+    present = taken_aim - (wakes && wake_offset > 0 ? wake_offset : 0);
+    fork
+      drive_beats(1, kind == INPUT_REPEATED_START, kind == INPUT_SHORT_LINE, present);
+      if (episode.access != ACCESS_NONE)
+        aimed_access(episode.access == ACCESS_WRITE, episode.address, {28'h0, episode.data},
+                     taken_aim + INPUT_IRQ_EDGES + shift - write_latency, read_value);
+    join
+    if (wakes && wake_offset < 0) begin
+      wake_offset = int'(beat_taken - present);
+      taken_aim = beat_taken;
+      note($sformatf("a beat that wakes the block is taken %0d cycles after in_valid rises", wake_offset));
+    end
+    if (beat_taken != taken_aim)
+      fail($sformatf("%s: the error beat was taken on cycle %0d, aimed at %0d", what, beat_taken, taken_aim));
+    if (error_beat_edge.size() != 1 || error_beat_kind[0] != kind)
+      fail($sformatf("%s: the stimulus gave %0d error beats", what, error_beat_edge.size()));
+    while (core_cycle < beat_taken + INPUT_IRQ_EDGES + SETTLE_CYCLES)
+      @(posedge clk);
+    effect = beat_taken + INPUT_IRQ_EDGES;
+
+    // the expected status, enable, STATUS.input_error and irq edges
+    times.push_back(effect);
+    if (episode.access != ACCESS_NONE) begin
+      access_edge = req_edge + write_latency;
+      if (episode.access == ACCESS_WRITE && access_edge != effect)
+        times.push_back(access_edge);
+      times.sort();
+    end
+    foreach (times[i]) begin
+      sets = 4'h0;
+      clears = 4'h0;
+      enable_next = enable;
+      if (times[i] == effect)
+        sets[3] = enable[3];
+      if (episode.access == ACCESS_WRITE && times[i] == access_edge)
+        case (episode.address)
+          ADDR_IRQ_STATUS:
+            clears = episode.data;
+          ADDR_IRQ_ENABLE:
+            enable_next = episode.data;
+          default:
+            if (times[i] != effect)
+              flag = flag & !episode.data[3];
+        endcase
+      if (times[i] == effect)
+        flag = 1'b1;
+      status = sets | (status & ~clears);
+      enable = enable_next;
+      if ((|(status & enable)) !== level) begin
+        level = !level;
+        expected_edge.push_back(times[i]);
+        expected_level.push_back(level);
+      end
+    end
+
+    same = expected_edge.size() == irq_edge.size();
+    foreach (expected_edge[i])
+      if (same && (expected_level[i] !== irq_level[i] || (timed && expected_edge[i] != irq_edge[i])))
+        same = 1'b0;
+    frame_edge = beat_taken;
+    if (!same)
+      fail($sformatf("%s: irq changes%s after the error beat, expected%s", what, edge_list(irq_edge, irq_level),
+                     edge_list(expected_edge, expected_level)));
+
+    // A read returns the value from before the error if the error came after the access, and keeps it
+    // through the acknowledge. Within a cycle of the access either value is correct.
+    if (episode.access == ACCESS_READ) begin
+      distance = int'(effect - access_edge);
+      case (episode.address)
+        ADDR_IRQ_STATUS: begin
+          without_error = {28'h0, episode.status};
+          with_error = {28'h0, episode.status | {episode.enable[3], 3'b000}};
+        end
+        ADDR_IRQ_ENABLE: begin
+          without_error = {28'h0, episode.enable};
+          with_error = without_error;
+        end
+        default: begin
+          read_mask = STATUS_INPUT_ERROR;
+          without_error = 32'h0;
+          with_error = STATUS_INPUT_ERROR;
+        end
+      endcase
+      if ((read_value & read_mask) !== (distance <= -2 ? with_error : without_error)
+          && !(distance >= -1 && distance <= 0 && (read_value & read_mask) === with_error))
+        fail($sformatf("%s: the read returned %s (%s before the error, %s after)", what, hex32(read_value),
+                       hex32(without_error), hex32(with_error)));
+    end
+
+    reg_expect(ADDR_IRQ_STATUS, {28'h0, status}, what);
+    reg_expect(ADDR_IRQ_ENABLE, {28'h0, enable}, what);
+    reg_read(ADDR_STATUS, value);
+    if (value[3] !== flag)
+      fail($sformatf("%s: STATUS.input_error %b, expected %b", what, value[3], flag));
+    if (irq !== level)
+      fail($sformatf("%s: irq %b after the error, expected %b", what, irq, level));
+
+    // A bit 3 that stayed clear while disabled leaves irq low once enabled. Each set bit then holds irq up
+    // until its own clear, and IRQ_STATUS reads 0 right after the last one.
+    if (!episode.released && !enable[3]) begin
+      enable[3] = 1'b1;
+      irq_write(ADDR_IRQ_ENABLE, {28'h0, enable}, |(status & enable));
+    end
+    for (int i = 0; i < 4; i++)
+      if (status[i]) begin
+        status[i] = 1'b0;
+        irq_write(ADDR_IRQ_STATUS, 32'h1 << i, |(status & enable));
+      end
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", after the clears"});
+    episodes_run++;
+  endtask
+
+  // one process runs every episode, since each task call is inlined
+  task automatic run_episodes();
+    while (episodes.size() > 0) begin
+      run_episode(episodes[0]);
+      void'(episodes.pop_front());
+    end
+  endtask
+
+  // a case with only input_error enabled: the first error beat of each frame sets bit 3 and raises irq
+  bit option_error_frames = 1'b0;
+
+  task automatic judge_error_frame();
+    int frame = case_frames;
+    longint expected_edge [$];
+    logic expected_level [$];
+
+    if (error_beat_edge.size() == 0)
+      fail($sformatf("frame %0d: no input error", frame));
+    else begin
+      frame_edge = error_beat_edge[0];
+      expected_edge.push_back(error_beat_edge[0] + INPUT_IRQ_EDGES);
+      expected_level.push_back(1'b1);
+      if (irq_edge.size() != 1 || irq_level[0] !== 1'b1 || irq_edge[0] != expected_edge[0])
+        fail($sformatf("frame %0d: irq changes%s after its first error beat (%s), expected%s", frame,
+                       edge_list(irq_edge, irq_level), input_error_name(error_beat_kind[0]),
+                       edge_list(expected_edge, expected_level)));
+      else
+        note($sformatf("frame %0d: %0d error beats, the first a %s", frame, error_beat_edge.size(),
+                       input_error_name(error_beat_kind[0])));
+    end
+    reg_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_INPUT_ERROR, $sformatf("frame %0d", frame));
+    irq_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_INPUT_ERROR, 1'b0);
+    error_beat_edge.delete();
+    error_beat_kind.delete();
+    irq_edge.delete();
+    irq_level.delete();
+  endtask
+
   task automatic frame_step(input int pc);
     int count = word(pc + 1);
     int tiles = word(pc + 2);
@@ -1404,6 +1844,8 @@
       judge_frame_irq(pc);
     else if (option_targeted_clear && case_frames == 1)
       measure_clear_latency();
+    else if (option_error_frames)
+      judge_error_frame();
     else if (option_clear_irq)
       reg_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
 
@@ -1615,7 +2057,7 @@
     reg_write(ADDR_TRANSFORM_ANGLE, 32'h8000_0000);
     reg_expect(ADDR_TRANSFORM_ANGLE, -32'sd16384, "angle clamp");
     reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(ADDR_IRQ_ENABLE, 32'h7, "all ones");
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_MASK, "all ones");
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
     reg_expect(ADDR_IRQ_ENABLE, 32'h0, "all zeros");
     foreach (RW_ADDRESS[i]) begin
@@ -1625,7 +2067,7 @@
     end
     data = $urandom;
     reg_write(ADDR_IRQ_ENABLE, data);
-    expected[IRQ_ENABLE_INDEX] = data & 32'h7;
+    expected[IRQ_ENABLE_INDEX] = data & IRQ_ENABLE_MASK;
     expect_all(expected, "random contents");
 
     // read-only registers and addresses without a register keep still
@@ -1662,7 +2104,7 @@
       what = $sformatf("reg_rst_n %0d reg_clk cycles into a write", delay_edges);
     foreach (RW_ADDRESS[i])
       reg_write(RW_ADDRESS[i], $urandom);
-    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET ^ $urandom_range(7, 1));
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET ^ $urandom_range(15, 1));
     do
       data = $urandom;
     while (stored_value(RW_ADDRESS[target], data) == stored_value(RW_ADDRESS[target], ~data));
@@ -2079,7 +2521,7 @@
     reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "reset value");
     foreach (patterns[i]) begin
       reg_write(ADDR_IRQ_ENABLE, patterns[i]);
-      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & 32'h7, "read back");
+      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_ENABLE_MASK, "read back");
     end
     reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_ENABLE writes");
     if (irq !== 1'b0)
@@ -2280,6 +2722,227 @@
     run_case(2);
   endtask
 
+  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 (release 2.1) against each kind of input error
+  task automatic test_input_irq();
+    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hFFFF_FFF7, 32'h8, 32'h0, 32'h7};
+    int kinds [4] = '{INPUT_MISSING_START, INPUT_SHORT_LINE, INPUT_LONG_LINE, INPUT_REPEATED_START};
+    logic [7:0] targets [3] = '{ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_STATUS};
+
+    option_input_irq = 1'b1;
+    irq_marks_done = 1'b0;
+    reset_block(RESET_NS);
+
+    // software that never writes IRQ_ENABLE sees release 2.0's registers and irq
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value");
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "reset value");
+    foreach (kinds[i])
+      plan_released(kinds[i], 4'h0);
+    plan_released(INPUT_MISSING_START, 4'h1);
+    run_episodes();
+
+    // contents, then each kind with only input_error enabled
+    foreach (patterns[i]) begin
+      reg_write(ADDR_IRQ_ENABLE, patterns[i]);
+      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_ENABLE_MASK, "read back");
+    end
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_ENABLE writes");
+    if (irq !== 1'b0)
+      fail("irq set by IRQ_ENABLE writes alone");
+    foreach (kinds[i])
+      plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
+
+    // enabled among the others, disabled, and irq as the OR of four bits
+    foreach (kinds[i]) begin
+      plan_episode(kinds[i], 4'h0, 4'hF, ACCESS_NONE, 8'h0, 4'h0, 0);
+      plan_episode(kinds[i], 4'h0, 4'h7, ACCESS_NONE, 8'h0, 4'h0, 0);
+      plan_episode(kinds[i], 4'h0, 4'h0, ACCESS_NONE, 8'h0, 4'h0, 0);
+    end
+    plan_episode(INPUT_MISSING_START, 4'h1, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
+    plan_episode(INPUT_MISSING_START, 4'h1, 4'h9, ACCESS_NONE, 8'h0, 4'h0, 0);
+    plan_episode(INPUT_MISSING_START, 4'h9, 4'h9, ACCESS_NONE, 8'h0, 4'h0, 0);
+    plan_episode(INPUT_SHORT_LINE, 4'h8, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
+
+    // every beat dropped for a missing start reports an error
+    plan_again(4'h0, 4'h8, ACCESS_NONE, 8'h0, 4'h0, 0);
+    plan_again(4'h0, 4'h0, ACCESS_NONE, 8'h0, 4'h0, 0);
+    for (int shift = -1; shift <= 1; shift++) begin
+      plan_again(4'h8, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
+      plan_again(4'h0, 4'h0, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h8, shift);
+    end
+
+    // clears of bit 3 from 0 and from 1, enable writes both ways and clears of STATUS.input_error, each in
+    // the cycle before the error's, in the same cycle and in the cycle after
+    foreach (kinds[i])
+      for (int shift = -1; shift <= 1; shift++) begin
+        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
+        plan_episode(kinds[i], 4'h8, 4'h8, ACCESS_WRITE, ADDR_IRQ_STATUS, 4'h8, shift);
+        plan_episode(kinds[i], 4'h0, 4'h0, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h8, shift);
+        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_IRQ_ENABLE, 4'h0, shift);
+        plan_episode(kinds[i], 4'h0, 4'h8, ACCESS_WRITE, ADDR_STATUS, 4'h8, shift);
+      end
+
+    // errors around and during the acknowledge of reads
+    for (int shift = -20; shift <= 3; shift++)
+      plan_episode(INPUT_SHORT_LINE, 4'h0, 4'h8, ACCESS_READ, ADDR_IRQ_STATUS, 4'h0, shift);
+    for (int shift = -18; shift <= 3; shift += 3)
+      foreach (targets[i])
+        plan_episode(INPUT_LONG_LINE, 4'h0, i == 1 ? 4'h7 : 4'h8, ACCESS_READ, targets[i], 4'h0, shift);
+    foreach (kinds[i])
+      foreach (targets[j])
+        plan_episode(kinds[i], kinds[i] == INPUT_MISSING_START ? 4'h1 : 4'h0, 4'hB, ACCESS_READ, targets[j], 4'h0,
+                     -4 - 3 * j);
+    run_episodes();
+    note($sformatf("%0d input errors, each with its registers and irq checked", episodes_run));
+
+    // the errors case with only input_error enabled, against the reference model
+    option_error_frames = 1'b1;
+    option_late_start = 1'b1;
+    source_gap_percent = 20;
+    sink_mode = SINK_RANDOM;
+    sink_percent = 40;
+    reset_block(RESET_NS);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
+    begin_case("errors");
+    error_beat_edge.delete();
+    error_beat_kind.delete();
+    irq_edge.delete();
+    irq_level.delete();
+    run_case(0);
+  endtask
+
+  // a reset of one domain in mid-traffic, and an access in the first reg_clk cycle after it
+  task automatic reset_then_access(input bit core, input bit write, input logic [7:0] address,
+                                   input logic [31:0] data, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    bit acknowledged;
+    string access = "read";
+
+    if (write)
+      access = "write";
+    reg_lock();
+    #($urandom_range(19, 0) * 1.0);
+    apply_reset(core, !core, RESET_NS);
+    reg_locked_transfer(write, address, data, value, acknowledged);
+    reg_unlock();
+    if (!acknowledged || (!write && value !== expected))
+      fail($sformatf("%s: first access after the release, a %s of %02h, returned %s, expected %s", what, access,
+                     address, hex32(value), hex32(expected)));
+  endtask
+
+  // beats of the errors case's first frame, which starts with six beats without in_sof
+  task automatic error_traffic(input string what);
+    logic [31:0] status;
+    int beats;
+
+    accepted_base = beats_accepted;
+    beats = accepted_base + $urandom_range(2000, 100);
+    queue_beats(0, 4102);
+    wait (beats_accepted >= beats);
+    reg_read(ADDR_IRQ_STATUS, status);
+    if (status !== IRQ_INPUT_ERROR || irq !== 1'b1)
+      fail($sformatf("%s: IRQ_STATUS %s and irq %b after a missing start", what, hex32(status), irq));
+  endtask
+
+  task automatic expect_reset_state(input string what);
+    logic [31:0] status;
+
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, what);
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
+    reg_read(ADDR_STATUS, status);
+    if (status[3] !== 1'b0 || irq !== 1'b0)
+      fail($sformatf("%s: STATUS %s and irq %b", what, hex32(status), irq));
+  endtask
+
+  // IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 across each reset alone
+  task automatic test_input_irq_resets();
+    logic [31:0] status;
+    int falls;
+
+    option_input_irq = 1'b1;
+    irq_marks_done = 1'b0;
+    source_gap_percent = 10;
+    reset_block(RESET_NS);
+    expect_reset_state("reset value");
+    load_case("errors");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
+    error_traffic("before rst_n");
+
+    // rst_n alone; irq falls with it, and a missing start after it leaves bit 3 at its reset value
+    fork
+      reset_then_access(1'b1, 1'b0, ADDR_IRQ_ENABLE, 32'h0, IRQ_ENABLE_RESET, "rst_n in mid-traffic");
+      begin
+        wait (!rst_n);
+        #(RESET_NS / 2.0);
+        if (irq !== 1'b0)
+          fail("irq still 1 during rst_n");
+      end
+    join
+    abort_source();
+    expect_reset_state("after rst_n in mid-traffic");
+    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
+    drive_beats(1, 1'b0, 1'b0, 0);
+    wait_cycles(INPUT_IRQ_EDGES + SETTLE_CYCLES);
+    reg_read(ADDR_STATUS, status);
+    if (status[3] !== 1'b1)
+      fail("STATUS.input_error not set by a missing start after rst_n");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "a missing start after rst_n");
+    if (irq !== 1'b0)
+      fail("irq set by a missing start after rst_n");
+
+    // rst_n alone with a write of IRQ_ENABLE first, which is performed
+    reg_write(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR);
+    reg_write(ADDR_STATUS, STATUS_INPUT_ERROR);
+    error_traffic("before the second rst_n");
+    reset_then_access(1'b1, 1'b1, ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR, 32'h0, "rst_n with a write first");
+    abort_source();
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_INPUT_ERROR, "IRQ_ENABLE written first after rst_n");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_n with a write first");
+    wait_cycles(MOSAIC_CLEAR_CYCLES + 100);
+    drive_beats(1, 1'b0, 1'b0, 0);
+    wait_cycles(INPUT_IRQ_EDGES + SETTLE_CYCLES);
+    if (irq !== 1'b1)
+      fail("irq not set by a missing start with IRQ_ENABLE written first after rst_n");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_INPUT_ERROR, "a missing start after rst_n, enabled");
+
+    // reg_rst_n alone leaves bit 3, its enable and irq, and a read or a clear follows at once
+    reg_write(ADDR_IRQ_STATUS, IRQ_INPUT_ERROR);
+    error_traffic("before reg_rst_n");
+    falls = irq_falls;
+    reset_then_access(1'b0, 1'b0, ADDR_IRQ_ENABLE, 32'h0, IRQ_INPUT_ERROR, "reg_rst_n in mid-traffic");
+    reset_then_access(1'b0, 1'b0, ADDR_IRQ_STATUS, 32'h0, IRQ_INPUT_ERROR, "reg_rst_n in mid-traffic");
+    if (irq_falls != falls || irq !== 1'b1)
+      fail("irq fell across reg_rst_n");
+    reset_then_access(1'b0, 1'b1, ADDR_IRQ_STATUS, IRQ_INPUT_ERROR, 32'h0, "reg_rst_n with a clear first");
+    wait_cycles(4 * REG_ACK_CYCLES);
+    if (irq !== 1'b0)
+      fail("irq still 1 after a clear written first after reg_rst_n");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "a clear written first after reg_rst_n");
+
+    // an input error while reg_rst_n is asserted sets bit 3 in the core
+    abort_source();
+    if (!parse_started || parse_tail)
+      fail("frame input not in progress for an error during reg_rst_n");
+    fork
+      reset_then_access(1'b0, 1'b0, ADDR_IRQ_STATUS, 32'h0, IRQ_INPUT_ERROR, "an error during reg_rst_n");
+      begin
+        wait (!reg_rst_n);
+        drive_beats(1, 1'b1, 1'b0, 0);
+      end
+    join
+    if (irq !== 1'b1)
+      fail("irq not set by an error during reg_rst_n");
+    reg_read(ADDR_STATUS, status);
+    if (status[3] !== 1'b1)
+      fail("STATUS.input_error not set by an error during reg_rst_n");
+
+    // both resets, with a read of IRQ_STATUS first
+    reg_lock();
+    apply_reset(1'b1, 1'b1, RESET_NS);
+    reg_unlock();
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "first access after both resets");
+    expect_reset_state("after both resets");
+  endtask
+
   // main
   initial begin
     int watchdog_us;
@@ -2325,6 +2988,10 @@
         test_irq_enable();
       "fit_irq":
         test_fit_irq();
+      "input_irq":
+        test_input_irq();
+      "input_irq_resets":
+        test_input_irq_resets();
       default:
         fail({"unknown test ", test_name});
     endcase
