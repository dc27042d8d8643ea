module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // no asynchronous clear, so the reset asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
