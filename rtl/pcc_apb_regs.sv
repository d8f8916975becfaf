module pcc_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_seen,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4301;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd16, 4'(pcc_pkg::CLUSTERS), 4'(pcc_pkg::FMA_UNITS)};

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT
  } apb_state_t;

  apb_state_t  apb_state;
  logic        setup;
  logic        core_page;
  logic        local_page;
  logic [31:0] local_rdata;
  logic        local_mapped;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  logic        request;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_synced;

  logic        request_synced;
  logic        armed;
  logic        take;
  logic        ack;
  logic [31:0] response_rdata;
  logic        response_err;

  // apb side
  assign setup = apb_psel && !apb_penable && (apb_state == APB_IDLE);
  assign local_page = apb_paddr[11:8] == 4'h0;
  assign core_page = apb_paddr[11:8] == 4'h1;

  always_comb begin
    local_mapped = 1'b1;
    case (apb_paddr[7:2])
      6'h00: local_rdata = ID_VALUE;
      6'h01: local_rdata = CONFIG_VALUE;
      6'h02: local_rdata = {31'd0, core_reset_seen};
      default: begin
        local_rdata = 32'd0;
        local_mapped = 1'b0;
      end
    endcase
  end

  // an access ends at once when it is local, unmapped or meets a core reset
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'd0;
    case (apb_state)
      APB_IDLE: begin
        if (setup && !core_page) begin
          finish = 1'b1;
          finish_error = !(local_page && local_mapped);
          finish_rdata = local_rdata;
        end else if (setup && core_reset_seen) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      APB_START: begin
        if (core_reset_seen) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      APB_WAIT: begin
        if (core_reset_seen) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (ack_synced) begin
          finish = 1'b1;
          finish_error = response_err;
          finish_rdata = response_rdata;
        end
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (setup && core_page && !core_reset_seen) begin
            apb_state <= APB_START;
          end
        end
        APB_START: begin
          if (core_reset_seen) begin
            apb_state <= APB_IDLE;
          end else if (!ack_synced) begin
            apb_state <= APB_WAIT;
            request <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (finish) begin
            apb_state <= APB_IDLE;
            request <= 1'b0;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held until the core has taken the request
  always_ff @(posedge pclk) begin
    if ((apb_state == APB_START) && !core_reset_seen && !ack_synced) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= finish;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn || finish) begin
      apb_pslverr <= presetn && finish_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (finish) begin
      apb_prdata <= finish_rdata;
    end
  end

  // reset value 1, so an acknowledge left high by the core is awaited
  pcc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(ack),
    .q(ack_synced)
  );

  // core side, with reset value 1 so a request is taken only after it was seen low
  pcc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  assign take = request_synced && armed && !ack && !reg_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      reg_access <= 1'b0;
    end else begin
      reg_access <= take;
      if (!request_synced) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else if (reg_access) begin
        ack <= 1'b1;
      end
    end
  end

  // the hold registers are steady while the request is high
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      response_rdata <= reg_rdata;
      response_err <= reg_err;
    end
  end

endmodule
