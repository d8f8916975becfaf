module pcc_csa_tree #(
  parameter int ROWS = 13,
  parameter int WIDTH = 26
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // each level turns every group of three rows into two
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        pcc_csa #(
          .WIDTH(WIDTH)
        ) u_csa (
          .x(stage[level-1].row[3*group]),
          .y(stage[level-1].row[3*group+1]),
          .z(stage[level-1].row[3*group+2]),
          .sum(row[2*group]),
          .carry(row[2*group+1])
        );
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : pass
        assign row[rest-GROUPS] = stage[level-1].row[rest];
      end
    end
  end

  assign sum = stage[LEVELS].row[0];
  assign carry = stage[LEVELS].row[1];

endmodule
