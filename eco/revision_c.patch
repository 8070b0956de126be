diff --git a/design.json b/design.json
index 98becdc..369b364 100644
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/trk_rd_merge.sv",
     "rtl/trk_dump.sv",
     "rtl/trk_axi.sv",
+    "rtl/trk_regs_revision.sv",
     "rtl/trk_regs.sv",
     "rtl/trk_top.sv"
   ],
@@ -76,7 +77,7 @@
       "+test=axi +seed=1",
       "+test=conflicts,framing +seed=1",
       "+test=axi +seed=2",
-      "+test=conflicts +seed=2",
+      "+test=conflicts,inversion +seed=2",
       "+test=scan +seed=1",
       "+test=tap_pdl +seed=1"
     ]
diff --git a/model/trk_model_pkg.sv b/model/trk_model_pkg.sv
index f175cee..992978f 100644
--- a/model/trk_model_pkg.sv
+++ b/model/trk_model_pkg.sv
@@ -101,6 +101,40 @@ package trk_model_pkg;
     return replay[1] ? -magnitude : magnitude;
   endfunction
 
+  // spectral inversion
+
+  // the complement of a code is the code of its negated level, -(2s+1) = 2(-s-1)+1
+  function automatic logic [3:0] conjugate(logic [3:0] code);
+    return ~code;
+  endfunction
+
+  // SMP_CFG at the output of the pin register. The model has no clock, so the testbench writes
+  // it just before the first sample that the write affects.
+  class trk_sample_input;
+    logic [1:0] smp_cfg;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      smp_cfg = '0;
+    endfunction
+
+    function void write(logic [31:0] data);
+      smp_cfg = data[1:0];
+    endfunction
+
+    function logic [31:0] read();
+      return {30'b0, smp_cfg};
+    endfunction
+
+    // Q of one band as the lanes and the capture take it
+    function logic [3:0] correct_q(logic band, logic [3:0] q);
+      return smp_cfg[band] ? conjugate(q) : q;
+    endfunction
+  endclass
+
   // carrier wipe-off
 
   function automatic int carrier_cos(logic [2:0] k);
@@ -935,6 +969,7 @@ package trk_model_pkg;
 
   // top: four partitions, their chip halves, both snapshot buffers and the chip key
 
+  localparam logic [15:0] REG_SMP_CFG = 16'h018;
   localparam logic [15:0] REG_SNAP_THRESH = 16'h024;
   localparam logic [15:0] REG_KEY0 = 16'h060;
   localparam logic [15:0] REG_NONCE0 = 16'h070;
@@ -945,6 +980,7 @@ package trk_model_pkg;
     trk_partition part[4];
     trk_chip_memory chips[4];
     trk_snapshot_model snap[2];
+    trk_sample_input sample_input;
     logic [127:0] key;
     logic [95:0] nonce;
     logic [31:0] counter;
@@ -959,6 +995,7 @@ package trk_model_pkg;
       end
       foreach (snap[b])
         snap[b] = new();
+      sample_input = new();
       reset();
     endfunction
 
@@ -966,6 +1003,7 @@ package trk_model_pkg;
     function void reset();
       foreach (part[p])
         part[p].reset();
+      sample_input.reset();
       key = '0;
       nonce = '0;
       counter = '0;
@@ -974,7 +1012,8 @@ package trk_model_pkg;
       capture_count = 0;
     endfunction
 
-    // mirror of a register write that the top accepted; a chip command runs at once
+    // Mirror of a register write that the top accepted. A chip command runs at once, and an
+    // SMP_CFG write acts on the next sample.
     function logic write(logic [15:0] address, logic [31:0] data);
       int words;
       if (address >= 16'h1000 && address < 16'h5000)
@@ -987,6 +1026,8 @@ package trk_model_pkg;
         nonce[95 - 32 * words -: 32] = data;
       end else if (address == REG_CTR) begin
         counter = data;
+      end else if (address == REG_SMP_CFG) begin
+        sample_input.write(data);
       end else if (address == REG_SNAP_THRESH) begin
         threshold = data[2:0];
       end else if (address == REG_CHIP_CMD && data[0] && data[17:12] != 6'd0
@@ -1007,12 +1048,17 @@ package trk_model_pkg;
     function int sample(logic [3:0] l1_i, logic [3:0] l1_q, logic [3:0] l5_i, logic [3:0] l5_q);
       int epochs;
       logic first;
+      logic [3:0] l1_q_corrected;
+      logic [3:0] l5_q_corrected;
       epochs = 0;
       first = (capture_buffer >= 0) && (capture_count == 0);
+      l1_q_corrected = sample_input.correct_q(1'b0, l1_q);
+      l5_q_corrected = sample_input.correct_q(1'b1, l5_q);
       foreach (part[p])
-        epochs += part[p].process_sample(l1_i, l1_q, l5_i, l5_q, first);
+        epochs += part[p].process_sample(l1_i, l1_q_corrected, l5_i, l5_q_corrected, first);
       if (capture_buffer >= 0) begin
-        snap[capture_buffer].capture(capture_count, l1_i, l1_q, l5_i, l5_q, threshold);
+        snap[capture_buffer].capture(capture_count, l1_i, l1_q_corrected, l5_i, l5_q_corrected,
+                                     threshold);
         capture_count++;
         if (capture_count == SNAP_SAMPLES)
           capture_buffer = -1;
diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index 1cf1fcd..c30640f 100644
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
@@ -68,7 +70,8 @@ module trk_regs (
   input  logic [31:0]  cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B02;
+  // revision B's ID, to which trk_regs_revision adds revision C's bit 0
+  localparam logic [31:0] ID_MAP_VALUE = 32'h54524B02;
 
   localparam logic [5:0] REG_ID           = 6'h00;
   localparam logic [5:0] REG_CAPS         = 6'h01;
@@ -76,6 +79,7 @@ module trk_regs (
   localparam logic [5:0] REG_IRQ_STATUS   = 6'h03;
   localparam logic [5:0] REG_IRQ_ENABLE   = 6'h04;
   localparam logic [5:0] REG_SMP_COUNT    = 6'h05;
+  localparam logic [5:0] REG_SMP_CFG      = 6'h06;
   localparam logic [5:0] REG_SNAP_CMD     = 6'h08;
   localparam logic [5:0] REG_SNAP_THRESH  = 6'h09;
   localparam logic [5:0] REG_SNAP_TIME0   = 6'h0A;
@@ -114,7 +118,6 @@ module trk_regs (
   logic        caps_read;
   logic        top_write;
   logic        known;
-  logic [31:0] read_value;
 
   logic [6:0]  irq_status;
   logic [6:0]  irq_enable;
@@ -146,21 +149,36 @@ module trk_regs (
   assign part_space = (address[15:12] >= 4'h1) & (address[15:12] <= 4'h4);
   assign part_index = 2'(address[13:12] - 2'd1);
   assign offset     = address[7:2];
-  assign top_write  = open & top_space & host_we & known;
+  assign top_write  = open & top_space & host_we & known_map;
+
+  // Revision C's register and ID bit are added beside revision B's map and
+  // answer, which are kept as nets of their own, so that the metal-only ECO
+  // finds revision B's logic in the layout and builds only the new terms.
+  logic                   known_map;
+  logic [31:0]            read_map;
+  (* keep *) logic [31:0] rdata_next_map;
+  (* keep *) logic        err_next_map;
+  logic [31:0]            rdata_next;
+  logic                   err_next;
+  logic                   smp_cfg_selected;
+  logic                   smp_cfg_write;
 
   always_comb begin
-    known = 1'b1;
+    known_map = 1'b1;
     case (offset)
       REG_ID, REG_CAPS, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SMP_COUNT,
       REG_SNAP_CMD, REG_SNAP_THRESH, REG_SNAP_TIME0, REG_SNAP_TIME1,
       REG_RPL_CMD, REG_RPL_INTERVAL,
       REG_KEY0, REG_KEY1, REG_KEY2, REG_KEY3,
       REG_NONCE0, REG_NONCE1, REG_NONCE2, REG_CTR,
-      REG_CHIP_CMD, REG_CHIP_RADDR, REG_CHIP_RDATA: known = 1'b1;
-      default: known = 1'b0;
+      REG_CHIP_CMD, REG_CHIP_RADDR, REG_CHIP_RDATA: known_map = 1'b1;
+      default: known_map = 1'b0;
     endcase
   end
 
+  assign smp_cfg_selected = offset == REG_SMP_CFG;
+  assign known            = known_map | smp_cfg_selected;
+
   // read data
   assign status_value = {22'd0, result_held, |part_overrun, chip_running | chip_busy,
                          pass_queued, pass_active, records_pending, held,
@@ -168,31 +186,75 @@ module trk_regs (
 
   always_comb begin
     case (offset)
-      REG_ID:           read_value = ID_VALUE;
-      REG_STATUS:       read_value = status_value;
-      REG_IRQ_STATUS:   read_value = {25'd0, irq_status};
-      REG_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
-      REG_SMP_COUNT:    read_value = smp_count;
-      REG_SNAP_THRESH:  read_value = {29'd0, threshold};
-      REG_SNAP_TIME0:   read_value = snap_time0;
-      REG_SNAP_TIME1:   read_value = snap_time1;
-      REG_RPL_INTERVAL: read_value = {16'd0, rpl_interval};
-      REG_NONCE0:       read_value = nonce[95:64];
-      REG_NONCE1:       read_value = nonce[63:32];
-      REG_NONCE2:       read_value = nonce[31:0];
-      REG_CTR:          read_value = ctr;
-      REG_CHIP_RADDR:   read_value = {22'd0, chip_raddr};
-      REG_CHIP_RDATA:   read_value = chip_rdata;
-      default:          read_value = '0;
+      REG_ID:           read_map = ID_MAP_VALUE;
+      REG_STATUS:       read_map = status_value;
+      REG_IRQ_STATUS:   read_map = {25'd0, irq_status};
+      REG_IRQ_ENABLE:   read_map = {25'd0, irq_enable};
+      REG_SMP_COUNT:    read_map = smp_count;
+      REG_SNAP_THRESH:  read_map = {29'd0, threshold};
+      REG_SNAP_TIME0:   read_map = snap_time0;
+      REG_SNAP_TIME1:   read_map = snap_time1;
+      REG_RPL_INTERVAL: read_map = {16'd0, rpl_interval};
+      REG_NONCE0:       read_map = nonce[95:64];
+      REG_NONCE1:       read_map = nonce[63:32];
+      REG_NONCE2:       read_map = nonce[31:0];
+      REG_CTR:          read_map = ctr;
+      REG_CHIP_RADDR:   read_map = {22'd0, chip_raddr};
+      REG_CHIP_RDATA:   read_map = chip_rdata;
+      default:          read_map = '0;
     endcase
   end
 
+
   // CAPS is read from partition 0 so that it follows the partition's build.
   // The partitions' answers come merged in the middle band, and only the
   // partition that was asked answers.
   assign part_rdata = cfg_rdata;
   assign caps_value = {12'd0, 4'd4, 1'b0, part_rdata[12:8], 2'b00, 4'd0, part_rdata[3:0]};
 
+  // the answer as revision B gives it, then revision C's terms
+  always_comb begin
+    rdata_next_map = host_rdata;
+    err_next_map   = host_err;
+    case (state)
+      DECODE: begin
+        rdata_next_map = '0;
+        err_next_map   = 1'b0;
+        if (top_space && offset == REG_CAPS && !host_we) begin
+          rdata_next_map = '0;
+        end else if (top_space && known_map) begin
+          rdata_next_map = host_we ? 32'd0 : read_map;
+        end else if (!part_space) begin
+          err_next_map = 1'b1;
+        end
+      end
+      CFG_WAIT: begin
+        if (cfg_ack) begin
+          rdata_next_map = caps_read ? caps_value : part_rdata;
+          err_next_map   = ~caps_read & cfg_err;
+        end
+      end
+      default: ;
+    endcase
+  end
+
+  // The terms stand in a module of their own, which synthesis keeps whole,
+  // so that they read revision B's answer as a net.
+  trk_regs_revision u_revision (
+    .rdata_map     (rdata_next_map[1:0]),
+    .err_map       (err_next_map),
+    .open          (open),
+    .top_space     (top_space),
+    .host_we       (host_we),
+    .offset        (offset),
+    .conjugate_l1  (conjugate_l1),
+    .conjugate_l5  (conjugate_l5),
+    .rdata         (rdata_next[1:0]),
+    .err           (err_next),
+    .write         (smp_cfg_write)
+  );
+  assign rdata_next[31:2] = rdata_next_map[31:2];
+
   // access sequencer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -204,6 +266,10 @@ module trk_regs (
       cfg_req    <= '0;
     end else begin
       cfg_req <= '0;
+      if (open || (state == CFG_WAIT && cfg_ack)) begin
+        host_rdata <= rdata_next;
+        host_err   <= err_next;
+      end
       case (state)
         IDLE: begin
           if (host_req != host_ack) begin
@@ -212,8 +278,6 @@ module trk_regs (
         end
 
         DECODE: begin
-          host_rdata <= '0;
-          host_err   <= 1'b0;
           caps_read  <= 1'b0;
           if (top_space && offset == REG_CAPS && !host_we) begin
             state     <= CFG_WAIT;
@@ -221,21 +285,17 @@ module trk_regs (
             cfg_req   <= 4'b0001;
           end else if (top_space && known) begin
             state      <= (host_we && offset == REG_CHIP_RADDR) ? CHIP_WAIT : RESPOND;
-            host_rdata <= host_we ? 32'd0 : read_value;
           end else if (part_space) begin
             state    <= CFG_WAIT;
             cfg_req  <= 4'b0001 << part_index;
           end else begin
             state    <= RESPOND;
-            host_err <= 1'b1;
           end
         end
 
         CFG_WAIT: begin
           if (cfg_ack) begin
-            state      <= RESPOND;
-            host_rdata <= caps_read ? caps_value : part_rdata;
-            host_err   <= ~caps_read & cfg_err;
+            state <= RESPOND;
           end
         end
 
@@ -286,6 +346,8 @@ module trk_regs (
     if (!rst_n) begin
       threshold     <= 3'd2;
       irq_enable    <= '0;
+      conjugate_l1  <= 1'b0;
+      conjugate_l5  <= 1'b0;
       key           <= '0;
       nonce         <= '0;
       chip_raddr    <= '0;
@@ -317,6 +379,9 @@ module trk_regs (
         chip_rdata <= chip_rd_data;
       end
 
+      if (smp_cfg_write) begin
+        {conjugate_l5, conjugate_l1} <= host_wdata[1:0];
+      end
       if (top_write) begin
         case (offset)
           REG_IRQ_ENABLE:  irq_enable     <= host_wdata[6:0];
diff --git a/rtl/trk_regs_revision.sv b/rtl/trk_regs_revision.sv
new file mode 100644
index 0000000..f1f9c16
--- /dev/null
+++ b/rtl/trk_regs_revision.sv
@@ -0,0 +1,29 @@
+(* keep_hierarchy *)
+module trk_regs_revision (
+  input  logic [1:0] rdata_map,
+  input  logic       err_map,
+  input  logic       open,
+  input  logic       top_space,
+  input  logic       host_we,
+  input  logic [5:0] offset,
+  input  logic       conjugate_l1,
+  input  logic       conjugate_l5,
+  output logic [1:0] rdata,
+  output logic       err,
+  output logic       write
+);
+
+  localparam logic [5:0] REG_ID      = 6'h00;
+  localparam logic [5:0] REG_SMP_CFG = 6'h06;
+
+  logic read;
+  logic selected;
+
+  assign read     = open & top_space & ~host_we;
+  assign selected = offset == REG_SMP_CFG;
+  assign rdata[0] = rdata_map[0] | (read & ((selected & conjugate_l1) | (offset == REG_ID)));
+  assign rdata[1] = rdata_map[1] | (read & selected & conjugate_l5);
+  assign err      = err_map & ~(open & top_space & selected);
+  assign write    = open & top_space & host_we & selected;
+
+endmodule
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
diff --git a/tb/trk_tb.sv b/tb/trk_tb.sv
index f1812ee..a8f77c6 100644
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -266,6 +266,69 @@ module trk_tb;
     framing_writes.push_back(w);
   endfunction
 
+  // SMP_CFG after each edge, from the writes that the bus made. With spectrum_inverted the pins
+  // carry the Q of every band whose bit is in effect negated, so the core must take the stream
+  // as drawn.
+  typedef struct {
+    longint unsigned at;
+    logic [1:0] value;
+  } smp_cfg_write_t;
+
+  trk_sample_input sample_input = new();
+  smp_cfg_write_t smp_cfg_writes[$];
+  bit spectrum_inverted = 1'b0;
+  int inverted_samples[2] = '{0, 0};
+  longint unsigned last_sample_edge = 0;
+
+  // an SMP_CFG write whose address and data were taken at edge h
+  function automatic void smp_cfg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
+                                        longint unsigned h);
+    smp_cfg_write_t w;
+    if (strb != 4'hF || addr != A_SMP_CFG)
+      return;
+    w.at = h + WRITE_EDGES;
+    w.value = data[1:0];
+    smp_cfg_writes.push_back(w);
+  endfunction
+
+  function automatic void smp_cfg_step(longint unsigned e);
+    smp_cfg_write_t kept[$];
+    if (rst_n !== 1'b1) begin
+      sample_input.reset();
+      smp_cfg_writes = {};
+    end
+    foreach (smp_cfg_writes[i])
+      if (smp_cfg_writes[i].at <= e)
+        sample_input.write(32'(smp_cfg_writes[i].value));
+      else
+        kept.push_back(smp_cfg_writes[i]);
+    smp_cfg_writes = kept;
+  endfunction
+
+  // the code of the negated level, from the level rather than the model's complement
+  function automatic logic [3:0] negated_code(logic [3:0] code);
+    return 4'((-level4(code) - 1) / 2);
+  endfunction
+
+  function automatic logic [15:0] front_end(logic [15:0] drawn);
+    logic [15:0] pins;
+    pins = drawn;
+    if (spectrum_inverted && sample_input.smp_cfg[0]) begin
+      pins[11:8] = negated_code(drawn[11:8]);
+      inverted_samples[0]++;
+    end
+    if (spectrum_inverted && sample_input.smp_cfg[1]) begin
+      pins[3:0] = negated_code(drawn[3:0]);
+      inverted_samples[1]++;
+    end
+    return pins;
+  endfunction
+
+  function automatic logic [15:0] core_sample(logic [15:0] pins);
+    return {pins[15:12], sample_input.correct_q(1'b0, pins[11:8]), pins[7:4],
+            sample_input.correct_q(1'b1, pins[3:0])};
+  endfunction
+
   // sample input, one cycle in four
   int smp_phase = 0;
   int count_base = 0;
@@ -283,15 +346,17 @@ module trk_tb;
     logic [15:0] value;
     bit valid;
     framing_step();
+    smp_cfg_step(cycle + 1);
     if (smp_plan.size() > 0)
       valid = smp_plan.pop_front();
     else
       valid = smp_phase == 0;
     if (valid) begin
-      value = sample_constant_mode ? sample_constant : random_sample();
-      samples.push_back(value);
+      value = front_end(sample_constant_mode ? sample_constant : random_sample());
+      samples.push_back(core_sample(value));
       {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = value;
       smp_valid = 1'b1;
+      last_sample_edge = cycle + 1;
     end else begin
       {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = random_sample();
       smp_valid = 1'b0;
@@ -327,7 +392,7 @@ module trk_tb;
   bit [5:0] high_sums[];
   bit [5:0] low_sums[];
 
-  // tracking records kept for a comparison between two runs of one stimulus
+  // records kept for a comparison between two runs of one stimulus
   bit record_log_on = 1'b0;
   logic [63:0] record_log0[$];
   logic [63:0] record_log1[$];
@@ -458,13 +523,13 @@ module trk_tb;
     p = int'(beat0[61:60]);
     c = int'(beat0[59:55]);
     b = int'(beat0[54]);
+    if (record_log_on) begin
+      record_log0.push_back(beat0);
+      record_log1.push_back(beat1);
+    end
     case (kind)
       1: begin
         tracking_records++;
-        if (record_log_on) begin
-          record_log0.push_back(beat0);
-          record_log1.push_back(beat1);
-        end
         if (beat1[63:54] != 0)
           fail($sformatf("tracking record with bits 63:54 of beat 1 set: %s",
                          record_text(beat0, beat1)));
@@ -1119,6 +1184,7 @@ module trk_tb;
         if (aw_done && w_done && !taken) begin
           taken = 1'b1;
           framing_write(request.addr, request.data, request.strb, cycle + 1);
+          smp_cfg_write(request.addr, request.data, request.strb, cycle + 1);
         end
         if (s_axi_bvalid === 1'b1 && !(aw_done && w_done) && !drive_bready)
           fail($sformatf("write %04h: response before address and data", request.addr));
@@ -3211,7 +3277,7 @@ module trk_tb;
       code_check(2, 0);
 
       // addresses outside the map and partial strobes
-      holes = '{16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0048, 16'h0050, 16'h005C, 16'h008C,
+      holes = '{16'h001C, 16'h0030, 16'h003C, 16'h0048, 16'h0050, 16'h005C, 16'h008C,
                 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h5000, 16'h8000, 16'hFFFC};
       for (int p = 0; p < 4; p++) begin
         holes.push_back(chan_addr(p, channels, REG_CFG));
@@ -3743,7 +3809,7 @@ module trk_tb;
       watchdog_cycles = 60000;
       start_run();
 
-      // revision B's ID and interrupt bit
+      // ID and the framing interrupt bit
       reg_expect(A_ID, ID_VALUE, "ID");
       reg_write(A_IRQ_ENABLE, 32'h40);
       reg_expect(A_IRQ_ENABLE, 32'h40, "IRQ_ENABLE with only the framing error");
@@ -3876,6 +3942,236 @@ module trk_tb;
       reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n over early samples");
     endtask
 
+    // spectral inversion
+    bit cfg_offsets_seen[string][4];
+
+    // whether an SMP_CFG write can take effect `offset` edges after a sample's edge, since the
+    // effect edge is an aclk edge
+    function bit cfg_offset_fits(int offset);
+      return is_aclk_edge(longint'(last_sample_edge) + longint'(offset));
+    endfunction
+
+    // an SMP_CFG write that takes effect `offset` edges (-1 to 2) after the edge at which the
+    // pin register takes a sample
+    task cfg_write_near(input string part, input logic [1:0] value, input int offset);
+      longint unsigned k;
+      longint unsigned effect;
+      longint unsigned handshake;
+      logic [1:0] resp;
+      bit done;
+      to_negedge();
+      k = last_sample_edge;
+      while (k < cycle + 8)
+        k += 4;
+      effect = longint'(k) + longint'(offset);
+      check(is_aclk_edge(effect), $sformatf("bench: SMP_CFG write %0d edges after a sample planned off an aclk edge",
+                                            offset));
+      handshake = effect - WRITE_EDGES;
+      while (cycle + 3 < handshake)
+        @(negedge clk);
+      axi_write(A_SMP_CFG, 32'(value), 4'hF, resp, done, 1'b1);
+      check(done && resp === 2'b00, $sformatf("write 0018 = %08h: response %0d, done %0d", value,
+                                              resp, done));
+      check(aw_cycle + 1 == handshake, $sformatf("bench: SMP_CFG write taken at edge %0d, planned for %0d",
+                                                 aw_cycle + 1, handshake));
+      check((last_sample_edge - k) % 4 == 0,
+            $sformatf("bench: no sample at edge %0d beside the SMP_CFG write", k));
+      cfg_offsets_seen[part][offset + 1] = 1'b1;
+      $display("note: SMP_CFG %02b from edge %0d, %0d edges after the sample at edge %0d (%s)",
+               value, effect, offset, k, part);
+    endtask
+
+    // Two writes at each offset that fits the present aclk phase of the stream, each of which
+    // flips both bits. The plain run writes zero at the same edges.
+    task cfg_writes_around_samples(input string part, input bit inverted, inout logic [1:0] value);
+      for (int offset = -1; offset <= 2; offset++) begin
+        if (!cfg_offset_fits(offset))
+          continue;
+        repeat (2) begin
+          value ^= 2'b11;
+          cfg_write_near(part, inverted ? value : 2'b00, offset);
+        end
+      end
+    endtask
+
+    // a sample one cycle late moves the stream to the other aclk phase, at the cost of one
+    // framing error
+    task stream_shift();
+      plan_request = '{0, 0, 0, 0, 1};
+      plan_pending = 1'b1;
+      to_negedge();
+      while (plan_pending || smp_plan.size() > 0)
+        @(negedge clk);
+      @(negedge clk);
+    endtask
+
+    task inversion_registers();
+      reg_expect(A_ID, ID_VALUE, "ID");
+      reg_expect(A_SMP_CFG, 32'h0, "SMP_CFG at reset");
+      for (int v = 1; v <= 4; v++) begin
+        reg_write(A_SMP_CFG, 32'(v % 4));
+        reg_expect(A_SMP_CFG, 32'(v % 4), $sformatf("SMP_CFG after writing %0d", v % 4));
+      end
+      rw_case(A_SMP_CFG, 32'h3, "SMP_CFG");
+      reg_write(A_SMP_CFG, 32'h2);
+      reg_write(A_SMP_CFG, 32'h1, 2'b10, 4'b0001);
+      reg_write(A_SMP_CFG, 32'h1, 2'b10, 4'b1110);
+      reg_expect(A_SMP_CFG, 32'h2, "SMP_CFG after partial strobes");
+      reg_write(A_SMP_CFG, 32'h3);
+      reset_core(8);
+      reg_expect(A_SMP_CFG, 32'h0, "SMP_CFG after rst_n");
+    endtask
+
+    // One run of a fixed stimulus. Lane 0 of every partition tracks in all four slots, E1 in the
+    // slots of the partition's parity and L5 in the others, while SMP_CFG changes at every
+    // offset from a sample in both aclk phases. A capture follows with more changes early in it,
+    // and an E1 and an L5 pass of it with changes before and in them. With inverted set the pins
+    // carry each band inverted where its bit is in effect, and without it the stream is plain
+    // and SMP_CFG stays 0, so both runs must give the same records.
+    task inversion_run(input bit inverted, output logic [63:0] beats0[$],
+                       output logic [63:0] beats1[$]);
+      int b;
+      int lead;
+      int enabled_at;
+      int replays_before;
+      int tracked;
+      int snapped;
+      string which;
+      logic [1:0] value;
+      logic [27:0] rate;
+      which = inverted ? "inverted" : "plain";
+      start_run();
+      test_state = 32'h1B7E_5A11 + 32'(seed);
+      sample_state = 32'h0C0F_FEE5 + 32'(seed);
+      spectrum_inverted = inverted;
+      inverted_samples = '{0, 0};
+      program_key();
+      record_log0 = {};
+      record_log1 = {};
+      record_log_on = 1'b1;
+      replays_before = replay_checked;
+
+      // E1 inverted first
+      value = 2'b01;
+      reg_write(A_SMP_CFG, inverted ? 32'(value) : 32'h0);
+      lead = 120;
+      for (int p = 0; p < 4; p++)
+        for (int c = 0; c < 4; c++)
+          if ((p + c) % 2 == 0) begin
+            rate = e1_fast_rate();
+            e1_near_epoch(p, c, rate, lead, chips_until(rate, samples.size() + 1200 + lead), 1'b0);
+          end else begin
+            chan_near_epoch(p, c, l5_fast_rate(), lead, 1'b0);
+          end
+      enabled_at = samples.size();
+      for (int p = 0; p < 4; p++)
+        for (int c = 0; c < 4; c++)
+          chan_write(p, c, REG_CFG, {3'b0, tracker(p, c).model().xb_init, 14'b0,
+                                     tracker(p, c).model().band, 1'b1});
+
+      // changes in the first records of every channel
+      cfg_writes_around_samples("tracking", inverted, value);
+      stream_shift();
+      cfg_writes_around_samples("tracking", inverted, value);
+      check(samples.size() + 8 < enabled_at + lead,
+            $sformatf("bench: SMP_CFG writes in tracking end at sample %0d, after the first epochs at %0d",
+                      samples.size(), enabled_at + lead));
+      wait_settled(4000);
+
+      // the E1 channels stop before they pass the code that was loaded
+      for (int p = 0; p < 4; p++)
+        for (int c = p % 2; c < 4; c += 2)
+          chan_write(p, c, REG_CFG, 32'h0);
+
+      // both bands inverted for the capture but for a few samples near its start
+      value = 2'b11;
+      reg_write(A_SMP_CFG, inverted ? 32'(value) : 32'h0);
+      capture(b);
+      cfg_writes_around_samples("capture", inverted, value);
+      stream_shift();
+      cfg_writes_around_samples("capture", inverted, value);
+      for (int p = 0; p < 4; p++)
+        chip_fill(p, 0);
+      capture_wait(b);
+
+      // the passes read the buffer as it was captured
+      reg_write(A_SMP_CFG, inverted ? 32'h1 : 32'h0);
+      for (int p = 0; p < 4; p++)
+        replay_stage(p, start_from_record(b, p, p % 2, 1'b0));
+      irq_seen[IRQ_PASS_STARTED] = 1'b0;
+      replay_start(b, 0, 0);
+      wait_irq(IRQ_PASS_STARTED, 2000, "E1 pass started");
+      reg_write(A_SMP_CFG, inverted ? 32'h2 : 32'h0);
+      for (int p = 0; p < 4; p++)
+        replay_stage(p, start_from_record(b, p, (p + 1) % 2, 1'b1));
+      replay_start(b, 1, 0);
+      wait_irq(IRQ_PASS_STARTED, 12000, "L5 pass started");
+      reg_write(A_SMP_CFG, inverted ? 32'h3 : 32'h0);
+      wait_replay_results(12000);
+      account($sformatf("after the %s run", which));
+      tracked = 0;
+      snapped = 0;
+      foreach (trackers[i]) begin
+        tracked += trackers[i].tracking_checked;
+        snapped += trackers[i].snapshots_checked;
+      end
+      check(tracked >= 16 && snapped == 4 * channels,
+            $sformatf("inversion: %0d tracking and %0d snapshot records matched the model in the %s run",
+                      tracked, snapped, which));
+      $display("note: inversion, %s run: %0d tracking, %0d snapshot and %0d replay records compared with the model",
+               which, tracked, snapped, replay_checked - replays_before);
+      record_log_on = 1'b0;
+      spectrum_inverted = 1'b0;
+      beats0 = record_log0;
+      beats1 = record_log1;
+      if (inverted)
+        check(inverted_samples[0] > SNAP_SAMPLES && inverted_samples[1] > SNAP_SAMPLES,
+              $sformatf("bench: only %0d E1 and %0d L5 samples inverted at the pins",
+                        inverted_samples[0], inverted_samples[1]));
+    endtask
+
+    task test_inversion();
+      logic [63:0] inverted0[$];
+      logic [63:0] inverted1[$];
+      logic [63:0] plain0[$];
+      logic [63:0] plain1[$];
+      int kinds[4];
+      int matched;
+      watchdog_cycles = 160000;
+      start_run();
+      inversion_registers();
+      cfg_offsets_seen.delete();
+      inversion_run(1'b1, inverted0, inverted1);
+      inversion_run(1'b0, plain0, plain1);
+      foreach (cfg_offsets_seen[part])
+        for (int k = 0; k < 4; k++)
+          check(cfg_offsets_seen[part][k],
+                $sformatf("bench: no SMP_CFG write %0d edges after a sample in the %s", k - 1, part));
+      check(cfg_offsets_seen.size() == 2, "bench: SMP_CFG writes missing in tracking or capture");
+
+      // the plain run's records are those of the inverted one
+      kinds = '{0, 0, 0, 0};
+      foreach (inverted0[k])
+        kinds[inverted0[k][63:62]]++;
+      check(kinds[1] >= 16 && kinds[2] == 4 * channels && kinds[3] == 8,
+            $sformatf("inversion: %0d tracking, %0d snapshot and %0d replay records, expected at least 16, %0d and 8",
+                      kinds[1], kinds[2], kinds[3], 4 * channels));
+      check(inverted0.size() == plain0.size(),
+            $sformatf("inversion: %0d records with the stream inverted, %0d with it plain",
+                      inverted0.size(), plain0.size()));
+      matched = 0;
+      foreach (inverted0[k])
+        if (k < plain0.size()) begin
+          check(inverted0[k] === plain0[k] && inverted1[k] === plain1[k],
+                $sformatf("inversion: record %0d is %s with the stream inverted, %s with it plain",
+                          k, record_text(inverted0[k], inverted1[k]),
+                          record_text(plain0[k], plain1[k])));
+          matched += inverted0[k] === plain0[k] && inverted1[k] === plain1[k];
+        end
+      $display("note: inversion: %0d of %0d records equal in both runs (%0d tracking, %0d snapshot, %0d replay)",
+               matched, inverted0.size(), kinds[1], kinds[2], kinds[3]);
+    endtask
+
 `include "tb/trk_tb_tap.svh"
 
   endclass
@@ -3926,6 +4222,7 @@ module trk_tb;
       "tap_pdl": steps.test_tap_pdl();
       "lanes": steps.test_lanes();
       "framing": steps.test_framing();
+      "inversion": steps.test_inversion();
       default: begin
         fail($sformatf("unknown test %s", name));
       end
diff --git a/tb/trk_tb_pkg.sv b/tb/trk_tb_pkg.sv
index c95028e..f12441b 100644
--- a/tb/trk_tb_pkg.sv
+++ b/tb/trk_tb_pkg.sv
@@ -8,6 +8,7 @@ package trk_tb_pkg;
   localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
   localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
   localparam logic [15:0] A_SMP_COUNT = 16'h0014;
+  localparam logic [15:0] A_SMP_CFG = 16'h0018;
   localparam logic [15:0] A_SNAP_CMD = 16'h0020;
   localparam logic [15:0] A_SNAP_THRESH = 16'h0024;
   localparam logic [15:0] A_SNAP_TIME0 = 16'h0028;
@@ -31,7 +32,7 @@ package trk_tb_pkg;
   localparam int IRQ_FRAMING = 6;
   localparam logic [31:0] IRQ_ALL = 32'h7F;
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B02;
+  localparam logic [31:0] ID_VALUE = 32'h54524B03;
   localparam logic [31:0] IDCODE_VALUE = 32'h17A4C001;
 
   // samples the bench needs before a record arrives
