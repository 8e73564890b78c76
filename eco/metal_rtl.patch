diff -ruN a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -40,6 +40,7 @@
   logic [COUNTER_BITS-1:0] drops_old;
   logic [COUNTER_BITS-1:0] drops_window;
   logic [COUNTER_BITS-1:0] rtx_requests;
+  logic                    rtx_requests_full;
 
   function automatic logic [2:0] ones(input logic [NUM_PORTS-1:0] bits);
     ones = '0;
@@ -82,6 +83,10 @@
   end
 
   // CLK_HALF COUNTERS
+  // RTX_REQUESTS stops at all ones until a core-family reset clears it, so
+  // that a wrap never hides a storm of requests. The others wrap.
+  assign rtx_requests_full = &rtx_requests;
+
   always_ff @(posedge clk_half) begin
     if (!half_rst_n) begin
       rx_release_q <= 1'b0;
@@ -104,7 +109,7 @@
       tx_flits <= tx_flits + COUNTER_BITS'(tx_accept_q);
       drops_old <= drops_old + COUNTER_BITS'(drop_old_q[0]) + COUNTER_BITS'(drop_old_q[1]);
       drops_window <= drops_window + COUNTER_BITS'(drop_window_q[0]) + COUNTER_BITS'(drop_window_q[1]);
-      rtx_requests <= rtx_requests + COUNTER_BITS'(rtx_request_q);
+      rtx_requests <= rtx_requests + COUNTER_BITS'(rtx_request_q & ~rtx_requests_full);
     end
   end
 
diff -ruN a/rtl/rlb_pkg.sv b/rtl/rlb_pkg.sv
--- a/rtl/rlb_pkg.sv
+++ b/rtl/rlb_pkg.sv
@@ -51,8 +51,8 @@
   localparam int COUNT_RX_HEADER_ERRORS = 8;
 
   // CONFIGURATION DEFAULTS
-  localparam logic [31:0] ID_VALUE            = 32'h524C_4201;
-  localparam logic [15:0] GAP_TIMEOUT_DEFAULT = 16'h0400;
+  localparam logic [31:0] ID_VALUE            = 32'h524C_4202;  // low byte: layout revision
+  localparam logic [15:0] GAP_TIMEOUT_DEFAULT = 16'h0200;
   localparam logic [3:0]  PORT_ENABLE_DEFAULT = 4'hF;
 
 endpackage
