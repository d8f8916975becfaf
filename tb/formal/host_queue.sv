module host_queue #(
  parameter int CREDITS = 5
) (
  input logic         clk,
  input logic         rst_n,
  input logic         axi_req,
  input logic         axi_owned,
  input logic         axi_we,
  input logic [12:0]  axi_addr,
  input logic [63:0]  axi_wdata,
  input logic [7:0]   axi_wstrb,
  input logic         axi_last,
  input logic         fan_req,
  input logic [8:0]   fan_word,
  input logic [63:0]  fan_wdata,
  input logic [4:0]   owner,
  input logic         quiet,
  input logic [63:0]  mem_rdata,
  input logic [127:0] ucode_rdata
);

  logic         axi_ready;
  logic         axi_rvalid;
  logic         fan_ready;
  logic         fan_rvalid;
  logic         resp_err;
  logic [63:0]  resp_rdata;
  logic         host_req;
  logic         host_we;
  logic [12:0]  host_addr;
  logic [63:0]  host_wdata;
  logic [7:0]   host_wstrb;
  logic         host_last;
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
  logic         cluster_rst_n = 1'b0;

  // the top's sender
  pcc_host_arb #(
    .CREDITS(CREDITS)
  ) sender (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_req     (axi_req),
    .axi_owned   (axi_owned),
    .axi_ready   (axi_ready),
    .axi_we      (axi_we),
    .axi_addr    (axi_addr),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_last    (axi_last),
    .axi_rvalid  (axi_rvalid),
    .fan_req     (fan_req),
    .fan_ready   (fan_ready),
    .fan_word    (fan_word),
    .fan_wdata   (fan_wdata),
    .fan_rvalid  (fan_rvalid),
    .resp_err    (resp_err),
    .resp_rdata  (resp_rdata),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_last   (host_last),
    .host_gnt    (host_gnt),
    .host_rvalid (host_rvalid),
    .host_err    (host_err),
    .host_rdata  (host_rdata)
  );

  pcc_host_if dut (
    .clk          (clk),
    .rst_n        (cluster_rst_n),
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

  // core reset as the top's synchronizer gives it, low in the first two cycles and for two
  // cycles at least each time, and the cluster's reset one register later
  logic [1:0] steps = 2'd0;
  logic [1:0] reset_history = 2'b00;

  always_ff @(posedge clk) begin
    if (steps != 2'd3)
      steps <= steps + 2'd1;
    reset_history <= {reset_history[0], rst_n};
    cluster_rst_n <= rst_n;
  end

  always_comb begin
    if (steps < 2'd2 || reset_history == 2'b10)
      assume (!rst_n);
  end

  // credit balance and queue depth
  int spent;

  assign spent = int'(host_req) + int'(dut.request_valid) + int'(dut.count) + int'(host_gnt);

  always_comb begin
    if (rst_n) begin
      assert (int'(sender.credits) + spent == CREDITS);
      assert (int'(sender.pending) == CREDITS - int'(sender.credits) + int'(host_rvalid));
      assert (!(dut.request_valid && dut.fill_index == 2'd3));
      assert (!sender.issue || int'(sender.write_index) <= CREDITS);
    end
  end

  // the queue fills to three entries with every credit spent
  always_comb begin
    if (rst_n)
      cover (dut.count == 2'd3 && sender.credits == 3'd0);
  end

  // one access a cycle until a read-modify-write stalls the queue
  logic merged = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merged <= 1'b0;
    else if (dut.merge_start)
      merged <= 1'b1;
  end

  always_comb begin
    if (rst_n && !merged)
      assert (axi_ready);
  end

endmodule
