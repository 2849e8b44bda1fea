// RD stage. It decodes the head word of the instruction queue, selects its
// operands from the register file or the bypasses (EX, MW, WB and the load
// input register) and loads EX. A word whose operand is not ready yet waits
// in place; a SEND, RECV, LD or ST whose register or memory slot is not free
// is reported to the scheduler as a stall. Branches and loop counters are
// resolved here, with the branch condition taken from registered values only.
module pec_decode #(
  parameter int NUM_REGS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // head word
  input  logic                rd_valid,
  input  logic [31:0]         rd_word,
  input  pec_pkg::predecode_t rd_pre,
  input  logic [2:0]          cur_thread,

  // register file
  output logic [2:0]          index_a,
  output logic [2:0]          index_b,
  output logic [2:0]          index_c,
  input  logic [15:0]         reg_a,
  input  logic [15:0]         reg_b,
  input  logic [15:0]         reg_c,

  // bypasses
  input  logic [15:0]         ex_result,
  input  logic                mw_we,
  input  logic                mw_mul,
  input  logic [2:0]          mw_dest,
  input  logic [15:0]         mw_value,
  input  logic [15:0]         mw_result,
  input  logic                wb_we,
  input  logic [2:0]          wb_dest,
  input  logic [15:0]         wb_data,
  input  logic [2:0]          pending_valid,
  input  logic [8:0]          pending_dest,
  input  logic                return_valid,
  input  logic [2:0]          return_thread,
  input  logic [2:0]          return_dest,
  input  logic [15:0]         return_data,

  // stall conditions
  input  logic [2:0]          tx_busy,
  input  logic [2:0]          rx_ready,
  input  logic                hold_issue,
  input  logic                count_zero,

  // scheduler
  output logic                issue,
  output logic                sts_issue,
  output logic                rd_switch,
  output logic [2:0]          rd_cause,
  output logic                rd_halt,
  output logic                rd_taken,
  output logic [4:0]          rd_target,
  output logic                rd_setlc,
  output logic                rd_loop,
  output logic [15:0]         rd_count,

  // EX
  output logic                ex_w0,
  output logic                ex_mul,
  output logic                ex_load,
  output logic                ex_store,
  output logic                ex_send,
  output logic                ex_recv,
  output logic [3:0]          ex_fn,
  output logic [7:0]          ex_imm,
  output logic [2:0]          ex_dest,
  output logic [2:0]          ex_thread,
  output logic [15:0]         ex_a,
  output logic [15:0]         ex_b,
  output logic [15:0]         ex_c
);

  import pec_pkg::*;

  // fields
  logic [5:0] op;
  logic [2:0] dest;
  logic [1:0] link;

  assign op = rd_word[OP_MSB:OP_LSB];
  assign dest = rd_word[RD_MSB:RD_LSB];
  assign link = rd_word[LINK_MSB:LINK_LSB];
  assign index_a = rd_word[RA_MSB:RA_LSB];
  assign index_b = rd_word[RB_MSB:RB_LSB];
  assign index_c = rd_word[RC_MSB:RC_LSB];
  assign rd_target = rd_word[TARGET_MSB:0];
  assign rd_count = rd_word[15:0];

  // operations
  logic is_mul;
  logic is_load;
  logic is_store;
  logic is_send;
  logic is_recv;
  logic is_jump;
  logic is_beqz;
  logic is_bnez;
  logic is_loop;
  logic is_setlc;
  logic is_halt;
  logic [1:0] b_select;

  assign is_mul = is_mul_op(op);
  assign is_load = op == OP_LD;
  assign is_store = op == OP_ST;
  assign is_send = rd_pre.tx_need != '0;
  assign is_recv = rd_pre.rx_need != '0;
  assign is_jump = op == OP_JMP;
  assign is_beqz = op == OP_BEQZ;
  assign is_bnez = op == OP_BNEZ;
  assign is_loop = op == OP_LOOP;
  assign is_setlc = op == OP_SETLC;
  assign is_halt = op == OP_HALT;

  always_comb begin
    if (op == OP_LI) begin
      b_select = BSEL_IMM16;
    end else if (op == OP_MULI || op == OP_MACI) begin
      b_select = BSEL_COEF;
    end else if (op[5:4] == 2'b01) begin
      b_select = BSEL_SIMM;
    end else begin
      b_select = BSEL_REG;
    end
  end

  // operand use; indexes at or above NUM_REGS read as zero and are not written
  logic ra_ok;
  logic rb_ok;
  logic rc_ok;
  logic rd_ok;
  logic link_used;
  logic use_a;
  logic use_b;
  logic use_c;
  logic writes;
  logic bcond;

  assign ra_ok = 32'(index_a) < NUM_REGS;
  assign rb_ok = 32'(index_b) < NUM_REGS;
  assign rc_ok = 32'(index_c) < NUM_REGS;
  assign rd_ok = 32'(dest) < NUM_REGS;
  assign link_used = link != LINK_NONE;
  assign bcond = is_beqz || is_bnez;
  assign use_a = ra_ok && (is_alu_op(op) || is_mul || rd_pre.mem || bcond || is_send);
  assign use_b = rb_ok && ((op >= OP_ADD && op <= OP_SRA) || op == OP_MUL || op == OP_MULA || is_store
                           || (is_send && link == LINK_R));
  assign use_c = rc_ok && (op == OP_MULA || op == OP_MACI);
  assign writes = rd_ok && (is_alu_op(op) || is_mul || op == OP_LI || is_load || (op == OP_RECV && link_used));

  // loads that have left RD and not yet reached the input register
  logic [2:0] pending_index [4];
  logic [3:0] pending_for;
  logic       return_same;

  assign pending_index[0] = index_a;
  assign pending_index[1] = index_b;
  assign pending_index[2] = index_c;
  assign pending_index[3] = dest;
  assign return_same = return_valid && return_thread == cur_thread;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      pending_for[field] = ex_load && ex_dest == pending_index[field];
      for (int stage = 0; stage < 3; stage++) begin
        if (pending_valid[stage] && pending_dest[3*stage +: 3] == pending_index[field]) begin
          pending_for[field] = 1'b1;
        end
      end
    end
  end

  // operand selection, youngest result first
  logic [15:0] reg_value [3];
  logic        use_port [3];
  logic [15:0] operand [3];
  logic        waits [3];

  assign use_port[0] = use_a;
  assign use_port[1] = use_b;
  assign use_port[2] = use_c;
  assign reg_value[0] = reg_a;
  assign reg_value[1] = reg_b;
  assign reg_value[2] = reg_c;

  for (genvar port = 0; port < 3; port++) begin : g_port
    logic from_ex;
    logic from_mul;
    logic from_mw;
    logic from_wb;
    logic from_return;

    assign from_ex = ex_w0 && !ex_mul && ex_dest == pending_index[port];
    assign from_mul = ex_w0 && ex_mul && ex_dest == pending_index[port];
    assign from_mw = mw_we && mw_dest == pending_index[port];
    assign from_wb = wb_we && wb_dest == pending_index[port];
    assign from_return = return_same && return_dest == pending_index[port];
    assign waits[port] = use_port[port] && (from_mul || pending_for[port]);

    always_comb begin
      if (!use_port[port]) begin
        operand[port] = reg_value[port];
      end else if (from_ex) begin
        operand[port] = ex_result;
      end else if (from_mw) begin
        operand[port] = mw_result;
      end else if (from_wb) begin
        operand[port] = wb_data;
      end else if (from_return) begin
        operand[port] = return_data;
      end else begin
        operand[port] = reg_value[port];
      end
    end
  end

  // The branch condition never takes the ALU or multiplier output, so it
  // waits one cycle behind an ALU word and two behind a multiply.
  logic        condition_waits;
  logic [15:0] condition;

  assign condition_waits = bcond && use_a
                           && ((ex_w0 && ex_dest == index_a) || (mw_we && mw_mul && mw_dest == index_a));

  always_comb begin
    if (!use_a) begin
      condition = reg_a;
    end else if (mw_we && mw_dest == index_a) begin
      condition = mw_value;
    end else if (wb_we && wb_dest == index_a) begin
      condition = wb_data;
    end else if (return_same && return_dest == index_a) begin
      condition = return_data;
    end else begin
      condition = reg_a;
    end
  end

  // interlocks and stalls
  logic interlock;
  logic stall;

  assign interlock = waits[0] || waits[1] || waits[2] || condition_waits
                     || (writes && pending_for[3]);
  assign stall = ((rd_pre.tx_need & tx_busy) != '0) || ((rd_pre.rx_need & ~rx_ready) != '0)
                 || (rd_pre.mem && hold_issue);

  assign rd_switch = rd_valid && stall;
  assign rd_cause = {is_recv, rd_pre.mem ? LINK_NONE : link};
  assign issue = rd_valid && !stall && !interlock;

  // branches and loop counter
  logic condition_zero;

  assign condition_zero = condition == '0;
  assign rd_halt = issue && is_halt;
  // The loop counters' clock gates take these without the stall term, which a LOOP or SETLC word never
  // raises, so that their enable stays out of the stall-detect path.
  assign rd_setlc = rd_valid && !interlock && is_setlc;
  assign rd_loop = rd_valid && !interlock && is_loop && !count_zero;
  assign rd_taken = issue && (is_jump || (is_loop && !count_zero) || (is_beqz && condition_zero)
                              || (is_bnez && !condition_zero));

  // EX controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_issue <= 1'b0;
      ex_w0 <= 1'b0;
      ex_mul <= 1'b0;
      ex_load <= 1'b0;
      ex_store <= 1'b0;
      ex_send <= 1'b0;
      ex_recv <= 1'b0;
    end else begin
      sts_issue <= issue;
      ex_w0 <= issue && writes && !is_load;
      ex_mul <= issue && is_mul && writes;
      ex_load <= issue && is_load;
      ex_store <= issue && is_store;
      ex_send <= issue && is_send;
      ex_recv <= issue && is_recv;
    end
  end

  // EX operands
  logic [15:0] b_value;

  always_comb begin
    unique case (b_select)
      BSEL_SIMM:  b_value = {{2{rd_word[IMM_MSB]}}, rd_word[IMM_MSB:0]};
      BSEL_IMM16: b_value = rd_word[15:0];
      BSEL_COEF:  b_value = {{6{rd_word[IMM_MSB]}}, rd_word[IMM_MSB:4]};
      default:    b_value = operand[1];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_fn <= '0;
      ex_imm <= '0;
      ex_dest <= '0;
      ex_thread <= '0;
      ex_a <= '0;
      ex_b <= '0;
      ex_c <= '0;
    end else if (issue) begin
      ex_fn <= op[3:0];
      ex_imm <= rd_word[7:0];
      ex_dest <= dest;
      ex_thread <= cur_thread;
      ex_a <= operand[0];
      ex_b <= b_value;
      ex_c <= use_c ? operand[2] : '0;
    end
  end

endmodule
