module pcc_local_mem (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       port_enable,
  input  logic [1:0]       port_write,
  input  logic [1:0][5:0]  port_bank,
  input  logic [1:0][7:0]  port_row,
  input  logic [1:0][31:0] port_wdata,
  input  logic [1:0][5:0]  port_read_bank,
  output logic [1:0][63:0] port_rdata,
  input  logic             host_enable,
  input  logic             host_write,
  input  logic [5:0]       host_bank,
  input  logic [7:0]       host_row,
  input  logic [63:0]      host_wdata,
  input  logic [5:0]       host_read_bank,
  output logic [63:0]      host_rdata
);

  // banks: input buffer 0 and 1, parameter macro 0 and 1, result buffer 0 and 1
  logic [5:0]       host_hit;
  logic [5:0]       port0_hit;
  logic [5:0]       port1_hit;
  logic [5:0]       enable;
  logic [5:0][7:0]  row;
  logic [5:0][63:0] rdata;

  // the owner flags keep the host and the ports off a shared macro, so the hits never overlap
  assign host_hit = {6{host_enable}} & host_bank;
  assign port0_hit = {6{port_enable[0]}} & port_bank[0];
  assign port1_hit = {6{port_enable[1]}} & port_bank[1];
  assign enable = host_hit | port0_hit | port1_hit;

  for (genvar index = 0; index < 6; index++) begin : g_row
    assign row[index] = ({8{host_hit[index]}} & host_row) | ({8{port0_hit[index]}} & port_row[0]) | ({8{port1_hit[index]}} & port_row[1]);
  end

  // input buffers and parameter space, written by the host only
  for (genvar index = 0; index < 4; index++) begin : g_wide
    pcc_sram_256x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ce(enable[index]),
      .we(host_hit[index] & host_write),
      .addr(row[index]),
      .wdata(host_wdata),
      .rdata(rdata[index])
    );
  end

  // result buffers, written by the store ports or the host
  for (genvar index = 4; index < 6; index++) begin : g_result
    logic        write_enable;
    logic [31:0] wdata;
    logic [31:0] result_rdata;

    assign write_enable = (host_hit[index] & host_write) | (port0_hit[index] & port_write[0]) | (port1_hit[index] & port_write[1]);
    assign wdata = ({32{host_hit[index]}} & host_wdata[31:0]) | ({32{port0_hit[index]}} & port_wdata[0]) | ({32{port1_hit[index]}} & port_wdata[1]);

    pcc_sram_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ce(enable[index]),
      .we(write_enable),
      .addr(row[index]),
      .wdata(wdata),
      .rdata(result_rdata)
    );

    assign rdata[index] = {32'h0000_0000, result_rdata};
  end

  // bank multiplexers, selects registered one cycle after the access
  always_comb begin
    port_rdata = '0;
    host_rdata = 64'h0;
    for (int index = 0; index < 6; index++) begin
      port_rdata[0] = port_rdata[0] | ({64{port_read_bank[0][index]}} & rdata[index]);
      port_rdata[1] = port_rdata[1] | ({64{port_read_bank[1][index]}} & rdata[index]);
      host_rdata = host_rdata | ({64{host_read_bank[index]}} & rdata[index]);
    end
  end

endmodule
