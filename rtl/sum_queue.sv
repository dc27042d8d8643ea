module sum_queue #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   alloc,
  input  logic [8:0]             alloc_base,
  output logic                   room,
  output logic                   empty,

  input  logic                   sum_valid,
  input  logic [LANES-1:0][35:0] sum_i,
  input  logic [LANES-1:0][35:0] sum_q,

  output logic                   result_valid,
  output logic [8:0]             result_index,
  output logic [35:0]            result_i,
  output logic [35:0]            result_q,
  input  logic                   result_pop
);

  // three group entries keep the lanes running back to back, because a short group ends a few cycles after a
  // long one and both wait while the next group fills the third
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][8:0]              entry_base;
  logic [ENTRIES-1:0]                   entry_filled;
  logic [ENTRIES-1:0][LANES-1:0][35:0]  entry_i;
  logic [ENTRIES-1:0][LANES-1:0][35:0]  entry_q;
  logic [1:0] alloc_pointer;
  logic [1:0] fill_pointer;
  logic [1:0] drain_pointer;
  logic [1:0] used;
  logic [2:0] lane;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(ENTRIES - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // lanes past tap or sample 319 are masked and skipped here
  logic [8:0]             drain_base;
  logic                   drain_last;
  logic [LANES-1:0][35:0] drain_i;
  logic [LANES-1:0][35:0] drain_q;

  always_comb begin
    drain_base = entry_base[0];
    result_valid = entry_filled[0];
    drain_i = entry_i[0];
    drain_q = entry_q[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (drain_pointer == 2'(entry)) begin
        drain_base = entry_base[entry];
        result_valid = entry_filled[entry];
        drain_i = entry_i[entry];
        drain_q = entry_q[entry];
      end
    end
  end

  assign drain_last = (lane == 3'(LANES - 1)) || (drain_base + 9'(lane) == 9'd319);
  assign room = used != 2'(ENTRIES);
  assign empty = used == '0;
  assign result_index = drain_base + 9'(lane);

  always_comb begin
    result_i = drain_i[0];
    result_q = drain_q[0];
    for (int index = 1; index < LANES; index++) begin
      if (lane == 3'(index)) begin
        result_i = drain_i[index];
        result_q = drain_q[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_base <= '0;
      entry_filled <= '0;
      alloc_pointer <= '0;
      fill_pointer <= '0;
      drain_pointer <= '0;
      used <= '0;
      lane <= '0;
    end else begin
      if (alloc) begin
        entry_base[alloc_pointer] <= alloc_base;
        alloc_pointer <= advance(alloc_pointer);
      end
      if (sum_valid) begin
        entry_filled[fill_pointer] <= 1'b1;
        fill_pointer <= advance(fill_pointer);
      end
      if (result_pop) begin
        if (drain_last) begin
          entry_filled[drain_pointer] <= 1'b0;
          drain_pointer <= advance(drain_pointer);
          lane <= '0;
        end else begin
          lane <= lane + 3'd1;
        end
      end
      used <= used + 2'(alloc) - 2'(result_pop & drain_last);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entry_i[fill_pointer] <= sum_i;
      entry_q[fill_pointer] <= sum_q;
    end
  end

endmodule
