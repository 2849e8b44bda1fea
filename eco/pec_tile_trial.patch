Trial ECO of the tile: a valid pulse only from an empty transmit register, a credit only for a held word.

--- a/rtl/pec_comm.sv
+++ b/rtl/pec_comm.sv
@@ -82,6 +82,14 @@
   assign rx_ready = rx_full & ~take_on;
 
   // valid and credit pulses
+  // A valid goes out only from an empty transmit register, and a credit only
+  // for a word that is there, whatever EX asks.
+  logic [2:0] send_pulse;
+  logic [2:0] credit_pulse;
+
+  assign send_pulse = send_on & ~tx_full;
+  assign credit_pulse = take_on & rx_full;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       nbr_h_tx_valid <= 1'b0;
@@ -91,12 +99,12 @@
       nbr_v_rx_credit <= 1'b0;
       rtr_rx_credit <= 1'b0;
     end else begin
-      nbr_h_tx_valid <= send_on[LINK_H];
-      nbr_v_tx_valid <= send_on[LINK_V];
-      rtr_tx_valid <= send_on[LINK_R];
-      nbr_h_rx_credit <= take_on[LINK_H];
-      nbr_v_rx_credit <= take_on[LINK_V];
-      rtr_rx_credit <= take_on[LINK_R];
+      nbr_h_tx_valid <= send_pulse[LINK_H];
+      nbr_v_tx_valid <= send_pulse[LINK_V];
+      rtr_tx_valid <= send_pulse[LINK_R];
+      nbr_h_rx_credit <= credit_pulse[LINK_H];
+      nbr_v_rx_credit <= credit_pulse[LINK_V];
+      rtr_rx_credit <= credit_pulse[LINK_R];
     end
   end
 
