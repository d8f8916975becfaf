module pcc_lsu
  import pcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       owner,
  input  logic [1:0]       issue,
  input  logic [1:0][2:0]  op,
  input  logic [1:0][31:0] address,
  input  logic [1:0][31:0] store_data,
  output logic [1:0]       mem_enable,
  output logic [1:0]       mem_write,
  output logic [1:0][5:0]  mem_bank,
  output logic [1:0][7:0]  mem_row,
  output logic [1:0][31:0] mem_wdata,
  output logic [1:0][5:0]  read_bank,
  input  logic [1:0][63:0] read_data,
  output logic [31:0]      result0,
  output logic [31:0]      result1,
  output logic [31:0]      load_data0,
  output logic [31:0]      load_data1,
  output logic             busy,
  output logic             access_error,
  output logic             conflict_error
);

  // cycle 2 registers
  logic [1:0]       access_valid;
  logic [1:0][1:0]  access_op;
  logic [1:0][11:0] access_address;
  logic [1:0][31:0] access_data;

  // cycle 3 registers
  logic [1:0]       load_valid;
  logic [1:0][1:0]  load_op;
  logic [1:0]       load_half;

  // cycle 2 decode
  logic [1:0][5:0]  bank;
  logic [1:0]       result_space;
  logic [1:0]       store;
  logic [1:0]       pair;
  logic [1:0]       legal;
  logic [1:0]       granted;
  logic             conflict;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [1:0]  issue_op;
    logic [11:0] word;
    logic        input_space;
    logic        parameter_space;
    logic        owned;

    // ldp on port 1 is a plain load
    if (port == 0) begin : g_pair
      assign issue_op = op[port][1:0];
    end else begin : g_no_pair
      assign issue_op = (op[port][1:0] == LS_LDP[1:0]) ? LS_LD[1:0] : op[port][1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_valid[port] <= 1'b0;
      end else begin
        access_valid[port] <= issue[port] & ~op[port][2];
      end
    end

    always_ff @(posedge clk) begin
      if (issue[port]) begin
        access_op[port] <= issue_op;
        access_address[port] <= address[port][11:0];
        access_data[port] <= store_data[port];
      end
    end

    // address map
    assign word = access_address[port];
    assign input_space = word[11:10] == 2'b00;
    assign parameter_space = word[11:10] == 2'b01;
    assign result_space[port] = word[11:9] == 3'b100;
    assign bank[port][0] = input_space & ~word[9];
    assign bank[port][1] = input_space & word[9];
    assign bank[port][2] = parameter_space & ~word[9];
    assign bank[port][3] = parameter_space & word[9];
    assign bank[port][4] = result_space[port] & ~word[8];
    assign bank[port][5] = result_space[port] & word[8];
    assign owned = |(bank[port] & {owner[FLAG_RES1], owner[FLAG_RES0], owner[FLAG_PAR], owner[FLAG_PAR], owner[FLAG_IN1], owner[FLAG_IN0]});

    assign store[port] = access_op[port] == LS_ST[1:0];
    assign pair[port] = access_op[port] == LS_LDP[1:0];
    assign legal[port] = access_valid[port] & owned & ~(store[port] & ~result_space[port]) & ~(pair[port] & result_space[port]);

    assign mem_enable[port] = granted[port];
    assign mem_write[port] = store[port];
    assign mem_bank[port] = bank[port];
    assign mem_row[port] = result_space[port] ? word[7:0] : word[8:1];
    assign mem_wdata[port] = access_data[port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_valid[port] <= 1'b0;
      end else begin
        load_valid[port] <= access_valid[port] & ~store[port];
      end
    end

    // a refused or dropped load keeps an all-zero bank select, so it reads zero
    always_ff @(posedge clk) begin
      if (access_valid[port] & ~store[port]) begin
        load_op[port] <= access_op[port];
        load_half[port] <= ~result_space[port] & ~pair[port] & word[0];
        read_bank[port] <= granted[port] ? bank[port] : 6'b000000;
      end
    end
  end

  // port 0 goes ahead on a shared macro
  assign conflict = legal[0] & legal[1] & (|(bank[0] & bank[1]));
  assign granted[0] = legal[0];
  assign granted[1] = legal[1] & ~conflict;

  assign access_error = (access_valid[0] & ~legal[0]) | (access_valid[1] & ~legal[1]);
  assign conflict_error = conflict;
  assign busy = |access_valid | |load_valid;

  // cycle 3 lane select
  logic [31:0] word0;
  logic [31:0] word1;
  logic        pair_done;
  logic        load0_done;
  logic        load1_done;

  assign word0 = load_half[0] ? read_data[0][63:32] : read_data[0][31:0];
  assign word1 = load_half[1] ? read_data[1][63:32] : read_data[1][31:0];
  assign pair_done = load_valid[0] & (load_op[0] == LS_LDP[1:0]);
  assign load0_done = load_valid[0] & ((load_op[0] == LS_LD[1:0]) | (load_op[0] == LS_LDP[1:0]));
  assign load1_done = load_valid[1] & (load_op[1] == LS_LD[1:0]);

  assign load_data0 = (load_valid[0] & (load_op[0] == LS_LDR[1:0])) ? word0 : 32'h0000_0000;
  assign load_data1 = (load_valid[1] & (load_op[1] == LS_LDR[1:0])) ? word1 : 32'h0000_0000;

  always_ff @(posedge clk) begin
    if (load0_done) begin
      result0 <= word0;
    end
  end

  // the pair high word takes port 1's output register
  always_ff @(posedge clk) begin
    if (pair_done | load1_done) begin
      result1 <= pair_done ? read_data[0][63:32] : word1;
    end
  end

endmodule
