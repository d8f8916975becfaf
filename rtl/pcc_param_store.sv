module pcc_param_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        axi_req,
  output logic        axi_ready,
  input  logic        axi_we,
  input  logic [10:0] axi_row,
  input  logic [1:0]  axi_word_en,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  output logic        axi_rvalid,
  output logic        axi_err,

  input  logic        fan_req,
  output logic        fan_ready,
  input  logic [10:0] fan_row,
  input  logic        fan_start,
  output logic        fan_rvalid,
  output logic [1:0]  fan_double,

  output logic [63:0] rdata,

  input  logic [6:0]  inject_check,
  input  logic        inject_armed,
  output logic        inject_taken,
  input  logic        count_clear,
  output logic [31:0] ecc_count,
  output logic        double_event
);

  logic        rmw_busy;
  logic        axi_take;
  logic        fan_take;
  logic [10:0] request_row;
  logic [1:0]  new_read;
  logic [1:0]  new_write;
  logic [1:0]  new_rmw;

  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [10:0] macro_row [2];
  logic [38:0] macro_wdata [2];
  logic [38:0] macro_rdata [2];

  logic [1:0]  ce_next;
  logic [1:0]  we_next;
  logic [10:0] row_next;
  logic [31:0] write_word [2];
  logic [6:0]  write_check [2];
  logic [1:0]  inject_bank;

  logic        stage1_valid;
  logic        stage1_fan;
  logic [1:0]  stage1_read;
  logic [1:0]  stage1_rmw;
  logic        stage2_valid;
  logic        stage2_fan;
  logic [1:0]  stage2_read;
  logic [1:0]  stage2_rmw;
  logic        stage3_valid;
  logic        stage3_fan;
  logic [1:0]  stage3_read;
  logic [1:0]  stage3_rmw;

  logic [10:0] rmw_row;
  logic [31:0] rmw_data [2];
  logic [3:0]  rmw_strb [2];

  logic [31:0] corrected [2];
  logic [1:0]  single_error;
  logic [1:0]  double_error;
  logic [31:0] merged [2];
  logic [1:0]  used;
  logic [1:0]  write_back;
  logic        write_back_cycle;
  logic        count_enable;
  logic [1:0]  single_event;
  logic [1:0]  double_event_bank;

  logic        fan_drop;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic        single_load;
  logic        double_load;
  logic [16:0] single_sum;
  logic [16:0] double_sum;

  // write-back first, then axi, then fan-out
  assign axi_ready = !rmw_busy;
  assign fan_ready = !rmw_busy && !axi_req;
  assign axi_take = axi_req && !rmw_busy;
  assign fan_take = fan_req && !rmw_busy && !axi_req;
  assign request_row = axi_take ? axi_row : fan_row;

  for (genvar b = 0; b < 2; b++) begin : g_request
    logic [3:0] strobes;
    logic       active;
    assign strobes = axi_wstrb[4*b +: 4];
    assign active = axi_take && axi_word_en[b] && (!axi_we || (strobes != 4'h0));
    assign new_write[b] = active && axi_we && (strobes == 4'hf);
    assign new_rmw[b] = active && axi_we && (strobes != 4'hf);
    assign new_read[b] = fan_take || (active && !new_write[b]);
  end

  // write-back of a read-modify-write in stage 3
  assign write_back_cycle = stage3_valid && (stage3_rmw != 2'b00);
  assign write_back = {2{stage3_valid}} & stage3_rmw & ~double_error;

  for (genvar b = 0; b < 2; b++) begin : g_merge
    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign merged[b][8*k +: 8] = rmw_strb[b][k] ? rmw_data[b][8*k +: 8] : corrected[b][8*k +: 8];
    end
  end

  assign ce_next = write_back_cycle ? write_back : (new_read | new_write);
  assign we_next = write_back_cycle ? write_back : new_write;
  assign row_next = write_back_cycle ? rmw_row : request_row;

  // the next word written takes the injected check bits, bank 0 first
  assign inject_bank[0] = inject_armed && we_next[0];
  assign inject_bank[1] = inject_armed && we_next[1] && !we_next[0];
  assign inject_taken = inject_armed && (we_next != 2'b00);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pcc_secded_enc u_enc (
      .data(write_word[b]),
      .check(write_check[b])
    );

    assign write_word[b] = write_back_cycle ? merged[b] : axi_wdata[32*b +: 32];

    // macro inputs from flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[b] <= 1'b0;
      end else begin
        macro_ce[b] <= ce_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (ce_next[b]) begin
        macro_we[b] <= we_next[b];
        macro_row[b] <= row_next;
      end
    end

    always_ff @(posedge clk) begin
      if (we_next[b]) begin
        macro_wdata[b] <= {write_check[b] ^ (inject_bank[b] ? inject_check : 7'd0), write_word[b]};
      end
    end

    pcc_sram_2048x39 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ce(macro_ce[b]),
      .we(macro_we[b]),
      .addr(macro_row[b]),
      .wdata(macro_wdata[b]),
      .rdata(macro_rdata[b])
    );

    // macro output decoded in stage 2, corrected in stage 3
    pcc_secded_dec u_dec (
      .clk(clk),
      .load(stage2_valid && stage2_read[b]),
      .codeword(macro_rdata[b]),
      .data(corrected[b]),
      .single_error(single_error[b]),
      .double_error(double_error[b])
    );
  end

  // read-modify-write holds off new requests until its write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
    end else if (write_back_cycle) begin
      rmw_busy <= 1'b0;
    end else if (new_rmw != 2'b00) begin
      rmw_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_rmw != 2'b00) begin
      rmw_row <= axi_row;
      rmw_data[0] <= axi_wdata[31:0];
      rmw_data[1] <= axi_wdata[63:32];
      rmw_strb[0] <= axi_wstrb[3:0];
      rmw_strb[1] <= axi_wstrb[7:4];
    end
  end

  // request tags through the macro and decode stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= axi_take || fan_take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_take || fan_take) begin
      stage1_fan <= fan_take;
      stage1_read <= new_read;
      stage1_rmw <= new_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_fan <= stage1_fan;
      stage2_read <= stage1_read;
      stage2_rmw <= stage1_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_fan <= stage2_fan;
      stage3_read <= stage2_read;
      stage3_rmw <= stage2_rmw;
    end
  end

  // responses
  assign used = {2{stage3_valid}} & stage3_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      fan_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= stage3_valid && !stage3_fan;
      fan_rvalid <= stage3_valid && stage3_fan;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      rdata[31:0] <= used[0] ? corrected[0] : 32'd0;
      rdata[63:32] <= used[1] ? corrected[1] : 32'd0;
      axi_err <= (used & double_error) != 2'b00;
      fan_double <= used & double_error;
    end
  end

  // words read by a fan-out after its stopping word are not counted
  always_ff @(posedge clk) begin
    if (!rst_n || fan_start) begin
      fan_drop <= 1'b0;
    end else if (stage3_valid && stage3_fan && ((used & double_error) != 2'b00)) begin
      fan_drop <= 1'b1;
    end
  end

  // saturating error counters, and an error in the clearing cycle still counts
  assign count_enable = !(stage3_fan && fan_drop);
  assign single_event = used & single_error & {2{count_enable}};
  assign double_event_bank = used & double_error & {2{count_enable}};
  assign double_event = double_event_bank != 2'b00;

  assign single_sum = (count_clear ? 17'd0 : {1'b0, single_count}) + {16'd0, single_event[0]} + {16'd0, single_event[1]};
  assign double_sum = (count_clear ? 17'd0 : {1'b0, double_count}) + {16'd0, double_event_bank[0]} + {16'd0, double_event_bank[1]};
  assign single_load = !rst_n || count_clear || (single_event != 2'b00);
  assign double_load = !rst_n || count_clear || double_event;

  always_ff @(posedge clk) begin
    if (single_load) begin
      if (!rst_n) begin
        single_count <= 16'd0;
      end else if (single_sum[16]) begin
        single_count <= 16'hffff;
      end else begin
        single_count <= single_sum[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (double_load) begin
      if (!rst_n) begin
        double_count <= 16'd0;
      end else if (double_sum[16]) begin
        double_count <= 16'hffff;
      end else begin
        double_count <= double_sum[15:0];
      end
    end
  end

  assign ecc_count = {double_count, single_count};

endmodule
