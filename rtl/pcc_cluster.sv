module pcc_cluster
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [12:0] host_addr,
  input  logic [63:0] host_wdata,
  input  logic [7:0]  host_wstrb,
  input  logic        host_last,
  output logic        host_gnt,
  output logic        host_rvalid,
  output logic        host_err,
  output logic [63:0] host_rdata,
  input  logic        ctl_start,
  input  logic        ctl_halt,
  input  logic [7:0]  ctl_flag_set,
  input  logic [7:0]  ctl_flag_clr,
  output logic        ctl_busy,
  output logic        ctl_waiting,
  output logic        ctl_quiet,
  output logic        ctl_done,
  output logic [7:0]  ctl_flags,
  output logic [1:0]  ctl_err,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int OPERANDS = 12 + 3 * FMA_UNITS;

  // chains are stitched after synthesis
  assign scan_out = 8'h00;

  // control inputs
  logic       start;
  logic       halt;
  logic [7:0] host_flag_set;
  logic [7:5] host_flag_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      halt <= 1'b0;
      host_flag_set <= 8'h00;
      host_flag_clear <= 3'b000;
    end else begin
      start <= ctl_start;
      halt <= ctl_halt;
      host_flag_set <= ctl_flag_set;
      host_flag_clear <= ctl_flag_clr[7:5];
    end
  end

  // flags
  logic [7:0] flags;
  logic [7:0] cluster_flag_set;
  logic [7:0] cluster_flag_clear;

  pcc_flags u_flags (
    .clk(clk),
    .rst_n(rst_n),
    .host_set(host_flag_set),
    .host_clear(host_flag_clear),
    .cluster_set(cluster_flag_set),
    .cluster_clear(cluster_flag_clear),
    .flags(flags)
  );

  // sequencer
  logic [127:0] fetch_word;
  logic         fetch_valid;
  logic [127:0] uir;
  logic         alu0_p0;
  logic         mul_busy;
  logic         fma_busy;
  logic         ls_busy;
  logic         access_error;
  logic         conflict_error;
  logic         host_ucode_enable;
  logic         host_ucode_write;
  logic [7:0]   host_ucode_addr;
  logic [127:0] host_ucode_wdata;
  logic         busy;
  logic         waiting;
  logic         quiet;
  logic         done;
  logic [1:0]   error;

  pcc_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .halt(halt),
    .flags(flags),
    .predicate(alu0_p0),
    .mul_busy(mul_busy),
    .fma_busy(fma_busy),
    .ls_busy(ls_busy),
    .access_error(access_error),
    .conflict_error(conflict_error),
    .host_enable(host_ucode_enable),
    .host_write(host_ucode_write),
    .host_addr(host_ucode_addr),
    .host_wdata(host_ucode_wdata),
    .fetch_word(fetch_word),
    .fetch_valid(fetch_valid),
    .uir(uir),
    .flag_set(cluster_flag_set),
    .flag_clear(cluster_flag_clear),
    .busy(busy),
    .waiting(waiting),
    .quiet(quiet),
    .done(done),
    .error(error)
  );

  // uir fields
  logic        control;
  logic [15:0] immediate;

  assign control = uir[W_SEQ +: 2] == SEQ_CTRL;
  assign immediate = uir[W_IMM +: 16];

  // operand selects: alu 0 and 1, logic, multiplier, load/store 0 and 1, fma 0 and 1
  logic [OPERANDS-1:0][3:0]  select;
  logic [OPERANDS-1:0][31:0] operand;
  logic [11:0][31:0]         sources;

  assign select[0] = uir[W_ALU0 + 8 +: 4];
  assign select[1] = uir[W_ALU0 + 4 +: 4];
  assign select[2] = uir[W_ALU1 + 8 +: 4];
  assign select[3] = uir[W_ALU1 + 4 +: 4];
  assign select[4] = uir[W_LOGIC + 7 +: 4];
  assign select[5] = uir[W_LOGIC + 3 +: 4];
  assign select[6] = uir[W_MUL + 5 +: 4];
  assign select[7] = uir[W_MUL + 1 +: 4];
  assign select[8] = uir[W_LS0 + 7 +: 4];
  assign select[9] = uir[W_LS0 + 3 +: 4];
  assign select[10] = uir[W_LS1 + 7 +: 4];
  assign select[11] = uir[W_LS1 + 3 +: 4];
  assign select[12] = uir[W_FMA0 + 10 +: 4];
  assign select[13] = uir[W_FMA0 + 6 +: 4];
  assign select[14] = uir[W_FMA0 + 2 +: 4];

  for (genvar index = 0; index < OPERANDS; index++) begin : g_operand
    pcc_operand_sel u_operand_sel (
      .sel(select[index]),
      .sources(sources),
      .operand(operand[index])
    );
  end

  // issue, decoded straight from the uir for the unit clock gates
  logic alu0_issue;
  logic alu1_issue;
  logic logic_issue;
  logic mul_issue;
  logic fma0_issue;
  logic [1:0] ls_issue;

  assign alu0_issue = select[0] != SRC_NONE;
  assign alu1_issue = select[2] != SRC_NONE;
  assign logic_issue = (select[4] != SRC_NONE) & ~control;
  assign mul_issue = (select[6] != SRC_NONE) & ~control;
  assign ls_issue[0] = select[8] != SRC_NONE;
  assign ls_issue[1] = select[10] != SRC_NONE;
  assign fma0_issue = select[12] != SRC_NONE;

  // units
  logic [31:0] alu0_result;
  logic [31:0] alu1_result;
  logic [31:0] logic_result;
  logic [31:0] mul_result;
  logic [31:0] ls0_result;
  logic [31:0] ls1_result;
  logic [31:0] fma0_result;
  logic [31:0] fma1_result;
  logic        fma0_busy;
  logic        fma1_busy;

  pcc_alu u_alu0 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(alu0_issue),
    .op(uir[W_ALU0 +: 4]),
    .a(operand[0]),
    .b(operand[1]),
    .result(alu0_result),
    .p0(alu0_p0),
    .p1()
  );

  pcc_alu u_alu1 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(alu1_issue),
    .op(uir[W_ALU1 +: 4]),
    .a(operand[2]),
    .b(operand[3]),
    .result(alu1_result),
    .p0(),
    .p1()
  );

  pcc_logic u_logic (
    .clk(clk),
    .issue(logic_issue),
    .op(uir[W_LOGIC +: 3]),
    .a(operand[4]),
    .b(operand[5]),
    .result(logic_result)
  );

  pcc_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .issue(mul_issue),
    .op(uir[W_MUL]),
    .a(operand[6]),
    .b(operand[7]),
    .result(mul_result),
    .busy(mul_busy)
  );

  pcc_fma u_fma0 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(fma0_issue),
    .op(uir[W_FMA0 +: 2]),
    .a(operand[12]),
    .b(operand[13]),
    .c(operand[14]),
    .result(fma0_result),
    .busy(fma0_busy)
  );

  // with one fma unit the second one and its three selects are left out, and source 7 reads zero
  if (FMA_UNITS == 2) begin : g_fma1
    logic fma1_issue;

    assign select[15] = uir[W_FMA1 + 10 +: 4];
    assign select[16] = uir[W_FMA1 + 6 +: 4];
    assign select[17] = uir[W_FMA1 + 2 +: 4];
    assign fma1_issue = select[15] != SRC_NONE;

    pcc_fma u_fma1 (
      .clk(clk),
      .rst_n(rst_n),
      .issue(fma1_issue),
      .op(uir[W_FMA1 +: 2]),
      .a(operand[15]),
      .b(operand[16]),
      .c(operand[17]),
      .result(fma1_result),
      .busy(fma1_busy)
    );
  end else begin : g_no_fma1
    assign fma1_result = 32'h0000_0000;
    assign fma1_busy = 1'b0;
  end

  assign fma_busy = fma0_busy | fma1_busy;

  // register file
  logic [31:0] rf_rdata0;
  logic [31:0] rf_rdata1;
  logic [31:0] rf_rdata2;
  logic [31:0] rf_rdata3;
  logic [3:0]  write_source0;
  logic [3:0]  write_source1;
  logic [31:0] crossbar_wdata0;
  logic [31:0] crossbar_wdata1;
  logic [31:0] rf_wdata0;
  logic [31:0] rf_wdata1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;

  assign write_source0 = uir[W_WSRC0 +: 4];
  assign write_source1 = uir[W_WSRC1 +: 4];

  // sources 0-11 through the crossbar slice, then load data and immediate
  pcc_operand_sel u_write_source0 (
    .sel(write_source0),
    .sources(sources),
    .operand(crossbar_wdata0)
  );

  pcc_operand_sel u_write_source1 (
    .sel(write_source1),
    .sources(sources),
    .operand(crossbar_wdata1)
  );

  assign rf_wdata0 = crossbar_wdata0 | ({32{write_source0 == SRC_LDR0}} & load_data0) | ({32{write_source0 == SRC_LDR1}} & load_data1) | ({32{write_source0 == SRC_IMM}} & {16'h0000, immediate});
  assign rf_wdata1 = crossbar_wdata1 | ({32{write_source1 == SRC_LDR0}} & load_data0) | ({32{write_source1 == SRC_LDR1}} & load_data1) | ({32{write_source1 == SRC_IMM}} & {immediate, 16'h0000});

  pcc_regfile u_regfile (
    .clk(clk),
    .read_enable(fetch_valid),
    .raddr0(fetch_word[W_RADDR0 +: 4]),
    .raddr1(fetch_word[W_RADDR1 +: 4]),
    .raddr2(fetch_word[W_RADDR2 +: 4]),
    .raddr3(fetch_word[W_RADDR3 +: 4]),
    .rdata0(rf_rdata0),
    .rdata1(rf_rdata1),
    .rdata2(rf_rdata2),
    .rdata3(rf_rdata3),
    .we0(write_source0 != SRC_NONE),
    .waddr0(uir[W_WADDR0 +: 4]),
    .wdata0(rf_wdata0),
    .we1(write_source1 != SRC_NONE),
    .waddr1(uir[W_WADDR1 +: 4]),
    .wdata1(rf_wdata1)
  );

  // crossbar sources
  assign sources[SRC_ALU0] = alu0_result;
  assign sources[SRC_ALU1] = alu1_result;
  assign sources[SRC_LOGIC] = logic_result;
  assign sources[SRC_MUL] = mul_result;
  assign sources[SRC_LS0] = ls0_result;
  assign sources[SRC_LS1] = ls1_result;
  assign sources[SRC_FMA0] = fma0_result;
  assign sources[SRC_FMA1] = fma1_result;
  assign sources[SRC_RF0] = rf_rdata0;
  assign sources[SRC_RF1] = rf_rdata1;
  assign sources[SRC_RF2] = rf_rdata2;
  assign sources[SRC_RF3] = rf_rdata3;

  // load/store ports
  logic [1:0]       ls_mem_enable;
  logic [1:0]       ls_mem_write;
  logic [1:0][5:0]  ls_mem_bank;
  logic [1:0][7:0]  ls_mem_row;
  logic [1:0][31:0] ls_mem_wdata;
  logic [1:0][5:0]  ls_read_bank;
  logic [1:0][63:0] ls_read_data;

  pcc_lsu u_lsu (
    .clk(clk),
    .rst_n(rst_n),
    .owner(flags[4:0]),
    .issue(ls_issue),
    .op({uir[W_LS1 +: 3], uir[W_LS0 +: 3]}),
    .address({operand[10], operand[8]}),
    .store_data({operand[11], operand[9]}),
    .mem_enable(ls_mem_enable),
    .mem_write(ls_mem_write),
    .mem_bank(ls_mem_bank),
    .mem_row(ls_mem_row),
    .mem_wdata(ls_mem_wdata),
    .read_bank(ls_read_bank),
    .read_data(ls_read_data),
    .result0(ls0_result),
    .result1(ls1_result),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .busy(ls_busy),
    .access_error(access_error),
    .conflict_error(conflict_error)
  );

  // host port
  logic         host_mem_enable;
  logic         host_mem_write;
  logic [5:0]   host_mem_bank;
  logic [7:0]   host_mem_row;
  logic [63:0]  host_mem_wdata;
  logic [5:0]   host_read_bank;
  logic [63:0]  host_mem_rdata;

  pcc_host_if u_host_if (
    .clk(clk),
    .rst_n(rst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_wstrb(host_wstrb),
    .host_last(host_last),
    .host_gnt(host_gnt),
    .host_rvalid(host_rvalid),
    .host_err(host_err),
    .host_rdata(host_rdata),
    .owner(flags[4:0]),
    .quiet(quiet),
    .mem_enable(host_mem_enable),
    .mem_write(host_mem_write),
    .mem_bank(host_mem_bank),
    .mem_row(host_mem_row),
    .mem_wdata(host_mem_wdata),
    .read_bank(host_read_bank),
    .mem_rdata(host_mem_rdata),
    .ucode_enable(host_ucode_enable),
    .ucode_write(host_ucode_write),
    .ucode_addr(host_ucode_addr),
    .ucode_wdata(host_ucode_wdata),
    .ucode_rdata(fetch_word)
  );

  // data memories
  pcc_local_mem u_local_mem (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(ls_mem_enable),
    .port_write(ls_mem_write),
    .port_bank(ls_mem_bank),
    .port_row(ls_mem_row),
    .port_wdata(ls_mem_wdata),
    .port_read_bank(ls_read_bank),
    .port_rdata(ls_read_data),
    .host_enable(host_mem_enable),
    .host_write(host_mem_write),
    .host_bank(host_mem_bank),
    .host_row(host_mem_row),
    .host_wdata(host_mem_wdata),
    .host_read_bank(host_read_bank),
    .host_rdata(host_mem_rdata)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_busy <= 1'b0;
      ctl_waiting <= 1'b0;
      ctl_quiet <= 1'b1;
      ctl_done <= 1'b0;
      ctl_flags <= 8'h00;
      ctl_err <= 2'b00;
    end else begin
      ctl_busy <= busy;
      ctl_waiting <= waiting;
      ctl_quiet <= quiet;
      ctl_done <= done & quiet;
      ctl_flags <= flags;
      ctl_err <= error;
    end
  end

endmodule
