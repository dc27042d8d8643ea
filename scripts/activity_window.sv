`timescale 1ns / 1ps

module activity_window;

  string file = "activity.vcd";
  real from_ns = -1.0;
  real to_ns = -1.0;
  int burst = -1;
  int bursts_seen = 0;
  bit dumping = 1'b0;
  real started_ns = 0.0;

  // Only the top level of the netlist is dumped, to keep the file small. Its nets carry the activity of
  // every pin on them.
  task automatic start_dump();
    $dumpfile(file);
    $dumpvars(1, echo_eq_tb.dut);
    dumping = 1'b1;
    started_ns = $realtime;
  endtask

  task automatic stop_dump();
    $dumpflush;
    $dumpoff;
    dumping = 1'b0;
    $display("WINDOW %0.3f %0.3f", started_ns, $realtime);
  endtask

  initial begin
    void'($value$plusargs("window_file=%s", file));
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_burst=%d", burst));
    if (burst < 0 && (from_ns < 0.0 || to_ns <= from_ns)) begin
      $display("WINDOW FAIL: give +window_burst=N or +window_from_ns and +window_to_ns");
      $error("no activity window");
      $finish;
    end
    if (burst < 0) begin
      #(from_ns) start_dump();
      #(to_ns - from_ns) stop_dump();
    end
  end

  // a burst starts at the first edge with fft_valid and fft_first, which stay high until the transfer
  bit first_offered = 1'b0;

  always @(posedge echo_eq_tb.clk) begin
    if (burst >= 0 && echo_eq_tb.fft_valid === 1'b1 && echo_eq_tb.fft_first === 1'b1 && !first_offered) begin
      if (bursts_seen == burst)
        start_dump();
      else if (bursts_seen == burst + 1 && dumping)
        stop_dump();
      bursts_seen++;
    end
    first_offered = echo_eq_tb.fft_valid === 1'b1 && echo_eq_tb.fft_first === 1'b1;
  end

endmodule
