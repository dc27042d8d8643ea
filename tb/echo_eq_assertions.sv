// Bound by the survivor runs only, never by the sign-off bench, which may not reach inside the design. A failure
// prints "ASSERTION FAIL" and the rule's label, and only the first three of each checker are printed.

module memory_checks (
  input logic clock,
  input logic select,
  input logic write,
  input logic read
);

  int failures = 0;

  // one access a cycle, no write-through
  memory_one_access: assert property (@(posedge clock) select |-> !(write && read))
    else begin
      failures++;
      if (failures <= 3)
        $error("ASSERTION FAIL memory_one_access: %m read and written in one cycle");
    end

endmodule

module buffer_checks (
  input logic       gclk,
  input logic       rst_n,
  input logic [3:0] buffer_select,
  input logic [3:0] buffer_write,
  input logic       burst_busy,
  input logic       writeback_busy
);

  int failures = 0;

  // reads for a burst or a head write-back only
  for (genvar macro = 0; macro < 4; macro++) begin : macros
    buffer_read_for_burst_or_writeback: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
        buffer_select[macro] && !buffer_write[macro] |-> burst_busy || writeback_busy)
      else begin
        failures++;
        if (failures <= 3)
          $error("ASSERTION FAIL buffer_read_for_burst_or_writeback: memory %0d read outside a burst and a write-back",
                 macro);
      end
  end

endmodule

module lane_checks #(
  parameter int LANES = 3
) (
  input logic                   clk,
  input logic                   core_rst_n,
  input logic                   op_valid,
  input logic [1:0]             op_mode,
  input logic [8:0]             op_base,
  input logic                   lane_valid,
  input logic [LANES-1:0][23:0] operand_i,
  input logic [LANES-1:0][23:0] operand_q
);

  int failures = 0;

  // group base of each lane operation, carried to the lanes
  // The lanes take an operation four cycles after the sequencer issues it. The error pass issues operations
  // too, but they never reach the lanes.
  logic [3:0]      issued;
  logic [3:0][8:0] issued_base;

  always_ff @(posedge clk) begin
    issued <= {issued[2:0], op_valid && op_mode != 2'd2};
    issued_base <= {issued_base[2:0], op_base};
  end

  // lanes past tap or sample 319 take a zero operand
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lane_masked_operand_zero: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
        lane_valid && issued[3] && 32'(issued_base[3]) + lane > 319 |-> operand_i[lane] == '0 && operand_q[lane] == '0)
      else begin
        failures++;
        if (failures <= 3)
          $error("ASSERTION FAIL lane_masked_operand_zero: lane %0d of group %0d has operand %h %h", lane,
                 $sampled(issued_base[3]), $sampled(operand_i[lane]), $sampled(operand_q[lane]));
      end
  end

endmodule

module gate_checks (
  input logic clk,
  input logic clk_axi,
  input logic core_rst_n,
  input logic axi_rst_n,
  input logic buffer_enable,
  input logic history_enable,
  input logic lane_enable,
  input logic tap_enable,
  input logic sequencer_enable,
  input logic carrier_port_enable,
  input logic axi_enable,
  input logic taps_ready,
  input logic engine_busy,
  input logic capture_busy,
  input logic head_write,
  input logic update_busy,
  input logic tap_req
);

  int failures = 0;

  // open in reset
  // The carrier pipeline's gate is left out, because the reset clears the register that enables it.
  gate_open_in_core_reset: assert property (@(posedge clk) core_rst_n === 1'b0
      |-> buffer_enable && history_enable && lane_enable && tap_enable && sequencer_enable && carrier_port_enable)
    else begin
      failures++;
      if (failures <= 3)
        $error("ASSERTION FAIL gate_open_in_reset: a core gate is closed in reset (enables %b)",
               $sampled({buffer_enable, history_enable, lane_enable, tap_enable, sequencer_enable,
                         carrier_port_enable}));
    end

  gate_open_in_axi_reset: assert property (@(posedge clk_axi) axi_rst_n === 1'b0 |-> axi_enable)
    else begin
      failures++;
      if (failures <= 3)
        $error("ASSERTION FAIL gate_open_in_reset: the register file's gate is closed in the AXI reset");
    end

  // tap store gate closed from the second cycle without tap work
  logic tap_work;

  assign tap_work = !taps_ready || engine_busy || capture_busy || head_write || update_busy || tap_req;

  tap_gate_closed_when_quiet: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      (tap_work === 1'b0) [*2] |-> !tap_enable)
    else begin
      failures++;
      if (failures <= 3)
        $error("ASSERTION FAIL tap_gate_closed_when_quiet: the tap store's gate is open with no tap work");
    end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist memory_checks u_memory_checks (
  .clock(A_CLK), .select(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_checks u_memory_checks (
  .clock(A_CLK), .select(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_checks u_memory_checks (
  .clock(A_CLK), .select(A_MEN), .write(A_WEN), .read(A_REN));

bind sample_buffer buffer_checks u_buffer_checks (.*);

bind echo_eq lane_checks #(.LANES(LANES)) u_lane_checks (.*);

bind echo_eq gate_checks u_gate_checks (.*);
