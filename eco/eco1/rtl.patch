--- a/rtl/efov_regs.sv
+++ b/rtl/efov_regs.sv
@@ -86,6 +86,7 @@
   localparam logic [7:0] FIT_STATUS_ADDR = 8'h40;
   localparam logic [7:0] FRAME_COUNT_ADDR = 8'h44;
   localparam logic [7:0] FRAME_CYCLES_ADDR = 8'h48;
+  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h4C;
 
   localparam logic signed [31:0] ANGLE_LIMIT = 32'sd16384;
 
@@ -100,10 +101,14 @@
   logic               ctrl_write;
   logic               status_write;
   logic               irq_status_write;
+  logic               irq_enable_write;
 
   logic               input_error_flag;
-  logic [1:0]         irq_status;
-  logic [1:0]         irq_status_next;
+  logic [2:0]         irq_status;
+  logic [2:0]         irq_status_next;
+  logic [2:0]         irq_enable;
+  logic [2:0]         irq_enable_next;
+  logic               fit_failed_event;
   logic signed [15:0] angle;
   logic signed [31:0] written_angle;
   logic signed [15:0] clamped_angle;
@@ -144,6 +149,7 @@
   assign ctrl_write = write & (access_addr == CTRL_ADDR);
   assign status_write = write & (access_addr == STATUS_ADDR);
   assign irq_status_write = write & (access_addr == IRQ_STATUS_ADDR);
+  assign irq_enable_write = write & (access_addr == IRQ_ENABLE_ADDR);
 
   // commands
   always_ff @(posedge clk or negedge rst_n) begin
@@ -157,16 +163,22 @@
   end
 
   // sticky flags, a set wins over a clear
-  assign irq_status_next = {flush_done, frame_done} | (irq_status & ~({2{irq_status_write}} & access_wdata[1:0]));
+  // a failed fit sets its flag only while enabled, so that software unaware of IRQ_ENABLE sees no change
+  assign fit_failed_event = motion_update & fit_failed & irq_enable[2];
+  assign irq_status_next = {fit_failed_event, flush_done, frame_done}
+                         | (irq_status & ~({3{irq_status_write}} & access_wdata[2:0]));
+  assign irq_enable_next = irq_enable_write ? access_wdata[2:0] : irq_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b011;
       irq <= 1'b0;
       input_error_flag <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
-      irq <= |irq_status_next;
+      irq_enable <= irq_enable_next;
+      irq <= |(irq_status_next & irq_enable_next);
       input_error_flag <= input_error | (input_error_flag & ~(status_write & access_wdata[3]));
     end
   end
@@ -267,7 +279,7 @@
       ID_ADDR: access_rdata = BLOCK_ID;
       CTRL_ADDR: access_rdata = {30'd0, cmd_flush, cmd_start};
       STATUS_ADDR: access_rdata = {27'd0, first_frame, input_error_flag, pending_column, flushing, busy};
-      IRQ_STATUS_ADDR: access_rdata = {30'd0, irq_status};
+      IRQ_STATUS_ADDR: access_rdata = {29'd0, irq_status};
       SEARCH_RANGE_ADDR: access_rdata = {24'd0, cfg_axial, cfg_lateral};
       SHARPNESS_ADDR: access_rdata = {16'd0, cfg_sharpness};
       OUTLIER_ADDR: access_rdata = {24'd0, cfg_outlier};
@@ -283,6 +295,7 @@
       FIT_STATUS_ADDR: access_rdata = {14'd0, fit_skipped_q, fit_failed_q, 2'd0, fit_kept_q, 2'd0, fit_weighted_q};
       FRAME_COUNT_ADDR: access_rdata = frame_count;
       FRAME_CYCLES_ADDR: access_rdata = frame_cycles;
+      IRQ_ENABLE_ADDR: access_rdata = {29'd0, irq_enable};
       default: access_rdata = 32'd0;
     endcase
   end
