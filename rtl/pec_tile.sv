// Processing-element tile: eight threads on one pipeline of TS, F1 to F3, RD,
// EX, MW and WB. This level joins the units and holds the MW and WB result
// registers, whose outputs feed W0 and the bypasses into RD.
module pec_tile #(
  parameter int NUM_REGS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // program memory
  output logic        imem_req,
  output logic [7:0]  imem_addr,
  input  logic [31:0] imem_rdata,
  input  logic        imem_rvalid,
  input  logic        mem_hold,

  // data memory
  output logic        dmem_req,
  output logic        dmem_we,
  output logic [7:0]  dmem_addr,
  output logic [15:0] dmem_wdata,
  input  logic [15:0] dmem_rdata,
  input  logic        dmem_rvalid,

  // router port
  output logic [1:0]  rtr_tx_kind,
  output logic [35:0] rtr_tx_data,
  output logic        rtr_tx_valid,
  output logic        rtr_rx_credit,
  input  logic        rtr_tx_credit,
  input  logic [1:0]  rtr_rx_kind,
  input  logic [35:0] rtr_rx_data,
  input  logic        rtr_rx_valid,

  // horizontal neighbor
  output logic [15:0] nbr_h_tx_data,
  output logic        nbr_h_tx_valid,
  output logic        nbr_h_rx_credit,
  input  logic [15:0] nbr_h_rx_data,
  input  logic        nbr_h_rx_valid,
  input  logic        nbr_h_tx_credit,

  // vertical neighbor
  output logic [15:0] nbr_v_tx_data,
  output logic        nbr_v_tx_valid,
  output logic        nbr_v_rx_credit,
  input  logic [15:0] nbr_v_rx_data,
  input  logic        nbr_v_rx_valid,
  input  logic        nbr_v_tx_credit,

  // thread control and status
  input  logic        ctl_valid,
  input  logic [1:0]  ctl_op,
  input  logic [2:0]  ctl_thread,
  input  logic [15:0] ctl_data,
  output logic [7:0]  sts_running,
  output logic [7:0]  sts_waiting,
  output logic        sts_issue,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  import pec_pkg::*;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // reset tree root
  // The top sends the core reset one synchronizer stage early and this flop is
  // the last stage, so rst_n is an ordinary registered input and the reset
  // tree starts inside the tile.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // scheduler and fetch
  logic       hold_issue;
  logic       hold_fetch;
  logic [2:0] cur_thread;
  logic       count_zero;
  logic       run;
  logic [2:0] fetch_thread;
  logic       load_pc;
  logic [4:0] new_pc;
  logic       flush;
  logic       issue;
  logic       rd_valid;
  logic [31:0] rd_word;
  predecode_t rd_pre;
  logic [4:0] rd_pc;
  logic       rd_switch;
  logic [2:0] rd_cause;
  logic       rd_halt;
  logic       rd_taken;
  logic [4:0] rd_target;
  logic       rd_setlc;
  logic       rd_loop;
  logic [15:0] rd_count;
  logic [2:0] tx_busy;
  logic [2:0] rx_ready;
  logic [2:0] tx_full;
  logic [2:0] rx_full;

  pec_sched u_sched (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .ctl_valid   (ctl_valid),
    .ctl_op      (ctl_op),
    .ctl_thread  (ctl_thread),
    .ctl_data    (ctl_data),
    .rd_switch   (rd_switch),
    .rd_cause    (rd_cause),
    .rd_halt     (rd_halt),
    .rd_taken    (rd_taken),
    .rd_target   (rd_target),
    .rd_setlc    (rd_setlc),
    .rd_loop     (rd_loop),
    .rd_count    (rd_count),
    .rd_pc       (rd_pc),
    .cur_thread  (cur_thread),
    .count_zero  (count_zero),
    .tx_full     (tx_full),
    .rx_full     (rx_full),
    .hold_issue  (hold_issue),
    .run         (run),
    .fetch_thread(fetch_thread),
    .load_pc     (load_pc),
    .new_pc      (new_pc),
    .flush       (flush),
    .sts_running (sts_running),
    .sts_waiting (sts_waiting)
  );

  pec_fetch u_fetch (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .run        (run),
    .thread     (fetch_thread),
    .load_pc    (load_pc),
    .new_pc     (new_pc),
    .flush      (flush),
    .hold_fetch (hold_fetch),
    .consume    (issue),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_pre     (rd_pre),
    .rd_pc      (rd_pc),
    .imem_req   (imem_req),
    .imem_addr  (imem_addr),
    .imem_rdata (imem_rdata),
    .imem_rvalid(imem_rvalid)
  );

  // RD
  logic [2:0]  index_a;
  logic [2:0]  index_b;
  logic [2:0]  index_c;
  logic [15:0] reg_a;
  logic [15:0] reg_b;
  logic [15:0] reg_c;
  logic [15:0] ex_result;
  logic        mw_we;
  logic        mw_mul;
  logic [2:0]  mw_dest;
  logic [2:0]  mw_thread;
  logic [15:0] mw_value;
  logic [15:0] mw_result;
  logic        wb_we;
  logic [2:0]  wb_dest;
  logic [2:0]  wb_thread;
  logic [15:0] wb_data;
  logic [2:0]  pending_valid;
  logic [8:0]  pending_dest;
  logic        return_valid;
  logic [2:0]  return_thread;
  logic [2:0]  return_dest;
  logic [15:0] return_data;
  logic        ex_w0;
  logic        ex_mul;
  logic        ex_load;
  logic        ex_store;
  logic        ex_send;
  logic        ex_recv;
  logic [3:0]  ex_fn;
  logic [7:0]  ex_imm;
  logic [2:0]  ex_dest;
  logic [2:0]  ex_thread;
  logic [15:0] ex_a;
  logic [15:0] ex_b;
  logic [15:0] ex_c;

  pec_decode #(
    .NUM_REGS(NUM_REGS)
  ) u_decode (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_pre       (rd_pre),
    .cur_thread   (cur_thread),
    .index_a      (index_a),
    .index_b      (index_b),
    .index_c      (index_c),
    .reg_a        (reg_a),
    .reg_b        (reg_b),
    .reg_c        (reg_c),
    .ex_result    (ex_result),
    .mw_we        (mw_we),
    .mw_mul       (mw_mul),
    .mw_dest      (mw_dest),
    .mw_value     (mw_value),
    .mw_result    (mw_result),
    .wb_we        (wb_we),
    .wb_dest      (wb_dest),
    .wb_data      (wb_data),
    .pending_valid(pending_valid),
    .pending_dest (pending_dest),
    .return_valid (return_valid),
    .return_thread(return_thread),
    .return_dest  (return_dest),
    .return_data  (return_data),
    .tx_busy      (tx_busy),
    .rx_ready     (rx_ready),
    .hold_issue   (hold_issue),
    .count_zero   (count_zero),
    .issue        (issue),
    .sts_issue    (sts_issue),
    .rd_switch    (rd_switch),
    .rd_cause     (rd_cause),
    .rd_halt      (rd_halt),
    .rd_taken     (rd_taken),
    .rd_target    (rd_target),
    .rd_setlc     (rd_setlc),
    .rd_loop      (rd_loop),
    .rd_count     (rd_count),
    .ex_w0        (ex_w0),
    .ex_mul       (ex_mul),
    .ex_load      (ex_load),
    .ex_store     (ex_store),
    .ex_send      (ex_send),
    .ex_recv      (ex_recv),
    .ex_fn        (ex_fn),
    .ex_imm       (ex_imm),
    .ex_dest      (ex_dest),
    .ex_thread    (ex_thread),
    .ex_a         (ex_a),
    .ex_b         (ex_b),
    .ex_c         (ex_c)
  );

  pec_regfile #(
    .NUM_REGS(NUM_REGS)
  ) u_regfile (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .read_thread (cur_thread),
    .read_index_a(index_a),
    .read_index_b(index_b),
    .read_index_c(index_c),
    .read_value_a(reg_a),
    .read_value_b(reg_b),
    .read_value_c(reg_c),
    .w0_enable   (wb_we),
    .w0_thread   (wb_thread),
    .w0_index    (wb_dest),
    .w0_data     (wb_data),
    .w1_enable   (return_valid),
    .w1_thread   (return_thread),
    .w1_index    (return_dest),
    .w1_data     (return_data)
  );

  // EX
  logic [15:0] alu_result;
  logic [15:0] recv_value;

  pec_alu u_alu (
    .fn    (ex_fn),
    .a     (ex_a),
    .b     (ex_b),
    .result(alu_result)
  );

  pec_comm u_comm (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .send           (ex_send),
    .recv           (ex_recv),
    .link           (ex_imm[LINK_MSB:LINK_LSB]),
    .imm            (ex_imm[5:0]),
    .a              (ex_a),
    .b              (ex_b),
    .recv_value     (recv_value),
    .tx_busy        (tx_busy),
    .rx_ready       (rx_ready),
    .tx_full        (tx_full),
    .rx_full        (rx_full),
    .nbr_h_tx_data  (nbr_h_tx_data),
    .nbr_h_tx_valid (nbr_h_tx_valid),
    .nbr_h_rx_credit(nbr_h_rx_credit),
    .nbr_h_rx_data  (nbr_h_rx_data),
    .nbr_h_rx_valid (nbr_h_rx_valid),
    .nbr_h_tx_credit(nbr_h_tx_credit),
    .nbr_v_tx_data  (nbr_v_tx_data),
    .nbr_v_tx_valid (nbr_v_tx_valid),
    .nbr_v_rx_credit(nbr_v_rx_credit),
    .nbr_v_rx_data  (nbr_v_rx_data),
    .nbr_v_rx_valid (nbr_v_rx_valid),
    .nbr_v_tx_credit(nbr_v_tx_credit),
    .rtr_tx_kind    (rtr_tx_kind),
    .rtr_tx_data    (rtr_tx_data),
    .rtr_tx_valid   (rtr_tx_valid),
    .rtr_rx_credit  (rtr_rx_credit),
    .rtr_tx_credit  (rtr_tx_credit),
    .rtr_rx_kind    (rtr_rx_kind),
    .rtr_rx_data    (rtr_rx_data),
    .rtr_rx_valid   (rtr_rx_valid)
  );

  pec_lsu u_lsu (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .hold_issue   (hold_issue),
    .hold_fetch   (hold_fetch),
    .load         (ex_load),
    .store        (ex_store),
    .thread       (ex_thread),
    .dest         (ex_dest),
    .base         (ex_a[4:0]),
    .offset       (ex_imm[4:0]),
    .store_data   (ex_b),
    .pending_valid(pending_valid),
    .pending_dest (pending_dest),
    .return_valid (return_valid),
    .return_thread(return_thread),
    .return_dest  (return_dest),
    .return_data  (return_data),
    .dmem_req     (dmem_req),
    .dmem_we      (dmem_we),
    .dmem_addr    (dmem_addr),
    .dmem_wdata   (dmem_wdata),
    .dmem_rdata   (dmem_rdata),
    .dmem_rvalid  (dmem_rvalid)
  );

  assign ex_result = ex_recv ? recv_value : alu_result;

  // MW
  logic [15:0] mul_result;

  pec_mul u_mul (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .enable     (ex_mul),
    .a          (ex_a),
    .b          (ex_b),
    .shift      (ex_imm[3:0]),
    .accumulator(mw_value),
    .result     (mul_result)
  );

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      mw_we <= 1'b0;
      mw_mul <= 1'b0;
      mw_dest <= '0;
      mw_thread <= '0;
      mw_value <= '0;
    end else begin
      mw_we <= ex_w0;
      mw_mul <= ex_mul;
      if (ex_w0) begin
        mw_dest <= ex_dest;
        mw_thread <= ex_thread;
        mw_value <= ex_mul ? ex_c : ex_result;
      end
    end
  end

  assign mw_result = mw_mul ? mul_result : mw_value;

  // WB
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      wb_we <= 1'b0;
      wb_dest <= '0;
      wb_thread <= '0;
      wb_data <= '0;
    end else begin
      wb_we <= mw_we;
      if (mw_we) begin
        wb_dest <= mw_dest;
        wb_thread <= mw_thread;
        wb_data <= mw_result;
      end
    end
  end

endmodule
