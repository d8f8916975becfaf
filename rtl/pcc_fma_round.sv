module pcc_fma_round (
  input  logic [23:0] fraction,
  input  logic        sticky,
  input  logic        zero,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        zero_sign,
  input  logic        invalid,
  input  logic        infinite,
  input  logic        infinite_sign,
  output logic [31:0] result
);

  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic [7:0]  exponent_next;
  logic        overflow;
  logic        underflow;
  logic        special;
  logic [31:0] special_result;
  logic [31:0] normal_result;

  // round to nearest even on the guard bit
  assign round_up = fraction[0] & (sticky | fraction[1]);
  assign rounded = {1'b0, fraction[23:1]} + 24'(round_up);
  assign carry = rounded[23];

  // range limits for either rounding carry, chosen once the carry settles
  assign exponent_next = exponent[7:0] + 8'd1;
  assign overflow = ~exponent[9] & (carry ? (exponent[8:0] >= 9'd254) : (exponent[8:0] >= 9'd255));
  assign underflow = exponent[9] | (exponent == 10'd0 && !carry);

  // results that do not depend on the rounding
  assign special = invalid | infinite | zero;

  always_comb begin
    if (invalid) begin
      special_result = 32'h7fc0_0000;
    end else if (infinite) begin
      special_result = {infinite_sign, 8'hff, 23'd0};
    end else begin
      special_result = {zero_sign, 31'd0};
    end
  end

  always_comb begin
    if (overflow) begin
      normal_result = {sign, 8'hff, 23'd0};
    end else if (underflow) begin
      normal_result = {sign, 31'd0};
    end else begin
      normal_result = {sign, carry ? exponent_next : exponent[7:0], rounded[22:0]};
    end
  end

  assign result = special ? special_result : normal_result;

endmodule
