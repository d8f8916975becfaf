module pcc_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] host_set,
  input  logic [7:5] host_clear,
  input  logic [7:0] cluster_set,
  input  logic [7:0] cluster_clear,
  output logic [7:0] flags
);

  logic [7:0] clear_mask;
  logic [7:0] set_mask;

  // a set from either side wins over a clear in the same cycle
  assign clear_mask = {host_clear, 5'b00000} | cluster_clear;
  assign set_mask = host_set | cluster_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 8'h00;
    end else begin
      flags <= (flags & ~clear_mask) | set_mask;
    end
  end

endmodule
