--- a/tb/echo_eq_tb.sv
+++ b/tb/echo_eq_tb.sv
@@ -41,10 +41,18 @@
   localparam logic [7:0] ADDR_CTRL = 8'h08;
   localparam logic [7:0] ADDR_STATUS = 8'h0C;
   localparam logic [7:0] ADDR_TAP_INDEX = 8'h10;
+  localparam logic [7:0] ADDR_TAP_DATA_I = 8'h14;
   localparam logic [7:0] ADDR_TAP_DATA_Q = 8'h18;
+  localparam logic [7:0] ADDR_TAP_CMD = 8'h1C;
+  localparam logic [7:0] ADDR_CNT_SYMBOLS = 8'h20;
+  localparam logic [7:0] ADDR_CNT_CORRECTED = 8'h24;
   localparam logic [7:0] ADDR_CNT_CLEAR = 8'h34;
+  localparam logic [7:0] ADDR_SCHEDULE = 8'h38;
+  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h40;
+  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h44;
+  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h48;
 
-  localparam logic [31:0] ID_VALUE = 32'h4551_0003;
+  localparam logic [31:0] ID_VALUE = 32'h4551_0004;
   localparam logic [31:0] TAPS_CLIPPED = 32'h8;
   localparam logic [31:0] CLEAR_MEASURE = 32'd0;
   localparam logic [4:0] MU_TRACK_RESET = 5'd7;
@@ -176,6 +184,7 @@
   // vectors
 
   string tests [$];
+  bit test_reset [$];
   string test = "";
   string case_dir = "";
   logic [23:0] pool_a_smp [0:POOL_SYMBOLS*SYMBOL-1];
@@ -653,14 +662,22 @@
     end else if (edge_now > ready_holdoff) begin
       if (rem_ready !== 1'b1)
         fail("rem_ready low out of reset");
-      if (smp_ready !== expect_enable)
+      // the enable reaches the function at the edge after DONE
+      if (memory_holding && edge_now <= memory_done_edge + 1) begin
+        if (smp_ready !== 1'b0)
+          fail("smp_ready high while the memory test holds the function");
+      end else if (smp_ready !== expect_enable) begin
         fail($sformatf("smp_ready is %b with ENABLE %b", smp_ready, expect_enable));
+      end
       if (car_ready !== 1'b1 && edge_now == core_ready_edge)
         fail("car_ready low in the first cycle after the core reset");
       else if (car_ready !== 1'b1 && edge_now - last_blocked_edge > 2*LATENCY_LIMIT)
         fail("car_ready low with no stall on dem_");
     end
 
+    if (memory_holding && smp_ready === 1'b1 && memory_ready_edge < 0)
+      memory_ready_edge = edge_now;
+
     // unknown outputs
     if (edge_now >= x_check_from) begin
       if ($isunknown({smp_ready, fft_valid, car_ready, dem_valid, rem_ready}))
@@ -708,11 +725,17 @@
   logic [31:0] axi_seed = AXI_SEED;
   int axi_ready_percent = 100;
   logic [4:0] mu_track = MU_TRACK_RESET;
+  bit memory_holding = 1'b0;
+  int memory_done_edge = 1 << 30;
+  int memory_done_latest = 1 << 30;
+  int memory_ready_edge = -1;
 
+  // An ENABLE written while a memory test holds the function waits for its end, with no slack.
   task automatic note_ctrl(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
     if (address[7:2] == ADDR_CTRL[7:2] && strobe[0]) begin
       expect_enable <= data[0];
-      ready_holdoff <= edge_count + 6;
+      if (!(memory_holding && edge_count <= memory_done_edge))
+        ready_holdoff <= edge_count + 6;
     end
     if (address[7:2] == ADDR_CTRL[7:2] && strobe[2])
       mu_track = data[20:16];
@@ -1061,6 +1084,755 @@
     end
   endtask
 
+  // memory test
+
+  localparam int MEMORIES = 9;
+  localparam int TAPS = 320;
+  localparam int MEMORY_TEST_CYCLES = 28681;
+  localparam int TAP_CLEAR_CYCLES = 320;
+  // A test that waits for a tap clear sets DONE this many edges, or one more, after the DONE that started the clear
+  // or after the end of the core reset.
+  localparam int DONE_AFTER_DONE = 29001;
+  localparam int DONE_AFTER_RESET = 29000;
+  localparam int MEMORY_TEST_LIMIT = MEMORY_TEST_CYCLES + 1000;
+  localparam int CHECK_LIMIT = 5000;
+  // A read accepted at edge E returns what a register held before E, and a read waits for the response of the one
+  // before it, so back-to-back reads are accepted four edges apart.
+  localparam int READ_SPACING = 4;
+  localparam int LONG_RESET_CYCLES = 24;
+
+  localparam logic [31:0] MBIST_START = 32'h1;
+  localparam logic [31:0] MBIST_FAIL = 32'h1FF;
+  localparam logic [31:0] MBIST_BUSY = 32'h1_0000;
+  localparam logic [31:0] MBIST_DONE = 32'h2_0000;
+  localparam logic [31:0] MBIST_REFUSED = 32'h4_0000;
+  localparam logic [31:0] MBIST_FLAGS = MBIST_BUSY | MBIST_DONE | MBIST_REFUSED;
+  localparam logic [31:0] FIRST_VALID = 32'h8000_0000;
+  localparam logic [31:0] TAPS_READY = 32'h1;
+  localparam logic [31:0] TAP_BUSY = 32'h2;
+  localparam logic [31:0] CTRL_RESET = 32'h0007_0600;
+
+  int memory_start_edge = 0;
+  realtime memory_start_time = 0;
+  int core_release_edge = 0;
+
+  function automatic logic [31:0] check_fields(input int memory, input int address);
+    return 32'h2 | memory << 4 | address << 8;
+  endfunction
+
+  function automatic logic [31:0] first_read(input int memory, input int address);
+    return FIRST_VALID | memory << 16 | address;
+  endfunction
+
+  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
+                                 input string what);
+    logic [31:0] data;
+    axi_read(address, data);
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
+  endtask
+
+  // The core takes a START at the edge after its write and, with the function idle, sets DONE
+  // MEMORY_TEST_CYCLES edges after the write.
+  task automatic memory_started(input int taken);
+    memory_holding = 1'b1;
+    memory_start_edge = taken - 1;
+    memory_done_edge = taken - 1 + MEMORY_TEST_CYCLES;
+    memory_done_latest = memory_done_edge;
+    memory_ready_edge = -1;
+  endtask
+
+  task automatic memory_started_after(input int taken, input int done_first, input int done_last);
+    memory_started(taken);
+    memory_done_edge = done_first;
+    memory_done_latest = done_last;
+  endtask
+
+  // the core reset ends two edges after rst_n rises, and the tap clear starts there
+  function automatic int core_reset_end();
+    return core_release_edge + 2;
+  endfunction
+
+  function automatic int reset_clear_end();
+    return core_reset_end() + TAP_CLEAR_CYCLES;
+  endfunction
+
+  task automatic memory_started_after_reset(input int taken);
+    memory_started_after(taken, core_reset_end() + DONE_AFTER_RESET, core_reset_end() + DONE_AFTER_RESET + 1);
+  endtask
+
+  // A write to MBIST_CTRL with both valids at once, so that its transfer edge is known.
+  task automatic memory_write(input logic [31:0] data, input bit started, output int accepted);
+    int waited;
+    @(posedge clk_axi);
+    axi_awaddr <= ADDR_MBIST_CTRL;
+    axi_wdata <= data;
+    axi_wstrb <= 4'hF;
+    axi_awvalid <= 1'b1;
+    axi_wvalid <= 1'b1;
+    waited = 0;
+    forever begin
+      @(posedge clk_axi);
+      if (axi_awvalid && axi_wvalid && axi_awready && axi_wready)
+        break;
+      if (++waited > HANDSHAKE_TIMEOUT) begin
+        fail("write to MBIST_CTRL not accepted");
+        break;
+      end
+    end
+    accepted = edge_count;
+    if (started) begin
+      memory_started(accepted + 1);
+      memory_start_time = $realtime;
+    end
+    axi_awvalid <= 1'b0;
+    axi_wvalid <= 1'b0;
+    clear_response();
+  endtask
+
+  // Back-to-back reads until the masked value matches (or, with any, is not zero). With aim at zero or more the
+  // reads are lined up so that one is accepted at edge aim. seen is the edge at which the matching read was
+  // accepted and earlier that of the read before it.
+  task automatic memory_poll(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
+                             input bit any, input int aim, input int limit, output logic [31:0] data,
+                             output int seen, output int earlier);
+    int accepted_at [$];
+    int from;
+    bit found;
+    from = edge_count;
+    seen = -1;
+    earlier = -1;
+    found = 1'b0;
+    data = '0;
+    @(posedge clk_axi);
+    // An aim between two clk_axi edges is met by a read accepted one edge early.
+    if (aim >= 0)
+      while (((aim - edge_count - 2) % READ_SPACING + READ_SPACING) % READ_SPACING > 1)
+        @(posedge clk_axi);
+    axi_araddr <= address;
+    axi_arvalid <= 1'b1;
+    axi_rready <= 1'b1;
+    while (!found) begin
+      @(posedge clk_axi);
+      if (axi_arvalid && axi_arready)
+        accepted_at.push_back(edge_count);
+      if (axi_rvalid && axi_rready) begin
+        if (accepted_at.size() == 0) begin
+          fail($sformatf("read data from %h with no read accepted", address));
+          break;
+        end
+        data = axi_rdata;
+        earlier = seen;
+        seen = accepted_at.pop_front();
+        found = any ? (data & mask) != 0 : (data & mask) == value;
+        if (found)
+          axi_arvalid <= 1'b0;
+      end
+      if (edge_count - from > limit) begin
+        fail($sformatf("register %h stays at %h for %0d clk cycles", address, data, limit));
+        break;
+      end
+    end
+    axi_arvalid <= 1'b0;
+    while (accepted_at.size() != 0) begin
+      @(posedge clk_axi);
+      if (axi_rvalid && axi_rready)
+        void'(accepted_at.pop_front());
+    end
+    axi_rready <= 1'b0;
+  endtask
+
+  // DONE between the edges expected for it, which then narrow to what the reads have seen, and the clk cycles that
+  // the test took as far as the bench can see them: exactly from the rise of smp_ready when ENABLE was set during the
+  // test, else from the last read of DONE. A read is aimed at the earliest edge, so that a window of two edges lies
+  // between that read and the next.
+  task automatic memory_done(output logic [31:0] status, output int cycles);
+    int seen;
+    int earlier;
+    memory_poll(ADDR_MBIST_STATUS, MBIST_DONE, MBIST_DONE, 1'b0, memory_done_edge, MEMORY_TEST_LIMIT, status, seen,
+                earlier);
+    if (earlier < 0 || earlier > memory_done_latest || seen - 1 < memory_done_edge) begin
+      fail($sformatf("DONE set %0d to %0d clk cycles after the START write, expected %0d to %0d",
+                     earlier - memory_start_edge, seen - 1 - memory_start_edge, memory_done_edge - memory_start_edge,
+                     memory_done_latest - memory_start_edge));
+      // TAPS_READY is then checked against the DONE that was seen
+      memory_done_edge = earlier;
+      memory_done_latest = seen - 1;
+    end else begin
+      memory_done_edge = earlier > memory_done_edge ? earlier : memory_done_edge;
+      memory_done_latest = seen - 1 < memory_done_latest ? seen - 1 : memory_done_latest;
+    end
+    cycles = memory_ready_edge >= 0 ? memory_ready_edge - 2 - memory_start_edge : seen - 1 - memory_start_edge;
+    $display("memory test: DONE read %0d clk cycles after the START write, clear at the read %0d cycles after it",
+             seen - memory_start_edge, earlier - memory_start_edge);
+  endtask
+
+  // TAPS_READY after the tap clear that follows DONE
+  task automatic memory_taps();
+    logic [31:0] data;
+    int seen;
+    int earlier;
+    int ready_edge;
+    int ready_latest;
+    ready_edge = memory_done_edge + TAP_CLEAR_CYCLES;
+    ready_latest = memory_done_latest + TAP_CLEAR_CYCLES;
+    memory_poll(ADDR_STATUS, TAPS_READY, TAPS_READY, 1'b0, ready_edge, TAP_CLEAR_CYCLES + 200, data, seen, earlier);
+    if (earlier < 0 || earlier > ready_latest || seen - 1 < ready_edge)
+      fail($sformatf("TAPS_READY set %0d to %0d clk cycles after DONE, expected %0d",
+                     earlier - memory_done_edge, seen - 1 - memory_done_edge, TAP_CLEAR_CYCLES));
+    memory_holding = 1'b0;
+  endtask
+
+  // TAPS_READY stays low past the end of the tap clear that a test waited for
+  task automatic memory_clear_passed(input int clear_end, input string what);
+    while (edge_count < clear_end + READ_SPACING)
+      @(posedge clk);
+    expect_register(ADDR_STATUS, 0, TAPS_READY, what);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, what);
+  endtask
+
+  task automatic tap_wait();
+    logic [31:0] data;
+    int seen;
+    int earlier;
+    memory_poll(ADDR_STATUS, TAPS_READY | TAP_BUSY, TAPS_READY, 1'b0, -1, 1000, data, seen, earlier);
+  endtask
+
+  task automatic tap_set(input int index, input logic [31:0] value_i, input logic [31:0] value_q);
+    axi_write(ADDR_TAP_INDEX, index, 4'hF);
+    axi_write(ADDR_TAP_DATA_I, value_i, 4'hF);
+    axi_write(ADDR_TAP_DATA_Q, value_q, 4'hF);
+    axi_write(ADDR_TAP_CMD, 2, 4'hF);
+    tap_wait();
+  endtask
+
+  task automatic tap_get(input int index, output logic [31:0] value_i, output logic [31:0] value_q);
+    axi_write(ADDR_TAP_INDEX, index, 4'hF);
+    axi_write(ADDR_TAP_CMD, 1, 4'hF);
+    tap_wait();
+    axi_read(ADDR_TAP_DATA_I, value_i);
+    axi_read(ADDR_TAP_DATA_Q, value_q);
+  endtask
+
+  // resets around a test
+
+  task automatic core_reset_assert(output int assert_edge);
+    do @(posedge clk); while (clk_axi != 1'b1);
+    core_reset_now(assert_edge);
+  endtask
+
+  task automatic core_reset_now(output int assert_edge);
+    assert_edge = edge_count;
+    ready_holdoff <= 1 << 30;
+    rst_n <= 1'b0;
+    core_low_from <= assert_edge + 3;
+    core_low_to <= 1 << 30;
+  endtask
+
+  task automatic core_reset_release(output int release_edge);
+    release_edge = edge_count;
+    core_release_edge = release_edge;
+    rst_n <= 1'b1;
+    core_low_to <= release_edge + 2;
+    core_ready_edge <= release_edge + FIRST_TRANSFER;
+    ready_holdoff <= release_edge + FIRST_TRANSFER - 1;
+    memory_holding = 1'b0;
+  endtask
+
+  task automatic axi_reset_assert(input int assert_edge);
+    rst_axi_n <= 1'b0;
+    axi_low_from <= assert_edge + 6;
+    axi_low_to <= 1 << 30;
+  endtask
+
+  // the AXI registers are at their reset values from here on
+  task automatic axi_reset_taken();
+    axi_arvalid <= 1'b0;
+    expect_enable <= 1'b0;
+    mu_track = MU_TRACK_RESET;
+  endtask
+
+  // One reset or both at the minimum length, asserted at a clk_axi edge. In the first clk_axi cycle after the
+  // release a write of data to MBIST_CTRL is presented (write), else a read of MBIST_STATUS.
+  task automatic memory_reset(input bit core, input bit axi, input bit write, input logic [31:0] data,
+                              output int accepted, output logic [31:0] read_data);
+    int assert_edge;
+    int release_edge;
+    int waited;
+    if (core) begin
+      core_reset_assert(assert_edge);
+    end else begin
+      do @(posedge clk); while (clk_axi != 1'b1);
+      assert_edge = edge_count;
+      ready_holdoff <= 1 << 30;
+    end
+    if (axi)
+      axi_reset_assert(assert_edge);
+    wait_edges(3);
+    if (core)
+      core_reset_requests <= core_reset_requests + 1;
+    wait_edges(2);
+    if (axi)
+      axi_reset_taken();
+    wait_edges(RESET_CYCLES - 5);
+    if (core) begin
+      core_reset_release(release_edge);
+    end else begin
+      release_edge = edge_count;
+    end
+    if (axi) begin
+      rst_axi_n <= 1'b1;
+      axi_low_to <= release_edge + 4;
+    end
+
+    if (write) begin
+      axi_awaddr <= ADDR_MBIST_CTRL;
+      axi_wdata <= data;
+      axi_wstrb <= 4'hF;
+      axi_awvalid <= 1'b1;
+      axi_wvalid <= 1'b1;
+      axi_bready <= 1'b1;
+    end else begin
+      axi_araddr <= ADDR_MBIST_STATUS;
+      axi_arvalid <= 1'b1;
+      axi_rready <= 1'b1;
+    end
+    waited = 0;
+    forever begin
+      @(posedge clk_axi);
+      if (write && axi_awvalid && axi_wvalid && axi_awready && axi_wready)
+        break;
+      if (!write && axi_arvalid && axi_arready)
+        break;
+      if (++waited > HANDSHAKE_TIMEOUT) begin
+        fail("access after the reset not accepted");
+        break;
+      end
+    end
+    accepted = edge_count;
+    axi_awvalid <= 1'b0;
+    axi_wvalid <= 1'b0;
+    axi_arvalid <= 1'b0;
+    if (write)
+      do @(posedge clk_axi); while (!axi_bvalid);
+    else
+      do @(posedge clk_axi); while (!axi_rvalid);
+    read_data = axi_rdata;
+    axi_bready <= 1'b0;
+    axi_rready <= 1'b0;
+    if (accepted > release_edge + 8)
+      fail($sformatf("access in the first cycle after the reset taken %0d clk edges after the release",
+                     accepted - release_edge));
+    if (!core)
+      ready_holdoff <= edge_count + 2;
+  endtask
+
+  // A core reset held long enough for a START to be written into it, and with axi an AXI reset after the write
+  task automatic memory_start_in_reset(input logic [31:0] data, input bit axi, output logic [31:0] status,
+                                       output int read_edge);
+    int assert_edge;
+    int axi_edge;
+    int release_edge;
+    int accepted;
+
+    core_reset_assert(assert_edge);
+    wait_edges(3);
+    core_reset_requests <= core_reset_requests + 1;
+    memory_write(data, 1'b0, accepted);
+    if (accepted < assert_edge + 3)
+      fail("START meant for the core reset written before it");
+    if (axi) begin
+      do @(posedge clk); while (clk_axi != 1'b1);
+      axi_edge = edge_count;
+      axi_reset_assert(axi_edge);
+      wait_edges(5);
+      axi_reset_taken();
+      wait_edges(RESET_CYCLES - 5);
+      rst_axi_n <= 1'b1;
+      axi_low_to <= edge_count + 4;
+      wait_edges(8);
+    end
+    do @(posedge clk); while (clk_axi != 1'b1 || edge_count < assert_edge + LONG_RESET_CYCLES);
+    core_reset_release(release_edge);
+    memory_first_status(release_edge, status, read_edge);
+  endtask
+
+  // A core reset whose rst_n falls at the edge at which a START write transfers, so that the core reset asserts at
+  // the edge after the take, or with at_take one edge earlier, so that it asserts at the take edge.
+  task automatic memory_start_before_reset(input logic [31:0] data, input bit at_take, output logic [31:0] status,
+                                           output int read_edge);
+    int assert_edge;
+    int release_edge;
+    int accepted;
+
+    // Readies are clk_axi registers, so readies seen high with both valids at a clk edge between two clk_axi edges
+    // mean that the write transfers at the next one.
+    fork
+      memory_write(data, 1'b0, accepted);
+      begin
+        if (at_take)
+          do @(posedge clk); while (clk_axi == 1'b1 || !(axi_awvalid && axi_wvalid && axi_awready && axi_wready));
+        else
+          do @(posedge clk_axi); while (!(axi_awvalid && axi_wvalid && axi_awready && axi_wready));
+        core_reset_now(assert_edge);
+      end
+    join
+    if (assert_edge != accepted - at_take)
+      fail($sformatf("core reset meant for the START write asserted %0d clk edges after it", assert_edge - accepted));
+    while (edge_count < assert_edge + 3)
+      @(posedge clk);
+    core_reset_requests <= core_reset_requests + 1;
+    do @(posedge clk); while (clk_axi != 1'b1 || edge_count < assert_edge + RESET_CYCLES);
+    core_reset_release(release_edge);
+    memory_first_status(release_edge, status, read_edge);
+  endtask
+
+  // MBIST_STATUS read at the edge after the first edge out of reset, at which a kept request is taken
+  task automatic memory_first_status(input int release_edge, output logic [31:0] status, output int read_edge);
+    int earlier;
+    memory_poll(ADDR_MBIST_STATUS, 0, 0, 1'b0, release_edge + FIRST_TRANSFER, 200, status, read_edge, earlier);
+    if (read_edge != release_edge + FIRST_TRANSFER)
+      fail($sformatf("MBIST_STATUS read %0d clk edges after the core reset, meant for %0d", read_edge - release_edge,
+                     FIRST_TRANSFER));
+  endtask
+
+  // A START kept through a core reset is taken at the first edge out of it, together with the start of the tap
+  // clear, and the test runs once the clear has ended.
+  task automatic memory_after_reset(input logic [31:0] status, input int taken, input logic [31:0] expected_status,
+                                    input logic [31:0] expected_first, input string what);
+    int cycles;
+    if (status !== MBIST_BUSY) begin
+      fail($sformatf("%s: MBIST_STATUS reads %h at the first edge out of the core reset", what, status));
+      return;
+    end
+    memory_started_after_reset(taken);
+    memory_clear_passed(reset_clear_end(), what);
+    memory_done(status, cycles);
+    if (status !== expected_status)
+      fail($sformatf("%s: MBIST_STATUS reads %h at DONE", what, status));
+    expect_register(ADDR_MBIST_FIRST, expected_first, '1, what);
+    memory_taps();
+  endtask
+
+  // fault-free memories, timed exactly, with the function's enable and a tap write waiting for the end
+  task automatic memory_pass();
+    logic [31:0] status;
+    logic [31:0] value_i;
+    logic [31:0] value_q;
+    int accepted;
+    int cycles;
+    int taps_set [5] = '{0, 1, 100, 318, 319};
+
+    expect_register(ADDR_MBIST_CTRL, 0, '1, "MBIST_CTRL after both resets");
+    expect_register(ADDR_MBIST_STATUS, 0, '1, "MBIST_STATUS after both resets");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST after both resets");
+    foreach (taps_set[index])
+      tap_set(taps_set[index], 32'h0012_3400 + index, 32'hFFED_CB00 - index);
+    tap_get(319, value_i, value_q);
+    if (value_i !== 32'h0012_3404 || value_q !== 32'hFFED_CAFC)
+      fail($sformatf("tap 319 reads %h %h before the test", value_i, value_q));
+
+    memory_write(MBIST_START, 1'b1, accepted);
+    axi_write(ADDR_CTRL, CTRL_RESET | 32'h1, 4'hF);
+    axi_write(ADDR_TAP_INDEX, 200, 4'hF);
+    axi_write(ADDR_TAP_DATA_I, 32'h0003_0201, 4'hF);
+    axi_write(ADDR_TAP_DATA_Q, 32'hFFFC_FDFE, 4'hF);
+    axi_write(ADDR_TAP_CMD, 2, 4'hF);
+    expect_register(ADDR_STATUS, TAP_BUSY, TAPS_READY | TAP_BUSY, "STATUS with a tap write during the test");
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "MBIST_STATUS during the test");
+    expect_register(ADDR_MBIST_CTRL, 0, '1, "MBIST_CTRL during the test");
+    memory_done(status, cycles);
+    if (memory_ready_edge < 0)
+      fail("smp_ready did not rise after the test");
+    $display("FIGURE memory_test_cycles %0d", cycles);
+    $display("FIGURE memory_test_start_ns %0d", $rtoi(memory_start_time));
+    $display("FIGURE memory_test_end_ns %0d", $rtoi(memory_start_time + cycles*period_ns));
+    if (status !== MBIST_DONE)
+      fail($sformatf("fault-free memories: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST of fault-free memories");
+    memory_taps();
+
+    // taps zero but the one written during the test
+    tap_wait();
+    for (int index = 0; index < TAPS; index++) begin
+      tap_get(index, value_i, value_q);
+      if (index == 200 && (value_i !== 32'h0003_0201 || value_q !== 32'hFFFC_FDFE))
+        fail($sformatf("tap 200 written during the test reads %h %h", value_i, value_q));
+      else if (index != 200 && (value_i !== 0 || value_q !== 0))
+        fail($sformatf("tap %0d reads %h %h after the test", index, value_i, value_q));
+    end
+    tap_set(200, 0, 0);
+    axi_write(ADDR_TAP_INDEX, 0, 4'hF);
+    axi_write(ADDR_CTRL, CTRL_RESET, 4'hF);
+    expect_register(ADDR_MBIST_STATUS, MBIST_DONE, '1, "MBIST_STATUS long after DONE");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST long after DONE");
+  endtask
+
+  // One symbol with no history and its burst, which the FFT stalls for hold cycles from its start. The symbol
+  // is not corrected, so its burst carries the pool's samples.
+  localparam int BUSY_SYMBOL = 3;
+
+  task automatic memory_burst(input int hold);
+    segments[0] = 96'(BUSY_SYMBOL) << 80 | 96'(SYMBOL) << 48 | 96'(1) << 40;
+    segments[1] = '0;
+    bursts[0] = 128'(BUSY_SYMBOL) << 112 | 128'(16'hFFFF) << 96 | 128'(100) << 36 | 128'(hold) << 12;
+    burst_total = 1;
+    restart_requests <= restart_requests + 1;
+    wait_edges(2);
+  endtask
+
+  // after a run that leaves ENABLE set, counters counted and taps adapted
+  task automatic memory_busy();
+    logic [31:0] ctrl;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] first;
+    logic [31:0] value_i;
+    logic [31:0] value_q;
+    int accepted;
+    int cycles;
+
+    axi_read(ADDR_CTRL, ctrl);
+    if (ctrl[0] !== 1'b1)
+      fail("ENABLE is clear before the memory test");
+    axi_read(ADDR_CNT_SYMBOLS, data);
+    if (data == 0)
+      fail("no symbol counted before the memory test");
+    tap_get(12, value_i, value_q);
+    if (value_i == 0 && value_q == 0)
+      fail("tap 12 is zero before the memory test");
+    car_percent <= 30;
+    dem_percent <= 80;
+
+    // START with ENABLE clear and a burst that the FFT stalls
+    axi_write(ADDR_CTRL, ctrl & ~32'h1, 4'hF);
+    axi_write(ADDR_CTRL, ctrl, 4'hF);
+    memory_burst(3000);
+    waiting_for = "the burst held by the FFT";
+    while (bursts_started == 0)
+      @(posedge clk);
+    axi_write(ADDR_CTRL, ctrl & ~32'h1, 4'hF);
+    memory_write(MBIST_START | check_fields(0, 1), 1'b0, accepted);
+    expect_register(ADDR_MBIST_STATUS, MBIST_REFUSED, '1, "START during a burst held by the FFT");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST after a refused START");
+    if (bursts_finished != 0 || !fft_waiting)
+      fail("the burst was not held by the FFT when START was written");
+    while (bursts_finished == 0)
+      @(posedge clk);
+
+    // START while ENABLE is set
+    axi_write(ADDR_CTRL, ctrl, 4'hF);
+    memory_write(MBIST_START | check_fields(0, 1), 1'b0, accepted);
+    expect_register(ADDR_MBIST_STATUS, MBIST_REFUSED, '1, "START while ENABLE is set");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST after a refused START");
+    expect_register(ADDR_STATUS, TAPS_READY, TAPS_READY | TAP_BUSY, "STATUS after a refused START");
+
+    // a test with the comparator of memory 3 checked, and every other access while it runs
+    axi_write(ADDR_CTRL, ctrl & ~32'h1, 4'hF);
+    wait_edges(8);
+    memory_write(MBIST_START | check_fields(3, 5), 1'b1, accepted);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "MBIST_STATUS once a START is taken");
+    expect_register(ADDR_MBIST_CTRL, check_fields(3, 5), '1, "MBIST_CTRL during the test");
+    expect_register(ADDR_STATUS, 0, TAPS_READY, "TAPS_READY during the test");
+    axi_write(ADDR_TAP_INDEX, 12, 4'hF);
+    axi_write(ADDR_TAP_CMD, 1, 4'hF);
+    expect_register(ADDR_STATUS, TAP_BUSY, TAPS_READY | TAP_BUSY, "STATUS with a tap read during the test");
+    axi_write(ADDR_CNT_CLEAR, 1, 4'hF);
+    expect_register(ADDR_CNT_SYMBOLS, 0, '1, "CNT_SYMBOLS cleared during the test");
+    expect_register(ADDR_CNT_CORRECTED, 0, '1, "CNT_CORRECTED cleared during the test");
+    memory_write(MBIST_START | check_fields(7, 9), 1'b0, accepted);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY | MBIST_REFUSED, MBIST_FLAGS, "START while BUSY");
+    expect_register(ADDR_MBIST_CTRL, check_fields(7, 9), '1, "MBIST_CTRL after a START while BUSY");
+    axi_write(ADDR_CTRL, ctrl, 4'hF);
+    expect_register(ADDR_CTRL, ctrl, '1, "CTRL with ENABLE set during the test");
+    axi_write(ADDR_CTRL, ctrl & ~32'h1, 4'hF);
+    axi_write(ADDR_SCHEDULE, 7, 4'hF);
+    expect_register(ADDR_SCHEDULE, 7, '1, "SCHEDULE written during the test");
+    axi_write(ADDR_CTRL, ctrl, 4'hF);
+    memory_done(status, cycles);
+    if (memory_ready_edge < 0)
+      fail("smp_ready did not rise after the test");
+    if (status !== (MBIST_DONE | MBIST_REFUSED | 32'h8))
+      fail($sformatf("comparator check of memory 3: MBIST_STATUS reads %h", status));
+    axi_read(ADDR_MBIST_FIRST, first);
+    if (first !== first_read(3, 5))
+      fail($sformatf("comparator check of memory 3: MBIST_FIRST reads %h", first));
+    memory_taps();
+
+    // the tap read waited for the tap clear
+    tap_wait();
+    expect_register(ADDR_TAP_DATA_I, 0, '1, "tap 12 read during the test");
+    expect_register(ADDR_TAP_DATA_Q, 0, '1, "tap 12 read during the test");
+
+    // START while ENABLE is set keeps the last result
+    memory_write(MBIST_START, 1'b0, accepted);
+    expect_register(ADDR_MBIST_STATUS, status, '1, "START after the test");
+    expect_register(ADDR_MBIST_FIRST, first, '1, "MBIST_FIRST after a refused START");
+  endtask
+
+  // the comparator of every memory, each test ended by a core reset
+  task automatic memory_check();
+    int addresses [MEMORIES] = '{1023, 341, 682, 5, 255, 170, 85, 0, 511};
+    logic [31:0] status;
+    logic [31:0] data;
+    int accepted;
+    int taken;
+    int seen;
+    int earlier;
+
+    // the tap clear after the resets keeps the function busy
+    tap_wait();
+    for (int memory = 0; memory < MEMORIES; memory++) begin
+      memory_write(MBIST_START | check_fields(memory, addresses[memory]), 1'b1, accepted);
+      memory_poll(ADDR_MBIST_STATUS, MBIST_FAIL, 0, 1'b1, -1, CHECK_LIMIT, status, seen, earlier);
+      if (status !== (MBIST_BUSY | 1 << memory))
+        fail($sformatf("comparator check of memory %0d: MBIST_STATUS reads %h", memory, status));
+      expect_register(ADDR_MBIST_FIRST, first_read(memory, addresses[memory]), '1,
+                      $sformatf("comparator check of memory %0d", memory));
+      memory_reset(1'b1, 1'b0, 1'b0, 0, accepted, data);
+      if (data !== 0)
+        fail($sformatf("MBIST_STATUS reads %h in the first cycle after the core reset", data));
+      expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST after the core reset");
+      tap_wait();
+    end
+    expect_register(ADDR_MBIST_CTRL, check_fields(8, 511), '1, "MBIST_CTRL after the core reset");
+    expect_register(ADDR_MBIST_STATUS, 0, '1, "MBIST_STATUS after the tap clear");
+
+    // START written while the core is in reset, taken at the edge before the read
+    memory_start_in_reset(MBIST_START | check_fields(4, 0), 1'b0, status, taken);
+    memory_after_reset(status, taken - 1, MBIST_DONE | 32'h10, first_read(4, 0), "START written in the core reset");
+    tap_wait();
+
+    // a core reset at the edge after the take stops the test, and the START is not taken again
+    memory_start_before_reset(MBIST_START | check_fields(7, 33), 1'b0, status, taken);
+    if (status !== 0)
+      fail($sformatf("START taken at the edge before a core reset: MBIST_STATUS reads %h after the reset", status));
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "START taken at the edge before a core reset");
+    tap_wait();
+    expect_register(ADDR_MBIST_STATUS, 0, '1, "START taken at the edge before a core reset, after the tap clear");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "START taken at the edge before a core reset, after the tap clear");
+
+    // a core reset at the take edge leaves the START pending
+    memory_start_before_reset(MBIST_START | check_fields(2, 700), 1'b1, status, taken);
+    memory_after_reset(status, taken - 1, MBIST_DONE | 32'h4, first_read(2, 700),
+                       "START taken at the edge at which a core reset asserts");
+    tap_wait();
+    axi_write(ADDR_MBIST_CTRL, 0, 4'hF);
+  endtask
+
+  // the AXI reset during a test, and at rest with a START just after it
+  task automatic memory_reset_axi();
+    logic [31:0] status;
+    logic [31:0] data;
+    int accepted;
+    int seen;
+    int earlier;
+    int cycles;
+    int clear_end;
+    int done_first;
+    int done_last;
+
+    tap_wait();
+    memory_write(MBIST_START | check_fields(8, 20), 1'b1, accepted);
+    axi_write(ADDR_CTRL, CTRL_RESET | 32'h1, 4'hF);
+    memory_poll(ADDR_MBIST_STATUS, MBIST_FAIL, 0, 1'b1, -1, CHECK_LIMIT, status, seen, earlier);
+    memory_reset(1'b0, 1'b1, 1'b0, 0, accepted, data);
+    if (data !== (MBIST_BUSY | 32'h100))
+      fail($sformatf("MBIST_STATUS reads %h in the first cycle after the AXI reset", data));
+    expect_register(ADDR_MBIST_CTRL, 0, '1, "MBIST_CTRL after the AXI reset");
+    expect_register(ADDR_CTRL, CTRL_RESET, '1, "CTRL after the AXI reset");
+    memory_reset(1'b0, 1'b1, 1'b1, MBIST_START | check_fields(2, 0), accepted, data);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY | MBIST_REFUSED | 32'h100, '1, "START after the AXI reset");
+    memory_done(status, cycles);
+    if (status !== (MBIST_DONE | MBIST_REFUSED | 32'h100))
+      fail($sformatf("comparator check of memory 8 across AXI resets: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, first_read(8, 20), '1, "comparator check of memory 8 across AXI resets");
+    memory_taps();
+
+    // a check of the word past the end of a history bank checks nothing
+    memory_reset(1'b0, 1'b1, 1'b1, MBIST_START | check_fields(6, 256), accepted, data);
+    memory_started(accepted + 1);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "START just after an AXI reset at rest");
+    memory_done(status, cycles);
+    if (status !== MBIST_DONE)
+      fail($sformatf("check of memory 6 word 256: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "check of memory 6 word 256");
+
+    // START during the tap clear that follows DONE, which the test waits for
+    done_first = memory_done_edge;
+    done_last = memory_done_latest;
+    clear_end = done_first + TAP_CLEAR_CYCLES;
+    memory_write(MBIST_START | check_fields(6, 0), 1'b0, accepted);
+    if (accepted + 1 >= clear_end)
+      fail("START meant for the tap clear after DONE written after it");
+    memory_started_after(accepted + 1, done_first + DONE_AFTER_DONE, done_last + DONE_AFTER_DONE + 1);
+    expect_register(ADDR_STATUS, 0, TAPS_READY, "STATUS just after DONE");
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "START during the tap clear after DONE");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "START during the tap clear after DONE");
+    memory_clear_passed(clear_end, "test waiting for the tap clear after DONE");
+    memory_done(status, cycles);
+    if (status !== (MBIST_DONE | 32'h40))
+      fail($sformatf("check of memory 6 word 0 after the tap clear: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, first_read(6, 0), '1, "check of memory 6 word 0 after the tap clear");
+    memory_taps();
+  endtask
+
+  // both resets during a test, a START written during the tap clear after them, and one withdrawn by an AXI reset
+  task automatic memory_reset_both();
+    logic [31:0] status;
+    logic [31:0] data;
+    int accepted;
+    int taken;
+    int seen;
+    int earlier;
+    int cycles;
+
+    tap_wait();
+    memory_write(MBIST_START | check_fields(5, 100), 1'b1, accepted);
+    axi_write(ADDR_CTRL, CTRL_RESET | 32'h1, 4'hF);
+    memory_poll(ADDR_MBIST_STATUS, MBIST_FAIL, 0, 1'b1, -1, CHECK_LIMIT, status, seen, earlier);
+    if (status !== (MBIST_BUSY | 32'h20))
+      fail($sformatf("comparator check of memory 5: MBIST_STATUS reads %h", status));
+    // the tap clear after the core reset has started when the core takes the START, and the test waits for it
+    memory_reset(1'b1, 1'b1, 1'b1, MBIST_START | check_fields(1, 1000), accepted, data);
+    memory_started_after_reset(accepted + 1);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "START during the tap clear after both resets");
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST after both resets");
+    expect_register(ADDR_CTRL, CTRL_RESET, '1, "CTRL after both resets");
+    memory_clear_passed(reset_clear_end(), "test waiting for the tap clear after both resets");
+    memory_done(status, cycles);
+    if (status !== (MBIST_DONE | 32'h2))
+      fail($sformatf("check of memory 1 word 1000 after both resets: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, first_read(1, 1000), '1, "check of memory 1 word 1000 after both resets");
+    memory_taps();
+
+    memory_start_in_reset(MBIST_START | check_fields(12, 3), 1'b1, status, taken);
+    if (status !== 0)
+      fail($sformatf("START withdrawn by an AXI reset: MBIST_STATUS reads %h", status));
+    tap_wait();
+    expect_register(ADDR_MBIST_STATUS, 0, '1, "START withdrawn by an AXI reset");
+
+    // a test that checks memory 12, which does not exist
+    memory_write(MBIST_START | check_fields(12, 3), 1'b1, accepted);
+    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, '1, "START at rest after both resets");
+    memory_done(status, cycles);
+    if (status !== MBIST_DONE)
+      fail($sformatf("check of memory 12: MBIST_STATUS reads %h", status));
+    expect_register(ADDR_MBIST_FIRST, 0, '1, "MBIST_FIRST of the test after both resets");
+    memory_taps();
+  endtask
+
+  task automatic run_memory_test(input string name);
+    case (name)
+      "memory_pass": memory_pass();
+      "memory_busy": memory_busy();
+      "memory_check": memory_check();
+      "memory_reset_axi": memory_reset_axi();
+      "memory_reset_both": memory_reset_both();
+      default: fail($sformatf("unknown memory test %s", name));
+    endcase
+  endtask
+
   // script
 
   bit config_shown = 1'b0;
@@ -1206,6 +1978,10 @@
 
   // run
 
+  function automatic bit memory_test_name(input string name);
+    return name.len() > 7 && name.substr(0, 6) == "memory_";
+  endfunction
+
   task automatic load_test(input string name);
     test = name;
     case_dir = {"tests/cases/", name};
@@ -1215,34 +1991,41 @@
       segments[index] = '0;
     foreach (bursts[index])
       bursts[index] = '1;
-    $readmemh({case_dir, "/script.hex"}, script);
-    $readmemh({case_dir, "/stream.hex"}, segments);
-    $readmemh({case_dir, "/bursts.hex"}, bursts);
-    $readmemh({case_dir, "/heads.hex"}, heads);
+    if (!memory_test_name(name)) begin
+      $readmemh({case_dir, "/script.hex"}, script);
+      $readmemh({case_dir, "/stream.hex"}, segments);
+      $readmemh({case_dir, "/bursts.hex"}, bursts);
+      $readmemh({case_dir, "/heads.hex"}, heads);
+    end
     burst_total = 0;
     while (burst_total < MAX_BURSTS && bursts[burst_total] !== '1)
       burst_total++;
     $display("test %s: %0d bursts expected, clk period %.4f ns", name, burst_total, period_ns);
   endtask
 
-  // +test=idle,schedule runs idle, then schedule after both resets
+  // +test=idle,schedule runs idle, then schedule after both resets. In +test=memory_pass+queued, queued follows
+  // the memory test with no reset between them.
   initial begin
     string list;
     int from;
+    bit reset_before;
     if (!$value$plusargs("test=%s", list)) begin
       $display("BENCH FAIL: no +test=NAME");
       $error("bench failed");
       $finish;
     end
     from = 0;
+    reset_before = 1'b1;
     for (int index = 0; index <= list.len(); index++) begin
-      if (index == list.len() || list[index] == ",") begin
+      if (index == list.len() || list[index] == "," || list[index] == "+") begin
         if (index == from) begin
           $display("BENCH FAIL: empty test name in +test=%s", list);
           $error("bench failed");
           $finish;
         end
         tests.push_back(list.substr(from, index - 1));
+        test_reset.push_back(reset_before);
+        reset_before = index < list.len() && list[index] == ",";
         from = index + 1;
       end
     end
@@ -1282,8 +2065,10 @@
       // The next test starts from both resets with a fresh bench, so that it runs as it would alone. Its
       // vectors are loaded after the resets, while no sample, burst or carrier is on the way.
       if (number > 0) begin
-        waiting_for = "both resets before the next test";
-        apply_reset(RESET_BOTH_ALIGNED, '0, '0);
+        if (test_reset[number]) begin
+          waiting_for = "both resets before the next test";
+          apply_reset(RESET_BOTH_ALIGNED, '0, '0);
+        end
         load_test(tests[number]);
         axi_seed = AXI_SEED;
         axi_ready_percent = 100;
@@ -1294,7 +2079,10 @@
       errors_before = errors;
       test_start_edge <= edge_count;
 
-      run_script();
+      if (memory_test_name(test))
+        run_memory_test(test);
+      else
+        run_script();
 
       // drain
       waiting_for = "the last bursts and carriers";
--- a/design.json
+++ b/design.json
@@ -58,15 +58,15 @@
     "plusargs": [
       "+test=workload",
       "+test=long_echo",
-      "+test=late",
-      "+test=reset_core",
-      "+test=reset_axi",
-      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=late,memory_pass+queued",
+      "+test=reset_core,memory_check",
+      "+test=reset_axi,memory_reset_axi",
+      "+test=reset_both,memory_reset_both +verilator+rand+reset+2 +verilator+seed+7",
       "+test=idle,schedule",
       "+test=backpressure",
       "+test=tap_access,clipped",
       "+test=realign_drop",
-      "+test=enable",
+      "+test=enable+memory_busy",
       "+test=queued"
     ],
     "timescale": "1ns/1ps"
