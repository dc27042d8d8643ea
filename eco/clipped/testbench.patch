--- a/tb/echo_eq_tb.sv
+++ b/tb/echo_eq_tb.sv
@@ -23,10 +23,12 @@
   localparam logic [7:0] OP_WAIT = 8'h01;
   localparam logic [7:0] OP_WAIT_BURST = 8'h02;
   localparam logic [7:0] OP_WAIT_REMOD = 8'h03;
+  localparam logic [7:0] OP_WAIT_HELD = 8'h04;
   localparam logic [7:0] OP_WRITE = 8'h10;
   localparam logic [7:0] OP_READ = 8'h11;
   localparam logic [7:0] OP_POLL = 8'h12;
   localparam logic [7:0] OP_CONFIG = 8'h13;
+  localparam logic [7:0] OP_CLEAR = 8'h14;
   localparam logic [7:0] OP_RESET = 8'h20;
   localparam logic [7:0] OP_CARRIERS = 8'h31;
   localparam logic [7:0] OP_AXI_READY = 8'h32;
@@ -37,10 +39,14 @@
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONFIG = 8'h04;
   localparam logic [7:0] ADDR_CTRL = 8'h08;
+  localparam logic [7:0] ADDR_STATUS = 8'h0C;
   localparam logic [7:0] ADDR_TAP_INDEX = 8'h10;
   localparam logic [7:0] ADDR_TAP_DATA_Q = 8'h18;
+  localparam logic [7:0] ADDR_CNT_CLEAR = 8'h34;
 
-  localparam logic [31:0] ID_VALUE = 32'h4551_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4551_0003;
+  localparam logic [31:0] TAPS_CLIPPED = 32'h8;
+  localparam logic [31:0] CLEAR_MEASURE = 32'd0;
   localparam logic [4:0] MU_TRACK_RESET = 5'd7;
   localparam logic [31:0] RESET_BOTH_ALIGNED = 32'h13;
 
@@ -256,6 +262,7 @@
   int dem_percent = 100;
   int skip_requests = 0;
   int go_requests = 0;
+  int go_edge = 0;
   int core_reset_requests = 0;
   int core_low_from = 0;
   int core_low_to = -1;
@@ -316,6 +323,9 @@
   bit smp_offered = 1'b0;
   int skips_done = 0;
   int goes_done = 0;
+  bit go_armed = 1'b0;
+  int go_taken = -1;
+  bit stream_waiting = 1'b0;
   int restart_requests = 0;
   int restarts_done = 0;
 
@@ -414,6 +424,7 @@
       fft_seed = FFT_SEED;
       car_seed = CAR_SEED;
       dem_seed = DEM_SEED;
+      go_armed = 1'b0;
     end
 
     // samples
@@ -424,6 +435,9 @@
     end
     if (smp_valid && smp_ready) begin
       smp_taken <= edge_now;
+      if (go_armed)
+        go_taken <= edge_now;
+      go_armed = 1'b0;
       smp_offered = 1'b0;
       segment_sent++;
       if (segment_sent == segment_count) begin
@@ -441,16 +455,19 @@
       present_edge = edge_now;
       smp_offered = 1'b0;
     end
-    if (go_requests != goes_done) begin
+    // a release waits for the stream to reach its held segment, and then for go_edge
+    if (go_requests != goes_done && segment_hold && !smp_offered) begin
       goes_done = go_requests;
       segment_hold = 1'b0;
-      present_edge = edge_now;
+      present_edge = go_edge > edge_now ? go_edge : edge_now;
+      go_armed = 1'b1;
     end
     if (!smp_offered) begin
       smp_valid <= 1'b0;
       if (stream_loaded && segment_count != 0 && !segment_hold && edge_now >= present_edge)
         offer_sample();
     end
+    stream_waiting <= stream_loaded && segment_count != 0 && segment_hold && !smp_offered;
 
     // bursts
     if (edge_now < x_check_from) begin
@@ -778,6 +795,97 @@
     axi_rready <= 1'b0;
   endtask
 
+  // counter clear
+
+  // The acceptance edge A of a CNT_CLEAR write cannot be seen coming, so the bench takes it from the latency of
+  // the last write with [0] = 0 from the same kind of start, and checks after each clear that A fell as expected.
+  int clear_latency = -1;
+
+  task automatic clear_present(input logic [31:0] data, input int from, output int present);
+    do @(posedge clk_axi); while (edge_count < from);
+    present = edge_count;
+    axi_awaddr <= ADDR_CNT_CLEAR;
+    axi_wdata <= data;
+    axi_wstrb <= 4'hF;
+    axi_awvalid <= 1'b1;
+    axi_wvalid <= 1'b1;
+  endtask
+
+  task automatic clear_accept(output int accepted);
+    int waited;
+    waited = 0;
+    forever begin
+      @(posedge clk_axi);
+      if (axi_awvalid && axi_wvalid && axi_awready && axi_wready)
+        break;
+      if (++waited > HANDSHAKE_TIMEOUT) begin
+        fail("write to CNT_CLEAR not accepted");
+        break;
+      end
+    end
+    accepted = edge_count;
+    axi_awvalid <= 1'b0;
+    axi_wvalid <= 1'b0;
+  endtask
+
+  task automatic clear_response();
+    int waited;
+    axi_seed = xorshift(axi_seed);
+    axi_bready <= below(axi_seed, axi_ready_percent);
+    waited = 0;
+    forever begin
+      @(posedge clk_axi);
+      if (axi_bvalid && axi_bready)
+        break;
+      axi_seed = xorshift(axi_seed);
+      axi_bready <= below(axi_seed, axi_ready_percent);
+      if (++waited > HANDSHAKE_TIMEOUT) begin
+        fail("no write response from CNT_CLEAR");
+        break;
+      end
+    end
+    axi_bready <= 1'b0;
+  endtask
+
+  task automatic measure_clear(input logic [31:0] data);
+    int present;
+    int accepted;
+    clear_present(data, 0, present);
+    clear_accept(accepted);
+    clear_response();
+    clear_latency = accepted - present;
+    $display("clear: write with [0] = 0 accepted %0d clk edges after its valids", clear_latency);
+  endtask
+
+  // The held segment's first sample transfers at edge A + offset - 1, so that the counter event that it causes
+  // falls at edge A + offset. The clearing edge is A + 1.
+  task automatic timed_clear(input logic [31:0] data, input int offset, input int from);
+    int present;
+    int expected;
+    int sample_edge;
+    int accepted;
+    clear_present(data, from, present);
+    expected = present + clear_latency;
+    sample_edge = expected + offset - 1;
+    if (clear_latency < 0 || sample_edge < present + 2)
+      fail($sformatf("an event %0d edges after A cannot be placed with a clear latency of %0d", offset,
+                     clear_latency));
+    go_edge <= sample_edge - 1;
+    go_requests <= go_requests + 1;
+    clear_accept(accepted);
+    if (accepted != expected)
+      fail($sformatf("CNT_CLEAR accepted at clk edge %0d, %0d edges after its valids, expected %0d", accepted,
+                     accepted - present, clear_latency));
+    clear_response();
+    while (edge_count <= sample_edge + 1)
+      @(posedge clk);
+    if (go_taken != sample_edge)
+      fail($sformatf("held sample taken at clk edge %0d, expected %0d for an event %0d edges after A", go_taken,
+                     sample_edge, offset));
+    $display("clear: accepted at clk edge %0d, held sample taken at %0d, event %0d edges after A", accepted,
+             go_taken, offset);
+  endtask
+
   // resets
 
   task automatic wait_edges(input int count);
@@ -788,6 +896,8 @@
     return aligned_at_from ? from + 2 : from + 1;
   endfunction
 
+  // With flags[9] first_write is the STATUS value expected from the first read, and with flags[10] inflight is
+  // the event offset of the first clear.
   task automatic apply_reset(input logic [31:0] flags, input logic [31:0] first_write,
                              input logic [31:0] inflight);
     bit core;
@@ -798,6 +908,8 @@
     int axi_first;
     int axi_release;
     int accepted;
+    int present;
+    int clear_edge;
     core = flags[0];
     axi = flags[1];
     aligned = flags[4];
@@ -817,7 +929,17 @@
       do @(posedge clk_axi); while (!axi_bvalid);
     end
 
-    do @(posedge clk); while (clk_axi != aligned);
+    // a clear accepted at the first clk_axi edge after rst_axi_n falls, before the AXI reset takes effect
+    if (axi && flags[8]) begin
+      clear_present(32'd1, 0, present);
+      clear_edge = present + clear_latency;
+      if (clear_latency < 2)
+        fail($sformatf("clear before the AXI reset cannot be placed with a latency of %0d", clear_latency));
+      do @(posedge clk); while (edge_count < clear_edge - 1);
+      aligned = 1'b0;
+    end else begin
+      do @(posedge clk); while (clk_axi != aligned);
+    end
     assert_edge = edge_count;
     ready_holdoff <= 1 << 30;
     if (core) begin
@@ -837,6 +959,21 @@
         if (core && !axi && flags[6]) begin
           axi_write(ADDR_TAP_DATA_Q, inflight, 4'hF);
         end
+        // the whole clear pulse lies inside the core reset
+        if (core && !axi && flags[8]) begin
+          clear_present(32'd1, 0, present);
+          clear_accept(accepted);
+          if (accepted < assert_edge + 2 || accepted > assert_edge + RESET_CYCLES)
+            fail($sformatf("clear during the core reset accepted at clk edge +%0d", accepted - assert_edge));
+          axi_bready <= 1'b1;
+          do @(posedge clk_axi); while (!axi_bvalid);
+          axi_bready <= 1'b0;
+        end
+        if (axi && flags[8]) begin
+          clear_accept(accepted);
+          if (accepted != assert_edge + 1)
+            fail($sformatf("clear before the AXI reset accepted at clk edge +%0d", accepted - assert_edge));
+        end
       end
       begin
         wait_edges(3);
@@ -852,6 +989,10 @@
           axi_arvalid <= 1'b0;
           expect_enable <= 1'b0;
           mu_track = MU_TRACK_RESET;
+          if (flags[9]) begin
+            axi_araddr <= ADDR_STATUS;
+            axi_arvalid <= 1'b1;
+          end
           if (flags[7]) begin
             axi_awaddr <= ADDR_CTRL;
             axi_wdata <= first_write;
@@ -890,12 +1031,29 @@
       ready_holdoff <= accepted + 6;
       do @(posedge clk_axi); while (!axi_bvalid);
       axi_bready <= 1'b0;
+    end else if (axi && flags[9]) begin
+      do @(posedge clk_axi); while (!(axi_arvalid && axi_arready));
+      accepted = edge_count;
+      axi_arvalid <= 1'b0;
+      if (accepted > axi_release + 6)
+        fail($sformatf("first read after the AXI reset taken %0d clk edges after the release",
+                       accepted - release_edge));
+      $display("reset: first AXI read after the release taken at clk edge +%0d", accepted - release_edge);
+      do @(posedge clk_axi); while (!(axi_rvalid && axi_rready));
+      if (axi_rdata !== first_write)
+        fail($sformatf("STATUS reads %h in the first cycle after the AXI reset, expected %h", axi_rdata,
+                       first_write));
+      axi_bready <= 1'b0;
+      axi_rready <= 1'b0;
+      ready_holdoff <= edge_count + 2;
     end else if (axi) begin
       axi_bready <= 1'b0;
       axi_rready <= 1'b0;
       wait_edges(8);
       ready_holdoff <= edge_count + 2;
     end
+    if (core && flags[10])
+      timed_clear(32'd1, int'(signed'(inflight)), release_edge + 2);
     if (core) begin
       wait_edges(4);
       $display("reset: last sample, carrier and remodulated sample at clk edges %0d %0d %0d from the release",
@@ -954,6 +1112,11 @@
           while (bursts[a][88] && remod_done[a] == 0)
             @(posedge clk);
         end
+        OP_WAIT_HELD: begin
+          waiting_for = "the stream to reach a held segment";
+          while (!stream_waiting)
+            @(posedge clk);
+        end
         OP_WRITE:
           axi_write(a[7:0], b, c[3:0]);
         OP_READ:
@@ -991,14 +1154,21 @@
         end
         OP_RESET:
           apply_reset(a, b, c);
+        OP_CLEAR:
+          if (c == CLEAR_MEASURE)
+            measure_clear(a);
+          else
+            timed_clear(a, int'(signed'(b)), 0);
         OP_CARRIERS: begin
           car_percent <= int'(a);
           dem_percent <= int'(b);
         end
         OP_AXI_READY:
           axi_ready_percent = int'(a);
-        OP_STREAM_GO:
+        OP_STREAM_GO: begin
+          go_edge <= 0;
           go_requests <= go_requests + 1;
+        end
         OP_FIGURE: begin
           if (a == 0) begin
             $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
@@ -1135,6 +1305,11 @@
       wait_edges(200);
       if (bursts_started != burst_total)
         fail($sformatf("%0d bursts seen, %0d expected", bursts_started, burst_total));
+
+      // Vectors written before release 1.3 know no TAPS_CLIPPED. The model shows that of their runs only
+      // tap_access saturates taps, in its last gradient phase at MU = 0.
+      if (test != "clipped")
+        check_read(ADDR_STATUS, test == "tap_access" ? TAPS_CLIPPED : 32'd0, TAPS_CLIPPED);
       $display("bursts %0d, carriers %0d, worst equalizer latency %0d cycles, clk edges %0d", bursts_finished,
                carriers_checked, worst_latency, edge_count);
       if (tests.size() > 1)
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
       "+test=idle,schedule",
       "+test=backpressure",
-      "+test=tap_access",
+      "+test=tap_access,clipped",
       "+test=realign_drop",
       "+test=enable",
       "+test=queued"
