Trial ECO of the cluster: a TCTL write with operation 3, which does nothing, raises no ctl_valid.

--- a/rtl/pec_cfg_xfer.sv
+++ b/rtl/pec_cfg_xfer.sv
@@ -173,8 +173,9 @@
                   default: ;
                 endcase
               end
+              // TCTL operation 3 does nothing, so it is not passed to the tile.
               if (req_we && byte_addr[15:8] == 8'h21 && !byte_addr[2]) begin
-                ctl_valid[pe] <= 1'b1;
+                ctl_valid[pe] <= req_wdata[21:20] != 2'd3;
               end
             end
           end
