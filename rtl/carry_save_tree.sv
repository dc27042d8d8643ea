module carry_save_tree #(
  parameter int ROWS = 13,
  parameter int WIDTH = 37,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced);

  // rows left after a number of 3:2 levels
  function automatic int remaining(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (remaining(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = remaining(l);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : inputs
      assign row = rows;
    end else begin : compress
      localparam int PREVIOUS = remaining(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        carry_save_adder #(.WIDTH(WIDTH)) adder (
          .a(level[l-1].row[3*g]),
          .b(level[l-1].row[3*g+1]),
          .c(level[l-1].row[3*g+2]),
          .sum(row[2*g]),
          .carry(row[2*g+1]));
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign row[r-GROUPS] = level[l-1].row[r];
      end
    end
  end

  assign reduced = level[LEVELS].row;

endmodule
