module pcc_operand_sel (
  input  logic [3:0]        sel,
  input  logic [11:0][31:0] sources,
  output logic [31:0]       operand
);

  always_comb begin
    case (sel)
      4'd0: operand = sources[0];
      4'd1: operand = sources[1];
      4'd2: operand = sources[2];
      4'd3: operand = sources[3];
      4'd4: operand = sources[4];
      4'd5: operand = sources[5];
      4'd6: operand = sources[6];
      4'd7: operand = sources[7];
      4'd8: operand = sources[8];
      4'd9: operand = sources[9];
      4'd10: operand = sources[10];
      4'd11: operand = sources[11];
      default: operand = 32'd0;
    endcase
  end

endmodule
