module pcc_fma_normalize (
  input  logic [55:0] magnitude,
  input  logic [9:0]  exponent_base,
  output logic [23:0] fraction,
  output logic        sticky,
  output logic        zero,
  output logic [9:0]  exponent
);

  logic [5:0]       count;
  logic [6:0][54:0] step;

  pcc_lzc #(
    .WIDTH(56)
  ) u_lzc (
    .value(magnitude),
    .count(count),
    .zero(zero)
  );

  // largest distance first, because the low count bits settle last
  assign step[0] = magnitude[54:0];

  for (genvar index = 0; index < 6; index++) begin : shift
    assign step[index+1] = count[5-index] ? step[index] << (32 >> index) : step[index];
  end

  // the leading one is dropped, then 23 fraction bits and the guard bit
  assign fraction = step[6][54:31];
  assign sticky = |step[6][30:0];
  assign exponent = exponent_base - 10'(count);

endmodule
