module pcc_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [1:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result,
  output logic        busy
);

  logic [3:0] valid;

  // operand decode
  logic [12:0] significand_a;
  logic [12:0] significand_b;
  logic [23:0] significand_c;
  logic [9:0]  alignment_sum;
  logic [9:0]  alignment_carry;
  logic        product_zero;
  logic        addend_zero;
  logic        product_sign;
  logic        subtract;
  logic        invalid;
  logic        infinite;
  logic        infinite_sign;

  pcc_fma_unpack u_unpack (
    .op(op),
    .a(a),
    .b(b),
    .c(c),
    .significand_a(significand_a),
    .significand_b(significand_b),
    .significand_c(significand_c),
    .alignment_sum(alignment_sum),
    .alignment_carry(alignment_carry),
    .product_zero(product_zero),
    .addend_zero(addend_zero),
    .product_sign(product_sign),
    .subtract(subtract),
    .invalid(invalid),
    .infinite(infinite),
    .infinite_sign(infinite_sign)
  );

  // stage 1
  logic [12:0] stage1_significand_a;
  logic [12:0] stage1_significand_b;
  logic [23:0] stage1_significand_c;
  logic [9:0]  stage1_alignment_sum;
  logic [9:0]  stage1_alignment_carry;
  logic [7:0]  stage1_exponent_c;
  logic        stage1_product_zero;
  logic        stage1_addend_zero;
  logic        stage1_product_sign;
  logic        stage1_subtract;
  logic        stage1_invalid;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_significand_a <= significand_a;
      stage1_significand_b <= significand_b;
      stage1_significand_c <= significand_c;
      stage1_alignment_sum <= alignment_sum;
      stage1_alignment_carry <= alignment_carry;
      stage1_exponent_c <= c[30:23];
      stage1_product_zero <= product_zero;
      stage1_addend_zero <= addend_zero;
      stage1_product_sign <= product_sign;
      stage1_subtract <= subtract;
      stage1_invalid <= invalid;
      stage1_infinite <= infinite;
      stage1_infinite_sign <= infinite_sign;
    end
  end

  // product tree and addend alignment
  logic [12:0][25:0] partial;
  logic [25:0]       product_sum;
  logic [25:0]       product_carry;
  logic [53:0]       window;
  logic              window_sticky;
  logic [9:0]        exponent_base;

  for (genvar row = 0; row < 13; row++) begin : partial_product
    assign partial[row] = stage1_significand_b[row] ? 26'(stage1_significand_a) << row : 26'd0;
  end

  pcc_csa_tree #(
    .ROWS(13),
    .WIDTH(26)
  ) u_product (
    .rows(partial),
    .sum(product_sum),
    .carry(product_carry)
  );

  pcc_fma_align u_align (
    .significand(stage1_significand_c),
    .alignment_sum(stage1_alignment_sum),
    .alignment_carry(stage1_alignment_carry),
    .exponent(stage1_exponent_c),
    .product_zero(stage1_product_zero),
    .addend_zero(stage1_addend_zero),
    .window(window),
    .sticky(window_sticky),
    .exponent_base(exponent_base)
  );

  // the addend, complemented for a subtraction, takes the product in
  // carry-save form into its low bits
  logic [54:0] addend;
  logic [28:0] placed_sum;
  logic [28:0] placed_carry;
  logic [28:0] merged_sum;
  logic [28:0] merged_carry;

  assign addend = {window, window_sticky} ^ {55{stage1_subtract}};
  assign placed_sum = {product_sum, 3'd0};
  assign placed_carry = {product_carry, 3'd0};
  assign merged_sum = placed_sum ^ placed_carry ^ addend[28:0];
  assign merged_carry = (placed_sum & placed_carry) | (placed_sum & addend[28:0]) | (placed_carry & addend[28:0]);

  // stage 2
  logic [54:0] stage2_sum;
  logic [29:1] stage2_carry;
  logic        stage2_subtract;
  logic [9:0]  stage2_exponent_base;
  logic        stage2_product_sign;
  logic        stage2_invalid;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      stage2_sum <= {addend[54:29], merged_sum};
      stage2_carry <= merged_carry;
      stage2_subtract <= stage1_subtract;
      stage2_exponent_base <= exponent_base;
      stage2_product_sign <= stage1_product_sign;
      stage2_invalid <= stage1_invalid;
      stage2_infinite <= stage1_infinite;
      stage2_infinite_sign <= stage1_infinite_sign;
    end
  end

  // exact sum
  logic [55:0] magnitude;
  logic        negative;

  pcc_fma_add u_add (
    .sum(stage2_sum),
    .carry(stage2_carry),
    .subtract(stage2_subtract),
    .magnitude(magnitude),
    .negative(negative)
  );

  // stage 3
  logic [55:0] stage3_magnitude;
  logic [9:0]  stage3_exponent_base;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic        stage3_invalid;
  logic        stage3_infinite;
  logic        stage3_infinite_sign;

  // an exact zero is negative only when both terms are negative zeros
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      stage3_magnitude <= magnitude;
      stage3_exponent_base <= stage2_exponent_base;
      stage3_sign <= stage2_product_sign ^ negative;
      stage3_zero_sign <= stage2_product_sign & ~stage2_subtract;
      stage3_invalid <= stage2_invalid;
      stage3_infinite <= stage2_infinite;
      stage3_infinite_sign <= stage2_infinite_sign;
    end
  end

  // normalization
  logic [23:0] fraction;
  logic        fraction_sticky;
  logic        sum_zero;
  logic [9:0]  exponent;

  pcc_fma_normalize u_normalize (
    .magnitude(stage3_magnitude),
    .exponent_base(stage3_exponent_base),
    .fraction(fraction),
    .sticky(fraction_sticky),
    .zero(sum_zero),
    .exponent(exponent)
  );

  // stage 4
  logic [23:0] stage4_fraction;
  logic        stage4_sticky;
  logic        stage4_zero;
  logic [9:0]  stage4_exponent;
  logic        stage4_sign;
  logic        stage4_zero_sign;
  logic        stage4_invalid;
  logic        stage4_infinite;
  logic        stage4_infinite_sign;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      stage4_fraction <= fraction;
      stage4_sticky <= fraction_sticky;
      stage4_zero <= sum_zero;
      stage4_exponent <= exponent;
      stage4_sign <= stage3_sign;
      stage4_zero_sign <= stage3_zero_sign;
      stage4_invalid <= stage3_invalid;
      stage4_infinite <= stage3_infinite;
      stage4_infinite_sign <= stage3_infinite_sign;
    end
  end

  // rounding and range
  logic [31:0] rounded_result;

  pcc_fma_round u_round (
    .fraction(stage4_fraction),
    .sticky(stage4_sticky),
    .zero(stage4_zero),
    .exponent(stage4_exponent),
    .sign(stage4_sign),
    .zero_sign(stage4_zero_sign),
    .invalid(stage4_invalid),
    .infinite(stage4_infinite),
    .infinite_sign(stage4_infinite_sign),
    .result(rounded_result)
  );

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      result <= rounded_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
    end else begin
      valid <= {valid[2:0], issue};
    end
  end

  assign busy = |valid;

endmodule
