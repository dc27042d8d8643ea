// Bound by release 4.0's survivor runs beside the assertions of the locked testbench: the memories' test port
// takes one access a cycle, as their functional port does.

bind RM_IHPSG13_1P_1024x64_c2_bm_bist memory_checks u_test_port_checks (
  .clock(A_BIST_CLK), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_checks u_test_port_checks (
  .clock(A_BIST_CLK), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_checks u_test_port_checks (
  .clock(A_BIST_CLK), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));
