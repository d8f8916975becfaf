module pcc_fma_add (
  input  logic [54:0] sum,
  input  logic [29:1] carry,
  input  logic        subtract,
  output logic [55:0] magnitude,
  output logic        negative
);

  logic [56:0] extended_sum;
  logic [56:0] extended_carry;
  logic [56:0] total;
  logic [55:0] total_plus_one;

  assign extended_sum = {{2{subtract}}, sum};
  assign extended_carry = {27'd0, carry, 1'b0};

  // for a subtraction total is p - c - 1, so c - p is its complement
  assign total = extended_sum + extended_carry;
  assign total_plus_one = extended_sum[55:0] + {extended_carry[55:1], 1'b1};

  assign negative = subtract & total[56];

  always_comb begin
    if (!subtract) begin
      magnitude = total[55:0];
    end else if (total[56]) begin
      magnitude = ~total[55:0];
    end else begin
      magnitude = total_plus_one;
    end
  end

endmodule
