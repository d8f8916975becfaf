module pcc_fma_unpack (
  input  logic [1:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [12:0] significand_a,
  output logic [12:0] significand_b,
  output logic [23:0] significand_c,
  output logic [9:0]  alignment_sum,
  output logic [9:0]  alignment_carry,
  output logic        product_zero,
  output logic        addend_zero,
  output logic        product_sign,
  output logic        subtract,
  output logic        invalid,
  output logic        infinite,
  output logic        infinite_sign
);

  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic c_top;
  logic a_fraction;
  logic b_fraction;
  logic c_fraction;
  logic addend_sign;
  logic product_infinite;
  logic addend_infinite;
  logic [9:0] partial_sum;
  logic [9:0] partial_carry;

  // operand classes
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign addend_zero = c[30:23] == 8'd0;
  assign a_top = &a[30:23];
  assign b_top = &b[30:23];
  assign c_top = &c[30:23];
  assign a_fraction = |a[22:0];
  assign b_fraction = |b[22:0];
  assign c_fraction = |c[22:0];

  assign product_zero = a_zero | b_zero;
  assign product_infinite = (a_top & ~a_fraction) | (b_top & ~b_fraction);
  assign addend_infinite = c_top & ~c_fraction;
  assign product_sign = a[31] ^ b[31] ^ op[0];
  assign addend_sign = c[31] ^ op[1];
  assign subtract = product_sign ^ addend_sign;

  // any nan, infinity times zero, or infinities of opposite signs
  assign invalid = (a_top & a_fraction) | (b_top & b_fraction) | (c_top & c_fraction)
                 | (product_infinite & product_zero)
                 | (product_infinite & addend_infinite & subtract);
  assign infinite = product_infinite | addend_infinite;
  assign infinite_sign = product_infinite ? product_sign : addend_sign;

  // 13-bit significands of a and b, a zero product stays zero through the tree
  assign significand_a = {~product_zero, a[22:11] & {12{~product_zero}}};
  assign significand_b = {1'b1, b[22:11]};
  assign significand_c = {~addend_zero, c[22:0] & {23{~addend_zero}}};

  // alignment ea + eb - ec - 100 in carry-save form, where -ec - 100 is
  // ~ec + 925 in 10 bits
  pcc_csa #(
    .WIDTH(10)
  ) u_exponents (
    .x({2'b00, a[30:23]}),
    .y({2'b00, b[30:23]}),
    .z({2'b11, ~c[30:23]}),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  pcc_csa #(
    .WIDTH(10)
  ) u_offset (
    .x(partial_sum),
    .y(partial_carry),
    .z(10'd925),
    .sum(alignment_sum),
    .carry(alignment_carry)
  );

endmodule
