module pcc_reset_sync (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] cluster_rst_n,
  output logic       core_reset_seen
);

  logic release_first;
  logic release_second;
  logic reset_caught;
  logic reset_synced;

  // asserted asynchronously and released on clk. These flops have no scan
  // twin and stay off the chains, because test_mode bypasses them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  assign core_rst_n = test_mode ? rst_n : release_second;

  // one more register per cluster, placed near its partition. These flops
  // stay off the scan chains: during scan shift they follow rst_n (through
  // the test_mode bypass), so a shift that ends inside a reset hands the
  // clusters an asserted reset at the first capture edge, whatever state
  // the shift left in the chains.
  always_ff @(posedge clk) begin
    cluster_rst_n <= {4{core_rst_n}};
  end

  // core reset into the pclk domain, set asynchronously and cleared by pclk,
  // so a pulse shorter than a pclk period is still caught
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_caught <= 1'b1;
    end else begin
      reset_caught <= 1'b0;
    end
  end

  pcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_apb_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(reset_caught),
    .q(reset_synced)
  );

  assign core_reset_seen = test_mode ? !rst_n : reset_synced;

endmodule
