// Loop counters of the threads, set by TCTL SETLC commands and by SETLC words
`timescale 1ns / 1ps

module pec_loop_counter_tb;

  import pec_isa_pkg::*;

  localparam int PES = 4;
  localparam int THREADS = 8;

  // Address map
  localparam logic [15:0] ADDR_IMEM   = 16'h0000;
  localparam logic [15:0] ADDR_DMEM   = 16'h1000;
  localparam logic [15:0] ADDR_TCTL   = 16'h2100;
  localparam logic [15:0] ADDR_TSTS   = 16'h2104;
  localparam logic [15:0] ADDR_CFGSTS = 16'h3000;

  localparam logic [1:0] TCTL_START = 2'd0;
  localparam logic [1:0] TCTL_SETLC = 2'd2;

  // Thread program: PC 0 holds SETLC, PC 1 to 4 the count loop
  localparam int SETLC_ENTRY = 0;
  localparam int COUNT_ENTRY = 1;
  localparam int RESULT = 0;

  localparam int AXIL_TIMEOUT = 200;
  localparam int IDLE_TIMEOUT = 4000;
  localparam int WATCHDOG_CYCLES = 60000;

  // Clocks and resets
  real period_ns = 7.518;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int cycle = 0;

  // Ports held idle
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [35:0] link_in_data = '0;
  logic        link_in_valid = 1'b0;
  logic        link_in_ready;
  logic [35:0] link_out_data;
  logic        link_out_valid;
  logic        link_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  // AXI4-Lite
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  pec_cluster dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cfg_clk rises with every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Verdict
  task automatic fail(string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $finish;
    forever @(negedge clk);
  endtask

  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES)
      fail("watchdog");

  // AXI4-Lite master. Inputs change and outputs are sampled on falling edges
  // of clk, away from the rising edges of both clocks.
  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic axil_write(logic [15:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    int steps = 0;

    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      cfg_step();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (++steps > AXIL_TIMEOUT)
        fail($sformatf("write to 0x%04h not accepted", address));
    end

    while (!s_axil_bvalid) begin
      cfg_step();
      if (++steps > AXIL_TIMEOUT)
        fail($sformatf("no write response from 0x%04h", address));
    end
    if (s_axil_bresp != 2'd0)
      fail($sformatf("write to 0x%04h answered %0d", address, s_axil_bresp));
    cfg_step();
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data);
    int steps = 0;

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      cfg_step();
      if (++steps > AXIL_TIMEOUT)
        fail($sformatf("read of 0x%04h not accepted", address));
    end
    cfg_step();
    s_axil_arvalid = 1'b0;

    while (!s_axil_rvalid) begin
      cfg_step();
      if (++steps > AXIL_TIMEOUT)
        fail($sformatf("no read data from 0x%04h", address));
    end
    if (s_axil_rresp != 2'd0)
      fail($sformatf("read of 0x%04h answered %0d", address, s_axil_rresp));
    data = s_axil_rdata;
    cfg_step();
  endtask

  // Cluster accesses
  function automatic logic [15:0] imem_address(int pe, int thread, int pc);
    return ADDR_IMEM + 16'(pe * 'h400) + 16'((thread * 32 + pc) * 4);
  endfunction

  function automatic logic [15:0] dmem_address(int pe, int thread, int index);
    return ADDR_DMEM + 16'(pe * 'h400) + 16'((thread * 32 + index) * 4);
  endfunction

  task automatic thread_control(int pe, int thread, logic [1:0] operation, int data);
    axil_write(ADDR_TCTL + 16'(pe * 'h10), {10'd0, operation, 1'b0, 3'(thread), 16'(data)});
  endtask

  // A TCTL write can be answered before the tile acts on it, so the first
  // status read waits 16 cycles to avoid taking a thread that has not
  // started yet for one that has halted.
  task automatic wait_idle(string phase);
    logic [31:0] status;
    int start = cycle;

    repeat (16) @(negedge clk);
    for (int pe = 0; pe < PES; pe++) begin
      forever begin
        axil_read(ADDR_TSTS + 16'(pe * 'h10), status);
        if (status[15:0] == 16'h0000)
          break;
        if (cycle - start > IDLE_TIMEOUT)
          fail($sformatf("%s: PE %0d still has threads running (TSTS 0x%04h)", phase, pe, status[15:0]));
      end
    end
  endtask

  // Loop counts. Host counts differ between every two threads of a PE and
  // between PEs, so a counter loaded by the wrong command shows in the result.
  function automatic int host_count(int pe, int thread, bit descending);
    return 1 + 4 * thread + pe + (descending ? 2 : 0);
  endfunction

  function automatic int program_count(int pe, int thread);
    return 1 + thread + pe;
  endfunction

  // Expected r1 of every thread
  int unsigned expected [PES][THREADS];

  task automatic check_results(string phase);
    logic [31:0] data;

    for (int pe = 0; pe < PES; pe++)
      for (int thread = 0; thread < THREADS; thread++) begin
        axil_read(dmem_address(pe, thread, RESULT), data);
        if (data[15:0] != 16'(expected[pe][thread]))
          fail($sformatf("%s: PE %0d thread %0d stored %0d, expected %0d",
                         phase, pe, thread, data[15:0], 16'(expected[pe][thread])));
      end
  endtask

  // Reset and set-up
  task automatic reset_cluster();
    logic [31:0] data;
    int polls = 0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_step();

    // CFGSTS is served while the core domain is still in reset
    forever begin
      axil_read(ADDR_CFGSTS, data);
      if (!data[0])
        break;
      if (++polls > 20)
        fail("core domain stays in reset");
    end

    for (int pe = 0; pe < PES; pe++)
      for (int thread = 0; thread < THREADS; thread++)
        expected[pe][thread] = 0;
  endtask

  // Registers start at zero and keep their values across runs, so r1 only
  // grows. A result left by an earlier phase, or unknown data SRAM contents
  // that happen to match in the first phase, fail the second phase's check.
  task automatic load_programs(bit with_setlc);
    word_t code [$];

    for (int pe = 0; pe < PES; pe++)
      for (int thread = 0; thread < THREADS; thread++) begin
        code.delete();
        code.push_back(setlc(program_count(pe, thread)));
        code.push_back(alui(OP_ADDI, 1, 1, 1));
        code.push_back(loop_to(COUNT_ENTRY));
        code.push_back(st(0, 1, RESULT));
        code.push_back(halt());
        foreach (code[pc])
          if (with_setlc || pc != SETLC_ENTRY)
            axil_write(imem_address(pe, thread, pc), code[pc]);
      end
  endtask

  // Host SETLC: every PE gets all eight counts in thread order, then every
  // thread runs its count loop. Ascending order exposes a later command that
  // loads a lower thread's counter, descending order a higher one's.
  task automatic host_setlc_phase(bit descending);
    string phase = descending ? "host SETLC 7 to 0" : "host SETLC 0 to 7";
    int thread;

    for (int step = 0; step < THREADS; step++) begin
      thread = descending ? THREADS - 1 - step : step;
      for (int pe = 0; pe < PES; pe++)
        thread_control(pe, thread, TCTL_SETLC, host_count(pe, thread, descending));
    end

    for (int pe = 0; pe < PES; pe++)
      for (thread = 0; thread < THREADS; thread++) begin
        thread_control(pe, thread, TCTL_START, COUNT_ENTRY);
        expected[pe][thread] += host_count(pe, thread, descending) + 1;
      end

    wait_idle(phase);
    check_results(phase);
  endtask

  // SETLC words: the threads run their SETLC loop one at a time, each ending
  // with its counter at zero. A SETLC word that loads the counter of a thread
  // which ran before it leaves that counter non-zero, which the count loop
  // then shows as extra passes.
  task automatic program_setlc_phase(bit descending);
    string phase = descending ? "SETLC words 7 to 0" : "SETLC words 0 to 7";
    int thread;

    for (int step = 0; step < THREADS; step++) begin
      thread = descending ? THREADS - 1 - step : step;
      for (int pe = 0; pe < PES; pe++) begin
        thread_control(pe, thread, TCTL_START, SETLC_ENTRY);
        expected[pe][thread] += program_count(pe, thread) + 1;
      end
      wait_idle(phase);
    end

    for (int pe = 0; pe < PES; pe++)
      for (thread = 0; thread < THREADS; thread++) begin
        thread_control(pe, thread, TCTL_START, COUNT_ENTRY);
        expected[pe][thread] += 1;
      end

    wait_idle(phase);
    check_results(phase);
  endtask

  // Runs
  initial begin
    string test_name = "all";
    bit run_host;
    bit run_program;

    void'($value$plusargs("test=%s", test_name));
    run_host = test_name == "host" || test_name == "all";
    run_program = test_name == "program" || test_name == "all";
    if (!run_host && !run_program)
      fail($sformatf("unknown test %s", test_name));
    $display("test %s period %0.3f ns", test_name, period_ns);

    reset_cluster();
    load_programs(run_program);

    if (run_host) begin
      host_setlc_phase(1'b0);
      host_setlc_phase(1'b1);
    end
    if (run_program) begin
      program_setlc_phase(1'b0);
      program_setlc_phase(1'b1);
    end

    $display("%s: %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
