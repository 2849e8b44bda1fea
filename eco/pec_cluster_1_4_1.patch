Release 1.4.1: CFGSTS bit 1, resp_err, a sticky flag that every SLVERR or DECERR response sets and that a
CFGSTS write with bit 1 set or cfg_rst_n clears, so that a host driver learns of a failed access without
checking every response. The reference model carries the flag, and the testbench's host, core-reset
and configuration-reset runs check it beside their existing checks.

diff -ru a/rtl/pec_axil_slave.sv b/rtl/pec_axil_slave.sv
--- a/rtl/pec_axil_slave.sv
+++ b/rtl/pec_axil_slave.sv
@@ -4,6 +4,7 @@
 // passed to the core domain by a four-phase request and acknowledge on timed
 // synchronous paths; the request and its fields stay in registers here until
 // the acknowledge, and an access caught by a core reset ends with SLVERR.
+// Every error response sets the sticky flag in CFGSTS bit 1.
 module pec_axil_slave (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
@@ -67,6 +68,7 @@
   target_t     ar_target;
   logic        take_write;
   logic        take_read;
+  logic        resp_err;
 
   // address map
   function automatic target_t decode(input logic [15:2] word);
@@ -152,7 +154,7 @@
             s_axil_bresp  <= (target == TARGET_NONE) ? RESP_DECERR : RESP_OKAY;
             s_axil_rvalid <= !write;
             s_axil_rresp  <= (target == TARGET_NONE) ? RESP_DECERR : RESP_OKAY;
-            s_axil_rdata  <= (target == TARGET_CFGSTS) ? {31'd0, core_in_reset} : 32'd0;
+            s_axil_rdata  <= (target == TARGET_CFGSTS) ? {30'd0, resp_err, core_in_reset} : 32'd0;
           end
         end
 
@@ -211,4 +213,15 @@
     end
   end
 
+  // sticky error flag, cleared by a CFGSTS write with bit 1 set
+  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      resp_err <= 1'b0;
+    end else if ((s_axil_bvalid && s_axil_bresp[1]) || (s_axil_rvalid && s_axil_rresp[1])) begin
+      resp_err <= 1'b1;
+    end else if (s_axil_bvalid && target == TARGET_CFGSTS && req_wdata[1]) begin
+      resp_err <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/tb/pec_cluster_tb.sv b/tb/pec_cluster_tb.sv
index dec53c0..3e12649 100644
--- a/tb/pec_cluster_tb.sv
+++ b/tb/pec_cluster_tb.sv
@@ -239,6 +239,13 @@ module pec_cluster_tb;
     while (cfg_clk !== 1'b1);
   endtask
 
+  // resp_err follows every response that the master takes
+  function automatic void observe_response(logic [15:0] address, logic [31:0] data, int response, bit write);
+    model.end_access(response);
+    if (write && response == RESP_OKAY && address[15:2] == ADDR_CFGSTS[15:2])
+      model.write_cfgsts(data);
+  endfunction
+
   task automatic axil_drop();
     s_axil_awvalid = 1'b0;
     s_axil_wvalid = 1'b0;
@@ -280,6 +287,7 @@ module pec_cluster_tb;
         s_axil_wvalid = 1'b0;
       if (response_now) begin
         s_axil_bready = 1'b0;
+        observe_response(address, data, response, 1'b1);
         return;
       end
       if (++waited > AXIL_TIMEOUT) begin
@@ -318,6 +326,7 @@ module pec_cluster_tb;
         s_axil_arvalid = 1'b0;
       if (data_now) begin
         s_axil_rready = 1'b0;
+        observe_response(address, data, response, 1'b0);
         return;
       end
       if (++waited > AXIL_TIMEOUT) begin
@@ -349,6 +358,41 @@ module pec_cluster_tb;
       fail($sformatf("read %h %s: %h, expected %h (mask %h)", address, what, data, expected, mask));
   endtask
 
+  // CFGSTS resp_err against the model
+  function automatic void check_resp_err(logic [31:0] data, string rule);
+    if (data[1] !== model.resp_err)
+      fail($sformatf("CFGSTS resp_err %b, expected %b: %s", data[1], model.resp_err, rule));
+  endfunction
+
+  task automatic expect_resp_err(string rule);
+    logic [31:0] data;
+    read_word(ADDR_CFGSTS, data);
+    check_resp_err(data, rule);
+  endtask
+
+  task automatic write_cfgsts(logic [31:0] data, string when, logic [3:0] strobe = 4'hF,
+                              logic [15:0] address = ADDR_CFGSTS);
+    int response;
+    axil_write(address, data, response, strobe);
+    if (response != RESP_OKAY)
+      fail($sformatf("CFGSTS write %h (wstrb %b, address %h) %s: response %0d, expected OKAY", data, strobe,
+                     address, when, response));
+  endtask
+
+  task automatic unmapped_access(logic [15:0] address, bit write, string when);
+    logic [31:0] data;
+    int response;
+    if (write)
+      axil_write(address, 32'hFFFF_FFFF, response);
+    else
+      axil_read(address, data, response);
+    if (response != RESP_DECERR)
+      fail($sformatf("%s of unmapped %h %s: response %0d, expected DECERR", write ? "write" : "read", address,
+                     when, response));
+    if (!write && data !== 32'h0)
+      fail($sformatf("read of unmapped %h %s: data %h, expected 0", address, when, data));
+  endtask
+
   //--------------------------------------------------------------------------
   // Host operations, mirrored in the model
   //--------------------------------------------------------------------------
@@ -653,9 +697,34 @@ module pec_cluster_tb;
       fail("bench: model takes ABSD in fewer than 17 bits");
   endfunction
 
+  function automatic void check_model_resp_err();
+    pec_model probe;
+    probe = new(NUM_REGS);
+    probe.end_access(RESP_OKAY);
+    if (probe.resp_err)
+      fail("bench: model sets resp_err on OKAY");
+    probe.end_access(RESP_SLVERR);
+    if (!probe.resp_err)
+      fail("bench: model does not set resp_err on SLVERR");
+    probe.write_cfgsts(32'hFFFF_FFFD);
+    probe.reset_core();
+    if (!probe.resp_err)
+      fail("bench: model clears resp_err on a write with bit 1 clear or on a core reset");
+    probe.write_cfgsts(32'h0000_0002);
+    if (probe.resp_err)
+      fail("bench: model does not clear resp_err on a write with bit 1 set");
+    probe.end_access(RESP_DECERR);
+    if (!probe.resp_err)
+      fail("bench: model does not set resp_err on DECERR");
+    probe.reset_config();
+    if (probe.resp_err)
+      fail("bench: model keeps resp_err across a configuration reset");
+  endfunction
+
   task automatic setup(int cluster = 1, int core_cycles = 12);
     power_on_reset(core_cycles);
     model.reset_core();
+    model.reset_config();
     set_cluster(cluster);
   endtask
 
@@ -687,6 +756,7 @@ module pec_cluster_tb;
   // cfg_rst_n falls now and rises length cfg_clk cycles later
   task automatic pulse_cfg_reset(int length);
     cfg_rst_n = 1'b0;
+    model.reset_config();
     fork
       begin
         repeat (3) @(posedge cfg_clk);
@@ -2860,6 +2930,115 @@ module pec_cluster_tb;
     set_cluster(1);
   endtask
 
+  // CFGSTS resp_err under failing and ordinary accesses
+  task automatic host_resp_err_checks();
+    logic [31:0] data;
+    logic [31:0] previous;
+    int response;
+    logic [15:0] unmapped [3];
+    logic [3:0] strobes [3];
+    unmapped = '{16'h3004, 16'h2018, 16'hFFFC};
+    strobes = '{4'b0000, 4'b1110, 4'b0001};
+
+    expect_resp_err("clear after the power-up reset");
+
+    // ordinary OKAY traffic
+    write_word(ADDR_WIDTH, 64);
+    expect_word(ADDR_WIDTH, 64, 32'h1FF);
+    write_word(ADDR_HEIGHT, 2);
+    write_word(ADDR_STREAM, 0);
+    write_word(ADDR_STATUS, 0);
+    write_word(ADDR_TCTL + 16'h30, {10'd0, 2'd3, 20'd0});
+    read_word(ADDR_STATUS, data);
+    read_word(ADDR_CYCLES, data);
+    read_word(ADDR_ISSUED + 16'h8, data);
+    read_word(ADDR_TCTL, data);
+    read_word(ADDR_TSTS + 16'h20, data);
+    write_word(imem_address(3, 5 * 32 + 7), 32'hA5A5_0F0F);
+    model.write_imem(3, 5 * 32 + 7, 32'hA5A5_0F0F);
+    expect_word(imem_address(3, 5 * 32 + 7), 32'hA5A5_0F0F);
+    host_dmem_write(2, 5 * 32 + 3, 16'h5A5A);
+    write_word(dmem_address(2, 5 * 32 + 3), 32'h0000_C3C3, 4'b0001);
+    model.write_dmem(2, 5 * 32 + 3, 16'h5AC3);
+    expect_word(dmem_address(2, 5 * 32 + 3), 32'h0000_5AC3);
+    expect_resp_err("left clear by OKAY reads and writes of mapped addresses");
+
+    // DECERR on a read and on a write
+    foreach (unmapped[i]) begin
+      unmapped_access(unmapped[i], 0, "with resp_err clear");
+      expect_resp_err($sformatf("set by DECERR on a read of %h", unmapped[i]));
+      expect_resp_err("a CFGSTS read does not clear it");
+      write_cfgsts(32'h2, "after a failed read");
+      expect_resp_err("cleared by a CFGSTS write with bit 1 set");
+      unmapped_access(unmapped[i], 1, "with resp_err clear");
+      expect_resp_err($sformatf("set by DECERR on a write of %h", unmapped[i]));
+      write_cfgsts(32'h2, "after a failed write");
+      expect_resp_err("cleared by a CFGSTS write with bit 1 set");
+    end
+
+    // writes with bit 1 clear
+    unmapped_access(16'h3004, 0, "before writes with bit 1 clear");
+    read_word(ADDR_CFGSTS, previous);
+    check_resp_err(previous, "set by DECERR on a read");
+    write_cfgsts(32'hFFFF_FFFD, "with every bit but bit 1 set");
+    read_word(ADDR_CFGSTS, data);
+    check_resp_err(data, "not cleared by a CFGSTS write with bit 1 clear");
+    if ((data & ~32'h2) !== (previous & ~32'h2))
+      fail($sformatf("CFGSTS %h after a write of FFFFFFFD, %h before: bit 0 and bits 31:2 ignore writes", data,
+                     previous));
+    write_cfgsts(32'h0, "of zero");
+    expect_resp_err("not cleared by a CFGSTS write of 0");
+    repeat (3) begin
+      read_word(ADDR_CLUSTER, data);
+      write_word(ADDR_WIDTH, 96);
+      write_word(dmem_address(2, 5 * 32 + 3), 32'h0000_5AC3);
+    end
+    expect_resp_err("kept through OKAY traffic");
+
+    // wstrb and address bits 1:0 play no part in the clear
+    foreach (strobes[i]) begin
+      write_cfgsts(32'h2, "to clear", strobes[i]);
+      expect_resp_err($sformatf("cleared by a CFGSTS write of bit 1 with wstrb %b", strobes[i]));
+      unmapped_access(16'h2FFC, 1, "between clears");
+    end
+    write_cfgsts(32'h2, "to clear", 4'hF, ADDR_CFGSTS + 16'h3);
+    expect_resp_err("cleared by a write of bit 1 to CFGSTS at byte address 3003");
+
+    // several errors, then a clear of a clear bit
+    unmapped_access(16'h4000, 0, "first of three");
+    unmapped_access(16'h4000, 1, "second of three");
+    unmapped_access(16'h2030, 0, "third of three");
+    expect_resp_err("set by three failed accesses");
+    write_cfgsts(32'h2, "after three failed accesses");
+    write_cfgsts(32'h2, "with resp_err already clear");
+    expect_resp_err("clear after two clearing writes");
+
+    // a write offered with a read goes first
+    fork
+      unmapped_access(16'h3004, 1, "offered with a CFGSTS read");
+      axil_read(ADDR_CFGSTS, data, response);
+    join
+    if (response != RESP_OKAY || data[1] !== 1'b1)
+      fail($sformatf("CFGSTS read offered with a failing write: response %0d, resp_err %b, expected OKAY and 1",
+                     response, data[1]));
+    fork
+      write_cfgsts(32'h2, "offered with a CFGSTS read");
+      axil_read(ADDR_CFGSTS, data, response);
+    join
+    if (response != RESP_OKAY || data[1] !== 1'b0)
+      fail($sformatf("CFGSTS read offered with a clearing write: response %0d, resp_err %b, expected OKAY and 0",
+                     response, data[1]));
+    fork
+      write_cfgsts(32'h2, "offered with a failing read");
+      unmapped_access(16'h3004, 0, "offered with a clearing write");
+    join
+    read_word(ADDR_CFGSTS, data);
+    if (data[1] !== 1'b1)
+      fail("CFGSTS resp_err 0 after a clearing write offered with a failing read, expected 1 from the read");
+    write_cfgsts(32'h2, "at the end of the checks");
+    expect_resp_err("cleared by a CFGSTS write with bit 1 set");
+  endtask
+
   // STOP of running threads, one TSTS read after each (interface
   // specification, Address map: TCTL operations and TSTS bits). Thread 0
   // starts first, so it is the one issuing when it is stopped.
@@ -2889,7 +3068,10 @@ module pec_cluster_tb;
     int unsigned state;
     state = 32'h0BAD_5EED + seed;
     setup(1);
+    host_resp_err_checks();
     host_register_checks();
+    expect_resp_err("set by the DECERR responses to unmapped addresses");
+    write_cfgsts(32'h2, "after the unmapped addresses");
     clear_counters();
     foreach (host_imem_known[p, i])
       host_imem_known[p][i] = 0;
@@ -2935,6 +3117,7 @@ module pec_cluster_tb;
     check_model();
     host_traffic(40, state);
     host_stop_checks();
+    expect_resp_err("left clear by host traffic and thread control");
   endtask
 
   //--------------------------------------------------------------------------
@@ -2996,6 +3179,7 @@ module pec_cluster_tb;
     for (int p = 0; p < 4; p++)
       for (int i = 0; i < 4; i++)
         host_dmem_write(p, 7 * 32 + i, 16'h7700 + 16'(p * 16 + i));
+    expect_resp_err("left clear by OKAY writes before a core reset");
     core_reset_traffic();
     wait_cycles(300);
 
@@ -3023,6 +3207,19 @@ module pec_cluster_tb;
 
     // in reset: CFGSTS served, core addresses refused
     expect_word(ADDR_CFGSTS, 32'h1, 32'h1, "during a core reset");
+
+    // resp_err during a core reset
+    expect_resp_err("set by SLVERR on a read caught by a core reset, read during the reset");
+    write_cfgsts(32'hFFFF_FFFE, "during a core reset");
+    expect_word(ADDR_CFGSTS, 32'h1, 32'h1, "after a CFGSTS write during a core reset");
+    expect_resp_err("cleared by a CFGSTS write during a core reset");
+    unmapped_access(16'h3004, 0, "during a core reset");
+    expect_resp_err("set by DECERR on a read during a core reset");
+    write_cfgsts(32'h2, "during a core reset");
+    expect_resp_err("cleared by a CFGSTS write during a core reset");
+    unmapped_access(16'h4000, 1, "during a core reset");
+    expect_resp_err("set by DECERR on a write during a core reset");
+
     write_done = 0;
     fork
       begin
@@ -3067,6 +3264,12 @@ module pec_cluster_tb;
       for (int i = 0; i < 4; i++)
         model.dmem_written[p][7 * 32 + i] = 1;
     end
+
+    // resp_err kept by rst_n
+    expect_resp_err("not cleared by rst_n");
+    write_cfgsts(32'h2, "after a core reset");
+    expect_resp_err("cleared by a CFGSTS write after a core reset");
+
     link_out_got.delete();
     link_out_stall_percent = 0;
 
@@ -3121,12 +3324,25 @@ module pec_cluster_tb;
     read_word(dmem_address(1, 7 * 32 + 5), data);
     if (response == RESP_OKAY && data !== 32'h7777)
       fail($sformatf("write ended OKAY before a core reset did not take effect: %h", data));
+    expect_resp_err(response == RESP_SLVERR ? "set by SLVERR on a write caught by a core reset"
+                                            : "left clear by a write that ended OKAY across a core reset");
     model.reset_core();
     model.cluster = 0;
     for (int p = 0; p < 4; p++)
       for (int i = 0; i < 4; i++)
         model.dmem_written[p][7 * 32 + i] = 1;
     check_model();
+
+    // resp_err across core resets of the minimum length
+    write_cfgsts(32'h2, "before core resets of the minimum length");
+    unmapped_access(16'hFFFC, 1, "before a core reset of the minimum length");
+    pulse_core_reset(8);
+    model.reset_core();
+    expect_resp_err("not cleared by rst_n of the minimum length");
+    write_cfgsts(32'h2, "between core resets");
+    pulse_core_reset(8);
+    model.reset_core();
+    expect_resp_err("not set by rst_n");
   endtask
 
   //--------------------------------------------------------------------------
@@ -3134,6 +3350,7 @@ module pec_cluster_tb;
   //--------------------------------------------------------------------------
 
   task automatic test_cfg_reset();
+    logic [31:0] data;
     logic [15:0] old_value;
     logic [15:0] new_value;
     logic [15:0] value;
@@ -3161,6 +3378,8 @@ module pec_cluster_tb;
       index = 7 * 32 + k;
       old_value = 16'h3000 + 16'(k);
       new_value = 16'hC000 + 16'(k);
+      unmapped_access(16'h2FFC, k % 2, "before a configuration reset");
+      expect_resp_err("set by DECERR before a configuration reset");
       fork
         axil_write(dmem_address(pe, index), {16'h0000, new_value}, response);
         begin
@@ -3181,6 +3400,7 @@ module pec_cluster_tb;
       if (response == RESP_OKAY && value !== new_value)
         fail($sformatf("write that ended OKAY before a configuration reset is lost: %h", value));
       model.dmem[pe][index] = value;
+      expect_resp_err($sformatf("cleared by cfg_rst_n %0d cycles into a write", k));
       wait_cycles(k * 3);
     end
 
@@ -3193,6 +3413,26 @@ module pec_cluster_tb;
     compare_flits(model.link_out, link_out_got, "link_out across configuration resets");
     expect_word(ADDR_STATUS, 32'h0, 32'h3, "after configuration resets");
     link_out_stall_percent = 0;
+
+    // a failing read cut by a configuration reset
+    for (int k = 0; k < 8; k++) begin
+      unmapped_access(16'h2FFC, 1, "before a failing read cut by a configuration reset");
+      expect_resp_err("set by DECERR before a configuration reset");
+      fork
+        axil_read(16'h3004, data, response);
+        begin
+          cfg_step();
+          repeat (k / 2)
+            cfg_step();
+          if (k % 2)
+            @(negedge clk);
+          pulse_cfg_reset(4);
+        end
+      join
+      if (response != RESP_ABORTED && response != RESP_DECERR)
+        fail($sformatf("unmapped read cut by a configuration reset %0d cycles in: response %0d", k, response));
+      expect_resp_err($sformatf("cleared by cfg_rst_n %0d cycles into a failing read", k));
+    end
   endtask
 
   // Threads that keep links, router and memory busy for a while
@@ -3492,6 +3732,7 @@ module pec_cluster_tb;
     void'($value$plusargs("seed=%d", seed));
     model = new(NUM_REGS);
     check_model_arithmetic();
+    check_model_resp_err();
     $display("test %s seed %0d period %0.3f ns NUM_REGS %0d", test_name, seed, period_ns, NUM_REGS);
     case (test_name)
       "workload":    test_workload();
diff --git a/tb/pec_ref_model.sv b/tb/pec_ref_model.sv
index 64af9e1..3e4bc46 100644
--- a/tb/pec_ref_model.sv
+++ b/tb/pec_ref_model.sv
@@ -139,9 +139,13 @@ package pec_ref_model;
     bit route_err;
     bit link_err;
 
+    // CFGSTS resp_err, in the configuration domain
+    bit resp_err;
+
     function new(int num_regs = 8);
       this.num_regs = num_regs;
       reset_core();
+      reset_config();
       foreach (imem[p, i])
         imem[p][i] = 'x;
       foreach (dmem[p, i]) begin
@@ -171,6 +175,11 @@ package pec_ref_model;
       link_out.delete();
     endfunction
 
+    // Configuration reset: resp_err alone
+    function void reset_config();
+      resp_err = 0;
+    endfunction
+
     // Host side
     function void write_imem(int pe, int index, logic [31:0] data);
       imem[pe][index] = data;
@@ -181,6 +190,17 @@ package pec_ref_model;
       dmem_written[pe][index] = 1;
     endfunction
 
+    // SLVERR (2) and DECERR (3) set resp_err
+    function void end_access(int response);
+      if (response == 2 || response == 3)
+        resp_err = 1;
+    endfunction
+
+    function void write_cfgsts(logic [31:0] data);
+      if (data[1])
+        resp_err = 0;
+    endfunction
+
     function void load_program(int pe, int thread, input word_t code[$], int first = 0);
       foreach (code[i])
         imem[pe][thread * 32 + ((first + i) % 32)] = code[i];
