module pcc_alu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [3:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        p0,
  output logic        p1
);

  logic [31:0] sum;
  logic [32:0] difference;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic        compare;
  logic [31:0] result_next;

  assign sum = a + b;
  assign difference = {1'b0, a} - {1'b0, b};
  assign equal = a == b;
  assign less_unsigned = difference[32];
  assign less_signed = (a[31] ^ b[31]) ? a[31] : difference[31];

  // codes 2 to 4 and 5 to 7 share one compare
  always_comb begin
    case (op)
      4'd2, 4'd5: compare = equal;
      4'd3, 4'd6: compare = less_signed;
      default: compare = less_unsigned;
    endcase
  end

  always_comb begin
    case (op)
      4'd0: result_next = sum;
      4'd1: result_next = difference[31:0];
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: result_next = {31'd0, compare};
      4'd8: result_next = p0 ? a : b;
      4'd9: result_next = p1 ? a : b;
      4'd10: result_next = less_signed ? b : a;
      4'd11: result_next = less_signed ? a : b;
      default: result_next = a;
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      result <= result_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0 <= 1'b0;
      p1 <= 1'b0;
    end else if (issue) begin
      if (op == 4'd2 || op == 4'd3 || op == 4'd4) begin
        p0 <= compare;
      end
      if (op == 4'd5 || op == 4'd6 || op == 4'd7) begin
        p1 <= compare;
      end
    end
  end

endmodule
