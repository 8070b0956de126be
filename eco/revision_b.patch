diff --git a/design.json b/design.json
index 3944eec..98becdc 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=dr4 +seed=1",
       "+test=dr6 +seed=1",
       "+test=axi +seed=1",
-      "+test=conflicts +seed=1",
+      "+test=conflicts,framing +seed=1",
       "+test=axi +seed=2",
       "+test=conflicts +seed=2",
       "+test=scan +seed=1",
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
diff --git a/tb/trk_tb.sv b/tb/trk_tb.sv
index 08bde72..f1812ee 100644
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -146,15 +146,148 @@ module trk_tb;
     return lo + random_below(hi - lo + 1);
   endfunction
 
+  // Sample framing monitor as the specification gives it, stepped at each negedge for the clk
+  // edge just taken. The pin register takes the smp_valid driven at the negedge before its edge,
+  // and the core takes its first edge three edges after rst_n rises, behind the synchronizer
+  // (the first edge in scan mode).
+  // Register writes land WRITE_EDGES edges after their address and data handshake, and irq
+  // follows IRQ_STATUS through one clk register and the aclk register. The specification gives
+  // neither delay. The irq path is that of revision A's register file, and the write delay is
+  // the one at which an error found in the cycle of a W1C keeps bit 6 set.
+  localparam int WRITE_EDGES = 2;
+
+  typedef struct {
+    longint unsigned at;
+    bit status;
+    bit value;
+  } framing_write_t;
+
+  int rst_high_run = 0;
+  bit frame_on = 1'b0;
+  longint unsigned frame_last = 0;
+  bit framing_bit = 1'b0;
+  bit framing_enable = 1'b0;
+  bit framing_level = 1'b0;
+  bit framing_irq = 1'b0;
+  bit aclk_next = 1'b0;
+  longint unsigned aclk_ref = 0;
+  longint unsigned framing_changed = 0;
+  longint unsigned framing_sets[$];
+  longint unsigned framing_errors[$];
+  framing_write_t framing_writes[$];
+  bit framing_watch = 1'b0;
+  int framing_irq_checks = 0;
+  bit framing_irq_failed = 1'b0;
+
+  function automatic bit is_aclk_edge(longint unsigned e);
+    return ((e - aclk_ref) % 2) == 0;
+  endfunction
+
+  function automatic void framing_error(longint unsigned e);
+    frame_on = 1'b0;
+    framing_errors.push_back(e);
+    framing_sets.push_back(e + 2);
+  endfunction
+
+  function automatic void framing_step();
+    longint unsigned k;
+    bit clear;
+    bit set;
+    bit next_bit;
+    framing_write_t kept[$];
+    k = cycle;
+    rst_high_run = rst_n === 1'b1 ? rst_high_run + 1 : 0;
+    if (rst_high_run < (scan_mode ? 1 : 3)) begin
+      if (framing_bit)
+        framing_changed = k;
+      frame_on = 1'b0;
+      framing_bit = 1'b0;
+      framing_enable = 1'b0;
+      framing_level = 1'b0;
+      framing_irq = 1'b0;
+      framing_sets = {};
+      framing_writes = {};
+    end else begin
+      if (aclk_next)
+        framing_irq = framing_level;
+      framing_level = framing_bit & framing_enable;
+      clear = 1'b0;
+      foreach (framing_writes[i])
+        if (framing_writes[i].at == k) begin
+          if (framing_writes[i].status)
+            clear |= framing_writes[i].value;
+          else
+            framing_enable = framing_writes[i].value;
+        end else begin
+          kept.push_back(framing_writes[i]);
+        end
+      framing_writes = kept;
+      set = 1'b0;
+      while (framing_sets.size() > 0 && framing_sets[0] <= k)
+        set |= framing_sets.pop_front() == k;
+      if (frame_on && k - frame_last == 4) begin
+        if (smp_valid === 1'b1)
+          frame_last = k;
+        else
+          framing_error(k);
+      end else if (frame_on && smp_valid === 1'b1) begin
+        framing_error(k);
+      end else if (smp_valid === 1'b1) begin
+        frame_on = 1'b1;
+        frame_last = k;
+      end
+      next_bit = (framing_bit & !clear) | set;
+      if (next_bit != framing_bit)
+        framing_changed = k;
+      framing_bit = next_bit;
+    end
+    aclk_next = aclk_phase === 1'b1;
+    if (aclk_next)
+      aclk_ref = k + 1;
+    if (framing_watch && rst_n === 1'b1) begin
+      framing_irq_checks++;
+      if (irq !== framing_irq && !framing_irq_failed) begin
+        fail($sformatf("irq is %b after clk edge %0d, the framing monitor gives %b (IRQ_STATUS bit 6 %b, enable %b)",
+                       irq, k, framing_irq, framing_bit, framing_enable));
+        framing_irq_failed = 1'b1;
+      end
+    end
+  endfunction
+
+  // a write to IRQ_STATUS or IRQ_ENABLE whose address and data were taken at edge h
+  function automatic void framing_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
+                                        longint unsigned h);
+    framing_write_t w;
+    if (strb != 4'hF || (addr != A_IRQ_STATUS && addr != A_IRQ_ENABLE))
+      return;
+    w.at = h + WRITE_EDGES;
+    w.status = addr == A_IRQ_STATUS;
+    w.value = data[IRQ_FRAMING];
+    framing_writes.push_back(w);
+  endfunction
+
   // sample input, one cycle in four
   int smp_phase = 0;
   int count_base = 0;
   bit sample_constant_mode = 1'b0;
   logic [15:0] sample_constant = '0;
 
+  // A planned stream replaces the phase for as many cycles as it holds, from the cycle after
+  // the next regular sample. The edge of that sample is kept in plan_base.
+  bit plan_request[$];
+  bit plan_pending = 1'b0;
+  bit smp_plan[$];
+  longint unsigned plan_base = 0;
+
   always @(negedge clk) begin
     logic [15:0] value;
-    if (smp_phase == 0) begin
+    bit valid;
+    framing_step();
+    if (smp_plan.size() > 0)
+      valid = smp_plan.pop_front();
+    else
+      valid = smp_phase == 0;
+    if (valid) begin
       value = sample_constant_mode ? sample_constant : random_sample();
       samples.push_back(value);
       {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = value;
@@ -163,7 +296,12 @@ module trk_tb;
       {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = random_sample();
       smp_valid = 1'b0;
     end
-    smp_phase = (smp_phase + 1) % 4;
+    smp_phase = valid ? 1 : (smp_phase + 1) % 4;
+    if (plan_pending && valid && smp_plan.size() == 0) begin
+      smp_plan = plan_request;
+      plan_base = cycle + 1;
+      plan_pending = 1'b0;
+    end
   end
 
   // scoreboard state
@@ -189,6 +327,11 @@ module trk_tb;
   bit [5:0] high_sums[];
   bit [5:0] low_sums[];
 
+  // tracking records kept for a comparison between two runs of one stimulus
+  bit record_log_on = 1'b0;
+  logic [63:0] record_log0[$];
+  logic [63:0] record_log1[$];
+
   // first beats of the snapshot records as they arrive, and the count of them that stops the stream
   logic [63:0] snap_heads[$];
   int stop_after_snapshots = -1;
@@ -318,6 +461,10 @@ module trk_tb;
     case (kind)
       1: begin
         tracking_records++;
+        if (record_log_on) begin
+          record_log0.push_back(beat0);
+          record_log1.push_back(beat1);
+        end
         if (beat1[63:54] != 0)
           fail($sformatf("tracking record with bits 63:54 of beat 1 set: %s",
                          record_text(beat0, beat1)));
@@ -568,7 +715,9 @@ module trk_tb;
   end
 
   // interrupts
-  logic [5:0] irq_seen = '0;
+  logic [6:0] irq_seen = '0;
+  int framing_reads = 0;
+  int framing_open_reads = 0;
 
   // register set-up of one channel, written as software would
   function automatic logic [31:0] l5_chip_value(logic [12:0] xb_init, int n,
@@ -797,10 +946,12 @@ module trk_tb;
   endfunction
 
   // watchdog, looked at every thousand cycles
+  longint unsigned test_start = 0;
+
   initial begin
     forever begin
       #(period_ns * 1000.0);
-      if (cycle > watchdog_cycles) begin
+      if (cycle - test_start > watchdog_cycles) begin
         $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
         $error("watchdog");
         $finish;
@@ -924,8 +1075,10 @@ module trk_tb;
       bit aw_done;
       bit w_done;
       bit b_seen;
+      bit taken;
       logic [1:0] b_first;
       bit ok;
+      taken = 1'b0;
       aw_wait = request.at_once ? 0 : draw_delay(valid_delay_max);
       w_wait = request.at_once ? 0 : draw_delay(valid_delay_max);
       b_wait = draw_delay(ready_delay_max);
@@ -963,6 +1116,10 @@ module trk_tb;
         end
         if (drive_wvalid && s_axi_wready === 1'b1)
           w_done = 1'b1;
+        if (aw_done && w_done && !taken) begin
+          taken = 1'b1;
+          framing_write(request.addr, request.data, request.strb, cycle + 1);
+        end
         if (s_axi_bvalid === 1'b1 && !(aw_done && w_done) && !drive_bready)
           fail($sformatf("write %04h: response before address and data", request.addr));
         if (drive_bready && s_axi_bvalid === 1'b1) begin
@@ -1145,10 +1302,25 @@ module trk_tb;
     task irq_poll();
       logic [31:0] value;
       reg_read(A_IRQ_STATUS, value);
-      check(value[31:6] == 0, $sformatf("IRQ_STATUS reserved bits read %08h", value));
-      irq_seen |= value[5:0];
-      if (value[5:0] != 0)
-        reg_write(A_IRQ_STATUS, {26'b0, value[5:0]});
+      check(value[31:7] == 0, $sformatf("IRQ_STATUS reserved bits read %08h", value));
+      framing_read_check(value, "in a poll");
+      irq_seen |= value[6:0];
+      if (value[6:0] != 0)
+        reg_write(A_IRQ_STATUS, {25'b0, value[6:0]});
+    endtask
+
+    // Bit 6 of an IRQ_STATUS read against the monitor model. The read takes the register at one
+    // edge between its address handshake and its data, so a change inside that window leaves
+    // the bit open.
+    task framing_read_check(input logic [31:0] value, input string when);
+      if (framing_changed < ar_cycle) begin
+        framing_reads++;
+        check(value[IRQ_FRAMING] === framing_bit,
+              $sformatf("IRQ_STATUS %s reads %08h, sample framing error expected %b", when, value,
+                        framing_bit));
+      end else begin
+        framing_open_reads++;
+      end
     endtask
 
     task wait_irq(input int index, input int timeout, input string what);
@@ -1217,7 +1389,7 @@ module trk_tb;
         @(negedge clk);
       release_core();
       wait_cycles(4);
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
       read_caps();
     endtask
 
@@ -1684,11 +1856,19 @@ module trk_tb;
     endtask
 
     task finish_run();
+      logic [31:0] value;
       int now;
       int tracked;
       int snapped;
       int unchecked;
       account("at the end");
+      if (drive_rst_n) begin
+        reg_read(A_IRQ_STATUS, value);
+        check(value[31:7] == 0, $sformatf("IRQ_STATUS reserved bits read %08h at the end", value));
+        framing_read_check(value, "at the end");
+      end
+      $display("note: sample framing monitor: %0d errors in the model, %0d IRQ_STATUS reads compared, %0d open, irq compared in %0d cycles",
+               framing_errors.size(), framing_reads, framing_open_reads, framing_irq_checks);
       now = samples.size();
       foreach (trackers[i]) begin
         tracked += trackers[i].tracking_checked;
@@ -2203,7 +2383,7 @@ module trk_tb;
       tap_clock(1'b1, 1'b0, tdo);
       tap_clock(1'b0, 1'b0, tdo);
       idcode_check("after both resets");
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
 
       // rst_n in each cycle of a partition write and of a partition read
       reg_write(chan_addr(1, 3, REG_CARR_RATE), 32'h0123_4567);
@@ -2216,7 +2396,7 @@ module trk_tb;
       $display("note: partition read takes %0d cycles from address to data", lat);
       for (int d = 0; d <= lat + 2; d++)
         sweep_read_reset(d);
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
 
       // tap_trst_n in each cycle of the memory test start crossing
       // the first pulse comes long after the crossing, so that test must run and leaves done set,
@@ -2231,7 +2411,7 @@ module trk_tb;
     // again, checked from the first sample after the release
     task reset_behind_records();
       int b;
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
       for (int p = 0; p < 4; p++)
         for (int l = 0; l < lanes; l++)
           chan_near_epoch(p, 4 * l + 1, l5_fast_rate(), random_range(24, 64));
@@ -2242,7 +2422,7 @@ module trk_tb;
       reset_core(8);
       reset_values("after rst_n with records in a stopped stream");
       ready_mode = 1;
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
       for (int p = 0; p < 4; p++)
         for (int l = 0; l < lanes; l++)
           chan_near_epoch(p, 4 * l + 2, l5_fast_rate(), random_range(24, 64));
@@ -2501,7 +2681,7 @@ module trk_tb;
       ready_mode = 1;
       wait_cycles(40);
       reset_values("after rst_n in mid-traffic");
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
       for (int p = 0; p < 4; p++)
         chan_near_epoch(p, 2, l5_fast_rate(), random_range(24, 64));
       wait_settled(2000);
@@ -2743,7 +2923,7 @@ module trk_tb;
       tap_dr(18, 64'h0, value);
       check(value[1:0] === 2'b00, $sformatf("MBIST_STAT %05h after rst_n stopped a test",
                                             value[17:0]));
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
 
       // normal operation again
       for (int p = 0; p < 4; p++) begin
@@ -2947,7 +3127,7 @@ module trk_tb;
       ro_case(A_STATUS, 32'h0, "STATUS");
       reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
       reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE at reset");
-      rw_case(A_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
+      rw_case(A_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");
       reg_read(A_SMP_COUNT, saved);
       reg_write(A_SMP_COUNT, 32'h0);
       reg_read(A_SMP_COUNT, value);
@@ -3060,9 +3240,9 @@ module trk_tb;
       wait_cycles(16);
       reg_expect(A_IRQ_STATUS, 32'h10, "IRQ_STATUS after a refused pass");
       check(irq === 1'b1, "irq low with REFUSED pending and enabled");
-      reg_write(A_IRQ_STATUS, 32'h2F);
+      reg_write(A_IRQ_STATUS, 32'h6F);
       reg_expect(A_IRQ_STATUS, 32'h10, "IRQ_STATUS after clearing other bits");
-      reg_write(A_IRQ_ENABLE, 32'h2F);
+      reg_write(A_IRQ_ENABLE, 32'h6F);
       wait_cycles(4);
       check(irq === 1'b0, "irq high with REFUSED disabled");
       reg_write(A_IRQ_ENABLE, 32'h10);
@@ -3209,7 +3389,7 @@ module trk_tb;
       idcode_check("after rst_n in scan mode");
 
       // normal operation right after the release
-      reg_write(A_IRQ_ENABLE, 32'h3F);
+      reg_write(A_IRQ_ENABLE, IRQ_ALL);
       for (int p = 0; p < 4; p++)
         for (int l = 0; l < lanes; l++)
           chan_near_epoch(p, 4 * l, l5_fast_rate(), random_range(24, 64));
@@ -3352,11 +3532,357 @@ module trk_tb;
       wait_irq(IRQ_PASS_DONE, 9000, "pass done");
     endtask
 
+    // sample framing monitor
+    longint unsigned slot_next = 0;
+    int slot_cycles = 0;
+    bit framing_touch = 1'b1;
+    int coincidences = 0;
+    bit parity_seen[string][2];
+
+    // Samples come at the given edges from a regular sample at edge 0, and the regular stream
+    // goes on four edges after the last of them. The errors are those that the specification's
+    // rule gives for the pattern, which the model must agree with. With clear_after at 0 or more,
+    // a W1C of bit 6 lands that many edges after the edge that sets bit 6 for the first error;
+    // an exact case runs only where that edge can be hit from an aclk edge.
+    task framing_case(input string name, input int offsets[$], input int expected[$],
+                      input int clear_after = -1, input bit exact = 1'b0);
+      bit plan[$];
+      longint unsigned base;
+      longint unsigned target;
+      longint unsigned handshake;
+      longint unsigned stop;
+      int known;
+      int last;
+      int found[$];
+      logic [31:0] value;
+      logic [1:0] resp;
+      bit done;
+      bit clear_planned;
+      to_negedge();
+      if (slot_cycles > 0) begin
+        check(cycle <= slot_next, $sformatf("bench: framing case %s starts %0d cycles late", name,
+                                            cycle - slot_next));
+        while (cycle < slot_next)
+          @(negedge clk);
+        slot_next += longint'(slot_cycles);
+      end
+      check(frame_on, $sformatf("bench: framing case %s starts on a stream that is not framed", name));
+      last = 0;
+      foreach (offsets[i])
+        if (offsets[i] > last)
+          last = offsets[i];
+      plan = {};
+      for (int i = 0; i < last; i++)
+        plan.push_back(1'b0);
+      foreach (offsets[i])
+        plan[offsets[i] - 1] = 1'b1;
+      known = framing_errors.size();
+      plan_request = plan;
+      plan_pending = 1'b1;
+      while (plan_pending)
+        @(negedge clk);
+      base = plan_base;
+      parity_seen[name][is_aclk_edge(base)] = 1'b1;
+
+      // W1C from an aclk edge, so that it lands on the planned edge
+      clear_planned = 1'b0;
+      if (clear_after >= 0 && framing_touch && expected.size() > 0) begin
+        target = base + longint'(expected[0] + 2 + clear_after);
+        handshake = target - WRITE_EDGES;
+        if (!is_aclk_edge(handshake) && !exact)
+          handshake++;
+        if (is_aclk_edge(handshake)) begin
+          clear_planned = 1'b1;
+          check(cycle + 3 < handshake, $sformatf("bench: framing case %s: W1C planned too late", name));
+          while (cycle + 3 < handshake)
+            @(negedge clk);
+          axi_write(A_IRQ_STATUS, 32'h40, 4'hF, resp, done, 1'b1);
+          check(done && aw_cycle + 1 == handshake,
+                $sformatf("bench: framing case %s: W1C taken at edge %0d, planned for %0d", name,
+                          aw_cycle + 1, handshake));
+          if (exact && expected[0] + 2 + clear_after == expected[0] + 2)
+            coincidences++;
+        end
+      end
+
+      // the last error of a pattern is at most four edges after its last sample
+      stop = base + longint'(last + 12);
+      while (cycle < stop)
+        @(negedge clk);
+      for (int i = known; i < framing_errors.size(); i++)
+        found.push_back(int'(framing_errors[i] - base));
+      check(found == expected, $sformatf("bench: framing case %s: the model gives errors at %p, expected %p",
+                                         name, found, expected));
+      reg_read(A_IRQ_STATUS, value);
+      check(framing_changed < ar_cycle, $sformatf("bench: framing case %s: IRQ_STATUS read while bit 6 changes", name));
+      framing_read_check(value, $sformatf("after framing case %s", name));
+      if (framing_touch && framing_bit) begin
+        reg_write(A_IRQ_STATUS, 32'h40);
+        wait_cycles(4);
+        reg_read(A_IRQ_STATUS, value);
+        framing_read_check(value, $sformatf("after the W1C of framing case %s", name));
+      end
+      $display("note: framing case %s from edge %0d (%s aclk edge): errors %p%s", name, base,
+               is_aclk_edge(base) ? "on an" : "off an", found,
+               clear_planned ? $sformatf(", W1C at edge %0d", handshake + WRITE_EDGES) : "");
+    endtask
+
+    task framing_cases_wide();
+      framing_case("regular", '{4, 8, 12}, '{});
+      framing_case("one missing", '{4, 12}, '{8});
+      framing_case("two missing", '{4, 16}, '{8});
+      framing_case("three missing", '{4, 20}, '{8});
+      framing_case("late by one", '{4, 9}, '{8});
+      framing_case("late by two", '{4, 10}, '{8});
+      framing_case("late by three", '{4, 11}, '{8});
+      framing_case("one missing, cleared after", '{4, 12}, '{8}, 1);
+      framing_case("late by two, cleared after", '{4, 10}, '{8}, 1);
+      framing_case("missing then missing", '{4, 9, 17}, '{8, 13}, 1);
+      framing_case("error in the W1C cycle", '{4, 12}, '{8}, 0, 1'b1);
+      framing_case("correct stream after re-framing", '{4, 40, 44, 48}, '{8}, 4);
+    endtask
+
+    task framing_cases_close();
+      framing_case("double sample", '{4, 5, 8, 12}, '{5});
+      framing_case("one cycle early", '{4, 5}, '{5});
+      framing_case("two cycles early", '{4, 6}, '{6});
+      framing_case("three cycles early", '{4, 7}, '{7});
+      framing_case("double sample, cleared after", '{4, 5, 8, 12}, '{5}, 1);
+      framing_case("two early, cleared after", '{4, 6}, '{6}, 1);
+      framing_case("three early, cleared after", '{4, 7}, '{7}, 1);
+      framing_case("back to back", '{4, 5, 6, 7, 8}, '{5, 7}, 1);
+      framing_case("early in the W1C cycle", '{4, 5}, '{5}, 0, 1'b1);
+      framing_case("two early in the W1C cycle", '{4, 6}, '{6}, 0, 1'b1);
+      framing_case("correct stream after an early sample", '{4, 5, 8, 12, 16, 20}, '{5}, 2);
+    endtask
+
+    // the regular stream moves by one cycle where the next list would start on the same aclk
+    // phase as the last one
+    task framing_other_phase(input bit phase);
+      if (is_aclk_edge(frame_last + 4) == phase)
+        framing_case("late by one, to the other phase", '{4, 9}, '{8});
+      parity_seen.delete("late by one, to the other phase");
+    endtask
+
+    // every case from both aclk phases of its first sample
+    task framing_parity_check();
+      foreach (parity_seen[name])
+        check(parity_seen[name][0] && parity_seen[name][1],
+              $sformatf("bench: framing case %s ran from one aclk phase only", name));
+    endtask
+
+    // channels in every slot of lane 0 of each partition, L5 and E1, with their first epoch
+    // after `lead` samples
+    task framing_channels(input int lead);
+      logic [27:0] rate;
+      for (int p = 0; p < 4; p++)
+        for (int c = 0; c < 4; c++)
+          if (p >= 2 && c < 2) begin
+            rate = e1_fast_rate();
+            e1_near_epoch(p, c, rate, lead, chips_until(rate, samples.size() + lead + 200));
+          end else begin
+            chan_near_epoch(p, c, l5_fast_rate(), lead);
+          end
+    endtask
+
+    // Early samples are taken by revision A as its lanes take them, which the model does not
+    // follow, so their tracking records are compared between two runs of the same stimulus:
+    // one with bit 6 enabled and cleared around every error, one that never touches it.
+    task framing_close_run(input bit touch, output logic [63:0] beats0[$],
+                           output logic [63:0] beats1[$]);
+      longint unsigned start;
+      int slots;
+      bit phase;
+      start_run();
+      test_state = 32'h5EED_F00D;
+      sample_state = 32'h0DDB_A11E;
+      framing_touch = touch;
+      reg_write(A_IRQ_ENABLE, touch ? 32'h40 : 32'h0);
+      slots = 23;
+      slot_cycles = 128;
+      framing_channels((slots * slot_cycles + 3600) / 4 + 60);
+      foreach (trackers[i])
+        trackers[i].lost = 1'b1;
+      record_log0 = {};
+      record_log1 = {};
+      record_log_on = 1'b1;
+      to_negedge();
+      check(cycle < release_cycle + 3600, "bench: framing channel set-up overran its time");
+      while (cycle < release_cycle + 3600)
+        @(negedge clk);
+      slot_next = cycle;
+      parity_seen.delete();
+      phase = is_aclk_edge(frame_last + 4);
+      framing_cases_close();
+      framing_other_phase(phase);
+      framing_cases_close();
+      slot_cycles = 0;
+      start = cycle;
+      while (record_log0.size() < 16 && cycle - start < 6000)
+        @(negedge clk);
+      wait_cycles(200);
+      record_log_on = 1'b0;
+      beats0 = record_log0;
+      beats1 = record_log1;
+      foreach (beats0[k])
+        $display("note: framing record %s %0d: %s", touch ? "touched" : "untouched", k,
+                 record_text(beats0[k], beats1[k]));
+    endtask
+
+    task test_framing();
+      logic [31:0] value;
+      logic [63:0] touched0[$];
+      logic [63:0] touched1[$];
+      logic [63:0] plain0[$];
+      logic [63:0] plain1[$];
+      int b;
+      int matched;
+      int tracked;
+      int snapped;
+      bit phase;
+      watchdog_cycles = 60000;
+      start_run();
+
+      // revision B's ID and interrupt bit
+      reg_expect(A_ID, ID_VALUE, "ID");
+      reg_write(A_IRQ_ENABLE, 32'h40);
+      reg_expect(A_IRQ_ENABLE, 32'h40, "IRQ_ENABLE with only the framing error");
+
+      // first sample after the reset
+      reg_read(A_IRQ_STATUS, value);
+      check(value === 32'h0, $sformatf("IRQ_STATUS %08h after the first samples", value));
+      framing_read_check(value, "after the first samples");
+      framing_watch = 1'b1;
+
+      // gaps and late samples, with tracking and snapshot records checked against the model
+      framing_channels(900);
+      parity_seen.delete();
+      phase = is_aclk_edge(frame_last + 4);
+      framing_cases_wide();
+      capture(b);
+      framing_other_phase(phase);
+      framing_cases_wide();
+      framing_parity_check();
+      wait_settled(6000);
+      account("after gaps and late samples");
+      tracked = 0;
+      snapped = 0;
+      foreach (trackers[i]) begin
+        tracked += trackers[i].tracking_checked;
+        snapped += trackers[i].snapshots_checked;
+      end
+      check(tracked >= 16 && snapped == 4 * channels,
+            $sformatf("framing: %0d tracking and %0d snapshot records matched across gaps and late samples",
+                      tracked, snapped));
+      $display("note: framing: %0d tracking and %0d snapshot records matched the model across gaps and late samples",
+               tracked, snapped);
+
+      // bit 6 set with its enable clear, then enabled
+      reg_write(A_IRQ_ENABLE, 32'h0);
+      framing_case("enable clear", '{4, 12}, '{8});
+      framing_touch = 1'b0;
+      framing_case("enable clear", '{4, 12}, '{8});
+      framing_touch = 1'b1;
+      reg_expect(A_IRQ_STATUS, 32'h40, "IRQ_STATUS with the framing error disabled", 32'h40);
+      check(irq === 1'b0, "irq high with the framing error disabled");
+      reg_write(A_IRQ_STATUS, 32'h3F);
+      wait_cycles(4);
+      reg_expect(A_IRQ_STATUS, 32'h40, "IRQ_STATUS after a W1C of the other bits", 32'h40);
+      reg_write(A_IRQ_ENABLE, 32'h40);
+      wait_cycles(8);
+      check(irq === 1'b1, "irq low with the framing error enabled");
+      reg_write(A_IRQ_STATUS, 32'h40);
+      wait_cycles(8);
+      check(irq === 1'b0, "irq high after the W1C of the framing error");
+
+      // rst_n with the stream running, released right after a sample
+      reset_core(8);
+      reg_write(A_IRQ_ENABLE, 32'h40);
+      framing_case("regular after rst_n", '{4, 8, 12}, '{});
+
+      // rst_n over a stream of early samples, released one cycle before a sample and then
+      // once with a sample inside the synchronizer
+      framing_reset_over_early(0);
+      framing_reset_over_early(2);
+      framing_reset_after_error();
+
+      // early samples, tracking compared between two runs
+      framing_close_run(1'b1, touched0, touched1);
+      framing_parity_check();
+      framing_close_run(1'b0, plain0, plain1);
+      check(coincidences >= 2, $sformatf("bench: only %0d errors met a W1C in their cycle", coincidences));
+      check(touched0.size() == 16, $sformatf("framing: %0d tracking records under early samples, expected 16",
+                                             touched0.size()));
+      check(touched0.size() == plain0.size(),
+            $sformatf("framing: %0d tracking records with bit 6 cleared, %0d with it untouched",
+                      touched0.size(), plain0.size()));
+      matched = 0;
+      foreach (touched0[k])
+        if (k < plain0.size()) begin
+          check(touched0[k] === plain0[k] && touched1[k] === plain1[k],
+                $sformatf("framing: tracking record %0d is %s with bit 6 cleared, %s untouched", k,
+                          record_text(touched0[k], touched1[k]), record_text(plain0[k], plain1[k])));
+          matched++;
+        end
+      $display("note: framing: %0d tracking records under early samples equal in both runs", matched);
+    endtask
+
+    // rst_n falls in the cycle after an error was found, before bit 6 is set, and the error
+    // must not survive the reset
+    task framing_reset_after_error();
+      bit plan[$];
+      longint unsigned base;
+      plan = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 1};
+      plan_request = plan;
+      plan_pending = 1'b1;
+      to_negedge();
+      while (plan_pending)
+        @(negedge clk);
+      base = plan_base;
+      while (cycle < base + 9)
+        @(negedge clk);
+      drive_rst_n = 1'b0;
+      -> drive_change;
+      repeat (8) @(negedge clk);
+      while (smp_phase != 1)
+        @(negedge clk);
+      release_core();
+      wait_cycles(8);
+      reg_write(A_IRQ_ENABLE, 32'h40);
+      framing_case("regular after rst_n behind an error", '{4, 8, 12}, '{});
+      reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n behind an error");
+    endtask
+
+    // The stream runs early samples through the reset. The release comes `offset` cycles before
+    // the last early sample, and the next sample is regular four cycles later.
+    task framing_reset_over_early(input int offset);
+      bit plan[$];
+      to_negedge();
+      while (smp_phase != 1)
+        @(negedge clk);
+      drive_rst_n = 1'b0;
+      -> drive_change;
+      plan = {};
+      for (int i = 0; i < 20; i++)
+        plan.push_back(i % 3 == 1);
+      smp_plan = plan;
+      repeat (20 - offset - 2) @(negedge clk);
+      release_core();
+      while (smp_plan.size() > 0)
+        @(negedge clk);
+      wait_cycles(40);
+      reg_write(A_IRQ_ENABLE, 32'h40);
+      framing_case($sformatf("regular after rst_n over early samples, %0d", offset), '{4, 8, 12}, '{});
+      reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n over early samples");
+    endtask
+
 `include "tb/trk_tb_tap.svh"
 
   endclass
 
   bench_steps steps = new();
+  string run_names[$];
+  int first;
 
   initial begin
     test_state = 32'h1234_5678 + 32'(seed) * 32'h2545_F491;
@@ -3366,7 +3892,24 @@ module trk_tb;
     if (sample_state == 0)
       sample_state = 1;
     void'(random32());
-    case (test_name)
+    run_names = {};
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_names.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (run_names[k]) begin
+      if (k > 0)
+        steps.account($sformatf("before %s", run_names[k]));
+      test_start = cycle;
+      run_test(run_names[k]);
+    end
+    steps.finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": steps.test_workload();
       "mbist": steps.test_mbist();
       "resets": steps.test_resets();
@@ -3382,11 +3925,11 @@ module trk_tb;
       "tap_update_ir": steps.test_tap_update_ir();
       "tap_pdl": steps.test_tap_pdl();
       "lanes": steps.test_lanes();
+      "framing": steps.test_framing();
       default: begin
-        fail($sformatf("unknown test %s", test_name));
+        fail($sformatf("unknown test %s", name));
       end
     endcase
-    steps.finish_run();
-  end
+  endtask
 
 endmodule
diff --git a/tb/trk_tb_pkg.sv b/tb/trk_tb_pkg.sv
index f51bdf6..c95028e 100644
--- a/tb/trk_tb_pkg.sv
+++ b/tb/trk_tb_pkg.sv
@@ -28,8 +28,10 @@ package trk_tb_pkg;
   localparam int IRQ_CHIP_DONE = 3;
   localparam int IRQ_REFUSED = 4;
   localparam int IRQ_OVERRUN = 5;
+  localparam int IRQ_FRAMING = 6;
+  localparam logic [31:0] IRQ_ALL = 32'h7F;
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B01;
+  localparam logic [31:0] ID_VALUE = 32'h54524B02;
   localparam logic [31:0] IDCODE_VALUE = 32'h17A4C001;
 
   // samples the bench needs before a record arrives
