module pcc_fma_align (
  input  logic [23:0] significand,
  input  logic [9:0]  alignment_sum,
  input  logic [9:0]  alignment_carry,
  input  logic [7:0]  exponent,
  input  logic        product_zero,
  input  logic        addend_zero,
  output logic [53:0] window,
  output logic        sticky,
  output logic [9:0]  exponent_base
);

  logic [9:0]  alignment;
  logic        clamped;
  logic        beyond;
  logic [53:0] shifted;
  logic [23:0] lost;

  assign alignment = alignment_sum + alignment_carry;

  // an addend far above the product stops at the top of the window, where
  // the product already lies wholly below the guard bit
  assign clamped = product_zero | alignment[9];

  // a shift past 63 leaves only the sticky bit
  assign beyond = ~clamped & (|alignment[8:6]);

  // the low shift bits drive the shifter before the clamp is known
  assign shifted = {significand, 30'd0} >> alignment[5:0];

  always_comb begin
    if (clamped) begin
      window = {significand, 30'd0};
    end else if (beyond) begin
      window = 54'd0;
    end else begin
      window = shifted;
    end
  end

  // addend bits that fall below the window
  for (genvar index = 0; index < 24; index++) begin : drop
    assign lost[index] = significand[index] & (alignment[5:0] > 6'(index + 30));
  end

  assign sticky = ~clamped & (beyond ? ~addend_zero : |lost);

  // biased exponent of the window's top bit before normalization. A zero
  // addend with a negative alignment takes the clamped exponent, which is
  // harmless because such a product is below 2^-152 and underflows.
  assign exponent_base = {2'b00, exponent} + 10'd1 + (clamped ? 10'd0 : alignment);

endmodule
