--- a/tb/echo_eq_tb.sv
+++ b/tb/echo_eq_tb.sv
@@ -34,11 +34,21 @@
   localparam logic [7:0] OP_FIGURE = 8'h40;
   localparam logic [7:0] OP_RESIDUAL = 8'h41;
 
+  localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONFIG = 8'h04;
   localparam logic [7:0] ADDR_CTRL = 8'h08;
   localparam logic [7:0] ADDR_TAP_INDEX = 8'h10;
   localparam logic [7:0] ADDR_TAP_DATA_Q = 8'h18;
 
+  localparam logic [31:0] ID_VALUE = 32'h4551_0002;
+  localparam logic [4:0] MU_TRACK_RESET = 5'd7;
+  localparam logic [31:0] RESET_BOTH_ALIGNED = 32'h13;
+
+  localparam logic [31:0] FFT_SEED = 32'h1234_5678;
+  localparam logic [31:0] CAR_SEED = 32'h2468_ace1;
+  localparam logic [31:0] DEM_SEED = 32'h1357_9bdf;
+  localparam logic [31:0] AXI_SEED = 32'h0bad_cafe;
+
   // ports
 
   logic clk = 1'b0;
@@ -159,6 +169,7 @@
 
   // vectors
 
+  string tests [$];
   string test = "";
   string case_dir = "";
   logic [23:0] pool_a_smp [0:POOL_SYMBOLS*SYMBOL-1];
@@ -288,9 +299,9 @@
 
   carrier_entry pending [$];
 
-  logic [31:0] fft_seed = 32'h1234_5678;
-  logic [31:0] car_seed = 32'h2468_ace1;
-  logic [31:0] dem_seed = 32'h1357_9bdf;
+  logic [31:0] fft_seed = FFT_SEED;
+  logic [31:0] car_seed = CAR_SEED;
+  logic [31:0] dem_seed = DEM_SEED;
 
   int segment = 0;
   int segment_sent = 0;
@@ -305,6 +316,8 @@
   bit smp_offered = 1'b0;
   int skips_done = 0;
   int goes_done = 0;
+  int restart_requests = 0;
+  int restarts_done = 0;
 
   bit burst_active = 1'b0;
   int burst = 0;
@@ -377,6 +390,32 @@
     edge_now = edge_count;
     core_in_reset = edge_now >= core_low_from && edge_now <= core_low_to;
 
+    // next test of the list
+    if (restart_requests != restarts_done) begin
+      restarts_done = restart_requests;
+      stream_loaded = 1'b0;
+      segment = 0;
+      segment_count = 0;
+      smp_offered = 1'b0;
+      burst = 0;
+      burst_active = 1'b0;
+      burst_position = 0;
+      bursts_started <= 0;
+      bursts_finished <= 0;
+      fft_waiting = 1'b0;
+      fft_percent = 100;
+      fft_hold_until = 0;
+      remod_active = 1'b0;
+      rem_offered = 1'b0;
+      foreach (remod_done[index])
+        remod_done[index] <= 0;
+      foreach (burst_start_edge[index])
+        burst_start_edge[index] = 0;
+      fft_seed = FFT_SEED;
+      car_seed = CAR_SEED;
+      dem_seed = DEM_SEED;
+    end
+
     // samples
     if (!stream_loaded && edge_now > 0) begin
       stream_loaded = 1'b1;
@@ -649,14 +688,17 @@
 
   // AXI master
 
-  logic [31:0] axi_seed = 32'h0bad_cafe;
+  logic [31:0] axi_seed = AXI_SEED;
   int axi_ready_percent = 100;
+  logic [4:0] mu_track = MU_TRACK_RESET;
 
   task automatic note_ctrl(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
     if (address[7:2] == ADDR_CTRL[7:2] && strobe[0]) begin
       expect_enable <= data[0];
       ready_holdoff <= edge_count + 6;
     end
+    if (address[7:2] == ADDR_CTRL[7:2] && strobe[2])
+      mu_track = data[20:16];
   endtask
 
   task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
@@ -809,6 +851,7 @@
           axi_rready <= 1'b1;
           axi_arvalid <= 1'b0;
           expect_enable <= 1'b0;
+          mu_track = MU_TRACK_RESET;
           if (flags[7]) begin
             axi_awaddr <= ADDR_CTRL;
             axi_wdata <= first_write;
@@ -843,6 +886,7 @@
                        accepted - release_edge));
       $display("reset: first AXI write after the release taken at clk edge +%0d", accepted - release_edge);
       expect_enable <= first_write[0];
+      mu_track = first_write[20:16];
       ready_holdoff <= accepted + 6;
       do @(posedge clk_axi); while (!axi_bvalid);
       axi_bready <= 1'b0;
@@ -863,8 +907,14 @@
 
   bit config_shown = 1'b0;
 
+  // ID and MU_TRACK come from the bench, because the release 1.0 vectors expect the release 1.0 ID and no
+  // MU_TRACK.
   task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
     logic [31:0] data;
+    if (address[7:2] == ADDR_ID[7:2])
+      expected = ID_VALUE;
+    if (address[7:2] == ADDR_CTRL[7:2])
+      expected[20:16] = mu_track;
     axi_read(address, data);
     if ((data & mask) !== (expected & mask))
       fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
@@ -986,19 +1036,9 @@
 
   // run
 
-  initial begin
-    if (!$value$plusargs("test=%s", test)) begin
-      $display("BENCH FAIL: no +test=NAME");
-      $error("bench failed");
-      $finish;
-    end
-    case_dir = {"tests/cases/", test};
-    $readmemh("tests/cases/pool_a_smp.hex", pool_a_smp);
-    $readmemh("tests/cases/pool_a_rem.hex", pool_a_rem);
-    $readmemh("tests/cases/pool_b_smp.hex", pool_b_smp);
-    $readmemh("tests/cases/pool_b_rem.hex", pool_b_rem);
-    $readmemh("tests/cases/carriers.hex", carrier_in);
-    $readmemh("tests/cases/equalized.hex", carrier_out);
+  task automatic load_test(input string name);
+    test = name;
+    case_dir = {"tests/cases/", name};
     foreach (script[index])
       script[index] = '0;
     foreach (segments[index])
@@ -1009,16 +1049,50 @@
     $readmemh({case_dir, "/stream.hex"}, segments);
     $readmemh({case_dir, "/bursts.hex"}, bursts);
     $readmemh({case_dir, "/heads.hex"}, heads);
+    burst_total = 0;
     while (burst_total < MAX_BURSTS && bursts[burst_total] !== '1)
       burst_total++;
+    $display("test %s: %0d bursts expected, clk period %.4f ns", name, burst_total, period_ns);
+  endtask
+
+  // +test=idle,schedule runs idle, then schedule after both resets
+  initial begin
+    string list;
+    int from;
+    if (!$value$plusargs("test=%s", list)) begin
+      $display("BENCH FAIL: no +test=NAME");
+      $error("bench failed");
+      $finish;
+    end
+    from = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        if (index == from) begin
+          $display("BENCH FAIL: empty test name in +test=%s", list);
+          $error("bench failed");
+          $finish;
+        end
+        tests.push_back(list.substr(from, index - 1));
+        from = index + 1;
+      end
+    end
+    $readmemh("tests/cases/pool_a_smp.hex", pool_a_smp);
+    $readmemh("tests/cases/pool_a_rem.hex", pool_a_rem);
+    $readmemh("tests/cases/pool_b_smp.hex", pool_b_smp);
+    $readmemh("tests/cases/pool_b_rem.hex", pool_b_rem);
+    $readmemh("tests/cases/carriers.hex", carrier_in);
+    $readmemh("tests/cases/equalized.hex", carrier_out);
     $timeformat(-9, 1, " ns", 12);
-    $display("test %s: %0d bursts expected, clk period %.4f ns", test, burst_total, period_ns);
+    load_test(tests[0]);
   end
 
+  int test_start_edge = 0;
+
   // The main sequence is an always block, not an initial block, because Verilator turns nonblocking
   // assignments in initial blocks into blocking ones and the port drives would then race the design.
   always begin : main_sequence
     int power_release;
+    int errors_before;
 
     // both resets at their minimum length from power-up
     wait_edges(RESET_CYCLES);
@@ -1034,19 +1108,38 @@
     x_check_from <= power_release;
     wait_edges(8);
 
-    run_script();
+    foreach (tests[number]) begin
+      // The next test starts from both resets with a fresh bench, so that it runs as it would alone. Its
+      // vectors are loaded after the resets, while no sample, burst or carrier is on the way.
+      if (number > 0) begin
+        waiting_for = "both resets before the next test";
+        apply_reset(RESET_BOTH_ALIGNED, '0, '0);
+        load_test(tests[number]);
+        axi_seed = AXI_SEED;
+        axi_ready_percent = 100;
+        dem_percent <= 100;
+        restart_requests <= restart_requests + 1;
+        wait_edges(8);
+      end
+      errors_before = errors;
+      test_start_edge <= edge_count;
+
+      run_script();
 
-    // drain
-    waiting_for = "the last bursts and carriers";
-    car_percent <= 0;
-    wait_edges(4);
-    while (bursts_finished < burst_total || carriers_in_flight != 0 || car_valid)
-      @(posedge clk);
-    wait_edges(200);
-    if (bursts_started != burst_total)
-      fail($sformatf("%0d bursts seen, %0d expected", bursts_started, burst_total));
-    $display("bursts %0d, carriers %0d, worst equalizer latency %0d cycles, clk edges %0d", bursts_finished,
-             carriers_checked, worst_latency, edge_count);
+      // drain
+      waiting_for = "the last bursts and carriers";
+      car_percent <= 0;
+      wait_edges(4);
+      while (bursts_finished < burst_total || carriers_in_flight != 0 || car_valid)
+        @(posedge clk);
+      wait_edges(200);
+      if (bursts_started != burst_total)
+        fail($sformatf("%0d bursts seen, %0d expected", bursts_started, burst_total));
+      $display("bursts %0d, carriers %0d, worst equalizer latency %0d cycles, clk edges %0d", bursts_finished,
+               carriers_checked, worst_latency, edge_count);
+      if (tests.size() > 1)
+        $display("test %s: %0d errors", test, errors - errors_before);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1059,7 +1152,7 @@
   // watchdog
 
   always @(posedge clk) begin
-    if (edge_count > WATCHDOG_CYCLES) begin
+    if (edge_count - test_start_edge > WATCHDOG_CYCLES) begin
       $display("BENCH FAIL: watchdog after %0d clk cycles, waiting for %s", edge_count, waiting_for);
       $error("bench failed");
       $finish;
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=reset_core",
       "+test=reset_axi",
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=idle",
+      "+test=idle,schedule",
       "+test=backpressure",
       "+test=tap_access",
       "+test=realign_drop",
