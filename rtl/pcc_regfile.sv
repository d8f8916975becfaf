module pcc_regfile (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [3:0]  raddr0,
  input  logic [3:0]  raddr1,
  input  logic [3:0]  raddr2,
  input  logic [3:0]  raddr3,
  output logic [31:0] rdata0,
  output logic [31:0] rdata1,
  output logic [31:0] rdata2,
  output logic [31:0] rdata3,
  input  logic        we0,
  input  logic [3:0]  waddr0,
  input  logic [31:0] wdata0,
  input  logic        we1,
  input  logic [3:0]  waddr1,
  input  logic [31:0] wdata1
);

  logic [15:0][31:0] registers;

  // write port 1 wins on the same register
  for (genvar index = 0; index < 16; index++) begin : entry
    always_ff @(posedge clk) begin
      if (we1 && waddr1 == 4'(index)) begin
        registers[index] <= wdata1;
      end else if (we0 && waddr0 == 4'(index)) begin
        registers[index] <= wdata0;
      end
    end
  end

  // a read in the cycle of a write to the same register returns the old value
  always_ff @(posedge clk) begin
    if (read_enable) begin
      rdata0 <= registers[raddr0];
      rdata1 <= registers[raddr1];
      rdata2 <= registers[raddr2];
      rdata3 <= registers[raddr3];
    end
  end

endmodule
