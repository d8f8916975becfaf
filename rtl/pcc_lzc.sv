module pcc_lzc #(
  parameter int WIDTH = 56,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  localparam int SIZE = 1 << COUNT_WIDTH;

  // padding below the value keeps the count of a nonzero value exact
  logic [SIZE-1:0] padded;

  assign padded = SIZE'(value) << (SIZE - WIDTH);

  for (genvar level = 1; level <= COUNT_WIDTH; level++) begin : tree
    localparam int NODES = SIZE >> level;
    logic [NODES-1:0] any;
    logic [NODES-1:0][level-1:0] zeros;

    for (genvar node = 0; node < NODES; node++) begin : merge
      if (level == 1) begin : leaf
        assign any[node] = padded[2*node+1] | padded[2*node];
        assign zeros[node] = ~padded[2*node+1];
      end else begin : inner
        logic upper;
        assign upper = tree[level-1].any[2*node+1];
        assign any[node] = upper | tree[level-1].any[2*node];
        assign zeros[node] = upper ? {1'b0, tree[level-1].zeros[2*node+1]} : {1'b1, tree[level-1].zeros[2*node]};
      end
    end
  end

  assign count = tree[COUNT_WIDTH].zeros[0];
  assign zero = ~tree[COUNT_WIDTH].any[0];

endmodule
