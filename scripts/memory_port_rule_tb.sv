`timescale 1ns / 1ps

module memory_port_rule_tb;

  localparam real PERIOD_NS = 9.1145;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic select = 1'b0;
  logic write = 1'b0;
  logic [7:0] addr = '0;
  logic test_enable = 1'b0;
  logic test_select = 1'b0;
  logic test_write = 1'b0;
  logic [7:0] test_addr = '0;
  logic [31:0] rdata;

  sram_256x32 dut (
    .clk, .rst_n, .scan_mode, .scan_en(1'b0),
    .select, .write, .addr, .wdata(32'h1234_5678), .wmask('1),
    .test_enable, .test_select, .test_write, .test_addr, .test_wdata(32'h8765_4321), .test_wmask('1),
    .rdata);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // one clk cycle of inputs, changed just after an edge
  task automatic cycle(input bit enable, input bit function_access, input bit test_access);
    @(posedge clk);
    #1;
    test_enable = enable;
    select = function_access;
    write = function_access;
    addr = addr + 1;
    test_select = test_access;
    test_write = test_access;
    test_addr = test_addr + 3;
  endtask

  task automatic idle(input bit enable, input int count);
    repeat (count) cycle(enable, 1'b0, 1'b0);
  endtask

  // Case 0 keeps the rule but where the core reset or scan mode exempts it. Each other case breaks it once, cases
  // 6 and 7 by leaving out the scan mode and the core reset.
  int number = 0;

  initial begin
    void'($value$plusargs("case=%d", number));
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    idle(1'b0, 2);
    cycle(1'b0, 1'b1, 1'b0);
    cycle(1'b0, number == 2, 1'b0);

    // the test takes the memory
    cycle(1'b1, 1'b0, number == 1);
    cycle(1'b1, number == 3, 1'b0);
    repeat (4) cycle(1'b1, 1'b0, 1'b1);
    cycle(1'b1, 1'b0, number == 4);

    // and hands it back
    cycle(1'b0, number == 5, 1'b0);
    idle(1'b0, 1);
    repeat (3) cycle(1'b0, 1'b1, 1'b0);
    idle(1'b0, 2);

    // a core reset takes the memory back at once
    idle(1'b1, 2);
    cycle(1'b1, 1'b0, 1'b1);
    rst_n = number == 7;
    cycle(1'b0, 1'b0, 1'b0);
    idle(1'b0, 3);
    #1 rst_n = 1'b1;
    idle(1'b0, 3);

    // in scan mode the registers hold chain data
    #1 scan_mode = number != 6;
    cycle(1'b0, 1'b1, 1'b0);
    cycle(1'b1, 1'b1, 1'b1);
    cycle(1'b0, 1'b1, 1'b1);
    idle(1'b0, 2);
    #1 scan_mode = 1'b0;
    idle(1'b0, 3);

    $display("MEMORY_PORT_RULE case %0d: end", number);
    $finish;
  end

endmodule
