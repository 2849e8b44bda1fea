// Thread scheduler. It keeps each thread's state, saved PC and loop counter,
// and runs one thread until that thread stalls, halts or is stopped. In the
// cycle of the stall it picks the next ready thread in round-robin order after
// the current one and loads its PC into TS, so the new thread's first word
// reaches RD four cycles later. A waiting thread is ready in every cycle in
// which the registered flag of its register is in the state it needs. The word
// in EX is not looked at, and a replay may stall again.
module pec_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // thread control
  input  logic        ctl_valid,
  input  logic [1:0]  ctl_op,
  input  logic [2:0]  ctl_thread,
  input  logic [15:0] ctl_data,

  // RD
  input  logic        rd_switch,
  input  logic [2:0]  rd_cause,
  input  logic        rd_halt,
  input  logic        rd_taken,
  input  logic [4:0]  rd_target,
  input  logic        rd_setlc,
  input  logic        rd_loop,
  input  logic [15:0] rd_count,
  input  logic [4:0]  rd_pc,
  output logic [2:0]  cur_thread,
  output logic        count_zero,

  // wake conditions
  input  logic [2:0]  tx_full,
  input  logic [2:0]  rx_full,
  input  logic        hold_issue,

  // TS
  output logic        run,
  output logic [2:0]  fetch_thread,
  output logic        load_pc,
  output logic [4:0]  new_pc,
  output logic        flush,

  // status
  output logic [7:0]  sts_running,
  output logic [7:0]  sts_waiting
);

  import pec_pkg::*;

  // thread-control command register
  logic        command_valid;
  logic [1:0]  command_op;
  logic [2:0]  command_thread;
  logic [15:0] command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op <= '0;
      command_thread <= '0;
      command_data <= '0;
    end else begin
      command_valid <= ctl_valid;
      command_op <= ctl_op;
      command_thread <= ctl_thread;
      command_data <= ctl_data;
    end
  end

  logic       command_start;
  logic       command_stop;
  logic       command_setlc;
  logic [7:0] command_hit;

  assign command_start = command_valid && command_op == CTL_START;
  assign command_stop = command_valid && command_op == CTL_STOP;
  assign command_setlc = command_valid && command_op == CTL_SETLC;

  always_comb begin
    command_hit = '0;
    command_hit[command_thread] = command_start || command_stop;
  end

  // thread state: active is running or waiting
  logic [7:0] active;
  logic [7:0] waiting;
  logic [2:0] cause [8];
  logic [4:0] saved_pc [8];
  logic [15:0] count [8];
  logic       cur_valid;

  assign sts_running = active;
  assign sts_waiting = waiting;

  // readiness; the mem cause uses link code 3, which no link has
  logic [3:0] free_to_send;
  logic [3:0] free_to_receive;
  logic [7:0] wake;
  logic [7:0] candidate;

  assign free_to_send = {!hold_issue, ~tx_full};
  assign free_to_receive = {!hold_issue, rx_full};

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      wake[t] = cause[t][2] ? free_to_receive[cause[t][1:0]] : free_to_send[cause[t][1:0]];
      candidate[t] = active[t] && (!waiting[t] || wake[t]) && !command_hit[t]
                     && !(cur_valid && cur_thread == 3'(t));
    end
  end

  // round-robin pick after the current thread
  logic       found;
  logic [2:0] picked;

  always_comb begin
    found = 1'b0;
    picked = cur_thread;
    for (int step = 1; step <= 8; step++) begin
      if (!found && candidate[3'(cur_thread + 3'(step))]) begin
        found = 1'b1;
        picked = 3'(cur_thread + 3'(step));
      end
    end
  end

  // leave, restart, branch
  logic stop_cur;
  logic start_cur;
  logic leave;
  logic stall_leave;
  logic halt_leave;
  logic branch;
  logic pick;

  assign stop_cur = cur_valid && command_stop && command_thread == cur_thread;
  assign start_cur = cur_valid && command_start && command_thread == cur_thread;
  assign leave = cur_valid && !start_cur && (stop_cur || rd_switch || rd_halt);
  assign stall_leave = leave && !stop_cur && rd_switch;
  assign halt_leave = leave && !stop_cur && rd_halt;
  assign branch = rd_taken && !start_cur && !stop_cur;
  assign pick = (leave || !cur_valid) && found;

  assign load_pc = pick || start_cur || branch;
  assign flush = load_pc || leave;
  assign run = pick || (cur_valid && !leave);
  assign fetch_thread = pick ? picked : cur_thread;

  always_comb begin
    if (pick) begin
      new_pc = saved_pc[picked];
    end else if (start_cur) begin
      new_pc = command_data[4:0];
    end else begin
      new_pc = rd_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_thread <= '0;
    end else begin
      cur_valid <= run;
      cur_thread <= fetch_thread;
    end
  end

  // loop counter of the current thread
  logic [15:0] cur_count;

  assign cur_count = count[cur_thread];
  assign count_zero = cur_count == '0;

  // per-thread state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      waiting <= '0;
      for (int t = 0; t < 8; t++) begin
        cause[t] <= '0;
        saved_pc[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (command_hit[t] && command_start) begin
          active[t] <= 1'b1;
          waiting[t] <= 1'b0;
          saved_pc[t] <= command_data[4:0];
        end else if (command_hit[t]) begin
          active[t] <= 1'b0;
          waiting[t] <= 1'b0;
        end else if (cur_thread == 3'(t) && halt_leave) begin
          active[t] <= 1'b0;
        end else if (cur_thread == 3'(t) && stall_leave) begin
          waiting[t] <= 1'b1;
          cause[t] <= rd_cause;
          saved_pc[t] <= rd_pc;
        end else if (pick && picked == 3'(t)) begin
          waiting[t] <= 1'b0;
        end
      end
    end
  end

  // loop counters, each behind its own clock gate
  for (genvar t = 0; t < 8; t++) begin : g_count
    logic own_setlc;
    logic count_load;
    logic count_clk;

    assign own_setlc = command_setlc && command_thread == 3'(t);
    assign count_load = own_setlc || (cur_thread == 3'(t) && (rd_setlc || rd_loop));

    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[t] <= '0;
      end else if (own_setlc) begin
        count[t] <= command_data;
      end else if (rd_setlc) begin
        count[t] <= rd_count;
      end else begin
        count[t] <= cur_count - 16'd1;
      end
    end
  end

endmodule
