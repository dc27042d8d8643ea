`timescale 1ns / 1ps

module clear_edges_tb;

  localparam real PERIOD_NS = 9.1145;
  localparam int RESET_CYCLES = 8;
  localparam int SYMBOL = 4128;
  localparam int USEFUL = 4096;
  localparam int HEAD = 320;
  localparam int WATCHDOG_EDGES = 400000;
  localparam int HANDSHAKE_EDGES = 64;
  localparam int CASES = 17;

  // The valids of the clear are raised this many clk edges before A, so that axi_regs raises its readies at the
  // clk_axi edge before A and the write transfers at A.
  localparam int CLEAR_LEAD = 4;
  // edges from the burst request to the burst start, and from a tap pop to the edge that forms the updated sum,
  // with the buffer and the tap memory otherwise idle
  localparam int BURST_LEAD = 7;
  localparam int UPDATE_LATENCY = 5;
  // the filter phase with its group gaps and the write-back of its last results
  localparam int FILTER_MARGIN = 1500;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_TAP_INDEX = 8'h10;
  localparam logic [7:0] ADDR_TAP_DATA_I = 8'h14;
  localparam logic [7:0] ADDR_TAP_DATA_Q = 8'h18;
  localparam logic [7:0] ADDR_TAP_CMD = 8'h1C;
  localparam logic [7:0] ADDR_CNT_CORRECTED = 8'h24;
  localparam logic [7:0] ADDR_CNT_LATE = 8'h28;
  localparam logic [7:0] ADDR_CNT_CLEAR = 8'h34;

  localparam logic [31:0] ID_VALUE = 32'h4551_0003;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0601;
  localparam logic [31:0] CTRL_DISABLE = 32'h0000_0600;
  localparam logic [31:0] TAPS_READY = 32'h1;
  localparam logic [31:0] TAP_BUSY = 32'h2;
  localparam logic [31:0] TAPS_CLIPPED = 32'h8;
  localparam logic [31:0] TAP_HIGH = 32'h007F_FFFF;
  localparam logic [31:0] TAP_LOW = 32'hFF80_0000;
  localparam logic signed [35:0] LARGE_GRADIENT = 36'sh2_0000_0000;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_first = 1'b0;
  logic fft_ready = 1'b1;
  logic dem_ready = 1'b1;
  logic rem_valid = 1'b0;
  logic [11:0] rem_i = '0;
  logic [11:0] rem_q = '0;
  logic rem_first = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [7:0] axi_araddr = '0;
  logic axi_rready = 1'b0;

  logic smp_ready, fft_valid, fft_first, car_ready, dem_valid, dem_first, rem_ready;
  logic axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [1:0] axi_bresp, axi_rresp;
  logic [11:0] fft_i, fft_q;
  logic [13:0] dem_i, dem_q;
  logic [7:0] dem_csi;
  logic [31:0] axi_rdata;
  logic [7:0] scan_out;

  echo_eq dut (
    .clk, .clk_axi, .rst_n, .rst_axi_n,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out,
    .smp_valid, .smp_ready, .smp_i, .smp_q, .smp_first,
    .fft_valid, .fft_ready, .fft_i, .fft_q, .fft_first,
    .car_valid(1'b0), .car_ready, .car_i(14'd0), .car_q(14'd0), .car_hi(14'd0), .car_hq(14'd0),
    .car_first(1'b0),
    .dem_valid, .dem_ready, .dem_i, .dem_q, .dem_csi, .dem_first,
    .rem_valid, .rem_ready, .rem_i, .rem_q, .rem_first,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp);

  // clocks, clk_axi rising at every even clk edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_axi = ~clk_axi;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Every task resumes on a rising edge of clk and reads edge_count before it advances, so edge_count is the
  // number of the edge that it is at.
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic to_edge(input int target);
    if (edge_count > target)
      $fatal(1, "edge %0d is already past at edge %0d", target, edge_count);
    while (edge_count < target)
      @(posedge clk);
  endtask

  function automatic int even_from(input int from);
    return from + from % 2;
  endfunction

  function automatic string edge_name(input int offset);
    return offset == 0 ? "A" : $sformatf("A + %0d", offset);
  endfunction

  // burst starts at the ports
  int bursts = 0;
  int burst_edge = -1;

  always @(posedge clk) begin
    if (fft_valid === 1'b1 && fft_first === 1'b1) begin
      bursts++;
      burst_edge = edge_count;
    end
  end

  // Event strobes are read, never forced, to confirm that each case put its event at the edge it meant to.
  int corrected_events = 0;
  int corrected_edge = -1;
  int late_events = 0;
  int late_edge = -1;
  int clipped_events = 0;
  int clipped_edge = -1;

  always @(posedge clk) begin
    if (dut.u_sequencer.corrected_event === 1'b1) begin
      corrected_events++;
      corrected_edge = edge_count;
    end
    if (dut.u_sequencer.late_event === 1'b1) begin
      late_events++;
      late_edge = edge_count;
    end
    if (dut.u_tap_store.update_clipped === 1'b1) begin
      clipped_events++;
      clipped_edge = edge_count;
    end
  end

  // reporting
  int errors = 0;
  int cases = 0;

  task automatic check(input bit good, input string line);
    cases++;
    $display("%s: %s", line, good ? "pass" : "FAIL");
    if (!good) begin
      errors++;
      $error("%s", line);
    end
  endtask

  // AXI
  task automatic axi_edge();
    do @(posedge clk); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    axi_edge();
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > HANDSHAKE_EDGES)
        $fatal(1, "write to 0x%02h not accepted", address);
    end while (axi_awready !== 1'b1);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    while (axi_bvalid !== 1'b1)
      axi_edge();
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    axi_edge();
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > HANDSHAKE_EDGES)
        $fatal(1, "read of 0x%02h not accepted", address);
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do axi_edge(); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    axi_rready <= 1'b0;
  endtask

  // CNT_CLEAR with [0] = 1, transferred at clk edge clear_edge
  task automatic clear_at(input int clear_edge);
    if (clear_edge % 2 != 0)
      $fatal(1, "clk edge %0d is no clk_axi edge", clear_edge);
    to_edge(clear_edge - CLEAR_LEAD);
    axi_awaddr <= ADDR_CNT_CLEAR;
    axi_wdata <= 32'd1;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    to_edge(clear_edge);
    if (!(axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1))
      $fatal(1, "CNT_CLEAR did not transfer at clk edge %0d", clear_edge);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
  endtask

  // samples
  int symbols_sent = 0;

  task automatic send_samples(input int count, input bit first);
    for (int n = 0; n < count; n++) begin
      smp_valid <= 1'b1;
      smp_first <= first && n == 0;
      smp_i <= 12'(symbols_sent * 5 + n);
      smp_q <= 12'(n * 3);
      @(posedge clk);
      if (smp_ready !== 1'b1)
        $fatal(1, "sample stalled at clk edge %0d", edge_count);
    end
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
  endtask

  task automatic open_symbol();
    send_samples(SYMBOL - 1, 1'b1);
  endtask

  // the last sample of the open symbol, transferred at clk edge last_edge
  task automatic last_sample_at(input int last_edge);
    to_edge(last_edge - 1);
    send_samples(1, 1'b0);
    symbols_sent++;
  endtask

  task automatic return_remod(input int count);
    for (int n = 0; n < count; n++) begin
      rem_valid <= 1'b1;
      rem_first <= n == 0;
      rem_i <= '0;
      rem_q <= '0;
      @(posedge clk);
      if (rem_ready !== 1'b1)
        $fatal(1, "remodulated sample stalled at clk edge %0d", edge_count);
    end
    rem_valid <= 1'b0;
    rem_first <= 1'b0;
  endtask

  task automatic wait_burst(input int count);
    int waited;
    waited = 0;
    while (bursts < count) begin
      @(posedge clk);
      if (++waited > 100)
        $fatal(1, "burst %0d did not start", count);
    end
  endtask

  // configuration, read from the block
  int lanes;
  int budget;
  int filter_edges;

  // CNT_CORRECTED
  // The last sample of a linked symbol is held until its filter phase is over. The symbol is then complete at the
  // edge after that sample and the burst is requested at the edge after that, which is the counting edge.
  task automatic corrected_case(input int offset, input string name);
    logic [31:0] start_value;
    logic [31:0] end_value;
    int clear_edge;
    int event_edge;
    int events;
    int expected;
    string line;

    axi_read(ADDR_CNT_CORRECTED, start_value);
    clear_edge = even_from(edge_count + filter_edges + CLEAR_LEAD + 2);
    event_edge = clear_edge + (offset < 0 ? 0 : offset);
    events = corrected_events;
    fork
      if (offset >= 0)
        clear_at(clear_edge);
      last_sample_at(event_edge - 2);
    join
    wait_burst(symbols_sent);
    to_edge(event_edge + BURST_LEAD + 2);
    axi_read(ADDR_CNT_CORRECTED, end_value);

    if (offset < 0) begin
      expected = start_value + 1;
      line = "CNT_CORRECTED without a clear:";
    end else begin
      expected = offset == 0 ? 0 : 1;
      line = $sformatf("CNT_CORRECTED event at %s: A = %0d,", name, clear_edge);
    end
    line = {line, $sformatf(" event at clk edge %0d (%0d seen), burst start %0d, read %0d then %0d, expected %0d",
                            corrected_edge, corrected_events - events, burst_edge, start_value, end_value, expected)};
    check(corrected_events == events + 1 && corrected_edge == event_edge && burst_edge == event_edge + BURST_LEAD
          && end_value == expected && (offset < 0 || start_value >= 1), line);
  endtask

  // CNT_LATE
  // The deadline of the symbol last burst passes at loop count edge budget - 1, so the late event counts at edge
  // budget after its burst start. The next symbol is opened meanwhile.
  task automatic late_case(input int offset, input string name);
    logic [31:0] start_value;
    logic [31:0] end_value;
    int event_edge;
    int clear_edge;
    int events;
    int expected;
    string line;

    event_edge = burst_edge + budget;
    clear_edge = event_edge - (offset < 0 ? 0 : offset);
    events = late_events;
    open_symbol();
    axi_read(ADDR_CNT_LATE, start_value);
    if (offset >= 0)
      clear_at(clear_edge);
    to_edge(event_edge + 2);
    axi_read(ADDR_CNT_LATE, end_value);

    if (offset < 0) begin
      expected = start_value + 1;
      line = "CNT_LATE without a clear:";
    end else begin
      expected = offset == 0 ? 0 : 1;
      line = $sformatf("CNT_LATE event at %s: A = %0d,", name, clear_edge);
    end
    line = {line, $sformatf(" event at clk edge %0d (%0d seen), read %0d then %0d, expected %0d", late_edge,
                            late_events - events, start_value, end_value, expected)};
    check(late_events == events + 1 && late_edge == event_edge && end_value == expected
          && (offset < 0 || start_value >= 1), line);
  endtask

  // An rem_first before the 4,096th sample abandons the awaited symbol, which is late at the edge after it.
  task automatic abandon_case();
    logic [31:0] start_value;
    logic [31:0] end_value;
    int event_edge;
    int events;

    axi_read(ADDR_CNT_LATE, start_value);
    last_sample_at(edge_count + 4);
    wait_burst(symbols_sent);
    events = late_events;
    return_remod(100);
    event_edge = edge_count + 2;
    rem_valid <= 1'b1;
    rem_first <= 1'b1;
    @(posedge clk);
    rem_valid <= 1'b0;
    rem_first <= 1'b0;
    to_edge(event_edge + 2);
    axi_read(ADDR_CNT_LATE, end_value);

    check(late_events == events + 1 && late_edge == event_edge && end_value == start_value + 1,
          $sformatf({"CNT_LATE by an rem_first abandoning the symbol at clk edge %0d: event at clk edge %0d ",
                     "(%0d seen), read %0d then %0d, expected %0d"}, event_edge - 1, late_edge, late_events - events,
                    start_value, end_value, start_value + 1));
  endtask

  // The next late case needs its event at an edge A + offset with A on clk_axi, so the symbol's burst start,
  // seven edges after the burst request, is placed by the last sample.
  task automatic burst_for_late(input int offset);
    int last_edge;
    last_edge = edge_count + 4;
    if ((last_edge + 2 + BURST_LEAD + budget - offset) % 2 != 0)
      last_edge++;
    last_sample_at(last_edge);
    wait_burst(symbols_sent);
  endtask

  // TAPS_CLIPPED
  // Nothing outside the block can time a saturation to an edge, so the result inputs of the tap store are
  // forced for one pop outside any lane phase. The pop runs the real update through the tap memory.
  logic [8:0] pop_index;

  logic signed [35:0] pop_i;
  logic signed [35:0] pop_q;

  task automatic pop_at(input int pop_edge, input int tap, input logic signed [35:0] gradient_i,
                        input logic signed [35:0] gradient_q);
    to_edge(pop_edge - 1);
    @(negedge clk);
    pop_index = 9'(tap);
    pop_i = gradient_i;
    pop_q = gradient_q;
    force dut.results_to_taps = 1'b1;
    force dut.result_index = pop_index;
    force dut.result_i = pop_i;
    force dut.result_q = pop_q;
    force dut.result_valid = 1'b1;
    @(negedge clk);
    release dut.result_valid;
    release dut.result_index;
    release dut.result_i;
    release dut.result_q;
    release dut.results_to_taps;
  endtask

  task automatic clipped_case(input int offset, input string name, input int tap,
                              input logic signed [35:0] gradient_i, input logic signed [35:0] gradient_q,
                              input logic [31:0] expected_i, input logic [31:0] expected_q);
    logic [31:0] start_value;
    logic [31:0] end_value;
    logic [31:0] status;
    logic [31:0] tap_value;
    logic [31:0] tap_value_q;
    int clear_edge;
    int saturation_edge;
    int events;
    bit expected;
    int waited;

    clear_at(even_from(edge_count + CLEAR_LEAD + 2));
    axi_read(ADDR_STATUS, start_value);

    clear_edge = even_from(edge_count + UPDATE_LATENCY + CLEAR_LEAD + 4);
    saturation_edge = clear_edge + offset;
    events = clipped_events;
    fork
      clear_at(clear_edge);
      pop_at(saturation_edge - UPDATE_LATENCY, tap, gradient_i, gradient_q);
    join
    to_edge(saturation_edge + 2);
    axi_read(ADDR_STATUS, end_value);

    axi_write(ADDR_TAP_INDEX, tap);
    axi_write(ADDR_TAP_CMD, 32'h1);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      if (++waited > 100)
        $fatal(1, "tap %0d read did not complete", tap);
    end while ((status & TAP_BUSY) != 0);
    axi_read(ADDR_TAP_DATA_I, tap_value);
    axi_read(ADDR_TAP_DATA_Q, tap_value_q);

    expected = offset != 0;
    check(clipped_events == events + 1 && clipped_edge == saturation_edge && (start_value & TAPS_CLIPPED) == 0
          && ((end_value & TAPS_CLIPPED) != 0) == expected && tap_value == expected_i
          && tap_value_q == expected_q,
          $sformatf({"TAPS_CLIPPED saturation at %s: A = %0d, saturation at clk edge %0d (%0d seen), ",
                     "read %0d then %0d, expected %0d, tap %0d reads 0x%08h 0x%08h"}, name, clear_edge,
                    clipped_edge, clipped_events - events, (start_value & TAPS_CLIPPED) != 0,
                    (end_value & TAPS_CLIPPED) != 0, expected, tap, tap_value, tap_value_q));
  endtask

  // main sequence
  // Each counter case leaves its counter at 1 for the next one, and the case at A comes last, so every clear
  // starts from a counter that it visibly changes.
  int offsets[4] = '{1, 2, 3, 0};

  initial begin
    logic [31:0] value;
    int groups;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    repeat (8) @(posedge clk);

    axi_read(ADDR_ID, value);
    if (value != ID_VALUE)
      $fatal(1, "ID reads 0x%08h, expected the release 1.3 value 0x%08h", value, ID_VALUE);
    axi_read(ADDR_CONFIG, value);
    lanes = value[3:0];
    budget = value[31:16];
    groups = (HEAD + lanes - 1) / lanes;
    filter_edges = FILTER_MARGIN;
    for (int group = 0; group < groups; group++)
      filter_edges += HEAD - group * lanes;
    $display("configuration: LANES %0d, BUDGET %0d, filter phase within %0d edges", lanes, budget, filter_edges);

    do axi_read(ADDR_STATUS, value); while ((value & TAPS_READY) == 0);
    axi_write(ADDR_CTRL, CTRL_ENABLE);

    // an unlinked symbol to start the history
    open_symbol();
    last_sample_at(edge_count + 1);
    wait_burst(1);

    // corrected symbols, each burst after its filter phase while the one before it returns
    fork
      return_remod(USEFUL);
      open_symbol();
    join
    corrected_case(-1, "");
    foreach (offsets[index]) begin
      fork
        return_remod(USEFUL);
        open_symbol();
      join
      corrected_case(offsets[index], edge_name(offsets[index]));
    end

    // late symbols, none of them returned
    late_case(-1, "");
    foreach (offsets[index]) begin
      burst_for_late(offsets[index]);
      late_case(offsets[index], edge_name(offsets[index]));
    end
    abandon_case();

    // saturated tap updates with the core idle
    axi_write(ADDR_CTRL, CTRL_DISABLE);
    repeat (16) @(posedge clk);
    clipped_case(1, "A + 1, the clearing edge", 10, LARGE_GRADIENT, '0, TAP_HIGH, '0);
    clipped_case(0, "A, one edge before", 11, LARGE_GRADIENT, '0, TAP_HIGH, '0);
    clipped_case(2, "A + 2, one edge after", 12, LARGE_GRADIENT, '0, TAP_HIGH, '0);

    // the other three limits, at the clearing edge
    clipped_case(1, "A + 1, real part low", 13, -LARGE_GRADIENT, '0, TAP_LOW, '0);
    clipped_case(1, "A + 1, imaginary part high", 14, '0, LARGE_GRADIENT, '0, TAP_HIGH);
    clipped_case(1, "A + 1, imaginary part low", 15, '0, -LARGE_GRADIENT, '0, TAP_LOW);

    if (errors == 0 && cases == CASES) begin
      $display("CLEAR_EDGES PASS: %0d cases", cases);
    end else begin
      $display("CLEAR_EDGES FAIL: %0d of %0d cases failed", errors + CASES - cases, CASES);
      $fatal(1, "clear edge check failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * WATCHDOG_EDGES);
    $display("CLEAR_EDGES FAIL: watchdog after %0d clk edges", WATCHDOG_EDGES);
    $fatal(1, "clear edge check failed");
  end

endmodule
