`timescale 1ns / 1ps

module echo_eq_tb;

  localparam int USEFUL = 4096;
  localparam int GUARD = 32;
  localparam int SYMBOL = 4128;
  localparam int HEAD = 320;
  localparam int POOL_SYMBOLS = 16;
  localparam int CARRIERS = 4096;
  localparam int MAX_OPS = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_BURSTS = 64;
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_CYCLES = 8;
  // A transfer held across the end of a core reset must be taken at the fourth clk edge after rst_n rises:
  // two synchronizer edges, then the edge at which the registered ready outputs rise.
  localparam int FIRST_TRANSFER = 4;
  localparam int WATCHDOG_CYCLES = 1500000;
  localparam int HANDSHAKE_TIMEOUT = 4000;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WAIT_BURST = 8'h02;
  localparam logic [7:0] OP_WAIT_REMOD = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_CONFIG = 8'h13;
  localparam logic [7:0] OP_RESET = 8'h20;
  localparam logic [7:0] OP_CARRIERS = 8'h31;
  localparam logic [7:0] OP_AXI_READY = 8'h32;
  localparam logic [7:0] OP_STREAM_GO = 8'h33;
  localparam logic [7:0] OP_FIGURE = 8'h40;
  localparam logic [7:0] OP_RESIDUAL = 8'h41;

  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_TAP_INDEX = 8'h10;
  localparam logic [7:0] ADDR_TAP_DATA_Q = 8'h18;

  // ports

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic smp_first = 1'b0;

  logic fft_valid;
  logic fft_ready = 1'b0;
  logic [11:0] fft_i;
  logic [11:0] fft_q;
  logic fft_first;

  logic car_valid = 1'b0;
  logic car_ready;
  logic [13:0] car_i = 14'd0;
  logic [13:0] car_q = 14'd0;
  logic [13:0] car_hi = 14'd0;
  logic [13:0] car_hq = 14'd0;
  logic car_first = 1'b0;

  logic dem_valid;
  logic dem_ready = 1'b0;
  logic [13:0] dem_i;
  logic [13:0] dem_q;
  logic [7:0] dem_csi;
  logic dem_first;

  logic rem_valid = 1'b0;
  logic rem_ready;
  logic [11:0] rem_i = 12'd0;
  logic [11:0] rem_q = 12'd0;
  logic rem_first = 1'b0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = 8'd0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0] axi_wstrb = 4'd0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = 8'd0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  echo_eq dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_first(smp_first),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_first(fft_first),
    .car_valid(car_valid),
    .car_ready(car_ready),
    .car_i(car_i),
    .car_q(car_q),
    .car_hi(car_hi),
    .car_hq(car_hq),
    .car_first(car_first),
    .dem_valid(dem_valid),
    .dem_ready(dem_ready),
    .dem_i(dem_i),
    .dem_q(dem_q),
    .dem_csi(dem_csi),
    .dem_first(dem_first),
    .rem_valid(rem_valid),
    .rem_ready(rem_ready),
    .rem_i(rem_i),
    .rem_q(rem_q),
    .rem_first(rem_first),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // vectors

  string test = "";
  string case_dir = "";
  logic [23:0] pool_a_smp [0:POOL_SYMBOLS*SYMBOL-1];
  logic [23:0] pool_a_rem [0:POOL_SYMBOLS*USEFUL-1];
  logic [23:0] pool_b_smp [0:POOL_SYMBOLS*SYMBOL-1];
  logic [23:0] pool_b_rem [0:POOL_SYMBOLS*USEFUL-1];
  logic [59:0] carrier_in [0:CARRIERS-1];
  logic [39:0] carrier_out [0:CARRIERS-1];
  logic [103:0] script [0:MAX_OPS-1];
  logic [95:0] segments [0:MAX_SEGMENTS-1];
  logic [127:0] bursts [0:MAX_BURSTS-1];
  logic [23:0] heads [0:MAX_BURSTS*HEAD-1];
  int burst_total = 0;

  function automatic logic [23:0] pool_sample(int pool, int index);
    return pool == 0 ? pool_a_smp[index] : pool_b_smp[index];
  endfunction

  function automatic logic [23:0] pool_remod(int pool, int index);
    return pool == 0 ? pool_a_rem[index] : pool_b_rem[index];
  endfunction

  function automatic logic [23:0] expected_sample(int burst, int k);
    logic [127:0] entry;
    int head;
    entry = bursts[burst];
    head = int'(entry[111:96]);
    if (head != 32'hFFFF && k < HEAD)
      return heads[head*HEAD + k];
    return pool_sample(int'(entry[127:124]), int'(entry[123:112])*SYMBOL + GUARD + k);
  endfunction

  // clocks

  real period_ns = 9.1145;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.1145;
    forever begin
      #(period_ns / 2.0);
      clk_axi = ~clk_axi;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // reporting

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t, clk edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("bench failed");
      $finish;
    end
  endtask

  // random stalls and gaps
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic bit below(input logic [31:0] state, input int percent);
    return int'(state % 100) < percent;
  endfunction

  // shared state, written with nonblocking assignments by its owner

  int budget = 30000;
  int car_percent = 0;
  int dem_percent = 100;
  int skip_requests = 0;
  int go_requests = 0;
  int core_reset_requests = 0;
  int core_low_from = 0;
  int core_low_to = -1;
  int ready_holdoff = 1 << 30;
  int core_ready_edge = 0;
  bit expect_enable = 1'b0;
  int x_check_from = 1 << 30;
  int axi_low_from = 0;
  int axi_low_to = -1;

  int bursts_started = 0;
  int bursts_finished = 0;
  int burst_position = 0;
  int position_seen = 0;
  string waiting_for = "power-up";
  int remod_done [0:MAX_BURSTS-1];
  int burst_start_edge [0:MAX_BURSTS-1];
  logic [23:0] received_head [0:MAX_BURSTS*HEAD-1];
  int carriers_in_flight = 0;
  int smp_taken = 0;
  int car_taken = 0;
  int rem_taken = 0;
  int carriers_checked = 0;
  int worst_latency = 0;

  initial begin
    foreach (remod_done[index])
      remod_done[index] = 0;
    foreach (burst_start_edge[index])
      burst_start_edge[index] = 0;
  end

  // sample source, FFT sink, remodulator, carrier source and demapper sink

  typedef struct {
    int index;
    int accepted;
    int blocked;
    bit offered;
  } carrier_entry;

  carrier_entry pending [$];

  logic [31:0] fft_seed = 32'h1234_5678;
  logic [31:0] car_seed = 32'h2468_ace1;
  logic [31:0] dem_seed = 32'h1357_9bdf;

  int segment = 0;
  int segment_sent = 0;
  int segment_pool = 0;
  int segment_symbol = 0;
  int segment_offset = 0;
  int segment_count = 0;
  int segment_pace = 1;
  bit segment_hold = 1'b0;
  int present_edge = 0;
  bit stream_loaded = 1'b0;
  bit smp_offered = 1'b0;
  int skips_done = 0;
  int goes_done = 0;

  bit burst_active = 1'b0;
  int burst = 0;
  int fft_percent = 100;
  int fft_hold_until = 0;
  bit fft_waiting = 1'b0;
  logic [24:0] fft_last = 25'd0;

  bit remod_active = 1'b0;
  int remod_burst = 0;
  int remod_pool = 0;
  int remod_symbol = 0;
  int remod_sent = 0;
  int remod_first_edge = 0;
  int remod_spacing = 1;
  bit rem_offered = 1'b0;
  int core_resets_done = 0;

  int car_index = 0;
  bit car_offered = 1'b0;
  int blocked = 0;
  int last_blocked_edge = 0;
  bit dem_waiting = 1'b0;
  logic [36:0] dem_last = 37'd0;

  task automatic load_segment();
    logic [95:0] entry;
    entry = segments[segment];
    segment_pool = int'(entry[95:92]);
    segment_symbol = int'(entry[91:80]);
    segment_offset = int'(entry[79:64]);
    segment_count = int'(entry[63:48]);
    segment_pace = int'(entry[47:40]);
    segment_hold = entry[12];
    segment_sent = 0;
  endtask

  task automatic offer_sample();
    int position;
    logic [23:0] value;
    position = segment_offset + segment_sent;
    value = pool_sample(segment_pool, segment_symbol*SYMBOL + position);
    smp_valid <= 1'b1;
    smp_i <= value[23:12];
    smp_q <= value[11:0];
    smp_first <= position == 0;
    smp_offered = 1'b1;
  endtask

  task automatic offer_carrier();
    logic [59:0] value;
    value = carrier_in[car_index];
    car_valid <= 1'b1;
    car_first <= value[56];
    car_i <= value[55:42];
    car_q <= value[41:28];
    car_hi <= value[27:14];
    car_hq <= value[13:0];
    car_offered = 1'b1;
  endtask

  always @(posedge clk) begin
    logic [127:0] entry;
    logic [23:0] expected;
    logic [39:0] equalized;
    int latency;
    int edge_now;
    bit core_in_reset;
    bit fft_held;
    edge_now = edge_count;
    core_in_reset = edge_now >= core_low_from && edge_now <= core_low_to;

    // samples
    if (!stream_loaded && edge_now > 0) begin
      stream_loaded = 1'b1;
      load_segment();
      present_edge = edge_now + int'(segments[segment][39:16]);
    end
    if (smp_valid && smp_ready) begin
      smp_taken <= edge_now;
      smp_offered = 1'b0;
      segment_sent++;
      if (segment_sent == segment_count) begin
        segment++;
        load_segment();
        present_edge = edge_now + segment_pace - 1 + int'(segments[segment][39:16]);
      end else begin
        present_edge = edge_now + segment_pace - 1;
      end
    end
    if (skip_requests != skips_done) begin
      skips_done = skip_requests;
      segment++;
      load_segment();
      present_edge = edge_now;
      smp_offered = 1'b0;
    end
    if (go_requests != goes_done) begin
      goes_done = go_requests;
      segment_hold = 1'b0;
      present_edge = edge_now;
    end
    if (!smp_offered) begin
      smp_valid <= 1'b0;
      if (stream_loaded && segment_count != 0 && !segment_hold && edge_now >= present_edge)
        offer_sample();
    end

    // bursts
    if (edge_now < x_check_from) begin
      fft_waiting = 1'b0;
    end else if (fft_valid === 1'b1) begin
      if ($isunknown({fft_i, fft_q, fft_first}))
        fail("fft_ data unknown while fft_valid is high");
      if (fft_waiting && {fft_first, fft_i, fft_q} != fft_last)
        fail("fft_ data changed before the transfer");
      if (!burst_active) begin
        if (fft_first !== 1'b1)
          fail("burst starts without fft_first");
        if (burst >= burst_total) begin
          fail($sformatf("unexpected burst %0d", burst));
          burst_total = burst + 1;
        end
        burst_active = 1'b1;
        burst_position = 0;
        burst_start_edge[burst] = edge_now;
        bursts_started <= burst + 1;
        entry = bursts[burst];
        fft_percent = int'(entry[43:36]);
        fft_hold_until = edge_now + int'(entry[35:12]);
        if (entry[88]) begin
          remod_active = 1'b1;
          remod_burst = burst;
          remod_pool = int'(entry[127:124]);
          remod_symbol = int'(entry[123:112]);
          remod_spacing = int'(entry[83:76]);
          remod_first_edge = edge_now + int'(signed'(entry[75:44])) - remod_spacing*(USEFUL - 1);
          if (entry[84])
            remod_first_edge += budget;
          remod_sent = 0;
          rem_offered = 1'b0;
          if (remod_first_edge <= edge_now)
            fail("remodulated symbol scheduled before its burst start");
        end
      end
      if (fft_ready) begin
        expected = expected_sample(burst, burst_position);
        if ({fft_i, fft_q} !== expected || fft_first !== (burst_position == 0)) begin
          fail($sformatf("burst %0d sample %0d: got %h %h first %b, expected %h %h", burst, burst_position,
                         fft_i, fft_q, fft_first, expected[23:12], expected[11:0]));
        end
        if (burst_position < HEAD)
          received_head[burst*HEAD + burst_position] = {fft_i, fft_q};
        burst_position++;
        fft_waiting = 1'b0;
        if (burst_position == USEFUL) begin
          if (bursts[burst][92])
            fail($sformatf("burst %0d completed, but a core reset should have cut it", burst));
          burst_active = 1'b0;
          burst++;
          bursts_finished <= burst;
        end
      end else begin
        fft_waiting = 1'b1;
        fft_last = {fft_first, fft_i, fft_q};
      end
    end else begin
      if (fft_waiting && !core_in_reset)
        fail("fft_valid dropped before the transfer");
      fft_waiting = 1'b0;
    end
    // a burst flagged to start against a stalled FFT finds fft_ready low from the end of the one before
    fft_seed = xorshift(fft_seed);
    fft_held = !burst_active && burst < burst_total && bursts[burst][93];
    fft_ready <= edge_now >= fft_hold_until && below(fft_seed, fft_percent) && !fft_held;

    // remodulated samples
    if (rem_valid && rem_ready) begin
      rem_taken <= edge_now;
      rem_offered = 1'b0;
      if (remod_active) begin
        if (edge_now != remod_first_edge + remod_spacing*remod_sent)
          fail($sformatf("remodulated sample %0d of burst %0d taken late", remod_sent, remod_burst));
        remod_sent++;
        if (remod_sent == USEFUL) begin
          remod_active = 1'b0;
          remod_done[remod_burst] <= 1;
        end
      end
    end
    if (core_reset_requests != core_resets_done) begin
      core_resets_done = core_reset_requests;
      remod_active = 1'b0;
      rem_offered = 1'b1;
      rem_valid <= 1'b1;
      rem_first <= 1'b1;
      rem_i <= 12'h000;
      rem_q <= 12'h000;
      if (!car_offered && car_percent > 0)
        offer_carrier();
      pending.delete();
      carriers_in_flight <= 0;
      if (burst_active) begin
        if (!bursts[burst][92])
          fail($sformatf("burst %0d cut by a core reset, but expected whole", burst));
        burst_active = 1'b0;
        fft_waiting = 1'b0;
        burst++;
        bursts_finished <= burst;
      end
    end
    if (!rem_offered) begin
      rem_valid <= 1'b0;
      if (remod_active && edge_now == remod_first_edge + remod_spacing*remod_sent - 1) begin
        expected = pool_remod(remod_pool, remod_symbol*USEFUL + remod_sent);
        rem_valid <= 1'b1;
        rem_i <= expected[23:12];
        rem_q <= expected[11:0];
        rem_first <= remod_sent == 0;
        rem_offered = 1'b1;
      end
    end

    // equalized carriers
    if (edge_now < x_check_from) begin
      dem_waiting = 1'b0;
    end else if (dem_valid === 1'b1) begin
      if ($isunknown({dem_i, dem_q, dem_csi, dem_first}))
        fail("dem_ data unknown while dem_valid is high");
      if (dem_waiting && {dem_first, dem_i, dem_q, dem_csi} != dem_last)
        fail("dem_ data changed before the transfer");
      if (pending.size() == 0) begin
        fail("dem_valid with no carrier in flight");
      end else begin
        if (!pending[0].offered) begin
          pending[0].offered = 1'b1;
          latency = edge_now - pending[0].accepted - (blocked - pending[0].blocked);
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("carrier %0d offered %0d cycles after its transfer", pending[0].index, latency));
        end
        if (dem_ready) begin
          equalized = carrier_out[pending[0].index];
          if ({dem_first, dem_i, dem_q, dem_csi} !== {equalized[36], equalized[35:0]})
            fail($sformatf("carrier %0d: got %h %h csi %h first %b, expected %h %h csi %h first %b",
                           pending[0].index, dem_i, dem_q, dem_csi, dem_first, equalized[35:22],
                           equalized[21:8], equalized[7:0], equalized[36]));
          void'(pending.pop_front());
          carriers_checked <= carriers_checked + 1;
          dem_waiting = 1'b0;
        end else begin
          dem_waiting = 1'b1;
          dem_last = {dem_first, dem_i, dem_q, dem_csi};
          blocked++;
          last_blocked_edge = edge_now;
        end
      end
    end else begin
      if (dem_waiting && !core_in_reset)
        fail("dem_valid dropped before the transfer");
      dem_waiting = 1'b0;
    end
    dem_seed = xorshift(dem_seed);
    dem_ready <= below(dem_seed, dem_percent);

    // carriers
    if (car_valid && car_ready) begin
      car_taken <= edge_now;
      pending.push_back('{car_index, edge_now, blocked, 1'b0});
      car_index = (car_index + 1) % CARRIERS;
      car_offered = 1'b0;
    end
    if (!car_offered) begin
      car_valid <= 1'b0;
      car_seed = xorshift(car_seed);
      if (below(car_seed, car_percent))
        offer_carrier();
    end
    carriers_in_flight <= pending.size();

    position_seen <= burst_position;

    // ready outputs in and out of reset
    if (core_in_reset) begin
      if (smp_ready !== 1'b0 || car_ready !== 1'b0 || rem_ready !== 1'b0)
        fail("a ready output is not low while the core is in reset");
      if (fft_valid !== 1'b0 || dem_valid !== 1'b0)
        fail("a valid output is not low while the core is in reset");
    end else if (edge_now > ready_holdoff) begin
      if (rem_ready !== 1'b1)
        fail("rem_ready low out of reset");
      if (smp_ready !== expect_enable)
        fail($sformatf("smp_ready is %b with ENABLE %b", smp_ready, expect_enable));
      if (car_ready !== 1'b1 && edge_now == core_ready_edge)
        fail("car_ready low in the first cycle after the core reset");
      else if (car_ready !== 1'b1 && edge_now - last_blocked_edge > 2*LATENCY_LIMIT)
        fail("car_ready low with no stall on dem_");
    end

    // unknown outputs
    if (edge_now >= x_check_from) begin
      if ($isunknown({smp_ready, fft_valid, car_ready, dem_valid, rem_ready}))
        fail("a control output of the core is unknown");
    end
  end

  // AXI checks

  bit read_pending = 1'b0;
  int read_accepted_edge = 0;

  always @(posedge clk_axi) begin
    if (edge_count >= x_check_from) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("an AXI control output is unknown");
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00)
        fail("axi_bresp is not OKAY");
      if (axi_rvalid === 1'b1 && ($isunknown(axi_rdata) || axi_rresp !== 2'b00))
        fail("axi_rdata unknown or axi_rresp not OKAY");
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
        fail("axi_awready without both valids");
      if (read_pending && edge_count == read_accepted_edge + 2 && axi_rvalid !== 1'b1)
        fail("axi_rvalid does not follow the read one cycle later");
    end
    if (axi_arvalid && axi_arready) begin
      read_pending = 1'b1;
      read_accepted_edge = edge_count;
    end
    if (axi_rvalid && axi_rready)
      read_pending = 1'b0;
    if (edge_count >= axi_low_from && edge_count <= axi_low_to) begin
      read_pending = 1'b0;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("an AXI ready output is not low in reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("an AXI response is offered in reset");
    end
  end

  // AXI master

  logic [31:0] axi_seed = 32'h0bad_cafe;
  int axi_ready_percent = 100;

  task automatic note_ctrl(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address[7:2] == ADDR_CTRL[7:2] && strobe[0]) begin
      expect_enable <= data[0];
      ready_holdoff <= edge_count + 6;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int order;
    int waited;
    axi_seed = xorshift(axi_seed);
    order = int'(axi_seed % 3);
    @(posedge clk_axi);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_awvalid <= order != 2;
    axi_wvalid <= order != 1;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_wvalid && axi_awready && axi_wready)
        break;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
      if (++waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        break;
      end
    end
    note_ctrl(address, data, strobe);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_seed = xorshift(axi_seed);
    axi_bready <= below(axi_seed, axi_ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_bvalid && axi_bready)
        break;
      axi_seed = xorshift(axi_seed);
      axi_bready <= below(axi_seed, axi_ready_percent);
      if (++waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
    end
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_axi);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_arvalid && axi_arready)
        break;
      if (++waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        break;
      end
    end
    axi_arvalid <= 1'b0;
    axi_seed = xorshift(axi_seed);
    axi_rready <= below(axi_seed, axi_ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_rvalid && axi_rready)
        break;
      axi_seed = xorshift(axi_seed);
    axi_rready <= below(axi_seed, axi_ready_percent);
      if (++waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("no read data from %h", address));
        break;
      end
    end
    data = axi_rdata;
    axi_rready <= 1'b0;
  endtask

  // resets

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int next_axi_edge(input int from, input bit aligned_at_from);
    return aligned_at_from ? from + 2 : from + 1;
  endfunction

  task automatic apply_reset(input logic [31:0] flags, input logic [31:0] first_write,
                             input logic [31:0] inflight);
    bit core;
    bit axi;
    bit aligned;
    int assert_edge;
    int release_edge;
    int axi_first;
    int axi_release;
    int accepted;
    core = flags[0];
    axi = flags[1];
    aligned = flags[4];

    // an AXI write whose response is still pending when the AXI reset comes
    if (axi && flags[6]) begin
      @(posedge clk_axi);
      axi_awaddr <= ADDR_TAP_INDEX;
      axi_wdata <= inflight;
      axi_wstrb <= 4'hF;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
      axi_bready <= 1'b0;
      do @(posedge clk_axi); while (!(axi_awready && axi_wready));
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      do @(posedge clk_axi); while (!axi_bvalid);
    end

    do @(posedge clk); while (clk_axi != aligned);
    assert_edge = edge_count;
    ready_holdoff <= 1 << 30;
    if (core) begin
      rst_n <= 1'b0;
      core_low_from <= assert_edge + 3;
      core_low_to <= 1 << 30;
    end
    if (axi) begin
      rst_axi_n <= 1'b0;
      axi_first = next_axi_edge(assert_edge, aligned);
      axi_low_from <= axi_first + 4;
      axi_low_to <= 1 << 30;
    end

    fork
      begin
        if (core && !axi && flags[6]) begin
          axi_write(ADDR_TAP_DATA_Q, inflight, 4'hF);
        end
      end
      begin
        wait_edges(3);
        if (core) begin
          core_reset_requests <= core_reset_requests + 1;
          if (flags[5])
            skip_requests <= skip_requests + 1;
        end
        wait_edges(2);
        if (axi) begin
          axi_bready <= 1'b1;
          axi_rready <= 1'b1;
          axi_arvalid <= 1'b0;
          expect_enable <= 1'b0;
          if (flags[7]) begin
            axi_awaddr <= ADDR_CTRL;
            axi_wdata <= first_write;
            axi_wstrb <= 4'hF;
            axi_awvalid <= 1'b1;
            axi_wvalid <= 1'b1;
          end
        end
        wait_edges(RESET_CYCLES - 5);
        release_edge = edge_count;
        if (core) begin
          rst_n <= 1'b1;
          core_low_to <= release_edge + 2;
        end
        if (axi) begin
          rst_axi_n <= 1'b1;
          axi_release = next_axi_edge(release_edge, aligned);
          axi_low_to <= axi_release + 2;
        end
        core_ready_edge <= core ? release_edge + FIRST_TRANSFER : core_ready_edge;
        ready_holdoff <= core ? release_edge + FIRST_TRANSFER - 1 : 1 << 30;
      end
    join

    if (axi && flags[7]) begin
      do @(posedge clk_axi); while (!(axi_awvalid && axi_awready && axi_wready));
      accepted = edge_count;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      if (accepted > axi_release + 6)
        fail($sformatf("first write after the AXI reset taken %0d clk edges after the release",
                       accepted - release_edge));
      $display("reset: first AXI write after the release taken at clk edge +%0d", accepted - release_edge);
      expect_enable <= first_write[0];
      ready_holdoff <= accepted + 6;
      do @(posedge clk_axi); while (!axi_bvalid);
      axi_bready <= 1'b0;
    end else if (axi) begin
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      wait_edges(8);
      ready_holdoff <= edge_count + 2;
    end
    if (core) begin
      wait_edges(4);
      $display("reset: last sample, carrier and remodulated sample at clk edges %0d %0d %0d from the release",
               smp_taken - release_edge, car_taken - release_edge, rem_taken - release_edge);
    end
  endtask

  // script

  bit config_shown = 1'b0;

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic run_script();
    logic [103:0] line;
    logic [7:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    int waited;
    int lanes;
    int phases;
    longint sum;
    real level;
    for (int index = 0; index < MAX_OPS; index++) begin
      line = script[index];
      waiting_for = $sformatf("script line %0d", index);
      code = line[103:96];
      a = line[95:64];
      b = line[63:32];
      c = line[31:0];
      case (code)
        OP_END:
          return;
        OP_WAIT:
          wait_edges(int'(a));
        OP_WAIT_BURST: begin
          waiting_for = $sformatf("sample %0d of burst %0d", b, a);
          while (!(bursts_finished > int'(a) || (bursts_started == int'(a) + 1 && position_seen >= int'(b))))
            @(posedge clk);
        end
        OP_WAIT_REMOD: begin
          waiting_for = $sformatf("the remodulated symbol of burst %0d", a);
          while (bursts[a][88] && remod_done[a] == 0)
            @(posedge clk);
        end
        OP_WRITE:
          axi_write(a[7:0], b, c[3:0]);
        OP_READ:
          check_read(a[7:0], b, c);
        OP_POLL: begin
          waited = 0;
          forever begin
            axi_read(a[7:0], data);
            if ((data[15:0] & b[31:16]) == b[15:0])
              break;
            waited += 16;
            if (waited > int'(c)) begin
              fail($sformatf("register %h stays at %h", a, data));
              break;
            end
            wait_edges(16);
          end
        end
        OP_CONFIG: begin
          axi_read(ADDR_CONFIG, data);
          lanes = int'(data[3:0]);
          case (lanes)
            3: phases = 25552;
            4: phases = 19192;
            5: phases = 15395;
            6: phases = 12924;
            default: phases = 0;
          endcase
          if (phases == 0 || int'(data[31:16]) != 49536 - phases - 344)
            fail($sformatf("CONFIG reads %h", data));
          if (int'(data[31:16]) != budget || !config_shown)
            $display("CONFIG: LANES %0d, BUDGET %0d", lanes, data[31:16]);
          config_shown = 1'b1;
          budget <= int'(data[31:16]);
        end
        OP_RESET:
          apply_reset(a, b, c);
        OP_CARRIERS: begin
          car_percent <= int'(a);
          dem_percent <= int'(b);
        end
        OP_AXI_READY:
          axi_ready_percent = int'(a);
        OP_STREAM_GO:
          go_requests <= go_requests + 1;
        OP_FIGURE: begin
          if (a == 0) begin
            $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
          end else if (a == 1) begin
            $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
          end else begin
            $display("FIGURE symbol_cycles %0d",
                     (burst_start_edge[c] - burst_start_edge[b] + (int'(c) - int'(b)) / 2) / (int'(c) - int'(b)));
          end
        end
        OP_RESIDUAL: begin
          sum = 0;
          for (int k = 0; k < HEAD; k++) begin
            logic [23:0] got;
            logic [23:0] want;
            longint difference_i;
            longint difference_q;
            got = received_head[a*HEAD + k];
            want = pool_remod(int'(bursts[a][127:124]), int'(bursts[a][123:112])*USEFUL + k);
            difference_i = longint'(signed'(got[23:12])) - longint'(signed'(want[23:12]));
            difference_q = longint'(signed'(got[11:0])) - longint'(signed'(want[11:0]));
            sum += difference_i*difference_i + difference_q*difference_q;
          end
          level = 10.0*$log10(real'(sum)/real'(c));
          $display("long echo: residual interference of burst %0d is %.1f dB (limit %.1f dB)", a, level,
                   10.0*$log10(real'(b)/real'(c)));
          if (sum > longint'(b))
            fail($sformatf("residual interference of burst %0d too high", a));
        end
        default:
          fail($sformatf("unknown script operation %h", code));
      endcase
    end
  endtask

  // run

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $error("bench failed");
      $finish;
    end
    case_dir = {"tests/cases/", test};
    $readmemh("tests/cases/pool_a_smp.hex", pool_a_smp);
    $readmemh("tests/cases/pool_a_rem.hex", pool_a_rem);
    $readmemh("tests/cases/pool_b_smp.hex", pool_b_smp);
    $readmemh("tests/cases/pool_b_rem.hex", pool_b_rem);
    $readmemh("tests/cases/carriers.hex", carrier_in);
    $readmemh("tests/cases/equalized.hex", carrier_out);
    foreach (script[index])
      script[index] = '0;
    foreach (segments[index])
      segments[index] = '0;
    foreach (bursts[index])
      bursts[index] = '1;
    $readmemh({case_dir, "/script.hex"}, script);
    $readmemh({case_dir, "/stream.hex"}, segments);
    $readmemh({case_dir, "/bursts.hex"}, bursts);
    $readmemh({case_dir, "/heads.hex"}, heads);
    while (burst_total < MAX_BURSTS && bursts[burst_total] !== '1)
      burst_total++;
    $timeformat(-9, 1, " ns", 12);
    $display("test %s: %0d bursts expected, clk period %.4f ns", test, burst_total, period_ns);
  end

  // The main sequence is an always block, not an initial block, because Verilator turns nonblocking
  // assignments in initial blocks into blocking ones and the port drives would then race the design.
  always begin : main_sequence
    int power_release;

    // both resets at their minimum length from power-up
    wait_edges(RESET_CYCLES);
    power_release = edge_count;
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    core_low_from <= 3;
    core_low_to <= power_release + 2;
    axi_low_from <= 4;
    axi_low_to <= power_release + 3;
    core_ready_edge <= power_release + FIRST_TRANSFER;
    ready_holdoff <= power_release + FIRST_TRANSFER - 1;
    x_check_from <= power_release;
    wait_edges(8);

    run_script();

    // drain
    waiting_for = "the last bursts and carriers";
    car_percent <= 0;
    wait_edges(4);
    while (bursts_finished < burst_total || carriers_in_flight != 0 || car_valid)
      @(posedge clk);
    wait_edges(200);
    if (bursts_started != burst_total)
      fail($sformatf("%0d bursts seen, %0d expected", bursts_started, burst_total));
    $display("bursts %0d, carriers %0d, worst equalizer latency %0d cycles, clk edges %0d", bursts_finished,
             carriers_checked, worst_latency, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // watchdog

  always @(posedge clk) begin
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d clk cycles, waiting for %s", edge_count, waiting_for);
      $error("bench failed");
      $finish;
    end
  end

endmodule
