module pcc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [3:0]   s_axi_awid,
  input  logic [19:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [19:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [263:0] cam_in_data,
  input  logic         cam_in_valid,
  output logic [263:0] cam_out_data,
  output logic         cam_out_valid,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic             core_rst_n;
  logic [3:0]       cluster_rst_n;
  logic             core_reset_seen;

  // axi slave to arbiters and store
  logic [3:0]       axi_host_req;
  logic [3:0]       axi_host_owned;
  logic [3:0]       axi_host_ready;
  logic             axi_host_we;
  logic [12:0]      axi_host_addr;
  logic [63:0]      axi_host_wdata;
  logic [7:0]       axi_host_wstrb;
  logic             axi_host_last;
  logic [3:0]       axi_host_rvalid;
  logic             axi_store_req;
  logic             axi_store_ready;
  logic             axi_store_we;
  logic [10:0]      axi_store_row;
  logic [1:0]       axi_store_word_en;
  logic [63:0]      axi_store_wdata;
  logic [7:0]       axi_store_wstrb;
  logic             axi_store_rvalid;
  logic             axi_store_err;
  logic [63:0]      store_rdata;

  // fan-out
  logic             fanout_load;
  logic             fanout_go;
  logic [3:0]       fanout_targets_next;
  logic [10:0]      fanout_source_row;
  logic [8:0]       fanout_destination;
  logic [9:0]       fanout_length;
  logic             fanout_busy;
  logic             fanout_finished_ok;
  logic             fanout_stopped_double;
  logic             fanout_stopped_refused;
  logic [3:0]       fanout_targets;
  logic [11:0]      fanout_error_addr;
  logic             fanout_ended;
  logic             fan_store_req;
  logic             fan_store_ready;
  logic [10:0]      fan_store_row;
  logic             fan_store_start;
  logic             fan_store_rvalid;
  logic [1:0]       fan_store_double;
  logic [3:0]       fan_host_req;
  logic [3:0]       fan_host_ready;
  logic [8:0]       fan_host_word;
  logic [63:0]      fan_host_wdata;
  logic [3:0]       fan_host_rvalid;

  // register access
  logic             reg_access;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_err;
  logic             ecc_count_clear;
  logic [31:0]      ecc_count;
  logic             ecc_double_event;
  logic [6:0]       inject_check;
  logic             inject_armed;
  logic             inject_taken;

  // arbiter responses
  logic [3:0]       resp_err;
  logic [3:0][63:0] resp_rdata;

  // cluster ports
  logic [3:0]       host_req;
  logic [3:0]       host_we;
  logic [3:0][12:0] host_addr;
  logic [3:0][63:0] host_wdata;
  logic [3:0][7:0]  host_wstrb;
  logic [3:0]       host_last;
  logic [3:0]       host_gnt;
  logic [3:0]       host_rvalid;
  logic [3:0]       host_err;
  logic [3:0][63:0] host_rdata;
  logic [3:0]       ctl_start;
  logic [3:0]       ctl_halt;
  logic [3:0][7:0]  ctl_flag_set;
  logic [3:0][7:0]  ctl_flag_clr;
  logic [3:0]       ctl_busy;
  logic [3:0]       ctl_waiting;
  logic [3:0]       ctl_quiet;
  logic [3:0]       ctl_done;
  logic [3:0][7:0]  ctl_flags;
  logic [3:0][1:0]  ctl_err;
  logic [4:0][7:0]  scan_chain;

  pcc_reset_sync u_reset_sync (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .cluster_rst_n(cluster_rst_n),
    .core_reset_seen(core_reset_seen)
  );

  pcc_axi_slave u_axi_slave (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_arid(s_axi_arid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .host_req(axi_host_req),
    .host_owned(axi_host_owned),
    .host_ready(axi_host_ready),
    .host_we(axi_host_we),
    .host_addr(axi_host_addr),
    .host_wdata(axi_host_wdata),
    .host_wstrb(axi_host_wstrb),
    .host_last(axi_host_last),
    .host_rvalid(axi_host_rvalid),
    .host_err(resp_err),
    .host_rdata(resp_rdata),
    .store_req(axi_store_req),
    .store_ready(axi_store_ready),
    .store_we(axi_store_we),
    .store_row(axi_store_row),
    .store_word_en(axi_store_word_en),
    .store_wdata(axi_store_wdata),
    .store_wstrb(axi_store_wstrb),
    .store_rvalid(axi_store_rvalid),
    .store_err(axi_store_err),
    .store_rdata(store_rdata)
  );

  pcc_param_store u_param_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axi_req(axi_store_req),
    .axi_ready(axi_store_ready),
    .axi_we(axi_store_we),
    .axi_row(axi_store_row),
    .axi_word_en(axi_store_word_en),
    .axi_wdata(axi_store_wdata),
    .axi_wstrb(axi_store_wstrb),
    .axi_rvalid(axi_store_rvalid),
    .axi_err(axi_store_err),
    .fan_req(fan_store_req),
    .fan_ready(fan_store_ready),
    .fan_row(fan_store_row),
    .fan_start(fan_store_start),
    .fan_rvalid(fan_store_rvalid),
    .fan_double(fan_store_double),
    .rdata(store_rdata),
    .inject_check(inject_check),
    .inject_armed(inject_armed),
    .inject_taken(inject_taken),
    .count_clear(ecc_count_clear),
    .ecc_count(ecc_count),
    .double_event(ecc_double_event)
  );

  pcc_fanout u_fanout (
    .clk(clk),
    .rst_n(core_rst_n),
    .load(fanout_load),
    .go(fanout_go),
    .load_targets(fanout_targets_next),
    .source_row(fanout_source_row),
    .destination_word(fanout_destination),
    .length(fanout_length),
    .busy(fanout_busy),
    .finished_ok(fanout_finished_ok),
    .stopped_double(fanout_stopped_double),
    .stopped_refused(fanout_stopped_refused),
    .targets(fanout_targets),
    .error_addr(fanout_error_addr),
    .ended(fanout_ended),
    .store_req(fan_store_req),
    .store_ready(fan_store_ready),
    .store_row(fan_store_row),
    .store_start(fan_store_start),
    .store_rvalid(fan_store_rvalid),
    .store_rdata(store_rdata),
    .store_double(fan_store_double),
    .host_req(fan_host_req),
    .host_ready(fan_host_ready),
    .host_word(fan_host_word),
    .host_wdata(fan_host_wdata),
    .host_rvalid(fan_host_rvalid),
    .host_err(resp_err)
  );

  pcc_apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_reset_seen(core_reset_seen),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  pcc_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(reg_access),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .rdata(reg_rdata),
    .err(reg_err),
    .ctl_start(ctl_start),
    .ctl_halt(ctl_halt),
    .ctl_flag_set(ctl_flag_set),
    .ctl_flag_clr(ctl_flag_clr),
    .ctl_busy(ctl_busy),
    .ctl_waiting(ctl_waiting),
    .ctl_quiet(ctl_quiet),
    .ctl_done(ctl_done),
    .ctl_flags(ctl_flags),
    .ctl_err(ctl_err),
    .fanout_load(fanout_load),
    .fanout_go(fanout_go),
    .fanout_targets_next(fanout_targets_next),
    .fanout_source_row(fanout_source_row),
    .fanout_destination(fanout_destination),
    .fanout_length(fanout_length),
    .fanout_busy(fanout_busy),
    .fanout_finished_ok(fanout_finished_ok),
    .fanout_stopped_double(fanout_stopped_double),
    .fanout_stopped_refused(fanout_stopped_refused),
    .fanout_targets(fanout_targets),
    .fanout_error_addr(fanout_error_addr),
    .fanout_ended(fanout_ended),
    .ecc_count_clear(ecc_count_clear),
    .ecc_count(ecc_count),
    .ecc_double_event(ecc_double_event),
    .inject_check(inject_check),
    .inject_armed(inject_armed),
    .inject_taken(inject_taken),
    .irq(irq)
  );

  pcc_thru_pipe u_thru_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(cam_in_valid),
    .in_data(cam_in_data),
    .out_valid(cam_out_valid),
    .out_data(cam_out_data)
  );

  // clk chains run through every cluster in turn; the top segments and
  // the pclk chain are stitched after synthesis
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8] = 1'b0;

  pcc_host_arb u_host_arb0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_req(axi_host_req[0]),
    .axi_owned(axi_host_owned[0]),
    .axi_ready(axi_host_ready[0]),
    .axi_we(axi_host_we),
    .axi_addr(axi_host_addr),
    .axi_wdata(axi_host_wdata),
    .axi_wstrb(axi_host_wstrb),
    .axi_last(axi_host_last),
    .axi_rvalid(axi_host_rvalid[0]),
    .fan_req(fan_host_req[0]),
    .fan_ready(fan_host_ready[0]),
    .fan_word(fan_host_word),
    .fan_wdata(fan_host_wdata),
    .fan_rvalid(fan_host_rvalid[0]),
    .resp_err(resp_err[0]),
    .resp_rdata(resp_rdata[0]),
    .host_req(host_req[0]),
    .host_we(host_we[0]),
    .host_addr(host_addr[0]),
    .host_wdata(host_wdata[0]),
    .host_wstrb(host_wstrb[0]),
    .host_last(host_last[0]),
    .host_gnt(host_gnt[0]),
    .host_rvalid(host_rvalid[0]),
    .host_err(host_err[0]),
    .host_rdata(host_rdata[0])
  );

  pcc_host_arb u_host_arb1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_req(axi_host_req[1]),
    .axi_owned(axi_host_owned[1]),
    .axi_ready(axi_host_ready[1]),
    .axi_we(axi_host_we),
    .axi_addr(axi_host_addr),
    .axi_wdata(axi_host_wdata),
    .axi_wstrb(axi_host_wstrb),
    .axi_last(axi_host_last),
    .axi_rvalid(axi_host_rvalid[1]),
    .fan_req(fan_host_req[1]),
    .fan_ready(fan_host_ready[1]),
    .fan_word(fan_host_word),
    .fan_wdata(fan_host_wdata),
    .fan_rvalid(fan_host_rvalid[1]),
    .resp_err(resp_err[1]),
    .resp_rdata(resp_rdata[1]),
    .host_req(host_req[1]),
    .host_we(host_we[1]),
    .host_addr(host_addr[1]),
    .host_wdata(host_wdata[1]),
    .host_wstrb(host_wstrb[1]),
    .host_last(host_last[1]),
    .host_gnt(host_gnt[1]),
    .host_rvalid(host_rvalid[1]),
    .host_err(host_err[1]),
    .host_rdata(host_rdata[1])
  );

  pcc_host_arb u_host_arb2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_req(axi_host_req[2]),
    .axi_owned(axi_host_owned[2]),
    .axi_ready(axi_host_ready[2]),
    .axi_we(axi_host_we),
    .axi_addr(axi_host_addr),
    .axi_wdata(axi_host_wdata),
    .axi_wstrb(axi_host_wstrb),
    .axi_last(axi_host_last),
    .axi_rvalid(axi_host_rvalid[2]),
    .fan_req(fan_host_req[2]),
    .fan_ready(fan_host_ready[2]),
    .fan_word(fan_host_word),
    .fan_wdata(fan_host_wdata),
    .fan_rvalid(fan_host_rvalid[2]),
    .resp_err(resp_err[2]),
    .resp_rdata(resp_rdata[2]),
    .host_req(host_req[2]),
    .host_we(host_we[2]),
    .host_addr(host_addr[2]),
    .host_wdata(host_wdata[2]),
    .host_wstrb(host_wstrb[2]),
    .host_last(host_last[2]),
    .host_gnt(host_gnt[2]),
    .host_rvalid(host_rvalid[2]),
    .host_err(host_err[2]),
    .host_rdata(host_rdata[2])
  );

  pcc_host_arb u_host_arb3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_req(axi_host_req[3]),
    .axi_owned(axi_host_owned[3]),
    .axi_ready(axi_host_ready[3]),
    .axi_we(axi_host_we),
    .axi_addr(axi_host_addr),
    .axi_wdata(axi_host_wdata),
    .axi_wstrb(axi_host_wstrb),
    .axi_last(axi_host_last),
    .axi_rvalid(axi_host_rvalid[3]),
    .fan_req(fan_host_req[3]),
    .fan_ready(fan_host_ready[3]),
    .fan_word(fan_host_word),
    .fan_wdata(fan_host_wdata),
    .fan_rvalid(fan_host_rvalid[3]),
    .resp_err(resp_err[3]),
    .resp_rdata(resp_rdata[3]),
    .host_req(host_req[3]),
    .host_we(host_we[3]),
    .host_addr(host_addr[3]),
    .host_wdata(host_wdata[3]),
    .host_wstrb(host_wstrb[3]),
    .host_last(host_last[3]),
    .host_gnt(host_gnt[3]),
    .host_rvalid(host_rvalid[3]),
    .host_err(host_err[3]),
    .host_rdata(host_rdata[3])
  );

  pcc_cluster u_cluster0 (
    .clk(clk),
    .rst_n(cluster_rst_n[0]),
    .host_req(host_req[0]),
    .host_we(host_we[0]),
    .host_addr(host_addr[0]),
    .host_wdata(host_wdata[0]),
    .host_wstrb(host_wstrb[0]),
    .host_last(host_last[0]),
    .host_gnt(host_gnt[0]),
    .host_rvalid(host_rvalid[0]),
    .host_err(host_err[0]),
    .host_rdata(host_rdata[0]),
    .ctl_start(ctl_start[0]),
    .ctl_halt(ctl_halt[0]),
    .ctl_flag_set(ctl_flag_set[0]),
    .ctl_flag_clr(ctl_flag_clr[0]),
    .ctl_busy(ctl_busy[0]),
    .ctl_waiting(ctl_waiting[0]),
    .ctl_quiet(ctl_quiet[0]),
    .ctl_done(ctl_done[0]),
    .ctl_flags(ctl_flags[0]),
    .ctl_err(ctl_err[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  pcc_cluster u_cluster1 (
    .clk(clk),
    .rst_n(cluster_rst_n[1]),
    .host_req(host_req[1]),
    .host_we(host_we[1]),
    .host_addr(host_addr[1]),
    .host_wdata(host_wdata[1]),
    .host_wstrb(host_wstrb[1]),
    .host_last(host_last[1]),
    .host_gnt(host_gnt[1]),
    .host_rvalid(host_rvalid[1]),
    .host_err(host_err[1]),
    .host_rdata(host_rdata[1]),
    .ctl_start(ctl_start[1]),
    .ctl_halt(ctl_halt[1]),
    .ctl_flag_set(ctl_flag_set[1]),
    .ctl_flag_clr(ctl_flag_clr[1]),
    .ctl_busy(ctl_busy[1]),
    .ctl_waiting(ctl_waiting[1]),
    .ctl_quiet(ctl_quiet[1]),
    .ctl_done(ctl_done[1]),
    .ctl_flags(ctl_flags[1]),
    .ctl_err(ctl_err[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  pcc_cluster u_cluster2 (
    .clk(clk),
    .rst_n(cluster_rst_n[2]),
    .host_req(host_req[2]),
    .host_we(host_we[2]),
    .host_addr(host_addr[2]),
    .host_wdata(host_wdata[2]),
    .host_wstrb(host_wstrb[2]),
    .host_last(host_last[2]),
    .host_gnt(host_gnt[2]),
    .host_rvalid(host_rvalid[2]),
    .host_err(host_err[2]),
    .host_rdata(host_rdata[2]),
    .ctl_start(ctl_start[2]),
    .ctl_halt(ctl_halt[2]),
    .ctl_flag_set(ctl_flag_set[2]),
    .ctl_flag_clr(ctl_flag_clr[2]),
    .ctl_busy(ctl_busy[2]),
    .ctl_waiting(ctl_waiting[2]),
    .ctl_quiet(ctl_quiet[2]),
    .ctl_done(ctl_done[2]),
    .ctl_flags(ctl_flags[2]),
    .ctl_err(ctl_err[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  pcc_cluster u_cluster3 (
    .clk(clk),
    .rst_n(cluster_rst_n[3]),
    .host_req(host_req[3]),
    .host_we(host_we[3]),
    .host_addr(host_addr[3]),
    .host_wdata(host_wdata[3]),
    .host_wstrb(host_wstrb[3]),
    .host_last(host_last[3]),
    .host_gnt(host_gnt[3]),
    .host_rvalid(host_rvalid[3]),
    .host_err(host_err[3]),
    .host_rdata(host_rdata[3]),
    .ctl_start(ctl_start[3]),
    .ctl_halt(ctl_halt[3]),
    .ctl_flag_set(ctl_flag_set[3]),
    .ctl_flag_clr(ctl_flag_clr[3]),
    .ctl_busy(ctl_busy[3]),
    .ctl_waiting(ctl_waiting[3]),
    .ctl_quiet(ctl_quiet[3]),
    .ctl_done(ctl_done[3]),
    .ctl_flags(ctl_flags[3]),
    .ctl_err(ctl_err[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

endmodule
