--- a/rtl/top/rfc_ahb_regs.sv
+++ b/rtl/top/rfc_ahb_regs.sv
@@ -52,11 +52,16 @@
   logic address_valid;
   logic address_word;
   logic address_command;
+  logic address_refused;
 
   assign address_valid = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign address_word = ahb_hsize == 3'b010;
   assign address_command = ahb_haddr[11:2] == WORD_COMMIT || ahb_haddr[11:2] == WORD_FLUSH;
 
+  // a command is refused while a flush is in flight, and also when it follows a FLUSH whose
+  // last data cycle is this address phase, so that no write waits for a whole flush
+  assign address_refused = address_command && ahb_hwrite && (flush_busy || flush_start);
+
   // data phase
   logic       data_write;
   logic       data_read;
@@ -78,8 +83,8 @@
     end else if (ahb_hready) begin
       data_write <= address_valid && address_word && ahb_hwrite && !address_command;
       data_read <= address_valid && address_word && !ahb_hwrite;
-      data_command <= address_valid && address_word && ahb_hwrite && address_command;
-      hresp_q <= address_valid && !address_word;
+      data_command <= address_valid && address_word && ahb_hwrite && address_command && !address_refused;
+      hresp_q <= address_valid && (!address_word || address_refused);
       hreadyout_q <= !address_valid || (address_word && ahb_hwrite && !address_command);
     end else if (hresp_q || data_read || (data_command && command_idle)) begin
       hreadyout_q <= 1'b1;
