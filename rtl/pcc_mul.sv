module pcc_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        busy
);

  logic [1:0] valid;

  // stage 1
  logic [15:0] stage1_a;
  logic [15:0] stage1_b;
  logic        stage1_signed;

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_a <= a[15:0];
      stage1_b <= b[15:0];
      stage1_signed <= op;
    end
  end

  // partial products of the 17-bit extended operands, modified baugh-wooley
  logic [16:0]       multiplicand;
  logic [16:0]       multiplier;
  logic [16:0][31:0] partial;
  logic [31:0]       product_sum;
  logic [31:0]       product_carry;

  assign multiplicand = {stage1_signed & stage1_a[15], stage1_a};
  assign multiplier = {stage1_signed & stage1_b[15], stage1_b};

  for (genvar row = 0; row < 16; row++) begin : partial_product
    logic [16:0] bits;
    assign bits = {~(multiplicand[16] & multiplier[row]), multiplicand[15:0] & {16{multiplier[row]}}};
    if (row == 0) begin : first
      // the constant of the sign terms is 2^17 modulo 2^32
      assign partial[row] = {14'd0, 1'b1, bits};
    end else begin : other
      assign partial[row] = 32'(bits) << row;
    end
  end

  assign partial[16] = {~(multiplicand[15:0] & {16{multiplier[16]}}), 16'd0};

  pcc_csa_tree #(
    .ROWS(17),
    .WIDTH(32)
  ) u_tree (
    .rows(partial),
    .sum(product_sum),
    .carry(product_carry)
  );

  // stage 2
  logic [31:0] stage2_sum;
  logic [31:0] stage2_carry;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      stage2_sum <= product_sum;
      stage2_carry <= product_carry;
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      result <= stage2_sum + stage2_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'd0;
    end else begin
      valid <= {valid[0], issue};
    end
  end

  assign busy = |valid;

endmodule
