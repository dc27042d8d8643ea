`timescale 1ns / 1ps

module startup_x_tb;

  localparam real PERIOD_NS = 9.1145;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1200;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_first = 1'b0;
  logic fft_ready = 1'b0;
  logic car_valid = 1'b0;
  logic [13:0] car_i = '0;
  logic [13:0] car_q = '0;
  logic [13:0] car_hi = '0;
  logic [13:0] car_hq = '0;
  logic car_first = 1'b0;
  logic dem_ready = 1'b0;
  logic rem_valid = 1'b0;
  logic [11:0] rem_i = '0;
  logic [11:0] rem_q = '0;
  logic rem_first = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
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
    .car_valid, .car_ready, .car_i, .car_q, .car_hi, .car_hq, .car_first,
    .dem_valid, .dem_ready, .dem_i, .dem_q, .dem_csi, .dem_first,
    .rem_valid, .rem_ready, .rem_i, .rem_q, .rem_first,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp);

  // clocks, rising edges aligned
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
  bit checking = 1'b0;
  int unknown_cycles = 0;
  string first_unknown = "";

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // control outputs, sampled between edges
  always @(negedge clk) begin
    string names;
    names = "";
    if ($isunknown(smp_ready)) names = {names, " smp_ready"};
    if ($isunknown(fft_valid)) names = {names, " fft_valid"};
    if ($isunknown(fft_first)) names = {names, " fft_first"};
    if ($isunknown(car_ready)) names = {names, " car_ready"};
    if ($isunknown(dem_valid)) names = {names, " dem_valid"};
    if ($isunknown(dem_first)) names = {names, " dem_first"};
    if ($isunknown(rem_ready)) names = {names, " rem_ready"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_bresp)) names = {names, " axi_bresp"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    if ($isunknown(axi_rresp)) names = {names, " axi_rresp"};
    if (checking && names != "") begin
      if (unknown_cycles == 0) begin
        first_unknown = names;
        $display("unknown at clk edge %0d after the reset release:%s", edge_count - RESET_CYCLES, names);
      end
      unknown_cycles++;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_axi);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    do @(posedge clk_axi); while (axi_awready !== 1'b1);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    while (axi_bvalid !== 1'b1) @(posedge clk_axi);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(posedge clk_axi);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1) @(posedge clk_axi);
    axi_rready <= 1'b0;
  endtask

  // a few carriers with the demapper stalling now and then
  always @(posedge clk) begin
    if (checking && edge_count < RUN_CYCLES / 2) begin
      car_valid <= edge_count % 3 != 0;
      car_first <= edge_count % 32 == 0;
      car_i <= 14'(edge_count * 37);
      car_q <= 14'(edge_count * 91);
      car_hi <= 14'd4096;
      car_hq <= 14'(edge_count * 5);
      dem_ready <= edge_count % 7 != 0;
    end else begin
      car_valid <= 1'b0;
      dem_ready <= 1'b1;
    end
  end

  always begin : sequence_main
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    checking = 1'b1;

    repeat (8) @(posedge clk);
    axi_write(8'h08, 32'h0000_0603);
    axi_read(8'h0C);
    axi_read(8'h00);
    axi_write(8'h40, 32'h0);
    repeat (RUN_CYCLES - edge_count) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("STARTUP PASS: no control output unknown over %0d clk cycles after the reset release",
               RUN_CYCLES - RESET_CYCLES);
    end else begin
      $display("STARTUP FAIL: control outputs unknown in %0d of %0d clk cycles, first:%s", unknown_cycles,
               RUN_CYCLES - RESET_CYCLES, first_unknown);
      $error("startup check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (RUN_CYCLES + 5000));
    $display("STARTUP FAIL: watchdog");
    $error("startup check failed");
    $finish;
  end

endmodule
