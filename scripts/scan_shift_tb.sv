`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 128;
  localparam real PERIOD_NS = 40.0;

  // both clocks run in phase in shift mode
  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  echo_eq dut (
    .clk(clk), .clk_axi(clk), .rst_n(1'b1), .rst_axi_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .smp_valid(1'b0), .smp_ready(), .smp_i(12'd0), .smp_q(12'd0), .smp_first(1'b0),
    .fft_valid(), .fft_ready(1'b0), .fft_i(), .fft_q(), .fft_first(),
    .car_valid(1'b0), .car_ready(), .car_i(14'd0), .car_q(14'd0), .car_hi(14'd0), .car_hq(14'd0),
    .car_first(1'b0),
    .dem_valid(), .dem_ready(1'b0), .dem_i(), .dem_q(), .dem_csi(), .dem_first(),
    .rem_valid(1'b0), .rem_ready(), .rem_i(12'd0), .rem_q(12'd0), .rem_first(1'b0),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr(8'd0), .axi_wvalid(1'b0), .axi_wready(),
    .axi_wdata(32'd0), .axi_wstrb(4'd0), .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr(8'd0), .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(),
    .axi_rresp());

  // memory enables
  // From release 4.0 both ports' enables are gated with scan_en, so +memory_enables checks that no memory is enabled
  // at any shift edge. The macros keep their layout names in the netlist.
  logic [8:0] enabled;
  logic check_enables;
  int enabled_edges = 0;

  assign enabled = {
    dut.\u_tap_memory.u_macro .A_MEN | dut.\u_tap_memory.u_macro .A_BIST_MEN,
    dut.\history_banks[3].u_bank.u_macro .A_MEN | dut.\history_banks[3].u_bank.u_macro .A_BIST_MEN,
    dut.\history_banks[2].u_bank.u_macro .A_MEN | dut.\history_banks[2].u_bank.u_macro .A_BIST_MEN,
    dut.\history_banks[1].u_bank.u_macro .A_MEN | dut.\history_banks[1].u_bank.u_macro .A_BIST_MEN,
    dut.\history_banks[0].u_bank.u_macro .A_MEN | dut.\history_banks[0].u_bank.u_macro .A_BIST_MEN,
    dut.\buffer_macros[3].u_buffer.u_macro .A_MEN | dut.\buffer_macros[3].u_buffer.u_macro .A_BIST_MEN,
    dut.\buffer_macros[2].u_buffer.u_macro .A_MEN | dut.\buffer_macros[2].u_buffer.u_macro .A_BIST_MEN,
    dut.\buffer_macros[1].u_buffer.u_macro .A_MEN | dut.\buffer_macros[1].u_buffer.u_macro .A_BIST_MEN,
    dut.\buffer_macros[0].u_buffer.u_macro .A_MEN | dut.\buffer_macros[0].u_buffer.u_macro .A_BIST_MEN
  };

  always @(posedge clk) begin
    if (check_enables && enabled !== 9'd0) begin
      enabled_edges++;
      if (enabled_edges <= 5)
        $display("memories enabled at a shift edge: %b (bit 8 the tap memory, 7 to 4 the banks, 3 to 0 the buffer)",
                 enabled);
    end
  end

  int length [CHAINS];
  int longest = 0;
  int shortest = 1 << 30;

  // one pseudo-random pattern a chain, different in every chain
  function automatic bit pattern(input int chain, input int position);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (position * 32'hc2b2_ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    check_enables = $test$plusargs("memory_enables");

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $error("scan shift failed");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end

    // The bit applied before shift edge t leaves the chain between edges t + length and t + length + 1.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < EXTRA_BITS) begin
          checked++;
          if (scan_out[chain] !== pattern(chain, position)) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d: bit %0d came out as %b after %0d shifts, expected %b", chain, position,
                       scan_out[chain], cycle, pattern(chain, position));
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

    if (errors == 0 && checked == CHAINS * EXTRA_BITS && enabled_edges == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits each checked after exactly %0d to %0d shifts%s", CHAINS,
               EXTRA_BITS, shortest, longest, check_enables ? ", no memory enabled" : "");
    end else begin
      $display("SCAN FAIL: %0d wrong of %0d bits checked, memories enabled at %0d shift edges", errors, checked,
               enabled_edges);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
