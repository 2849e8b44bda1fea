Release 1.4.1: CFGSTS bit 1, resp_err, a sticky flag that every SLVERR or DECERR response sets and that a
CFGSTS write with bit 1 set or cfg_rst_n clears, so that a host driver learns of a failed access without
checking every response.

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
