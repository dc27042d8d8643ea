module echo_eq #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_mode,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_first,

  output logic        fft_valid,
  input  logic        fft_ready,
  output logic [11:0] fft_i,
  output logic [11:0] fft_q,
  output logic        fft_first,

  input  logic        car_valid,
  output logic        car_ready,
  input  logic [13:0] car_i,
  input  logic [13:0] car_q,
  input  logic [13:0] car_hi,
  input  logic [13:0] car_hq,
  input  logic        car_first,

  output logic        dem_valid,
  input  logic        dem_ready,
  output logic [13:0] dem_i,
  output logic [13:0] dem_q,
  output logic [7:0]  dem_csi,
  output logic        dem_first,

  input  logic        rem_valid,
  output logic        rem_ready,
  input  logic [11:0] rem_i,
  input  logic [11:0] rem_q,
  input  logic        rem_first,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  // outside loop budget: a symbol period less both lane phases and 344 cycles of gaps and margin
  function automatic int loop_budget(input int lanes);
    int groups;
    int cycles;
    groups = (320 + lanes - 1) / lanes;
    cycles = 0;
    for (int group = 0; group < groups; group++) begin
      cycles += 320 - group * lanes;
      cycles += (group * lanes + lanes < 90) ? group * lanes + lanes : 90;
    end
    return 49536 - cycles - 344;
  endfunction

  localparam int BUDGET = loop_budget(LANES);

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk(clk_axi),
    .rst_in_n(rst_axi_n),
    .scan_mode(scan_mode),
    .rst_out_n(axi_rst_n)
  );

  // clock gates
  logic buffer_enable;
  logic history_enable;
  logic lane_enable;
  logic tap_enable;
  logic carrier_enable;
  logic carrier_port_enable;
  logic sequencer_enable;
  logic axi_enable;
  logic buffer_clk;
  logic history_clk;
  logic lane_clk;
  logic tap_clk;
  logic carrier_clk;
  logic carrier_port_clk;
  logic sequencer_clk;
  logic axi_gclk;

  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable), .test_enable(scan_mode), .gclk(buffer_clk));
  clock_gate u_history_gate (.clk(clk), .enable(history_enable), .test_enable(scan_mode), .gclk(history_clk));
  clock_gate u_lane_gate (.clk(clk), .enable(lane_enable), .test_enable(scan_mode), .gclk(lane_clk));
  clock_gate u_tap_gate (.clk(clk), .enable(tap_enable), .test_enable(scan_mode), .gclk(tap_clk));
  clock_gate u_carrier_gate (.clk(clk), .enable(carrier_enable), .test_enable(scan_mode), .gclk(carrier_clk));
  clock_gate u_carrier_port_gate (.clk(clk), .enable(carrier_port_enable), .test_enable(scan_mode),
                                  .gclk(carrier_port_clk));
  clock_gate u_sequencer_gate (.clk(clk), .enable(sequencer_enable), .test_enable(scan_mode), .gclk(sequencer_clk));
  clock_gate u_axi_gate (.clk(clk_axi), .enable(axi_enable), .test_enable(scan_mode), .gclk(axi_gclk));

  assign scan_out = '0;

  // register file
  logic        ctrl_enable;
  logic        ctrl_adapt;
  logic [4:0]  ctrl_mu;
  logic        tap_req;
  logic        tap_write;
  logic [8:0]  tap_index;
  logic [23:0] tap_wdata_i;
  logic [23:0] tap_wdata_q;
  logic        tap_ack;
  logic [23:0] tap_rdata_i;
  logic [23:0] tap_rdata_q;
  logic        taps_ready;
  logic        cnt_clear;
  logic [15:0] cnt_symbols;
  logic [15:0] cnt_corrected;
  logic [15:0] cnt_late;
  logic [15:0] cnt_dropped;
  logic [15:0] cnt_realign;

  axi_regs #(.LANES(LANES), .BUDGET(BUDGET)) u_axi_regs (
    .clk_axi(clk_axi),
    .gclk_axi(axi_gclk),
    .rst_n(axi_rst_n),
    .gate_enable(axi_enable),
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
    .axi_rresp(axi_rresp),
    .ctrl_enable(ctrl_enable),
    .ctrl_adapt(ctrl_adapt),
    .ctrl_mu(ctrl_mu),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata_i(tap_wdata_i),
    .tap_wdata_q(tap_wdata_q),
    .tap_ack(tap_ack),
    .tap_rdata_i(tap_rdata_i),
    .tap_rdata_q(tap_rdata_q),
    .taps_ready(taps_ready),
    .cnt_clear(cnt_clear),
    .cnt_symbols(cnt_symbols),
    .cnt_corrected(cnt_corrected),
    .cnt_late(cnt_late),
    .cnt_dropped(cnt_dropped),
    .cnt_realign(cnt_realign)
  );

  // sequencer
  logic                   flush;
  logic [4:0]             mu;
  logic                   sample_valid;
  logic                   symbol_open;
  logic                   symbol_realign;
  logic                   symbol_dropped;
  logic                   symbol_head;
  logic                   symbol_complete;
  logic                   event_slot;
  logic                   burst_start;
  logic                   burst_busy;
  logic                   capture_busy;
  logic                   writeback_busy;
  logic                   burst_go;
  logic                   burst_slot;
  logic                   burst_corrected;
  logic                   filter_slot;
  logic                   writeback_discard;
  logic                   rem_complete;
  logic                   rem_abandon;
  logic                   rem_awaited;
  logic                   tap_access_busy;
  logic                   update_busy;
  logic                   engine_busy;
  logic                   queue_room;
  logic                   queue_empty;
  logic                   results_to_taps;
  logic                   op_valid;
  logic                   op_first;
  logic [1:0]             op_mode;
  logic [8:0]             op_index;
  logic [8:0]             op_base;
  logic [LANES-1:0]       op_mask;
  logic                   feed_valid;
  logic                   feed_zero;
  logic [8:0]             feed_offset;
  logic                   shadow_valid;
  logic                   shadow_zero;
  logic [2:0]             shadow_lane;
  logic [8:0]             shadow_offset;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic                   lane_gradient;

  sequencer #(.LANES(LANES), .BUDGET(BUDGET)) u_sequencer (
    .gclk(sequencer_clk),
    .rst_n(core_rst_n),
    .gate_enable(sequencer_enable),
    .ctrl_enable(ctrl_enable),
    .ctrl_adapt(ctrl_adapt),
    .ctrl_mu(ctrl_mu),
    .cnt_clear(cnt_clear),
    .flush(flush),
    .mu(mu),
    .sample_valid(sample_valid),
    .symbol_open(symbol_open),
    .symbol_realign(symbol_realign),
    .symbol_dropped(symbol_dropped),
    .symbol_head(symbol_head),
    .symbol_complete(symbol_complete),
    .event_slot(event_slot),
    .burst_start(burst_start),
    .burst_busy(burst_busy),
    .capture_busy(capture_busy),
    .writeback_busy(writeback_busy),
    .burst_go(burst_go),
    .burst_slot(burst_slot),
    .burst_corrected(burst_corrected),
    .filter_slot(filter_slot),
    .writeback_discard(writeback_discard),
    .rem_complete(rem_complete),
    .rem_abandon(rem_abandon),
    .rem_awaited(rem_awaited),
    .taps_ready(taps_ready),
    .tap_access_busy(tap_access_busy),
    .update_busy(update_busy),
    .engine_busy(engine_busy),
    .queue_room(queue_room),
    .queue_empty(queue_empty),
    .results_to_taps(results_to_taps),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_mode(op_mode),
    .op_index(op_index),
    .op_base(op_base),
    .op_mask(op_mask),
    .feed_valid(feed_valid),
    .feed_zero(feed_zero),
    .feed_offset(feed_offset),
    .shadow_valid(shadow_valid),
    .shadow_zero(shadow_zero),
    .shadow_lane(shadow_lane),
    .shadow_offset(shadow_offset),
    .lane_gate_enable(lane_enable),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_gradient(lane_gradient),
    .cnt_symbols(cnt_symbols),
    .cnt_corrected(cnt_corrected),
    .cnt_late(cnt_late),
    .cnt_dropped(cnt_dropped),
    .cnt_realign(cnt_realign)
  );

  // symbol buffer
  logic                   head_write;
  logic [5:0]             head_row;
  logic [23:0]            head_pair_i;
  logic [23:0]            head_pair_q;
  logic                   result_valid;
  logic [8:0]             result_index;
  logic [35:0]            result_i;
  logic [35:0]            result_q;
  logic                   buffer_pop;
  logic                   tap_pop;
  logic [3:0]             buffer_select;
  logic [3:0]             buffer_write;
  logic [3:0][9:0]        buffer_addr;
  logic [3:0][63:0]       buffer_wdata;
  logic [3:0][63:0]       buffer_wmask;
  logic [3:0][63:0]       buffer_rdata;

  sample_buffer u_sample_buffer (
    .clk(clk),
    .gclk(buffer_clk),
    .rst_n(core_rst_n),
    .gate_enable(buffer_enable),
    .sample_valid(sample_valid),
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
    .ctrl_enable(ctrl_enable),
    .flush(flush),
    .symbol_open(symbol_open),
    .symbol_realign(symbol_realign),
    .symbol_dropped(symbol_dropped),
    .symbol_head(symbol_head),
    .symbol_complete(symbol_complete),
    .event_slot(event_slot),
    .burst_go(burst_go),
    .burst_slot(burst_slot),
    .burst_corrected(burst_corrected),
    .burst_start(burst_start),
    .burst_busy(burst_busy),
    .capture_busy(capture_busy),
    .head_write(head_write),
    .head_row(head_row),
    .head_pair_i(head_pair_i),
    .head_pair_q(head_pair_q),
    .filter_slot(filter_slot),
    .writeback_discard(writeback_discard),
    .results_to_taps(results_to_taps),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_i(result_i),
    .result_q(result_q),
    .result_pop(buffer_pop),
    .writeback_busy(writeback_busy),
    .buffer_select(buffer_select),
    .buffer_write(buffer_write),
    .buffer_addr(buffer_addr),
    .buffer_wdata(buffer_wdata),
    .buffer_wmask(buffer_wmask),
    .buffer_rdata(buffer_rdata)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : buffer_macros
    sram_1024x64 u_buffer (
      .clk(buffer_clk),
      .select(buffer_select[macro]),
      .write(buffer_write[macro]),
      .addr(buffer_addr[macro]),
      .wdata(buffer_wdata[macro]),
      .wmask(buffer_wmask[macro]),
      .rdata(buffer_rdata[macro])
    );
  end

  // history
  logic [LANES-1:0][11:0] window_i;
  logic [LANES-1:0][11:0] window_q;
  logic [23:0]            remod_pair_i;
  logic [23:0]            remod_pair_q;
  logic [3:0]             bank_select;
  logic [3:0]             bank_write;
  logic [3:0][7:0]        bank_addr;
  logic [3:0][31:0]       bank_wdata;
  logic [3:0][31:0]       bank_rdata;

  history_store #(.LANES(LANES)) u_history_store (
    .clk(clk),
    .gclk(history_clk),
    .rst_n(core_rst_n),
    .gate_enable(history_enable),
    .rem_valid(rem_valid),
    .rem_ready(rem_ready),
    .rem_i(rem_i),
    .rem_q(rem_q),
    .rem_first(rem_first),
    .rem_awaited(rem_awaited),
    .burst_start(burst_start),
    .rem_complete(rem_complete),
    .rem_abandon(rem_abandon),
    .engine_busy(engine_busy),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_mode(op_mode),
    .op_index(op_index),
    .feed_valid(feed_valid),
    .feed_zero(feed_zero),
    .feed_offset(feed_offset),
    .shadow_valid(shadow_valid),
    .shadow_zero(shadow_zero),
    .shadow_lane(shadow_lane),
    .shadow_offset(shadow_offset),
    .window_i(window_i),
    .window_q(window_q),
    .remod_pair_i(remod_pair_i),
    .remod_pair_q(remod_pair_q),
    .bank_select(bank_select),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // only the low 24 bits of a bank word are used, and the mask keeps the rest unwritten
  for (genvar bank = 0; bank < 4; bank++) begin : history_banks
    sram_256x32 u_bank (
      .clk(history_clk),
      .select(bank_select[bank]),
      .write(bank_write[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .wmask({8'd0, {24{1'b1}}}),
      .rdata(bank_rdata[bank])
    );
  end

  // taps
  logic [LANES-1:0][23:0] operand_i;
  logic [LANES-1:0][23:0] operand_q;
  logic                   tap_select;
  logic                   tap_sram_write;
  logic [8:0]             tap_addr;
  logic [63:0]            tap_wdata;
  logic [63:0]            tap_wmask;
  // the top six bits of a tap row are never written
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]            tap_rdata;
  // verilator lint_on UNUSEDSIGNAL

  tap_store #(.LANES(LANES)) u_tap_store (
    .gclk(tap_clk),
    .rst_n(core_rst_n),
    .gate_enable(tap_enable),
    .engine_busy(engine_busy),
    .op_valid(op_valid),
    .op_mode(op_mode),
    .op_index(op_index),
    .op_mask(op_mask),
    .operand_i(operand_i),
    .operand_q(operand_q),
    .remod_pair_i(remod_pair_i),
    .remod_pair_q(remod_pair_q),
    .capture_busy(capture_busy),
    .head_write(head_write),
    .head_row(head_row),
    .head_pair_i(head_pair_i),
    .head_pair_q(head_pair_q),
    .results_to_taps(results_to_taps),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_i(result_i),
    .result_q(result_q),
    .result_pop(tap_pop),
    .mu(mu),
    .update_busy(update_busy),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata_i(tap_wdata_i),
    .tap_wdata_q(tap_wdata_q),
    .tap_ack(tap_ack),
    .tap_rdata_i(tap_rdata_i),
    .tap_rdata_q(tap_rdata_q),
    .taps_ready(taps_ready),
    .tap_access_busy(tap_access_busy),
    .sram_select(tap_select),
    .sram_write(tap_sram_write),
    .sram_addr(tap_addr),
    .sram_wdata(tap_wdata),
    .sram_wmask(tap_wmask),
    .sram_rdata(tap_rdata[57:0])
  );

  sram_512x64 u_tap_memory (
    .clk(tap_clk),
    .select(tap_select),
    .write(tap_sram_write),
    .addr(tap_addr),
    .wdata(tap_wdata),
    .wmask(tap_wmask),
    .rdata(tap_rdata)
  );

  // lanes
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0][35:0] lane_sum_i;
  logic [LANES-1:0][35:0] lane_sum_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mac_lane u_lane (
      .clk(lane_clk),
      .rst_n(core_rst_n),
      .in_valid(lane_valid),
      .in_first(lane_first),
      .in_last(lane_last),
      .gradient(lane_gradient),
      .a_i(operand_i[lane]),
      .a_q(operand_q[lane]),
      .x_i(window_i[lane]),
      .x_q(window_q[lane]),
      .sum_valid(lane_sum_valid[lane]),
      .sum_i(lane_sum_i[lane]),
      .sum_q(lane_sum_q[lane])
    );
  end

  // the lanes run in step, so their sums are taken together
  sum_queue #(.LANES(LANES)) u_sum_queue (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .alloc(op_valid & op_first),
    .alloc_base(op_base),
    .room(queue_room),
    .empty(queue_empty),
    .sum_valid(&lane_sum_valid),
    .sum_i(lane_sum_i),
    .sum_q(lane_sum_q),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_i(result_i),
    .result_q(result_q),
    .result_pop(buffer_pop | tap_pop)
  );

  // carrier equalizer
  carrier_eq u_carrier_eq (
    .clk(clk),
    .gclk(carrier_clk),
    .port_gclk(carrier_port_clk),
    .rst_n(core_rst_n),
    .gate_enable(carrier_enable),
    .port_gate_enable(carrier_port_enable),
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
    .dem_first(dem_first)
  );

endmodule
