--- a/design.json
+++ b/design.json
@@ -11,6 +11,9 @@
     "rtl/echo_eq.sv",
     "rtl/history_store.sv",
     "rtl/mac_lane.sv",
+    "rtl/memory_test.sv",
+    "rtl/memory_test_port.sv",
+    "rtl/memory_test_stage.sv",
     "rtl/reset_sync.sv",
     "rtl/sample_buffer.sv",
     "rtl/sequencer.sv",
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -47,7 +47,19 @@
   input  logic [15:0] cnt_realign,
   input  logic [15:0] cnt_updates,
   input  logic        tracking,
-  input  logic        taps_clipped
+  input  logic        taps_clipped,
+  output logic        mbist_start,
+  input  logic        mbist_start_ack,
+  output logic        mbist_check,
+  output logic [3:0]  mbist_check_memory,
+  output logic [9:0]  mbist_check_address,
+  input  logic [8:0]  mbist_fail,
+  input  logic        mbist_busy,
+  input  logic        mbist_done,
+  input  logic        mbist_refused,
+  input  logic        mbist_first_valid,
+  input  logic [3:0]  mbist_first_memory,
+  input  logic [9:0]  mbist_first_address
 );
 
   // word offsets (address bits 7:2)
@@ -67,8 +79,11 @@
   localparam logic [5:0] WORD_CNT_CLEAR = 6'h0D;
   localparam logic [5:0] WORD_SCHEDULE = 6'h0E;
   localparam logic [5:0] WORD_CNT_UPDATES = 6'h0F;
+  localparam logic [5:0] WORD_MBIST_CTRL = 6'h10;
+  localparam logic [5:0] WORD_MBIST_STATUS = 6'h11;
+  localparam logic [5:0] WORD_MBIST_FIRST = 6'h12;
 
-  localparam logic [31:0] ID_VALUE = 32'h4551_0003;
+  localparam logic [31:0] ID_VALUE = 32'h4551_0004;
   localparam logic [15:0] CONFIG_BUDGET = 16'(BUDGET);
   localparam logic [3:0] CONFIG_LANES = 4'(LANES);
   localparam logic [31:0] CONFIG_VALUE = {CONFIG_BUDGET, 12'h000, CONFIG_LANES};
@@ -138,6 +153,19 @@
     end
   end
 
+  // memory test request
+  // START is kept until the core acknowledges it, as a tap request is, so a write made while the core is in reset
+  // is taken when that reset ends. An AXI reset withdraws it.
+  always_ff @(posedge gclk_axi or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_start <= 1'b0;
+    end else if (mbist_start && mbist_start_ack) begin
+      mbist_start <= 1'b0;
+    end else if (write_ready && write_word == WORD_MBIST_CTRL && write_strb[0] && write_data[0]) begin
+      mbist_start <= 1'b1;
+    end
+  end
+
   // read channel
   assign read_start = axi_arvalid & read_ready;
 
@@ -157,6 +185,9 @@
       WORD_CNT_REALIGN: read_value = {16'd0, cnt_realign};
       WORD_SCHEDULE: read_value = {16'd0, track_after};
       WORD_CNT_UPDATES: read_value = {16'd0, cnt_updates};
+      WORD_MBIST_CTRL: read_value = {14'd0, mbist_check_address, mbist_check_memory, 2'd0, mbist_check, 1'b0};
+      WORD_MBIST_STATUS: read_value = {13'd0, mbist_refused, mbist_done, mbist_busy, 7'd0, mbist_fail};
+      WORD_MBIST_FIRST: read_value = {mbist_first_valid, 11'd0, mbist_first_memory, 6'd0, mbist_first_address};
       default: read_value = 32'd0;
     endcase
   end
@@ -185,14 +216,15 @@
   // The gate is held open in reset. A simulator that only acts on a reset edge, as a two-state
   // one does when the reset starts low, then still clears the registers behind it. The gate
   // also stays open in the cycle after a write, because a TAP_CMD write can be answered by
-  // tap_ack before this enable has seen tap_req.
+  // tap_ack before this enable has seen tap_req. A pending START keeps it open until the core's
+  // acknowledge has cleared it.
   logic gate_open;
 
   always_ff @(posedge clk_axi or negedge rst_n) begin
     if (!rst_n) begin
       gate_open <= 1'b1;
     end else begin
-      gate_open <= write_start | write_ready | tap_req;
+      gate_open <= write_start | write_ready | tap_req | mbist_start;
     end
   end
 
@@ -246,6 +278,26 @@
       end
     end
   end
+
+  // memory test check fields, sampled by the core when it takes START
+  always_ff @(posedge gclk_axi or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_check <= 1'b0;
+      mbist_check_memory <= '0;
+      mbist_check_address <= '0;
+    end else if (write_ready && write_word == WORD_MBIST_CTRL) begin
+      if (write_strb[0]) begin
+        mbist_check <= write_data[1];
+        mbist_check_memory <= write_data[7:4];
+      end
+      if (write_strb[1]) begin
+        mbist_check_address[7:0] <= write_data[15:8];
+      end
+      if (write_strb[2]) begin
+        mbist_check_address[9:8] <= write_data[17:16];
+      end
+    end
+  end
 
   // tap data, written over AXI or loaded with the result of a tap read
   always_ff @(posedge gclk_axi or negedge rst_n) begin
--- a/rtl/echo_eq.sv
+++ b/rtl/echo_eq.sv
@@ -5,8 +5,8 @@
   input  logic        clk_axi,
   input  logic        rst_n,
   input  logic        rst_axi_n,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic        scan_en,
+  // verilator lint_off UNUSEDSIGNAL
   input  logic [7:0]  scan_in,
   // verilator lint_on UNUSEDSIGNAL
   input  logic        scan_mode,
@@ -82,6 +82,7 @@
   // resets
   logic core_rst_n;
   logic axi_rst_n;
+  logic memory_check_rst_n;
 
   reset_sync u_core_reset (
     .clk(clk),
@@ -97,6 +98,10 @@
     .rst_out_n(axi_rst_n)
   );
 
+  // The memory wrappers' assertions are disabled from the core reset at the pin until the synchronizer releases
+  // it, because the synchronizer holds an arbitrary value at power-up. Only those assertions read this signal.
+  assign memory_check_rst_n = rst_n & core_rst_n;
+
   // clock gates
   logic buffer_enable;
   logic history_enable;
@@ -106,6 +111,8 @@
   logic carrier_port_enable;
   logic sequencer_enable;
   logic axi_enable;
+  logic test_gate_enable;
+  logic memory_clock;
   logic buffer_clk;
   logic history_clk;
   logic lane_clk;
@@ -114,16 +121,21 @@
   logic carrier_port_clk;
   logic sequencer_clk;
   logic axi_gclk;
+  logic test_clk;
 
-  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable), .test_enable(scan_mode), .gclk(buffer_clk));
-  clock_gate u_history_gate (.clk(clk), .enable(history_enable), .test_enable(scan_mode), .gclk(history_clk));
+  // the memory test clocks the three memory units while it holds the memories
+  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable | memory_clock), .test_enable(scan_mode),
+                            .gclk(buffer_clk));
+  clock_gate u_history_gate (.clk(clk), .enable(history_enable | memory_clock), .test_enable(scan_mode),
+                             .gclk(history_clk));
   clock_gate u_lane_gate (.clk(clk), .enable(lane_enable), .test_enable(scan_mode), .gclk(lane_clk));
-  clock_gate u_tap_gate (.clk(clk), .enable(tap_enable), .test_enable(scan_mode), .gclk(tap_clk));
+  clock_gate u_tap_gate (.clk(clk), .enable(tap_enable | memory_clock), .test_enable(scan_mode), .gclk(tap_clk));
   clock_gate u_carrier_gate (.clk(clk), .enable(carrier_enable), .test_enable(scan_mode), .gclk(carrier_clk));
   clock_gate u_carrier_port_gate (.clk(clk), .enable(carrier_port_enable), .test_enable(scan_mode),
                                   .gclk(carrier_port_clk));
   clock_gate u_sequencer_gate (.clk(clk), .enable(sequencer_enable), .test_enable(scan_mode), .gclk(sequencer_clk));
   clock_gate u_axi_gate (.clk(clk_axi), .enable(axi_enable), .test_enable(scan_mode), .gclk(axi_gclk));
+  clock_gate u_test_gate (.clk(clk), .enable(test_gate_enable), .test_enable(scan_mode), .gclk(test_clk));
 
   assign scan_out = '0;
 
@@ -152,6 +164,18 @@
   logic [15:0] cnt_late;
   logic [15:0] cnt_dropped;
   logic [15:0] cnt_realign;
+  logic        mbist_start;
+  logic        mbist_start_ack;
+  logic        mbist_check;
+  logic [3:0]  mbist_check_memory;
+  logic [9:0]  mbist_check_address;
+  logic [8:0]  mbist_fail;
+  logic        mbist_busy;
+  logic        mbist_done;
+  logic        mbist_refused;
+  logic        mbist_first_valid;
+  logic [3:0]  mbist_first_memory;
+  logic [9:0]  mbist_first_address;
 
   axi_regs #(.LANES(LANES), .BUDGET(BUDGET)) u_axi_regs (
     .clk_axi(clk_axi),
@@ -197,7 +221,179 @@
     .cnt_realign(cnt_realign),
     .cnt_updates(cnt_updates),
     .tracking(tracking),
-    .taps_clipped(taps_clipped)
+    .taps_clipped(taps_clipped),
+    .mbist_start(mbist_start),
+    .mbist_start_ack(mbist_start_ack),
+    .mbist_check(mbist_check),
+    .mbist_check_memory(mbist_check_memory),
+    .mbist_check_address(mbist_check_address),
+    .mbist_fail(mbist_fail),
+    .mbist_busy(mbist_busy),
+    .mbist_done(mbist_done),
+    .mbist_refused(mbist_refused),
+    .mbist_first_valid(mbist_first_valid),
+    .mbist_first_memory(mbist_first_memory),
+    .mbist_first_address(mbist_first_address)
+  );
+
+  // the function sees ENABLE cleared while the memory test holds it
+  logic test_hold;
+  logic function_enable;
+
+  assign function_enable = ctrl_enable & !test_hold;
+
+  // memory test controller
+  // memories 0 to 3 are the buffer macros, 4 to 7 the history banks and 8 the tap memory
+  logic       function_quiet;
+  logic       function_idle;
+  logic       function_ready;
+  logic       tap_clear;
+  logic       command_enable;
+  logic       command_access;
+  logic       command_write;
+  logic [9:0] command_addr;
+  logic       command_data_even;
+  logic       command_data_odd;
+  logic       command_mask_even;
+  logic       command_mask_odd;
+  logic       command_check;
+  logic [8:0] check_select;
+  logic [8:0] test_mismatch;
+
+  memory_test u_memory_test (
+    .clk(clk),
+    .gclk(test_clk),
+    .rst_n(core_rst_n),
+    .gate_enable(test_gate_enable),
+    .start(mbist_start),
+    .start_ack(mbist_start_ack),
+    .ctrl_enable(ctrl_enable),
+    .check(mbist_check),
+    .check_memory(mbist_check_memory),
+    .check_address(mbist_check_address),
+    .function_idle(function_idle),
+    .function_ready(function_ready),
+    .hold(test_hold),
+    .memory_clock(memory_clock),
+    .tap_clear(tap_clear),
+    .test_enable(command_enable),
+    .test_access(command_access),
+    .test_write(command_write),
+    .test_addr(command_addr),
+    .test_data_even(command_data_even),
+    .test_data_odd(command_data_odd),
+    .test_mask_even(command_mask_even),
+    .test_mask_odd(command_mask_odd),
+    .test_check(command_check),
+    .check_select(check_select),
+    .mismatch(test_mismatch),
+    .busy(mbist_busy),
+    .done(mbist_done),
+    .refused(mbist_refused),
+    .fail(mbist_fail),
+    .first_valid(mbist_first_valid),
+    .first_memory(mbist_first_memory),
+    .first_address(mbist_first_address)
+  );
+
+  // one command stage at each memory group
+  logic       buffer_command_enable;
+  logic       buffer_command_access;
+  logic       buffer_command_write;
+  logic [9:0] buffer_command_addr;
+  logic       buffer_command_data_even;
+  logic       buffer_command_data_odd;
+  logic       buffer_command_mask_even;
+  logic       buffer_command_mask_odd;
+  logic       buffer_command_check;
+
+  logic       history_command_enable;
+  logic       history_command_access;
+  logic       history_command_write;
+  logic [9:0] history_command_addr;
+  logic       history_command_data_even;
+  logic       history_command_data_odd;
+  logic       history_command_mask_even;
+  logic       history_command_mask_odd;
+  logic       history_command_check;
+
+  logic       tap_command_enable;
+  logic       tap_command_access;
+  logic       tap_command_write;
+  logic [9:0] tap_command_addr;
+  logic       tap_command_data_even;
+  logic       tap_command_data_odd;
+  logic       tap_command_mask_even;
+  logic       tap_command_mask_odd;
+  logic       tap_command_check;
+
+  memory_test_stage u_test_buffer (
+    .clk(test_clk),
+    .rst_n(core_rst_n),
+    .enable_in(command_enable),
+    .access_in(command_access),
+    .write_in(command_write),
+    .addr_in(command_addr),
+    .data_even_in(command_data_even),
+    .data_odd_in(command_data_odd),
+    .mask_even_in(command_mask_even),
+    .mask_odd_in(command_mask_odd),
+    .check_in(command_check),
+    .enable_out(buffer_command_enable),
+    .access_out(buffer_command_access),
+    .write_out(buffer_command_write),
+    .addr_out(buffer_command_addr),
+    .data_even_out(buffer_command_data_even),
+    .data_odd_out(buffer_command_data_odd),
+    .mask_even_out(buffer_command_mask_even),
+    .mask_odd_out(buffer_command_mask_odd),
+    .check_out(buffer_command_check)
+  );
+
+  memory_test_stage u_test_history (
+    .clk(test_clk),
+    .rst_n(core_rst_n),
+    .enable_in(command_enable),
+    .access_in(command_access),
+    .write_in(command_write),
+    .addr_in(command_addr),
+    .data_even_in(command_data_even),
+    .data_odd_in(command_data_odd),
+    .mask_even_in(command_mask_even),
+    .mask_odd_in(command_mask_odd),
+    .check_in(command_check),
+    .enable_out(history_command_enable),
+    .access_out(history_command_access),
+    .write_out(history_command_write),
+    .addr_out(history_command_addr),
+    .data_even_out(history_command_data_even),
+    .data_odd_out(history_command_data_odd),
+    .mask_even_out(history_command_mask_even),
+    .mask_odd_out(history_command_mask_odd),
+    .check_out(history_command_check)
+  );
+
+  memory_test_stage u_test_tap (
+    .clk(test_clk),
+    .rst_n(core_rst_n),
+    .enable_in(command_enable),
+    .access_in(command_access),
+    .write_in(command_write),
+    .addr_in(command_addr),
+    .data_even_in(command_data_even),
+    .data_odd_in(command_data_odd),
+    .mask_even_in(command_mask_even),
+    .mask_odd_in(command_mask_odd),
+    .check_in(command_check),
+    .enable_out(tap_command_enable),
+    .access_out(tap_command_access),
+    .write_out(tap_command_write),
+    .addr_out(tap_command_addr),
+    .data_even_out(tap_command_data_even),
+    .data_odd_out(tap_command_data_odd),
+    .mask_even_out(tap_command_mask_even),
+    .mask_odd_out(tap_command_mask_odd),
+    .check_out(tap_command_check)
   );
 
   // sequencer
@@ -251,7 +447,7 @@
     .gclk(sequencer_clk),
     .rst_n(core_rst_n),
     .gate_enable(sequencer_enable),
-    .ctrl_enable(ctrl_enable),
+    .ctrl_enable(function_enable),
     .ctrl_adapt(ctrl_adapt),
     .ctrl_mu(ctrl_mu),
     .ctrl_mu_track(ctrl_mu_track),
@@ -348,7 +544,7 @@
     .fft_i(fft_i),
     .fft_q(fft_q),
     .fft_first(fft_first),
-    .ctrl_enable(ctrl_enable),
+    .ctrl_enable(function_enable),
     .flush(flush),
     .symbol_open(symbol_open),
     .symbol_realign(symbol_realign),
@@ -384,13 +580,49 @@
   );
 
   for (genvar macro = 0; macro < 4; macro++) begin : buffer_macros
+    logic        test_select;
+    logic        test_write;
+    logic [9:0]  test_addr;
+    logic [63:0] test_wdata;
+    logic [63:0] test_wmask;
+
+    memory_test_port #(.DEPTH(1024), .WIDTH(64)) u_test_port (
+      .clk(test_clk),
+      .rst_n(core_rst_n),
+      .access(buffer_command_access),
+      .write(buffer_command_write),
+      .addr(buffer_command_addr),
+      .data_even(buffer_command_data_even),
+      .data_odd(buffer_command_data_odd),
+      .mask_even(buffer_command_mask_even),
+      .mask_odd(buffer_command_mask_odd),
+      .check(buffer_command_check),
+      .check_select(check_select[macro]),
+      .test_select(test_select),
+      .test_write(test_write),
+      .test_addr(test_addr),
+      .test_wdata(test_wdata),
+      .test_wmask(test_wmask),
+      .rdata(buffer_rdata[macro]),
+      .mismatch(test_mismatch[macro])
+    );
+
     sram_1024x64 u_buffer (
       .clk(buffer_clk),
+      .rst_n(memory_check_rst_n),
+      .scan_mode(scan_mode),
+      .scan_en(scan_en),
       .select(buffer_select[macro]),
       .write(buffer_write[macro]),
       .addr(buffer_addr[macro]),
       .wdata(buffer_wdata[macro]),
       .wmask(buffer_wmask[macro]),
+      .test_enable(buffer_command_enable),
+      .test_select(test_select),
+      .test_write(test_write),
+      .test_addr(test_addr),
+      .test_wdata(test_wdata),
+      .test_wmask(test_wmask),
       .rdata(buffer_rdata[macro])
     );
   end
@@ -445,13 +677,49 @@
 
   // only the low 24 bits of a bank word are used, and the mask keeps the rest unwritten
   for (genvar bank = 0; bank < 4; bank++) begin : history_banks
+    logic        test_select;
+    logic        test_write;
+    logic [7:0]  test_addr;
+    logic [31:0] test_wdata;
+    logic [31:0] test_wmask;
+
+    memory_test_port #(.DEPTH(256), .WIDTH(32)) u_test_port (
+      .clk(test_clk),
+      .rst_n(core_rst_n),
+      .access(history_command_access),
+      .write(history_command_write),
+      .addr(history_command_addr),
+      .data_even(history_command_data_even),
+      .data_odd(history_command_data_odd),
+      .mask_even(history_command_mask_even),
+      .mask_odd(history_command_mask_odd),
+      .check(history_command_check),
+      .check_select(check_select[4 + bank]),
+      .test_select(test_select),
+      .test_write(test_write),
+      .test_addr(test_addr),
+      .test_wdata(test_wdata),
+      .test_wmask(test_wmask),
+      .rdata(bank_rdata[bank]),
+      .mismatch(test_mismatch[4 + bank])
+    );
+
     sram_256x32 u_bank (
       .clk(history_clk),
+      .rst_n(memory_check_rst_n),
+      .scan_mode(scan_mode),
+      .scan_en(scan_en),
       .select(bank_select[bank]),
       .write(bank_write[bank]),
       .addr(bank_addr[bank]),
       .wdata(bank_wdata[bank]),
       .wmask({8'd0, {24{1'b1}}}),
+      .test_enable(history_command_enable),
+      .test_select(test_select),
+      .test_write(test_write),
+      .test_addr(test_addr),
+      .test_wdata(test_wdata),
+      .test_wmask(test_wmask),
       .rdata(bank_rdata[bank])
     );
   end
@@ -464,6 +732,8 @@
   logic [8:0]             tap_addr;
   logic [63:0]            tap_wdata;
   logic [63:0]            tap_wmask;
+  logic                   tap_sram_idle;
+  logic                   tap_clear_busy;
   // the top six bits of a tap row are never written
   // verilator lint_off UNUSEDSIGNAL
   logic [63:0]            tap_rdata;
@@ -473,6 +743,10 @@
     .gclk(tap_clk),
     .rst_n(core_rst_n),
     .gate_enable(tap_enable),
+    .hold(test_hold),
+    .clear_start(tap_clear),
+    .sram_idle(tap_sram_idle),
+    .clear_busy(tap_clear_busy),
     .engine_busy(engine_busy),
     .op_valid(op_valid),
     .op_mode(op_mode),
@@ -514,16 +788,63 @@
     .sram_rdata(tap_rdata[57:0])
   );
 
+  logic        tap_test_select;
+  logic        tap_test_write;
+  logic [8:0]  tap_test_addr;
+  logic [63:0] tap_test_wdata;
+  logic [63:0] tap_test_wmask;
+
+  memory_test_port #(.DEPTH(512), .WIDTH(64)) u_tap_test_port (
+    .clk(test_clk),
+    .rst_n(core_rst_n),
+    .access(tap_command_access),
+    .write(tap_command_write),
+    .addr(tap_command_addr),
+    .data_even(tap_command_data_even),
+    .data_odd(tap_command_data_odd),
+    .mask_even(tap_command_mask_even),
+    .mask_odd(tap_command_mask_odd),
+    .check(tap_command_check),
+    .check_select(check_select[8]),
+    .test_select(tap_test_select),
+    .test_write(tap_test_write),
+    .test_addr(tap_test_addr),
+    .test_wdata(tap_test_wdata),
+    .test_wmask(tap_test_wmask),
+    .rdata(tap_rdata),
+    .mismatch(test_mismatch[8])
+  );
+
   sram_512x64 u_tap_memory (
     .clk(tap_clk),
+    .rst_n(memory_check_rst_n),
+    .scan_mode(scan_mode),
+    .scan_en(scan_en),
     .select(tap_select),
     .write(tap_sram_write),
     .addr(tap_addr),
     .wdata(tap_wdata),
     .wmask(tap_wmask),
+    .test_enable(tap_command_enable),
+    .test_select(tap_test_select),
+    .test_write(tap_test_write),
+    .test_addr(tap_test_addr),
+    .test_wdata(tap_test_wdata),
+    .test_wmask(tap_test_wmask),
     .rdata(tap_rdata)
   );
 
+  // function idle
+  // The test takes the memories only after this has held for two cycles. A START is refused unless it holds, but
+  // for a tap clear, which ends within 320 cycles: the clear after a core reset would otherwise refuse a START
+  // written during the reset. A lane phase or tap access may still start at the accepting edge, but nothing new
+  // starts once the function is held, so the wait is bounded.
+  assign function_quiet = flush & !burst_busy & !capture_busy & !head_write & !writeback_busy & !rem_awaited
+                          & !engine_busy & !update_busy & !tap_access_busy & (buffer_select == '0)
+                          & (bank_select == '0);
+  assign function_idle = function_quiet & tap_sram_idle;
+  assign function_ready = function_quiet & (tap_sram_idle | tap_clear_busy);
+
   // lanes
   logic [LANES-1:0]       lane_sum_valid;
   logic [LANES-1:0][35:0] lane_sum_i;
--- a/rtl/memory_test.sv
+++ b/rtl/memory_test.sv
@@ -0,0 +1,295 @@
+module memory_test (
+  input  logic       clk,
+  input  logic       gclk,
+  input  logic       rst_n,
+  output logic       gate_enable,
+
+  input  logic       start,
+  output logic       start_ack,
+  input  logic       ctrl_enable,
+  input  logic       check,
+  input  logic [3:0] check_memory,
+  input  logic [9:0] check_address,
+
+  input  logic       function_idle,
+  input  logic       function_ready,
+  output logic       hold,
+  output logic       memory_clock,
+  output logic       tap_clear,
+
+  output logic       test_enable,
+  output logic       test_access,
+  output logic       test_write,
+  output logic [9:0] test_addr,
+  output logic       test_data_even,
+  output logic       test_data_odd,
+  output logic       test_mask_even,
+  output logic       test_mask_odd,
+  output logic       test_check,
+  output logic [8:0] check_select,
+  input  logic [8:0] mismatch,
+
+  output logic       busy,
+  output logic       done,
+  output logic       refused,
+  output logic [8:0] fail,
+  output logic       first_valid,
+  output logic [3:0] first_memory,
+  output logic [9:0] first_address
+);
+
+  // start request
+  // The request stays high until the AXI side has seen the acknowledge, so it is taken at its first edge only. The
+  // acknowledge runs on the free-running clock because the test clock stops once a refused request is gone.
+  logic start_edge;
+  logic accept;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_ack <= 1'b0;
+    end else begin
+      start_ack <= start;
+    end
+  end
+
+  assign start_edge = start & !start_ack;
+  assign accept = start_edge & !busy & !ctrl_enable & function_ready;
+
+  // march position
+  typedef enum logic [1:0] {
+    TEST_IDLE,
+    TEST_WAIT,
+    TEST_MARCH,
+    TEST_DRAIN
+  } test_state_t;
+
+  // The last read's mismatch reaches mismatch_q five edges after its command, and DONE is set at the edge after.
+  localparam logic [2:0] LAST_DRAIN = 3'd5;
+
+  test_state_t state;
+  logic        idle_seen;
+  logic        background;
+  logic [2:0]  element;
+  logic [9:0]  step;
+  logic [1:0]  operation;
+  logic [2:0]  drain_count;
+  logic        check_q;
+  logic [9:0]  check_address_q;
+
+  // operation decode
+  logic       read;
+  logic       invert_even;
+  logic       invert_odd;
+  logic       mask_even;
+  logic       mask_odd;
+  logic       last_operation;
+  logic       last_step;
+  logic       last_element;
+  logic       march_end;
+  logic [9:0] address;
+
+  always_comb begin
+    read = 1'b0;
+    invert_even = 1'b0;
+    invert_odd = 1'b0;
+    mask_even = 1'b1;
+    mask_odd = 1'b1;
+    last_operation = 1'b1;
+    case (element)
+      3'd0: begin
+        read = 1'b0;
+      end
+      3'd1, 3'd3: begin
+        read = !operation[0];
+        invert_even = operation[0];
+        invert_odd = operation[0];
+        last_operation = operation[0];
+      end
+      3'd2, 3'd4: begin
+        read = !operation[0];
+        invert_even = !operation[0];
+        invert_odd = !operation[0];
+        last_operation = operation[0];
+      end
+      3'd5: begin
+        read = 1'b1;
+      end
+      default: begin
+        // w ~D/E, r D^E, w (D^O)/O, r ~D
+        read = operation[0];
+        invert_even = operation != 2'd2;
+        invert_odd = operation != 2'd1;
+        mask_even = operation != 2'd2;
+        mask_odd = operation != 2'd0;
+        last_operation = operation == 2'd3;
+      end
+    endcase
+  end
+
+  assign last_step = step == 10'd1023;
+  assign last_element = element == 3'd6;
+  assign march_end = background & last_element & last_step & last_operation;
+  assign address = (element == 3'd3 || element == 3'd4) ? ~step : step;
+
+  // control
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= TEST_IDLE;
+      busy <= 1'b0;
+      done <= 1'b0;
+      refused <= 1'b0;
+      idle_seen <= 1'b0;
+      memory_clock <= 1'b0;
+      drain_count <= '0;
+      check_q <= 1'b0;
+      check_address_q <= '0;
+      check_select <= '0;
+    end else begin
+      if (accept) begin
+        refused <= 1'b0;
+      end else if (start_edge) begin
+        refused <= 1'b1;
+      end
+
+      case (state)
+        TEST_IDLE: begin
+          if (accept) begin
+            state <= TEST_WAIT;
+            busy <= 1'b1;
+            done <= 1'b0;
+            idle_seen <= 1'b0;
+            check_q <= check;
+            check_address_q <= check_address;
+            check_select <= check ? 9'(9'd1 << check_memory) : '0;
+          end
+        end
+        TEST_WAIT: begin
+          idle_seen <= function_idle;
+          if (function_idle && idle_seen) begin
+            state <= TEST_MARCH;
+            memory_clock <= 1'b1;
+          end
+        end
+        TEST_MARCH: begin
+          if (march_end) begin
+            state <= TEST_DRAIN;
+            drain_count <= '0;
+          end
+        end
+        default: begin
+          drain_count <= drain_count + 3'd1;
+          if (drain_count == LAST_DRAIN) begin
+            state <= TEST_IDLE;
+            busy <= 1'b0;
+            done <= 1'b1;
+            memory_clock <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
+  assign hold = busy;
+  assign tap_clear = (state == TEST_DRAIN) && (drain_count == LAST_DRAIN);
+  assign gate_enable = !rst_n | start | busy;
+
+  // march counters
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      background <= 1'b0;
+      element <= '0;
+      step <= '0;
+      operation <= '0;
+    end else if (state != TEST_MARCH) begin
+      background <= 1'b0;
+      element <= '0;
+      step <= '0;
+      operation <= '0;
+    end else if (last_operation) begin
+      operation <= '0;
+      step <= step + 10'd1;
+      if (last_step) begin
+        element <= last_element ? 3'd0 : element + 3'd1;
+        background <= background ^ last_element;
+      end
+    end else begin
+      operation <= operation + 2'd1;
+    end
+  end
+
+  // command
+  // The select rises one edge before the first access and falls two edges after the last, so the wrappers see a
+  // cycle without access on each side of its change.
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_enable <= 1'b0;
+      test_access <= 1'b0;
+      test_write <= 1'b0;
+      test_addr <= '0;
+      test_data_even <= 1'b0;
+      test_data_odd <= 1'b0;
+      test_mask_even <= 1'b0;
+      test_mask_odd <= 1'b0;
+      test_check <= 1'b0;
+    end else begin
+      test_enable <= (state == TEST_WAIT && function_idle && idle_seen) || state == TEST_MARCH
+                     || (state == TEST_DRAIN && drain_count == '0);
+      test_access <= state == TEST_MARCH;
+      test_write <= !read;
+      test_addr <= address;
+      test_data_even <= invert_even;
+      test_data_odd <= background ^ invert_odd;
+      test_mask_even <= mask_even;
+      test_mask_odd <= mask_odd;
+      test_check <= read & check_q & (address == check_address_q);
+    end
+  end
+
+  // results
+  // A read's mismatch comes back five edges after its command, with its address from the delay line. The record
+  // is kept only while busy, so FAIL and MBIST_FIRST stay as they are from DONE on.
+  logic [4:0][9:0] address_line;
+  logic [8:0]      mismatch_q;
+  logic [3:0]      lowest;
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      address_line <= '0;
+      mismatch_q <= '0;
+    end else begin
+      address_line <= {address_line[3:0], test_addr};
+      mismatch_q <= mismatch;
+    end
+  end
+
+  always_comb begin
+    lowest = 4'd0;
+    for (int memory = 8; memory >= 0; memory--) begin
+      if (mismatch_q[memory]) begin
+        lowest = 4'(memory);
+      end
+    end
+  end
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail <= '0;
+      first_valid <= 1'b0;
+      first_memory <= '0;
+      first_address <= '0;
+    end else if (accept) begin
+      fail <= '0;
+      first_valid <= 1'b0;
+      first_memory <= '0;
+      first_address <= '0;
+    end else if (busy) begin
+      fail <= fail | mismatch_q;
+      if (!first_valid && mismatch_q != '0) begin
+        first_valid <= 1'b1;
+        first_memory <= lowest;
+        first_address <= address_line[4];
+      end
+    end
+  end
+
+endmodule
--- a/rtl/memory_test_port.sv
+++ b/rtl/memory_test_port.sv
@@ -0,0 +1,72 @@
+module memory_test_port #(
+  parameter int DEPTH = 1024,
+  parameter int WIDTH = 64,
+  localparam int ADDR_BITS = $clog2(DEPTH)
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+
+  input  logic                 access,
+  input  logic                 write,
+  input  logic [9:0]           addr,
+  input  logic                 data_even,
+  input  logic                 data_odd,
+  input  logic                 mask_even,
+  input  logic                 mask_odd,
+  input  logic                 check,
+  input  logic                 check_select,
+
+  output logic                 test_select,
+  output logic                 test_write,
+  output logic [ADDR_BITS-1:0] test_addr,
+  output logic [WIDTH-1:0]     test_wdata,
+  output logic [WIDTH-1:0]     test_wmask,
+
+  input  logic [WIDTH-1:0]     rdata,
+  output logic                 mismatch
+);
+
+  // address range and pattern
+  logic in_range;
+
+  assign in_range = {1'b0, addr} < 11'(DEPTH);
+  assign test_select = access & in_range;
+  assign test_write = write;
+  assign test_addr = addr[ADDR_BITS-1:0];
+  assign test_wdata = {(WIDTH / 2){data_odd, data_even}};
+  assign test_wmask = {(WIDTH / 2){mask_odd, mask_even}};
+
+  // expected word, two edges from the macro's sampling edge to the read data register
+  logic [1:0] read_pipe;
+  logic [1:0] even_pipe;
+  logic [1:0] odd_pipe;
+  logic [1:0] check_pipe;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_pipe <= '0;
+      even_pipe <= '0;
+      odd_pipe <= '0;
+      check_pipe <= '0;
+    end else begin
+      read_pipe <= {read_pipe[0], access & !write & in_range};
+      even_pipe <= {even_pipe[0], data_even};
+      odd_pipe <= {odd_pipe[0], data_odd};
+      check_pipe <= {check_pipe[0], check & check_select};
+    end
+  end
+
+  // comparison
+  logic [WIDTH-1:0] expected;
+
+  assign expected = {(WIDTH / 2){odd_pipe[1], even_pipe[1]}} ^ {WIDTH{check_pipe[1]}};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mismatch <= 1'b0;
+    end else begin
+      mismatch <= read_pipe[1] & (rdata != expected);
+    end
+  end
+
+endmodule
--- a/rtl/memory_test_stage.sv
+++ b/rtl/memory_test_stage.sv
@@ -0,0 +1,50 @@
+module memory_test_stage (
+  input  logic       clk,
+  input  logic       rst_n,
+
+  input  logic       enable_in,
+  input  logic       access_in,
+  input  logic       write_in,
+  input  logic [9:0] addr_in,
+  input  logic       data_even_in,
+  input  logic       data_odd_in,
+  input  logic       mask_even_in,
+  input  logic       mask_odd_in,
+  input  logic       check_in,
+
+  output logic       enable_out,
+  output logic       access_out,
+  output logic       write_out,
+  output logic [9:0] addr_out,
+  output logic       data_even_out,
+  output logic       data_odd_out,
+  output logic       mask_even_out,
+  output logic       mask_odd_out,
+  output logic       check_out
+);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_out <= 1'b0;
+      access_out <= 1'b0;
+      write_out <= 1'b0;
+      addr_out <= '0;
+      data_even_out <= 1'b0;
+      data_odd_out <= 1'b0;
+      mask_even_out <= 1'b0;
+      mask_odd_out <= 1'b0;
+      check_out <= 1'b0;
+    end else begin
+      enable_out <= enable_in;
+      access_out <= access_in;
+      write_out <= write_in;
+      addr_out <= addr_in;
+      data_even_out <= data_even_in;
+      data_odd_out <= data_odd_in;
+      mask_even_out <= mask_even_in;
+      mask_odd_out <= mask_odd_in;
+      check_out <= check_in;
+    end
+  end
+
+endmodule
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -1,18 +1,34 @@
 module sram_1024x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        select,
   input  logic        write,
   input  logic [9:0]  addr,
   input  logic [63:0] wdata,
   input  logic [63:0] wmask,
+  input  logic        test_enable,
+  input  logic        test_select,
+  input  logic        test_write,
+  input  logic [9:0]  test_addr,
+  input  logic [63:0] test_wdata,
+  input  logic [63:0] test_wmask,
   output logic [63:0] rdata
 );
 
+  logic        macro_select;
+  logic        macro_test_select;
   logic [63:0] dout;
 
+  // no access in scan shift
+  assign macro_select = select & !scan_en;
+  assign macro_test_select = test_select & !scan_en;
+
+  // A_BIST_CLK takes the clock of A_CLK, so the macro's clock selection never switches between two clocks.
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(select),
+    .A_MEN(macro_select),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -20,14 +36,14 @@
     .A_BM(wmask),
     .A_DLY(1'b1),
     .A_DOUT(dout),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR('0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0)
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(test_enable),
+    .A_BIST_MEN(macro_test_select),
+    .A_BIST_WEN(test_write),
+    .A_BIST_REN(!test_write),
+    .A_BIST_ADDR(test_addr),
+    .A_BIST_DIN(test_wdata),
+    .A_BIST_BM(test_wmask)
   );
 
   // The macro holds A_DOUT from one read to the next, so the capture register loads on
@@ -36,4 +52,15 @@
     rdata <= dout;
   end
 
+  // memory port rule
+  // A core reset drops A_BIST_EN at once and is exempt, because the function clears what it needs after it. Scan
+  // mode is exempt too, since the registers behind both ports then hold chain data.
+  test_enable_change_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      $changed(test_enable) |-> !(macro_select | macro_test_select) && !$past(macro_select | macro_test_select))
+    else $error("ASSERTION FAIL test_enable_change_quiet: %m accessed next to a change of A_BIST_EN");
+
+  test_owns_memory: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      test_enable |-> !select)
+    else $error("ASSERTION FAIL test_owns_memory: %m selected by the function while A_BIST_EN is high");
+
 endmodule
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,18 +1,34 @@
 module sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        select,
   input  logic        write,
   input  logic [7:0]  addr,
   input  logic [31:0] wdata,
   input  logic [31:0] wmask,
+  input  logic        test_enable,
+  input  logic        test_select,
+  input  logic        test_write,
+  input  logic [7:0]  test_addr,
+  input  logic [31:0] test_wdata,
+  input  logic [31:0] test_wmask,
   output logic [31:0] rdata
 );
 
+  logic        macro_select;
+  logic        macro_test_select;
   logic [31:0] dout;
 
+  // no access in scan shift
+  assign macro_select = select & !scan_en;
+  assign macro_test_select = test_select & !scan_en;
+
+  // A_BIST_CLK takes the clock of A_CLK, so the macro's clock selection never switches between two clocks.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(select),
+    .A_MEN(macro_select),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -20,14 +36,14 @@
     .A_BM(wmask),
     .A_DLY(1'b1),
     .A_DOUT(dout),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR('0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0)
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(test_enable),
+    .A_BIST_MEN(macro_test_select),
+    .A_BIST_WEN(test_write),
+    .A_BIST_REN(!test_write),
+    .A_BIST_ADDR(test_addr),
+    .A_BIST_DIN(test_wdata),
+    .A_BIST_BM(test_wmask)
   );
 
   // The macro holds A_DOUT from one read to the next, so the capture register loads on
@@ -36,4 +52,15 @@
     rdata <= dout;
   end
 
+  // memory port rule
+  // A core reset drops A_BIST_EN at once and is exempt, because the function clears what it needs after it. Scan
+  // mode is exempt too, since the registers behind both ports then hold chain data.
+  test_enable_change_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      $changed(test_enable) |-> !(macro_select | macro_test_select) && !$past(macro_select | macro_test_select))
+    else $error("ASSERTION FAIL test_enable_change_quiet: %m accessed next to a change of A_BIST_EN");
+
+  test_owns_memory: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      test_enable |-> !select)
+    else $error("ASSERTION FAIL test_owns_memory: %m selected by the function while A_BIST_EN is high");
+
 endmodule
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -1,18 +1,34 @@
 module sram_512x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        select,
   input  logic        write,
   input  logic [8:0]  addr,
   input  logic [63:0] wdata,
   input  logic [63:0] wmask,
+  input  logic        test_enable,
+  input  logic        test_select,
+  input  logic        test_write,
+  input  logic [8:0]  test_addr,
+  input  logic [63:0] test_wdata,
+  input  logic [63:0] test_wmask,
   output logic [63:0] rdata
 );
 
+  logic        macro_select;
+  logic        macro_test_select;
   logic [63:0] dout;
 
+  // no access in scan shift
+  assign macro_select = select & !scan_en;
+  assign macro_test_select = test_select & !scan_en;
+
+  // A_BIST_CLK takes the clock of A_CLK, so the macro's clock selection never switches between two clocks.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(select),
+    .A_MEN(macro_select),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -20,14 +36,14 @@
     .A_BM(wmask),
     .A_DLY(1'b1),
     .A_DOUT(dout),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR('0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0)
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(test_enable),
+    .A_BIST_MEN(macro_test_select),
+    .A_BIST_WEN(test_write),
+    .A_BIST_REN(!test_write),
+    .A_BIST_ADDR(test_addr),
+    .A_BIST_DIN(test_wdata),
+    .A_BIST_BM(test_wmask)
   );
 
   // The macro holds A_DOUT from one read to the next, so the capture register loads on
@@ -36,4 +52,15 @@
     rdata <= dout;
   end
 
+  // memory port rule
+  // A core reset drops A_BIST_EN at once and is exempt, because the function clears what it needs after it. Scan
+  // mode is exempt too, since the registers behind both ports then hold chain data.
+  test_enable_change_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      $changed(test_enable) |-> !(macro_select | macro_test_select) && !$past(macro_select | macro_test_select))
+    else $error("ASSERTION FAIL test_enable_change_quiet: %m accessed next to a change of A_BIST_EN");
+
+  test_owns_memory: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_mode === 1'b1)
+      test_enable |-> !select)
+    else $error("ASSERTION FAIL test_owns_memory: %m selected by the function while A_BIST_EN is high");
+
 endmodule
--- a/rtl/tap_store.sv
+++ b/rtl/tap_store.sv
@@ -4,6 +4,10 @@
   input  logic                   gclk,
   input  logic                   rst_n,
   output logic                   gate_enable,
+  input  logic                   hold,
+  input  logic                   clear_start,
+  output logic                   sram_idle,
+  output logic                   clear_busy,
 
   input  logic                   engine_busy,
   input  logic                   op_valid,
@@ -65,7 +69,7 @@
   localparam logic [2:0] READ_UPDATE = 3'd4;
   localparam logic [2:0] READ_ACCESS = 3'd5;
 
-  // tap clear after reset
+  // tap clear after reset and after a memory test
   logic       clearing;
   logic [8:0] clear_row;
 
@@ -73,6 +77,9 @@
     if (!rst_n) begin
       clearing <= 1'b1;
       clear_row <= '0;
+    end else if (clear_start) begin
+      clearing <= 1'b1;
+      clear_row <= '0;
     end else if (clearing) begin
       clear_row <= clear_row + 9'd1;
       if (clear_row == 9'd319) begin
@@ -81,7 +88,8 @@
     end
   end
 
-  assign taps_ready = !clearing;
+  assign taps_ready = !clearing & !hold;
+  assign clear_busy = clearing;
 
   // error pass: e = c - r, written back over the captured head values
   logic        error_valid_s4;
@@ -424,8 +432,10 @@
     end
   end
 
+  assign sram_idle = !clearing & !sram_select & (kind_pipe == '0) & !error_valid_s4 & !error_valid_s5;
+
   assign gate_enable = !rst_n | clearing | engine_busy | head_write | tap_req | (access_state != ACCESS_IDLE) | sram_select
                        | (|kind_pipe) | (|lane_op_pipe) | error_valid_s4 | error_valid_s5
-                       | update_busy | (result_valid & results_to_taps);
+                       | update_busy | (result_valid & results_to_taps) | clear_start;
 
 endmodule
