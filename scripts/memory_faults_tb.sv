`timescale 1ns / 1ps

module memory_faults_tb;

  import memory_fault::*;

  localparam real PERIOD_NS = 9.1145;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_LINES = 256;
  localparam int HANDSHAKE_EDGES = 64;
  localparam int TEST_EDGES = 28681;
  localparam int TEST_LIMIT = TEST_EDGES + 2000;
  localparam int TAP_CLEAR_LIMIT = 2000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h40;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h44;
  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h48;

  localparam logic [31:0] ID_VALUE = 32'h4551_0004;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BUSY = 32'h1_0000;
  localparam logic [31:0] DONE = 32'h2_0000;
  localparam logic [31:0] REFUSED = 32'h4_0000;
  localparam logic [31:0] FAIL_BITS = 32'h1FF;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic axi_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [7:0] axi_araddr = '0;
  logic axi_rready = 1'b1;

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
    .smp_valid(1'b0), .smp_ready, .smp_i(12'd0), .smp_q(12'd0), .smp_first(1'b0),
    .fft_valid, .fft_ready(1'b1), .fft_i, .fft_q, .fft_first,
    .car_valid(1'b0), .car_ready, .car_i(14'd0), .car_q(14'd0), .car_hi(14'd0), .car_hq(14'd0),
    .car_first(1'b0),
    .dem_valid, .dem_ready(1'b1), .dem_i, .dem_q, .dem_csi, .dem_first,
    .rem_valid(1'b0), .rem_ready, .rem_i(12'd0), .rem_q(12'd0), .rem_first(1'b0),
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp);

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_axi = ~clk_axi;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // reporting
  int errors = 0;
  int cases = 0;

  task automatic check(input bit good, input string line);
    cases++;
    $display("%s: %s", line, good ? "pass" : "FAIL");
    if (!good)
      errors++;
  endtask

  // AXI, one access at a time
  task automatic axi_edge();
    do @(posedge clk); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output int accepted);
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
    accepted = edge_count;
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
    waited = 0;
    do begin
      axi_edge();
      if (++waited > HANDSHAKE_EDGES)
        $fatal(1, "read of 0x%02h not accepted", address);
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do axi_edge(); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
  endtask

  task automatic wait_taps_ready();
    logic [31:0] status;
    int from = edge_count;
    do begin
      axi_read(ADDR_STATUS, status);
      if (edge_count - from > TAP_CLEAR_LIMIT)
        $fatal(1, "TAPS_READY still low %0d clk edges after the test", edge_count - from);
    end while (status[0] !== 1'b1);
  endtask

  // One whole test, with MBIST_STATUS and MBIST_FIRST at DONE. Both are read again after the tap clear, by which
  // time they must not have changed.
  task automatic run_test(output logic [31:0] status, output logic [31:0] first, output int cycles, output bit held);
    logic [31:0] status_later;
    logic [31:0] first_later;
    int accepted;
    axi_write(ADDR_MBIST_CTRL, START, accepted);
    do begin
      axi_read(ADDR_MBIST_STATUS, status);
      if (edge_count - accepted > TEST_LIMIT) begin
        $display("MEMORY_FAULTS FAIL: no DONE %0d clk edges after START", edge_count - accepted);
        $fatal(1, "memory fault test failed");
      end
    end while (status[17] !== 1'b1);
    cycles = edge_count - accepted;
    axi_read(ADDR_MBIST_FIRST, first);
    wait_taps_ready();
    axi_read(ADDR_MBIST_STATUS, status_later);
    axi_read(ADDR_MBIST_FIRST, first_later);
    held = status_later === status && first_later === first;
    if (!held)
      $display("MBIST_STATUS %08h and MBIST_FIRST %08h at DONE read %08h %08h after the tap clear", status, first,
               status_later, first_later);
  endtask

  // cases: one line per fault, lines of a case together
  logic [127:0] lines [MAX_LINES];
  string case_file = "tests/cases/memory_faults/faults.hex";
  int only = -1;

  task automatic load_case(input int line, output int next, output int number, output logic [31:0] fail,
                           output logic [31:0] first);
    logic [127:0] entry;
    clear_faults();
    number = int'(lines[line][127:120]);
    fail = lines[line][63:32];
    first = lines[line][31:0];
    next = line;
    while (next < MAX_LINES && lines[next] !== '1 && int'(lines[next][127:120]) == number) begin
      entry = lines[next];
      faults[int'(entry[115:112])] = '{kind: int'(entry[119:116]), word: int'(entry[111:100]),
                                       bit_index: int'(entry[99:92]), value: int'(entry[91:88]),
                                       rise: entry[84], aggressor: int'(entry[83:72]),
                                       aggressor_bit: int'(entry[71:64])};
      next++;
    end
    generation++;
  endtask

  always begin : main_sequence
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] fail_expected;
    logic [31:0] first_expected;
    int cycles;
    bit held;
    int line;
    int next;
    int number;

    if ($value$plusargs("cases=%s", case_file))
      $display("cases from %s", case_file);
    void'($value$plusargs("only=%d", only));
    foreach (lines[index])
      lines[index] = '1;
    $readmemh(case_file, lines);
    if (lines[0] === '1) begin
      $display("MEMORY_FAULTS FAIL: no case in %s", case_file);
      $fatal(1, "memory fault test failed");
    end
    clear_faults();

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    repeat (8) @(posedge clk);
    wait_taps_ready();
    axi_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      $fatal(1, "ID reads %h, expected %h", data, ID_VALUE);

    // fault-free memories first
    generation++;
    run_test(status, first, cycles, held);
    check(status[8:0] === 9'd0 && first === 32'd0 && (status & (BUSY | REFUSED)) === 32'd0 && held,
          $sformatf("no fault: FAIL %03h MBIST_FIRST %08h, DONE seen %0d clk edges after START", status[8:0],
                    first, cycles));

    line = 0;
    while (line < MAX_LINES && lines[line] !== '1) begin
      load_case(line, next, number, fail_expected, first_expected);
      line = next;
      if (only >= 0 && number != only)
        continue;
      run_test(status, first, cycles, held);
      check(status[8:0] === fail_expected[8:0] && first === first_expected && (status & (BUSY | REFUSED)) === 32'd0
            && held,
            $sformatf("case %0d: FAIL %03h MBIST_FIRST %08h, expected %03h %08h", number, status[8:0], first,
                      fail_expected[8:0], first_expected));
    end

    if (errors == 0 && cases > 1) begin
      $display("MEMORY_FAULTS PASS: %0d cases", cases);
    end else begin
      $display("MEMORY_FAULTS FAIL: %0d of %0d cases failed", errors, cases);
      $fatal(1, "memory fault test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 4000000);
    $display("MEMORY_FAULTS FAIL: watchdog at clk edge %0d", edge_count);
    $fatal(1, "memory fault test failed");
  end

endmodule
