diff -ru a/rtl/hmb_ahb_slave.sv b/rtl/hmb_ahb_slave.sv
--- a/rtl/hmb_ahb_slave.sv
+++ b/rtl/hmb_ahb_slave.sv
@@ -3,7 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_en,
-  input  logic        core_rst_n,     // core reset copy, stretched to clk edges
+  input  logic        core_rst_n,     // core domain reset
 
   // AHB-Lite
   input  logic        ahb_hsel,
@@ -50,7 +50,7 @@
   logic       complete;
   logic       owned_q;          // data phase belongs to this slave
   logic       held_q;           // address phase ended in reset, not yet taken
-  logic       error_q;          // second cycle of an ERROR given in reset
+  logic       error_q;          // second cycle of an ERROR
   logic [4:0] phase_addr;
   logic       phase_write;
   logic       phase_legal;
@@ -76,9 +76,10 @@
     .q     (ack_sync)
   );
 
-  // The core reset copy falls at any time, so it is sampled again before use.
-  // This synchroniser has no reset because the slave must know the core state
-  // during its own reset.
+  // The core domain's reset changes at any time, so it is sampled again
+  // before use. It rises only after the core domain has left reset, and the
+  // core leaves reset only after this copy has fallen. This synchroniser has
+  // no reset because the slave must know the core state during its own reset.
   hmb_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
@@ -106,15 +107,16 @@
 
   // A held transfer is answered ERROR at once while the core is in reset, and
   // so is one whose data phase was open when the fabric reset asserted. The
-  // core term also clears an unknown power-up value while HREADY is low.
+  // core term also clears an unknown power-up value while HREADY is low. A
+  // reset in the second cycle of an ERROR lets that cycle end the transfer.
   assign take    = held_q & rst_n & core_running;
   assign reject  = held_q & ~core_running;
-  assign abandon = owned_q & ~held_q & ~rst_n;
+  assign abandon = owned_q & ~held_q & ~error_q & ~rst_n;
 
   always_ff @(posedge clk) begin
     owned_q <= ahb_hready ? (ahb_hsel & ahb_htrans[1]) : (owned_q & (rst_n | (held_q & core_running)));
     held_q  <= ahb_hready ? (ahb_hsel & ahb_htrans[1] & ~rst_n) : (held_q & ~rst_n & core_running);
-    error_q <= reject | abandon;
+    error_q <= reject | abandon | (state_q == ERROR_FIRST);
   end
 
   assign begin_access = start | take;
@@ -220,6 +222,6 @@
   // In reset the state is IDLE, so HREADYOUT is high unless a transfer of
   // this slave owns the data phase.
   assign ahb_hreadyout = accepting & ~held_q & ~abandon;
-  assign ahb_hresp     = (state_q == ERROR_FIRST) || (state_q == ERROR_LAST) || reject || abandon || error_q;
+  assign ahb_hresp     = (state_q == ERROR_FIRST) || reject || abandon || error_q;
 
 endmodule
diff -ru a/rtl/isopod_hmb.sv b/rtl/isopod_hmb.sv
--- a/rtl/isopod_hmb.sv
+++ b/rtl/isopod_hmb.sv
@@ -104,12 +104,15 @@
   // RESETS
   logic core_reset_n;          // core domain
   logic fabric_reset_n;        // fabric domain
-  logic core_reset_fabric_n;   // core reset seen by the fabric side of the crossing
+  logic core_reset_fabric_n;   // core reset released in the fabric domain
   logic fabric_reset_core_n;   // fabric reset seen by the core side of the crossing
 
+  // The core domain is released from the fabric copy, so that the AHB slave
+  // sees every core reset, however short, before the core can capture a
+  // request again.
   hmb_reset_sync u_core_reset (
     .clk       (core_clk),
-    .rst_n_in  (core_rst_n),
+    .rst_n_in  (core_reset_fabric_n),
     .test_mode (test_mode),
     .rst_n_out (core_reset_n)
   );
@@ -493,7 +496,7 @@
     .clk           (fabric_clk),
     .rst_n         (fabric_reset_n),
     .test_en       (scan_en),
-    .core_rst_n    (core_reset_fabric_n),
+    .core_rst_n    (core_reset_n),
     .ahb_hsel      (ahb_hsel),
     .ahb_haddr     (ahb_haddr),
     .ahb_htrans    (ahb_htrans),
