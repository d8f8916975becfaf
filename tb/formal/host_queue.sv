module host_queue #(
  parameter int CREDITS = 4
) (
  input logic         clk,
  input logic         rst_n,
  input logic         host_req,
  input logic         host_we,
  input logic [12:0]  host_addr,
  input logic [63:0]  host_wdata,
  input logic [7:0]   host_wstrb,
  input logic         host_last,
  input logic [4:0]   owner,
  input logic         quiet,
  input logic [63:0]  mem_rdata,
  input logic [127:0] ucode_rdata
);

  logic         host_gnt;
  logic         host_rvalid;
  logic         host_err;
  logic [63:0]  host_rdata;
  logic         mem_enable;
  logic         mem_write;
  logic [5:0]   mem_bank;
  logic [7:0]   mem_row;
  logic [63:0]  mem_wdata;
  logic [5:0]   read_bank;
  logic         ucode_enable;
  logic         ucode_write;
  logic [7:0]   ucode_addr;
  logic [127:0] ucode_wdata;

  pcc_host_if dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_last    (host_last),
    .host_gnt     (host_gnt),
    .host_rvalid  (host_rvalid),
    .host_err     (host_err),
    .host_rdata   (host_rdata),
    .owner        (owner),
    .quiet        (quiet),
    .mem_enable   (mem_enable),
    .mem_write    (mem_write),
    .mem_bank     (mem_bank),
    .mem_row      (mem_row),
    .mem_wdata    (mem_wdata),
    .read_bank    (read_bank),
    .mem_rdata    (mem_rdata),
    .ucode_enable (ucode_enable),
    .ucode_write  (ucode_write),
    .ucode_addr   (ucode_addr),
    .ucode_wdata  (ucode_wdata),
    .ucode_rdata  (ucode_rdata)
  );

  // sender credits
  logic [3:0] credits;
  logic       initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - {3'd0, host_req} + {3'd0, host_gnt};
    end
  end

  // the sender may spend a credit in the cycle its grant arrives, one cycle earlier than any registered sender
  always_comb begin
    if (!initialized)
      assume (!rst_n);
    if (rst_n && host_req)
      assume (credits != 4'd0 || host_gnt);
  end

  // queue depth
  always_comb begin
    if (initialized) begin
      assert (int'(credits) + int'(dut.request_valid) + int'(dut.count) + int'(host_gnt) == CREDITS);
      assert (dut.count <= 3'd3);
      assert (!(dut.request_valid && dut.fill_index >= 3'd3));
      assert (!(dut.request_valid && dut.fill_index[2]));
    end
  end

  // the queue fills to three entries with every credit spent
  always_comb begin
    if (initialized && rst_n)
      cover (dut.count == 3'd3 && credits == 4'd0);
  end

endmodule
