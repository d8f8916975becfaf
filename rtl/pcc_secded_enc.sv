module pcc_secded_enc (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // data bit j sits at the j-th position from 3 upwards that is not a power of two
  function automatic logic [31:0] check_mask(input logic [2:0] check_bit);
    logic [31:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (logic [5:0] position = 6'd3; position < 6'd39; position++) begin
      if ((position & (position - 6'd1)) != 6'd0) begin
        mask[index] = position[check_bit];
        index++;
      end
    end
    return mask;
  endfunction

  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [31:0] MASK = check_mask(3'(i));
    assign check[i] = ^(data & MASK);
  end

  // overall parity over data and the six position checks
  assign check[6] = ^{data, check[5:0]};

endmodule
