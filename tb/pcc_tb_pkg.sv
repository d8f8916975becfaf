`timescale 1ns / 1ps

package pcc_tb_pkg;

  typedef logic [127:0] uword_t;

  // operand selects and register-file write sources
  localparam int SEL_ALU0  = 0;
  localparam int SEL_LS0   = 4;
  localparam int SEL_LS1   = 5;
  localparam int SEL_RD0   = 8;
  localparam int SEL_RD1   = 9;
  localparam int SEL_ZERO  = 12;
  localparam int SEL_IDLE  = 15;
  localparam int SRC_IMM   = 14;

  // sequencer field
  localparam int SEQ_CTRL  = 3;

  // control operations
  localparam int C_NOP   = 0;
  localparam int C_WAIT  = 1;
  localparam int C_SETF  = 2;
  localparam int C_CLRF  = 3;
  localparam int C_LOOPA = 4;
  localparam int C_BR    = 6;
  localparam int C_HALT  = 9;

  // unit operations
  localparam int ALU_ADD  = 0;
  localparam int LS_LDP   = 2;
  localparam int LS_ST    = 3;

  // AXI byte addresses
  localparam logic [19:0] A_IN0   = 20'h0_0000;
  localparam logic [19:0] A_IN1   = 20'h0_1000;
  localparam logic [19:0] A_PAR   = 20'h0_2000;
  localparam logic [19:0] A_RES0  = 20'h0_3000;
  localparam logic [19:0] A_RES1  = 20'h0_4000;
  localparam logic [19:0] A_UC    = 20'h0_5000;
  localparam logic [19:0] A_STORE = 20'h4_0000;

  // APB offsets
  localparam logic [11:0] R_ID           = 12'h000;
  localparam logic [11:0] R_CONFIG       = 12'h004;
  localparam logic [11:0] R_RESET_STATUS = 12'h008;
  localparam logic [11:0] R_CLUSTER_CTRL = 12'h100;
  localparam logic [11:0] R_CLUSTER_STAT = 12'h104;
  localparam logic [11:0] R_FLAGS        = 12'h110;
  localparam logic [11:0] R_FANOUT_SRC   = 12'h120;
  localparam logic [11:0] R_FANOUT_DST   = 12'h124;
  localparam logic [11:0] R_FANOUT_LEN   = 12'h128;
  localparam logic [11:0] R_FANOUT_CTRL  = 12'h12C;
  localparam logic [11:0] R_FANOUT_ERR   = 12'h130;
  localparam logic [11:0] R_ECC_COUNT    = 12'h140;
  localparam logic [11:0] R_ECC_INJECT   = 12'h144;
  localparam logic [11:0] R_IRQ_STATUS   = 12'h150;
  localparam logic [11:0] R_IRQ_ENABLE   = 12'h154;

  // AXI responses
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // region codes
  localparam int RG_NONE  = -1;
  localparam int RG_IN0   = 0;
  localparam int RG_IN1   = 1;
  localparam int RG_PAR   = 2;
  localparam int RG_RES0  = 3;
  localparam int RG_RES1  = 4;
  localparam int RG_UC    = 5;
  localparam int RG_STORE = 6;

  function automatic logic [19:0] cl_base(int cluster);
    return 20'(cluster * 'h1_0000);
  endfunction

  // region of a byte address
  function automatic int region_of(logic [19:0] addr, output int cluster, output int base, output int size);
    int page;
    cluster = int'(addr[19:16]);
    page = int'(addr[15:12]);
    base = 0;
    size = 0;
    if (addr >= 20'h4_0000 && addr < 20'h4_4000) begin
      cluster = -1;
      base = 'h4_0000;
      size = 'h4000;
      return RG_STORE;
    end
    if (addr[19:16] > 3 || page > 5)
      return RG_NONE;
    base = int'(cl_base(cluster)) + page * 'h1000;
    case (page)
      2, 5: size = 'h1000;
      default: size = 'h800;
    endcase
    if (int'(addr[11:0]) >= size)
      return RG_NONE;
    return page;
  endfunction

  // microcode words
  function automatic uword_t u_idle();
    uword_t w;
    w = '0;
    w[105:102] = 4'd15;
    w[97:94] = 4'd15;
    w[93:90] = 4'd15;
    w[89:86] = 4'd15;
    w[81:78] = 4'd15;
    w[77:74] = 4'd15;
    w[69:66] = 4'd15;
    w[65:62] = 4'd15;
    w[61:58] = 4'd15;
    w[55:52] = 4'd15;
    w[51:48] = 4'd15;
    w[47:44] = 4'd15;
    w[41:38] = 4'd15;
    w[37:34] = 4'd15;
    w[30:27] = 4'd15;
    w[26:23] = 4'd15;
    w[19:16] = 4'd15;
    w[15:12] = 4'd15;
    w[8:5] = 4'd15;
    w[4:1] = 4'd15;
    return w;
  endfunction

  function automatic uword_t u_ctrl(int op, int imm);
    uword_t w;
    w = u_idle();
    w[127:126] = 2'(SEQ_CTRL);
    w[19:16] = 4'(op);
    w[15:0] = 16'(imm);
    return w;
  endfunction

  function automatic uword_t u_rd(uword_t w, int port, int register);
    case (port)
      0: w[125:122] = 4'(register);
      1: w[121:118] = 4'(register);
      2: w[117:114] = 4'(register);
      default: w[113:110] = 4'(register);
    endcase
    return w;
  endfunction

  function automatic uword_t u_wr(uword_t w, int port, int register, int source);
    if (port == 0) begin
      w[109:106] = 4'(register);
      w[105:102] = 4'(source);
    end else begin
      w[101:98] = 4'(register);
      w[97:94] = 4'(source);
    end
    return w;
  endfunction

  function automatic uword_t u_alu(uword_t w, int unit, int op, int sel_a, int sel_b);
    if (unit == 0) begin
      w[93:90] = 4'(sel_a);
      w[89:86] = 4'(sel_b);
      w[85:82] = 4'(op);
    end else begin
      w[81:78] = 4'(sel_a);
      w[77:74] = 4'(sel_b);
      w[73:70] = 4'(op);
    end
    return w;
  endfunction

  function automatic uword_t u_fma(uword_t w, int unit, int op, int sel_a, int sel_b, int sel_c);
    if (unit == 0) begin
      w[69:66] = 4'(sel_a);
      w[65:62] = 4'(sel_b);
      w[61:58] = 4'(sel_c);
      w[57:56] = 2'(op);
    end else begin
      w[55:52] = 4'(sel_a);
      w[51:48] = 4'(sel_b);
      w[47:44] = 4'(sel_c);
      w[43:42] = 2'(op);
    end
    return w;
  endfunction

  function automatic uword_t u_ls(uword_t w, int port, int op, int sel_addr, int sel_data);
    if (port == 0) begin
      w[41:38] = 4'(sel_addr);
      w[37:34] = 4'(sel_data);
      w[33:31] = 3'(op);
    end else begin
      w[30:27] = 4'(sel_addr);
      w[26:23] = 4'(sel_data);
      w[22:20] = 3'(op);
    end
    return w;
  endfunction

  // immediate into a register
  function automatic uword_t u_imm(int register, int value);
    return u_wr(u_ctrl(C_NOP, value), 0, register, SRC_IMM);
  endfunction

  // codeword position of a data bit
  function automatic int ecc_position(int bit_index);
    int position;
    position = 3;
    for (int j = 0; j <= bit_index; j++) begin
      while ((position & (position - 1)) == 0)
        position++;
      if (j == bit_index)
        return position;
      position++;
    end
    return -1;
  endfunction

  // data bit at a codeword position
  function automatic int ecc_data_bit(int p);
    int position;
    position = 3;
    for (int j = 0; j < 32; j++) begin
      while ((position & (position - 1)) == 0)
        position++;
      if (position == p)
        return j;
      position++;
    end
    return -1;
  endfunction

endpackage
