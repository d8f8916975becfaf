package pcc_pkg;

  // sizing
  localparam int FMA_UNITS = 2;
  localparam int CLUSTERS = 4;

  // operand select and register-file write source codes
  localparam logic [3:0] SRC_ALU0 = 4'd0;
  localparam logic [3:0] SRC_ALU1 = 4'd1;
  localparam logic [3:0] SRC_LOGIC = 4'd2;
  localparam logic [3:0] SRC_MUL = 4'd3;
  localparam logic [3:0] SRC_LS0 = 4'd4;
  localparam logic [3:0] SRC_LS1 = 4'd5;
  localparam logic [3:0] SRC_FMA0 = 4'd6;
  localparam logic [3:0] SRC_FMA1 = 4'd7;
  localparam logic [3:0] SRC_RF0 = 4'd8;
  localparam logic [3:0] SRC_RF1 = 4'd9;
  localparam logic [3:0] SRC_RF2 = 4'd10;
  localparam logic [3:0] SRC_RF3 = 4'd11;
  localparam logic [3:0] SRC_LDR0 = 4'd12;
  localparam logic [3:0] SRC_LDR1 = 4'd13;
  localparam logic [3:0] SRC_IMM = 4'd14;
  localparam logic [3:0] SRC_NONE = 4'd15;

  // sequencer field
  localparam logic [1:0] SEQ_NEXT = 2'd0;
  localparam logic [1:0] SEQ_ENDA = 2'd1;
  localparam logic [1:0] SEQ_ENDB = 2'd2;
  localparam logic [1:0] SEQ_CTRL = 2'd3;

  // control operations
  localparam logic [3:0] CTRL_NOP = 4'd0;
  localparam logic [3:0] CTRL_WAIT = 4'd1;
  localparam logic [3:0] CTRL_SETF = 4'd2;
  localparam logic [3:0] CTRL_CLRF = 4'd3;
  localparam logic [3:0] CTRL_LOOPA = 4'd4;
  localparam logic [3:0] CTRL_LOOPB = 4'd5;
  localparam logic [3:0] CTRL_BR = 4'd6;
  localparam logic [3:0] CTRL_BRT = 4'd7;
  localparam logic [3:0] CTRL_BRF = 4'd8;
  localparam logic [3:0] CTRL_HALT = 4'd9;

  // load/store operations
  localparam logic [2:0] LS_LD = 3'd0;
  localparam logic [2:0] LS_LDR = 3'd1;
  localparam logic [2:0] LS_LDP = 3'd2;
  localparam logic [2:0] LS_ST = 3'd3;

  // microcode word fields
  localparam int W_SEQ = 126;
  localparam int W_RADDR0 = 122;
  localparam int W_RADDR1 = 118;
  localparam int W_RADDR2 = 114;
  localparam int W_RADDR3 = 110;
  localparam int W_WADDR0 = 106;
  localparam int W_WSRC0 = 102;
  localparam int W_WADDR1 = 98;
  localparam int W_WSRC1 = 94;
  localparam int W_ALU0 = 82;
  localparam int W_ALU1 = 70;
  localparam int W_FMA0 = 56;
  localparam int W_FMA1 = 42;
  localparam int W_LS0 = 31;
  localparam int W_LS1 = 20;
  localparam int W_LOGIC = 9;
  localparam int W_MUL = 0;
  localparam int W_CTRL_OP = 16;
  localparam int W_IMM = 0;

  // every select and write source at 15, everything else 0
  localparam logic [127:0] IDLE_WORD = {2'b00, 16'h0000, 4'h0, 4'hf, 4'h0, 4'hf,
                                        4'hf, 4'hf, 4'h0, 4'hf, 4'hf, 4'h0,
                                        4'hf, 4'hf, 4'hf, 2'b00, 4'hf, 4'hf, 4'hf, 2'b00,
                                        4'hf, 4'hf, 3'b000, 4'hf, 4'hf, 3'b000,
                                        4'hf, 4'hf, 3'b000, 4'hf, 4'hf, 1'b0};

  // host address map pages
  localparam logic [3:0] PAGE_IN0 = 4'd0;
  localparam logic [3:0] PAGE_IN1 = 4'd1;
  localparam logic [3:0] PAGE_PAR = 4'd2;
  localparam logic [3:0] PAGE_RES0 = 4'd3;
  localparam logic [3:0] PAGE_RES1 = 4'd4;
  localparam logic [3:0] PAGE_UCODE = 4'd5;

  // owner flags
  localparam int FLAG_IN0 = 0;
  localparam int FLAG_IN1 = 1;
  localparam int FLAG_RES0 = 2;
  localparam int FLAG_RES1 = 3;
  localparam int FLAG_PAR = 4;

endpackage
