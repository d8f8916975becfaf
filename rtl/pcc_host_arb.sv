module pcc_host_arb #(
  parameter int CREDITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_req,
  input  logic        axi_owned,
  output logic        axi_ready,
  input  logic        axi_we,
  input  logic [12:0] axi_addr,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_last,
  output logic        axi_rvalid,

  input  logic        fan_req,
  output logic        fan_ready,
  input  logic [8:0]  fan_word,
  input  logic [63:0] fan_wdata,
  output logic        fan_rvalid,

  output logic        resp_err,
  output logic [63:0] resp_rdata,

  output logic        host_req,
  output logic        host_we,
  output logic [12:0] host_addr,
  output logic [63:0] host_wdata,
  output logic [7:0]  host_wstrb,
  output logic        host_last,
  input  logic        host_gnt,
  input  logic        host_rvalid,
  input  logic        host_err,
  input  logic [63:0] host_rdata
);

  // one order entry per credit, and one for the access whose response is on its way
  localparam int ORDER_DEPTH = CREDITS + 1;

  logic [2:0]             credits;
  logic [2:0]             pending;
  logic                   can_issue;
  logic                   axi_issue;
  logic                   fan_issue;
  logic                   issue;
  logic                   count_load;
  logic [ORDER_DEPTH-1:0] order;
  logic [ORDER_DEPTH-1:0] order_next;
  logic [2:0]             write_index;
  logic                   head_is_fan;

  assign can_issue = credits != 3'd0;
  assign axi_ready = can_issue;
  // axi first, the fan-out waits while an axi burst owns the port
  assign fan_ready = can_issue && !axi_owned;
  assign axi_issue = axi_req && can_issue;
  assign fan_issue = fan_req && fan_ready;
  assign issue = axi_issue || fan_issue;

  // counters load only when they change, and the reset opens their clock gate
  assign count_load = !rst_n || issue || host_gnt || host_rvalid;

  always_ff @(posedge clk) begin
    if (count_load) begin
      if (!rst_n) begin
        credits <= 3'(CREDITS);
        pending <= 3'd0;
      end else begin
        credits <= credits - {2'd0, issue} + {2'd0, host_gnt};
        pending <= pending + {2'd0, issue} - {2'd0, host_rvalid};
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      host_we <= axi_issue ? axi_we : 1'b1;
      host_addr <= axi_issue ? axi_addr : {pcc_pkg::PAGE_PAR, fan_word};
      host_wdata <= axi_issue ? axi_wdata : fan_wdata;
      host_wstrb <= axi_issue ? axi_wstrb : 8'hff;
      host_last <= axi_issue && axi_last;
    end
  end

  // requester of every outstanding access, oldest in entry 0
  assign write_index = pending - {2'd0, host_rvalid};

  always_comb begin
    order_next = host_rvalid ? {1'b0, order[ORDER_DEPTH-1:1]} : order;
    if (issue) begin
      order_next[write_index] = fan_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || host_rvalid) begin
      order <= order_next;
    end
  end

  assign head_is_fan = order[0];
  assign axi_rvalid = host_rvalid && !head_is_fan;
  assign fan_rvalid = host_rvalid && head_is_fan;
  assign resp_err = host_err;
  assign resp_rdata = host_rdata;

endmodule
