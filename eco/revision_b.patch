diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index 8f797ad..1cf1fcd 100644
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -39,6 +39,7 @@ module trk_regs (
   input  logic         pass_started,
   input  logic         pass_done,
   input  logic [3:0]   part_overrun,
+  input  logic         frame_error,
 
   output logic [127:0] key,
   output logic [95:0]  nonce,
@@ -67,7 +68,7 @@ module trk_regs (
   input  logic [31:0]  cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B01;
+  localparam logic [31:0] ID_VALUE = 32'h54524B02;
 
   localparam logic [5:0] REG_ID           = 6'h00;
   localparam logic [5:0] REG_CAPS         = 6'h01;
@@ -115,9 +116,9 @@ module trk_regs (
   logic        known;
   logic [31:0] read_value;
 
-  logic [5:0]  irq_status;
-  logic [5:0]  irq_enable;
-  logic [5:0]  irq_set;
+  logic [6:0]  irq_status;
+  logic [6:0]  irq_enable;
+  logic [6:0]  irq_set;
   logic        irq_level;
   logic [3:0]  overrun_seen;
   logic        chip_running;
@@ -169,8 +170,8 @@ module trk_regs (
     case (offset)
       REG_ID:           read_value = ID_VALUE;
       REG_STATUS:       read_value = status_value;
-      REG_IRQ_STATUS:   read_value = {26'd0, irq_status};
-      REG_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
+      REG_IRQ_STATUS:   read_value = {25'd0, irq_status};
+      REG_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
       REG_SMP_COUNT:    read_value = smp_count;
       REG_SNAP_THRESH:  read_value = {29'd0, threshold};
       REG_SNAP_TIME0:   read_value = snap_time0;
@@ -318,7 +319,7 @@ module trk_regs (
 
       if (top_write) begin
         case (offset)
-          REG_IRQ_ENABLE:  irq_enable     <= host_wdata[5:0];
+          REG_IRQ_ENABLE:  irq_enable     <= host_wdata[6:0];
           REG_SNAP_THRESH: threshold      <= host_wdata[2:0];
           REG_KEY0:        key[127:96]    <= host_wdata;
           REG_KEY1:        key[95:64]     <= host_wdata;
@@ -335,7 +336,7 @@ module trk_regs (
   end
 
   // interrupts
-  assign irq_set = {|(part_overrun & ~overrun_seen), snap_refused | refused_pulse,
+  assign irq_set = {frame_error, |(part_overrun & ~overrun_seen), snap_refused | refused_pulse,
                     chip_done, pass_done, pass_started, capture_done};
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -346,7 +347,7 @@ module trk_regs (
     end else begin
       overrun_seen <= part_overrun;
       if (top_write && offset == REG_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~host_wdata[5:0]) | irq_set;
+        irq_status <= (irq_status & ~host_wdata[6:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
diff --git a/rtl/trk_smp_in.sv b/rtl/trk_smp_in.sv
index cfe3f96..f9dc50b 100644
--- a/rtl/trk_smp_in.sv
+++ b/rtl/trk_smp_in.sv
@@ -13,9 +13,15 @@ module trk_smp_in (
   output logic [3:0]  smp_l1_q,
   output logic [3:0]  smp_l5_i,
   output logic [3:0]  smp_l5_q,
-  output logic [31:0] smp_count
+  output logic [31:0] smp_count,
+  output logic        frame_error
 );
 
+  logic       framed;
+  logic [1:0] frame_count;
+  logic       frame_due;
+  logic       frame_miss;
+
   // pin registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -47,4 +53,31 @@ module trk_smp_in (
     end
   end
 
+  // sample framing monitor
+  // A sample is due exactly four cycles after the one before. A sample that
+  // comes early, or a due one that does not come, is a framing error, and the
+  // monitor then frames again on the next sample without reporting it.
+  assign frame_due  = frame_count == 2'd3;
+  assign frame_miss = framed & (smp_valid != frame_due);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      framed      <= 1'b0;
+      frame_count <= '0;
+      frame_error <= 1'b0;
+    end else begin
+      frame_error <= frame_miss;
+      if (frame_miss) begin
+        framed <= 1'b0;
+      end else if (smp_valid) begin
+        framed <= 1'b1;
+      end
+      if (smp_valid || !framed) begin
+        frame_count <= '0;
+      end else begin
+        frame_count <= frame_count + 2'd1;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/trk_top.sv b/rtl/trk_top.sv
index 8606a9c..2cd0b23 100644
--- a/rtl/trk_top.sv
+++ b/rtl/trk_top.sv
@@ -70,6 +70,7 @@ module trk_top (
   logic [3:0]  sample_l5_i;
   logic [3:0]  sample_l5_q;
   logic [31:0] smp_count;
+  logic        frame_error;
   logic        capture_armed;
 
   trk_smp_in u_smp_in (
@@ -87,7 +88,8 @@ module trk_top (
     .smp_l1_q      (sample_l1_q),
     .smp_l5_i      (sample_l5_i),
     .smp_l5_q      (sample_l5_q),
-    .smp_count     (smp_count)
+    .smp_count     (smp_count),
+    .frame_error   (frame_error)
   );
 
   // host interface
@@ -227,6 +229,7 @@ module trk_top (
     .pass_started    (pass_started),
     .pass_done       (pass_done),
     .part_overrun    (mid_sts_overrun),
+    .frame_error     (frame_error),
     .key             (key),
     .nonce           (nonce),
     .ctr_we          (ctr_we),
