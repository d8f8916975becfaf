`timescale 1ns / 1ps

module xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n;
  reg presetn;
  reg no_reset;
  integer cycle;
  integer unknown_cycles;
  integer first_unknown;
  reg [15:0] ever_unknown;

  wire s_axi_awready;
  wire s_axi_wready;
  wire [3:0] s_axi_bid;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [3:0] s_axi_rid;
  wire [127:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rlast;
  wire s_axi_rvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [263:0] cam_out_data;
  wire cam_out_valid;
  wire irq;
  wire [8:0] scan_out;

  pcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axi_awid(4'd0),
    .s_axi_awaddr(20'd0),
    .s_axi_awlen(8'd0),
    .s_axi_awsize(3'd0),
    .s_axi_awburst(2'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(128'd0),
    .s_axi_wstrb(16'd0),
    .s_axi_wlast(1'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_arid(4'd0),
    .s_axi_araddr(20'd0),
    .s_axi_arlen(8'd0),
    .s_axi_arsize(3'd0),
    .s_axi_arburst(2'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cam_in_data(264'd0),
    .cam_in_valid(1'b0),
    .cam_out_data(cam_out_data),
    .cam_out_valid(cam_out_valid),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // control outputs; data, ids, rlast and scan_out are left out
  wire [15:0] control = {
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rresp,
    apb_pready, apb_pslverr, cam_out_valid, irq, 2'b00
  };

  function [8*16-1:0] control_name(input integer bit_index);
    case (bit_index)
      15: control_name = "s_axi_awready";
      14: control_name = "s_axi_wready";
      13: control_name = "s_axi_bvalid";
      12: control_name = "s_axi_bresp[1]";
      11: control_name = "s_axi_bresp[0]";
      10: control_name = "s_axi_arready";
      9: control_name = "s_axi_rvalid";
      8: control_name = "s_axi_rresp[1]";
      7: control_name = "s_axi_rresp[0]";
      6: control_name = "apb_pready";
      5: control_name = "apb_pslverr";
      4: control_name = "cam_out_valid";
      3: control_name = "irq";
      default: control_name = "none";
    endcase
  endfunction

  always #0.625 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  integer bit_index;
  integer idle_cycles;
  integer known_outputs;

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 300;
    rst_n = no_reset;
    presetn = no_reset;
    unknown_cycles = 0;
    first_unknown = -1;
    ever_unknown = 16'd0;

    // reset with both clocks running
    repeat (12) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle after reset
    for (cycle = 0; cycle < idle_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (first_unknown < 0)
          first_unknown = cycle;
        for (bit_index = 3; bit_index < 16; bit_index = bit_index + 1)
          if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1)
            ever_unknown[bit_index] = 1'b1;
      end
    end

    known_outputs = 0;
    for (bit_index = 3; bit_index < 16; bit_index = bit_index + 1)
      if (!ever_unknown[bit_index])
        known_outputs = known_outputs + 1;
    if (unknown_cycles == 0)
      $display("XPROP RESULT PASS known_outputs=13/13 unknown_cycles=0 cycles=%0d", idle_cycles);
    else begin
      for (bit_index = 15; bit_index >= 3; bit_index = bit_index - 1)
        if (ever_unknown[bit_index])
          $display("unknown after reset: %0s", control_name(bit_index));
      $display("XPROP RESULT FAIL known_outputs=%0d/13 unknown_cycles=%0d first_cycle=%0d cycles=%0d",
               known_outputs, unknown_cycles, first_unknown, idle_cycles);
    end
    $finish;
  end

endmodule
