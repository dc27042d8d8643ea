--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -28,6 +28,8 @@
   output logic        ctrl_enable,
   output logic        ctrl_adapt,
   output logic [4:0]  ctrl_mu,
+  output logic [4:0]  ctrl_mu_track,
+  output logic [15:0] track_after,
   output logic        tap_req,
   output logic        tap_write,
   output logic [8:0]  tap_index,
@@ -42,7 +44,9 @@
   input  logic [15:0] cnt_corrected,
   input  logic [15:0] cnt_late,
   input  logic [15:0] cnt_dropped,
-  input  logic [15:0] cnt_realign
+  input  logic [15:0] cnt_realign,
+  input  logic [15:0] cnt_updates,
+  input  logic        tracking
 );
 
   // word offsets (address bits 7:2)
@@ -60,8 +64,10 @@
   localparam logic [5:0] WORD_CNT_DROPPED = 6'h0B;
   localparam logic [5:0] WORD_CNT_REALIGN = 6'h0C;
   localparam logic [5:0] WORD_CNT_CLEAR = 6'h0D;
+  localparam logic [5:0] WORD_SCHEDULE = 6'h0E;
+  localparam logic [5:0] WORD_CNT_UPDATES = 6'h0F;
 
-  localparam logic [31:0] ID_VALUE = 32'h4551_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4551_0002;
   localparam logic [15:0] CONFIG_BUDGET = 16'(BUDGET);
   localparam logic [3:0] CONFIG_LANES = 4'(LANES);
   localparam logic [31:0] CONFIG_VALUE = {CONFIG_BUDGET, 12'h000, CONFIG_LANES};
@@ -138,8 +144,8 @@
     case (axi_araddr[7:2])
       WORD_ID: read_value = ID_VALUE;
       WORD_CONFIG: read_value = CONFIG_VALUE;
-      WORD_CTRL: read_value = {19'd0, ctrl_mu, 6'd0, ctrl_adapt, ctrl_enable};
-      WORD_STATUS: read_value = {30'd0, tap_busy, taps_ready};
+      WORD_CTRL: read_value = {11'd0, ctrl_mu_track, 3'd0, ctrl_mu, 6'd0, ctrl_adapt, ctrl_enable};
+      WORD_STATUS: read_value = {29'd0, tracking, tap_busy, taps_ready};
       WORD_TAP_INDEX: read_value = {23'd0, tap_index};
       WORD_TAP_DATA_I: read_value = {{8{tap_data_i[23]}}, tap_data_i};
       WORD_TAP_DATA_Q: read_value = {{8{tap_data_q[23]}}, tap_data_q};
@@ -148,6 +154,8 @@
       WORD_CNT_LATE: read_value = {16'd0, cnt_late};
       WORD_CNT_DROPPED: read_value = {16'd0, cnt_dropped};
       WORD_CNT_REALIGN: read_value = {16'd0, cnt_realign};
+      WORD_SCHEDULE: read_value = {16'd0, track_after};
+      WORD_CNT_UPDATES: read_value = {16'd0, cnt_updates};
       default: read_value = 32'd0;
     endcase
   end
@@ -197,6 +205,7 @@
       ctrl_enable <= 1'b0;
       ctrl_adapt <= 1'b0;
       ctrl_mu <= 5'd6;
+      ctrl_mu_track <= 5'd7;
     end else if (write_ready && write_word == WORD_CTRL) begin
       if (write_strb[0]) begin
         ctrl_enable <= write_data[0];
@@ -205,6 +214,22 @@
       if (write_strb[1]) begin
         ctrl_mu <= write_data[12:8];
       end
+      if (write_strb[2]) begin
+        ctrl_mu_track <= write_data[20:16];
+      end
+    end
+  end
+
+  always_ff @(posedge gclk_axi or negedge rst_n) begin
+    if (!rst_n) begin
+      track_after <= '0;
+    end else if (write_ready && write_word == WORD_SCHEDULE) begin
+      if (write_strb[0]) begin
+        track_after[7:0] <= write_data[7:0];
+      end
+      if (write_strb[1]) begin
+        track_after[15:8] <= write_data[15:8];
+      end
     end
   end
 
--- a/rtl/echo_eq.sv
+++ b/rtl/echo_eq.sv
@@ -131,6 +131,10 @@
   logic        ctrl_enable;
   logic        ctrl_adapt;
   logic [4:0]  ctrl_mu;
+  logic [4:0]  ctrl_mu_track;
+  logic [15:0] track_after;
+  logic [15:0] cnt_updates;
+  logic        tracking;
   logic        tap_req;
   logic        tap_write;
   logic [8:0]  tap_index;
@@ -172,6 +176,8 @@
     .ctrl_enable(ctrl_enable),
     .ctrl_adapt(ctrl_adapt),
     .ctrl_mu(ctrl_mu),
+    .ctrl_mu_track(ctrl_mu_track),
+    .track_after(track_after),
     .tap_req(tap_req),
     .tap_write(tap_write),
     .tap_index(tap_index),
@@ -186,7 +192,9 @@
     .cnt_corrected(cnt_corrected),
     .cnt_late(cnt_late),
     .cnt_dropped(cnt_dropped),
-    .cnt_realign(cnt_realign)
+    .cnt_realign(cnt_realign),
+    .cnt_updates(cnt_updates),
+    .tracking(tracking)
   );
 
   // sequencer
@@ -242,6 +250,8 @@
     .ctrl_enable(ctrl_enable),
     .ctrl_adapt(ctrl_adapt),
     .ctrl_mu(ctrl_mu),
+    .ctrl_mu_track(ctrl_mu_track),
+    .track_after(track_after),
     .cnt_clear(cnt_clear),
     .flush(flush),
     .mu(mu),
@@ -293,7 +303,9 @@
     .cnt_corrected(cnt_corrected),
     .cnt_late(cnt_late),
     .cnt_dropped(cnt_dropped),
-    .cnt_realign(cnt_realign)
+    .cnt_realign(cnt_realign),
+    .cnt_updates(cnt_updates),
+    .tracking(tracking)
   );
 
   // symbol buffer
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -9,6 +9,8 @@
   input  logic             ctrl_enable,
   input  logic             ctrl_adapt,
   input  logic [4:0]       ctrl_mu,
+  input  logic [4:0]       ctrl_mu_track,
+  input  logic [15:0]      track_after,
   input  logic             cnt_clear,
   output logic             flush,
   output logic [4:0]       mu,
@@ -67,7 +69,9 @@
   output logic [15:0]      cnt_corrected,
   output logic [15:0]      cnt_late,
   output logic [15:0]      cnt_dropped,
-  output logic [15:0]      cnt_realign
+  output logic [15:0]      cnt_realign,
+  output logic [15:0]      cnt_updates,
+  output logic             tracking
 );
 
   localparam logic [1:0] MODE_FILTER = 2'd0;
@@ -436,7 +440,7 @@
       end
 
       if (phase == ERRORS_DRAIN) begin
-        mu <= ctrl_mu;
+        mu <= tracking ? ctrl_mu_track : ctrl_mu;
       end
 
       // group order: the last group, the first, the second last, the second, and so on
@@ -610,4 +614,24 @@
     end
   end
 
+  // step-size schedule
+  // The gradient phase starts as the error drain ends. The count is compared before it is advanced, so the phase
+  // that starts with the count equal to track_after is the first to take the tracking step.
+  logic gradient_start;
+  logic enable_set;
+
+  assign gradient_start = (phase == ERRORS_DRAIN) && (drain_count == '0);
+  assign enable_set = ctrl_enable & !enable_q;
+  assign tracking = (track_after != '0) && (cnt_updates >= track_after);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnt_updates <= '0;
+    end else if (enable_set) begin
+      cnt_updates <= '0;
+    end else if (gradient_start && cnt_updates != '1) begin
+      cnt_updates <= cnt_updates + 16'd1;
+    end
+  end
+
 endmodule
