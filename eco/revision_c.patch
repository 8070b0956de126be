diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index 1cf1fcd..7100875 100644
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -40,6 +40,8 @@ module trk_regs (
   input  logic         pass_done,
   input  logic [3:0]   part_overrun,
   input  logic         frame_error,
+  output logic         conjugate_l1,
+  output logic         conjugate_l5,
 
   output logic [127:0] key,
   output logic [95:0]  nonce,
@@ -68,7 +70,7 @@ module trk_regs (
   input  logic [31:0]  cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B02;
+  localparam logic [31:0] ID_VALUE = 32'h54524B03;
 
   localparam logic [5:0] REG_ID           = 6'h00;
   localparam logic [5:0] REG_CAPS         = 6'h01;
@@ -76,6 +78,7 @@ module trk_regs (
   localparam logic [5:0] REG_IRQ_STATUS   = 6'h03;
   localparam logic [5:0] REG_IRQ_ENABLE   = 6'h04;
   localparam logic [5:0] REG_SMP_COUNT    = 6'h05;
+  localparam logic [5:0] REG_SMP_CFG      = 6'h06;
   localparam logic [5:0] REG_SNAP_CMD     = 6'h08;
   localparam logic [5:0] REG_SNAP_THRESH  = 6'h09;
   localparam logic [5:0] REG_SNAP_TIME0   = 6'h0A;
@@ -151,7 +154,7 @@ module trk_regs (
   always_comb begin
     known = 1'b1;
     case (offset)
-      REG_ID, REG_CAPS, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SMP_COUNT,
+      REG_ID, REG_CAPS, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SMP_COUNT, REG_SMP_CFG,
       REG_SNAP_CMD, REG_SNAP_THRESH, REG_SNAP_TIME0, REG_SNAP_TIME1,
       REG_RPL_CMD, REG_RPL_INTERVAL,
       REG_KEY0, REG_KEY1, REG_KEY2, REG_KEY3,
@@ -173,6 +176,7 @@ module trk_regs (
       REG_IRQ_STATUS:   read_value = {25'd0, irq_status};
       REG_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
       REG_SMP_COUNT:    read_value = smp_count;
+      REG_SMP_CFG:      read_value = {30'd0, conjugate_l5, conjugate_l1};
       REG_SNAP_THRESH:  read_value = {29'd0, threshold};
       REG_SNAP_TIME0:   read_value = snap_time0;
       REG_SNAP_TIME1:   read_value = snap_time1;
@@ -286,6 +290,8 @@ module trk_regs (
     if (!rst_n) begin
       threshold     <= 3'd2;
       irq_enable    <= '0;
+      conjugate_l1  <= 1'b0;
+      conjugate_l5  <= 1'b0;
       key           <= '0;
       nonce         <= '0;
       chip_raddr    <= '0;
@@ -320,6 +326,7 @@ module trk_regs (
       if (top_write) begin
         case (offset)
           REG_IRQ_ENABLE:  irq_enable     <= host_wdata[6:0];
+          REG_SMP_CFG:     {conjugate_l5, conjugate_l1} <= host_wdata[1:0];
           REG_SNAP_THRESH: threshold      <= host_wdata[2:0];
           REG_KEY0:        key[127:96]    <= host_wdata;
           REG_KEY1:        key[95:64]     <= host_wdata;
diff --git a/rtl/trk_smp_in.sv b/rtl/trk_smp_in.sv
index f9dc50b..a041ac2 100644
--- a/rtl/trk_smp_in.sv
+++ b/rtl/trk_smp_in.sv
@@ -7,16 +7,20 @@ module trk_smp_in (
   input  logic [3:0]  pin_l5_i,
   input  logic [3:0]  pin_l5_q,
   input  logic        capture_armed,
+  input  logic        conjugate_l1,
+  input  logic        conjugate_l5,
   output logic        smp_valid,
   output logic        smp_first,
   output logic [3:0]  smp_l1_i,
-  output logic [3:0]  smp_l1_q,
+  output logic [3:0]  sample_l1_q,
   output logic [3:0]  smp_l5_i,
-  output logic [3:0]  smp_l5_q,
+  output logic [3:0]  sample_l5_q,
   output logic [31:0] smp_count,
   output logic        frame_error
 );
 
+  logic [3:0] smp_l1_q;
+  logic [3:0] smp_l5_q;
   logic       framed;
   logic [1:0] frame_count;
   logic       frame_due;
@@ -41,6 +45,12 @@ module trk_smp_in (
     end
   end
 
+  // spectral inversion
+  // The complement follows the pin register so that the pins keep their input
+  // budget. The pin register keeps its names, since the ECO pairs registers by name.
+  assign sample_l1_q = smp_l1_q ^ {4{conjugate_l1}};
+  assign sample_l5_q = smp_l5_q ^ {4{conjugate_l5}};
+
   // snapshot mark
   assign smp_first = smp_valid & capture_armed;
 
diff --git a/rtl/trk_top.sv b/rtl/trk_top.sv
index 2cd0b23..c415329 100644
--- a/rtl/trk_top.sv
+++ b/rtl/trk_top.sv
@@ -72,6 +72,8 @@ module trk_top (
   logic [31:0] smp_count;
   logic        frame_error;
   logic        capture_armed;
+  logic        conjugate_l1;
+  logic        conjugate_l5;
 
   trk_smp_in u_smp_in (
     .clk           (clk),
@@ -82,12 +84,14 @@ module trk_top (
     .pin_l5_i      (smp_l5_i),
     .pin_l5_q      (smp_l5_q),
     .capture_armed (capture_armed),
+    .conjugate_l1  (conjugate_l1),
+    .conjugate_l5  (conjugate_l5),
     .smp_valid     (sample_valid),
     .smp_first     (sample_first),
     .smp_l1_i      (sample_l1_i),
-    .smp_l1_q      (sample_l1_q),
+    .sample_l1_q   (sample_l1_q),
     .smp_l5_i      (sample_l5_i),
-    .smp_l5_q      (sample_l5_q),
+    .sample_l5_q   (sample_l5_q),
     .smp_count     (smp_count),
     .frame_error   (frame_error)
   );
@@ -230,6 +234,8 @@ module trk_top (
     .pass_done       (pass_done),
     .part_overrun    (mid_sts_overrun),
     .frame_error     (frame_error),
+    .conjugate_l1    (conjugate_l1),
+    .conjugate_l5    (conjugate_l5),
     .key             (key),
     .nonce           (nonce),
     .ctr_we          (ctr_we),
