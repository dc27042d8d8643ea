module sram_1024x64 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_BM(wmask),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // The macro holds A_DOUT from one read to the next, so the capture register loads on
  // every edge. This keeps the read path free of an enable mux.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
