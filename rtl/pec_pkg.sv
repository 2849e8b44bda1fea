// Control-word format, link codes and tile-wide types
package pec_pkg;

  // control-word fields
  localparam int OP_MSB = 31;
  localparam int OP_LSB = 26;
  localparam int RD_MSB = 25;
  localparam int RD_LSB = 23;
  localparam int RA_MSB = 22;
  localparam int RA_LSB = 20;
  localparam int RB_MSB = 19;
  localparam int RB_LSB = 17;
  localparam int RC_MSB = 16;
  localparam int RC_LSB = 14;
  localparam int IMM_MSB = 13;
  localparam int LINK_MSB = 7;
  localparam int LINK_LSB = 6;
  localparam int TARGET_MSB = 4;

  // op codes
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_HALT = 6'h01;
  localparam logic [5:0] OP_ADD = 6'h02;
  localparam logic [5:0] OP_SUB = 6'h03;
  localparam logic [5:0] OP_MIN = 6'h04;
  localparam logic [5:0] OP_MAX = 6'h05;
  localparam logic [5:0] OP_ABSD = 6'h06;
  localparam logic [5:0] OP_AND = 6'h07;
  localparam logic [5:0] OP_OR = 6'h08;
  localparam logic [5:0] OP_XOR = 6'h09;
  localparam logic [5:0] OP_SHL = 6'h0A;
  localparam logic [5:0] OP_SHR = 6'h0B;
  localparam logic [5:0] OP_SRA = 6'h0C;
  localparam logic [5:0] OP_ADDI = 6'h12;
  localparam logic [5:0] OP_SUBI = 6'h13;
  localparam logic [5:0] OP_MINI = 6'h14;
  localparam logic [5:0] OP_MAXI = 6'h15;
  localparam logic [5:0] OP_ABSDI = 6'h16;
  localparam logic [5:0] OP_ANDI = 6'h17;
  localparam logic [5:0] OP_ORI = 6'h18;
  localparam logic [5:0] OP_XORI = 6'h19;
  localparam logic [5:0] OP_SHLI = 6'h1A;
  localparam logic [5:0] OP_SHRI = 6'h1B;
  localparam logic [5:0] OP_SRAI = 6'h1C;
  localparam logic [5:0] OP_LI = 6'h20;
  localparam logic [5:0] OP_MUL = 6'h21;
  localparam logic [5:0] OP_MULA = 6'h22;
  localparam logic [5:0] OP_MULI = 6'h23;
  localparam logic [5:0] OP_MACI = 6'h24;
  localparam logic [5:0] OP_LD = 6'h28;
  localparam logic [5:0] OP_ST = 6'h29;
  localparam logic [5:0] OP_SEND = 6'h30;
  localparam logic [5:0] OP_RECV = 6'h31;
  localparam logic [5:0] OP_JMP = 6'h38;
  localparam logic [5:0] OP_BEQZ = 6'h39;
  localparam logic [5:0] OP_BNEZ = 6'h3A;
  localparam logic [5:0] OP_LOOP = 6'h3B;
  localparam logic [5:0] OP_SETLC = 6'h3C;
  /* verilator lint_on UNUSEDPARAM */

  // links
  localparam logic [1:0] LINK_H = 2'd0;
  localparam logic [1:0] LINK_V = 2'd1;
  localparam logic [1:0] LINK_R = 2'd2;
  localparam logic [1:0] LINK_NONE = 2'd3;

  // router word kinds
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] KIND_PE = 2'd0;
  localparam logic [1:0] KIND_STREAM = 2'd1;
  localparam logic [1:0] KIND_LINK = 2'd2;
  /* verilator lint_on UNUSEDPARAM */

  // RECV selections
  localparam logic [1:0] SEL_LOW = 2'd0;
  localparam logic [1:0] SEL_HIGH = 2'd1;
  localparam logic [1:0] SEL_HEADER = 2'd2;

  // thread-control operations
  localparam logic [1:0] CTL_START = 2'd0;
  localparam logic [1:0] CTL_STOP = 2'd1;
  localparam logic [1:0] CTL_SETLC = 2'd2;

  // operand b sources
  localparam logic [1:0] BSEL_REG = 2'd0;
  localparam logic [1:0] BSEL_SIMM = 2'd1;
  localparam logic [1:0] BSEL_IMM16 = 2'd2;
  localparam logic [1:0] BSEL_COEF = 2'd3;

  // Stall causes kept beside each queued word, so that RD judges a stall
  // from flops alone
  typedef struct packed {
    logic [2:0] tx_need;
    logic [2:0] rx_need;
    logic       mem;
  } predecode_t;

  function automatic predecode_t predecode(input logic [5:0] op, input logic [1:0] link);
    predecode_t pre;
    logic [2:0] link_onehot;
    link_onehot = {link == LINK_R, link == LINK_V, link == LINK_H};
    pre.tx_need = (op == OP_SEND) ? link_onehot : 3'b000;
    pre.rx_need = (op == OP_RECV) ? link_onehot : 3'b000;
    pre.mem = op[5:1] == OP_LD[5:1];
    return pre;
  endfunction

  function automatic logic is_alu_op(input logic [5:0] op);
    logic register_form;
    logic immediate_form;
    register_form = (op >= OP_ADD) && (op <= OP_SRA);
    immediate_form = (op >= OP_ADDI) && (op <= OP_SRAI);
    return register_form || immediate_form;
  endfunction

  function automatic logic is_mul_op(input logic [5:0] op);
    return (op >= OP_MUL) && (op <= OP_MACI);
  endfunction

endpackage
