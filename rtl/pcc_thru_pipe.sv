module pcc_thru_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [263:0] in_data,
  output logic         out_valid,
  output logic [263:0] out_data
);

  logic         stage1_valid;
  logic [263:0] stage1_data;
  logic         stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // data stages clock-gated by valid
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      out_data <= stage1_data;
    end
  end

  // low from the moment the core reset asserts
  assign out_valid = stage2_valid && rst_n;

endmodule
