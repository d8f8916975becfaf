module pcc_logic (
  input  logic        clk,
  input  logic        issue,
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic [7:0]  selected_byte;
  logic [31:0] result_next;

  always_comb begin
    case (b[1:0])
      2'd0: selected_byte = a[7:0];
      2'd1: selected_byte = a[15:8];
      2'd2: selected_byte = a[23:16];
      default: selected_byte = a[31:24];
    endcase
  end

  always_comb begin
    case (op)
      3'd0: result_next = a & b;
      3'd1: result_next = a | b;
      3'd2: result_next = a ^ b;
      3'd3: result_next = a & ~b;
      3'd4: result_next = {24'd0, selected_byte};
      3'd5: result_next = {a[23:0], b[7:0]};
      3'd6: result_next = {{24{a[7]}}, a[7:0]};
      default: result_next = {{16{a[15]}}, a[15:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      result <= result_next;
    end
  end

endmodule
