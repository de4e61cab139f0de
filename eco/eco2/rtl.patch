--- a/rtl/efov_regs.sv
+++ b/rtl/efov_regs.sv
@@ -104,11 +104,12 @@
   logic               irq_enable_write;
 
   logic               input_error_flag;
-  logic [2:0]         irq_status;
-  logic [2:0]         irq_status_next;
-  logic [2:0]         irq_enable;
-  logic [2:0]         irq_enable_next;
+  logic [3:0]         irq_status;
+  logic [3:0]         irq_status_next;
+  logic [3:0]         irq_enable;
+  logic [3:0]         irq_enable_next;
   logic               fit_failed_event;
+  logic               input_error_event;
   logic signed [15:0] angle;
   logic signed [31:0] written_angle;
   logic signed [15:0] clamped_angle;
@@ -163,16 +164,17 @@
   end
 
   // sticky flags, a set wins over a clear
-  // a failed fit sets its flag only while enabled, so that software unaware of IRQ_ENABLE sees no change
+  // a failed fit or an input error sets its flag only while enabled, so that software unaware of IRQ_ENABLE sees no change
   assign fit_failed_event = motion_update & fit_failed & irq_enable[2];
-  assign irq_status_next = {fit_failed_event, flush_done, frame_done}
-                         | (irq_status & ~({3{irq_status_write}} & access_wdata[2:0]));
-  assign irq_enable_next = irq_enable_write ? access_wdata[2:0] : irq_enable;
+  assign input_error_event = input_error & irq_enable[3];
+  assign irq_status_next = {input_error_event, fit_failed_event, flush_done, frame_done}
+                         | (irq_status & ~({4{irq_status_write}} & access_wdata[3:0]));
+  assign irq_enable_next = irq_enable_write ? access_wdata[3:0] : irq_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 3'b000;
-      irq_enable <= 3'b011;
+      irq_status <= 4'b0000;
+      irq_enable <= 4'b0011;
       irq <= 1'b0;
       input_error_flag <= 1'b0;
     end else begin
@@ -279,7 +281,7 @@
       ID_ADDR: access_rdata = BLOCK_ID;
       CTRL_ADDR: access_rdata = {30'd0, cmd_flush, cmd_start};
       STATUS_ADDR: access_rdata = {27'd0, first_frame, input_error_flag, pending_column, flushing, busy};
-      IRQ_STATUS_ADDR: access_rdata = {29'd0, irq_status};
+      IRQ_STATUS_ADDR: access_rdata = {28'd0, irq_status};
       SEARCH_RANGE_ADDR: access_rdata = {24'd0, cfg_axial, cfg_lateral};
       SHARPNESS_ADDR: access_rdata = {16'd0, cfg_sharpness};
       OUTLIER_ADDR: access_rdata = {24'd0, cfg_outlier};
@@ -295,7 +297,7 @@
       FIT_STATUS_ADDR: access_rdata = {14'd0, fit_skipped_q, fit_failed_q, 2'd0, fit_kept_q, 2'd0, fit_weighted_q};
       FRAME_COUNT_ADDR: access_rdata = frame_count;
       FRAME_CYCLES_ADDR: access_rdata = frame_cycles;
-      IRQ_ENABLE_ADDR: access_rdata = {29'd0, irq_enable};
+      IRQ_ENABLE_ADDR: access_rdata = {28'd0, irq_enable};
       default: access_rdata = 32'd0;
     endcase
   end
