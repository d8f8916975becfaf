module pcc_sram_2048x39 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic enable;
  logic macro_clk;
  logic out_of_reset;

  // Reset as seen at the last clock edge. This flop stays off the scan
  // chains, so it still follows rst_n during scan shift: when shift ends
  // inside a reset, the first capture edge finds it low, and the chip
  // enable that the flops left by the shift may present never reaches
  // the macro. In functional use the request flops leave reset in the
  // same edge as this flop, so no access is lost.
  always_ff @(posedge clk) begin
    out_of_reset <= rst_n;
  end

  // no macro access during scan shift, while the gate still passes the
  // clock, nor in the edge after a reset was seen
  assign enable = ce & ~scan_en & out_of_reset;

  pcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // read data is valid only in the cycle after an access
  fakeram7_2048x39 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(enable)
  );

endmodule
