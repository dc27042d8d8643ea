--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -46,7 +46,8 @@
   input  logic [15:0] cnt_dropped,
   input  logic [15:0] cnt_realign,
   input  logic [15:0] cnt_updates,
-  input  logic        tracking
+  input  logic        tracking,
+  input  logic        taps_clipped
 );
 
   // word offsets (address bits 7:2)
@@ -67,7 +68,7 @@
   localparam logic [5:0] WORD_SCHEDULE = 6'h0E;
   localparam logic [5:0] WORD_CNT_UPDATES = 6'h0F;
 
-  localparam logic [31:0] ID_VALUE = 32'h4551_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4551_0003;
   localparam logic [15:0] CONFIG_BUDGET = 16'(BUDGET);
   localparam logic [3:0] CONFIG_LANES = 4'(LANES);
   localparam logic [31:0] CONFIG_VALUE = {CONFIG_BUDGET, 12'h000, CONFIG_LANES};
@@ -145,7 +146,7 @@
       WORD_ID: read_value = ID_VALUE;
       WORD_CONFIG: read_value = CONFIG_VALUE;
       WORD_CTRL: read_value = {11'd0, ctrl_mu_track, 3'd0, ctrl_mu, 6'd0, ctrl_adapt, ctrl_enable};
-      WORD_STATUS: read_value = {29'd0, tracking, tap_busy, taps_ready};
+      WORD_STATUS: read_value = {28'd0, taps_clipped, tracking, tap_busy, taps_ready};
       WORD_TAP_INDEX: read_value = {23'd0, tap_index};
       WORD_TAP_DATA_I: read_value = {{8{tap_data_i[23]}}, tap_data_i};
       WORD_TAP_DATA_Q: read_value = {{8{tap_data_q[23]}}, tap_data_q};
--- a/rtl/echo_eq.sv
+++ b/rtl/echo_eq.sv
@@ -135,6 +135,8 @@
   logic [15:0] track_after;
   logic [15:0] cnt_updates;
   logic        tracking;
+  logic        taps_clipped;
+  logic        update_clipped;
   logic        tap_req;
   logic        tap_write;
   logic [8:0]  tap_index;
@@ -194,7 +196,8 @@
     .cnt_dropped(cnt_dropped),
     .cnt_realign(cnt_realign),
     .cnt_updates(cnt_updates),
-    .tracking(tracking)
+    .tracking(tracking),
+    .taps_clipped(taps_clipped)
   );
 
   // sequencer
@@ -244,6 +247,7 @@
   logic                   lane_gradient;
 
   sequencer #(.LANES(LANES), .BUDGET(BUDGET)) u_sequencer (
+    .clk(clk),
     .gclk(sequencer_clk),
     .rst_n(core_rst_n),
     .gate_enable(sequencer_enable),
@@ -253,6 +257,8 @@
     .ctrl_mu_track(ctrl_mu_track),
     .track_after(track_after),
     .cnt_clear(cnt_clear),
+    .update_clipped(update_clipped),
+    .taps_clipped(taps_clipped),
     .flush(flush),
     .mu(mu),
     .sample_valid(sample_valid),
@@ -489,6 +495,7 @@
     .result_pop(tap_pop),
     .mu(mu),
     .update_busy(update_busy),
+    .update_clipped(update_clipped),
     .tap_req(tap_req),
     .tap_write(tap_write),
     .tap_index(tap_index),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -2,6 +2,7 @@
   parameter int LANES = 4,
   parameter int BUDGET = 30000
 ) (
+  input  logic             clk,
   input  logic             gclk,
   input  logic             rst_n,
   output logic             gate_enable,
@@ -12,6 +13,8 @@
   input  logic [4:0]       ctrl_mu_track,
   input  logic [15:0]      track_after,
   input  logic             cnt_clear,
+  input  logic             update_clipped,
+  output logic             taps_clipped,
   output logic             flush,
   output logic [4:0]       mu,
 
@@ -576,8 +579,32 @@
                        | (|lane_valid_pipe);
 
   // event counters
+  // cnt_clear is a clk_axi pulse and spans two clk edges. The counters are cleared at the first only, which the
+  // register on the free-running clock marks, so an event at the second is counted and a clear is never missed
+  // while this unit's clock is stopped.
   logic late_event;
   logic corrected_event;
+  logic clear_seen;
+  logic count_clear;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= cnt_clear;
+    end
+  end
+
+  assign count_clear = cnt_clear & !clear_seen;
+
+  // clipped taps, held on the free-running clock for the same reason
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taps_clipped <= 1'b0;
+    end else begin
+      taps_clipped <= update_clipped | (taps_clipped & !count_clear);
+    end
+  end
 
   assign late_event = deadline_missed;
   assign corrected_event = burst_now & corrected_ready;
@@ -589,12 +616,12 @@
       cnt_late <= '0;
       cnt_dropped <= '0;
       cnt_realign <= '0;
-    end else if (cnt_clear) begin
-      cnt_symbols <= '0;
-      cnt_corrected <= '0;
-      cnt_late <= '0;
-      cnt_dropped <= '0;
-      cnt_realign <= '0;
+    end else if (count_clear) begin
+      cnt_symbols <= 16'(symbol_complete);
+      cnt_corrected <= 16'(corrected_event);
+      cnt_late <= 16'(late_event);
+      cnt_dropped <= 16'(symbol_dropped);
+      cnt_realign <= 16'(symbol_realign);
     end else begin
       if (symbol_complete && cnt_symbols != '1) begin
         cnt_symbols <= cnt_symbols + 16'd1;
--- a/rtl/tap_store.sv
+++ b/rtl/tap_store.sv
@@ -29,6 +29,7 @@
   output logic                   result_pop,
   input  logic [4:0]             mu,
   output logic                   update_busy,
+  output logic                   update_clipped,
 
   input  logic                   tap_req,
   input  logic                   tap_write,
@@ -300,6 +301,10 @@
     return value[24:0];
   endfunction
 
+  function automatic logic clipped_24(input logic signed [25:0] sum);
+    return (sum > 26'sd8388607) || (sum < -26'sd8388608);
+  endfunction
+
   function automatic logic [23:0] saturate_24(input logic signed [25:0] sum);
     if (sum > 26'sd8388607) begin
       return 24'h7FFFFF;
@@ -313,6 +318,7 @@
   assign update_write_request = update_state == UPDATE_WRITE;
   assign result_pop = (update_state == UPDATE_IDLE) & result_valid & results_to_taps;
   assign update_busy = update_state != UPDATE_IDLE;
+  assign update_clipped = sum_valid & (clipped_24(sum_i) | clipped_24(sum_q));
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
