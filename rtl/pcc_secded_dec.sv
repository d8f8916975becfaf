module pcc_secded_dec (
  input  logic        clk,
  input  logic        load,
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  function automatic logic [5:0] data_position(input int data_bit);
    logic [5:0] result;
    int index;
    result = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_bit) begin
          result = 6'(position);
        end
        index++;
      end
    end
    return result;
  endfunction

  logic [6:0]  recomputed;
  logic [5:0]  syndrome_next;
  logic        parity_next;
  logic [31:0] stored_data;
  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] flip;

  pcc_secded_enc u_check (
    .data(codeword[31:0]),
    .check(recomputed)
  );

  // recomputed[6] already folds in the data and the recomputed checks
  assign syndrome_next = recomputed[5:0] ^ codeword[37:32];
  assign parity_next = recomputed[6] ^ codeword[38] ^ (^syndrome_next);

  // syndrome registered before correction
  always_ff @(posedge clk) begin
    if (load) begin
      stored_data <= codeword[31:0];
      syndrome <= syndrome_next;
      parity <= parity_next;
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_flip
    localparam logic [5:0] POSITION = data_position(j);
    assign flip[j] = parity && (syndrome == POSITION);
  end

  assign data = stored_data ^ flip;
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

endmodule
