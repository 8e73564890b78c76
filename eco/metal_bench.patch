diff -ruN a/model/rlb_model_pkg.sv b/model/rlb_model_pkg.sv
--- a/model/rlb_model_pkg.sv
+++ b/model/rlb_model_pkg.sv
@@ -190,7 +190,7 @@
 
     function new();
       node = '0;
-      gap_timeout = 'h400;
+      gap_timeout = 'h200;
       rx_mask = '0;
       core_reset();
     endfunction
diff -ruN a/tb/rlb_tb.sv b/tb/rlb_tb.sv
--- a/tb/rlb_tb.sv
+++ b/tb/rlb_tb.sv
@@ -18,7 +18,9 @@
   localparam logic [11:0] ADDR_RX_OVERFLOW      = 12'h038;
   localparam logic [11:0] ADDR_RTX_REQUESTS     = 12'h03C;
   localparam logic [11:0] ADDR_RX_HEADER_ERRORS = 12'h040;
-  localparam logic [31:0] ID_VALUE              = 32'h524C_4201;
+  localparam logic [31:0] ID_VALUE              = 32'h524C_4202;
+  localparam logic [15:0] GAP_TIMEOUT_DEFAULT   = 16'h0200;
+  localparam int          COUNTER_FULL          = 16'hFFFF;
 
   localparam int LATENCY_LIMIT = 28;
   localparam int RING_LATENCY  = 2;
@@ -369,7 +371,7 @@
 
   // COMMON STEPS
   logic [4:0]  our_node = '0;
-  logic [15:0] our_gap_timeout = 16'h0400;
+  logic [15:0] our_gap_timeout = GAP_TIMEOUT_DEFAULT;
   logic [3:0]  our_enables = 4'hF;
   logic [3:0]  our_rx_mask = 4'h0;
   longint      rx_count_at_reset = 0;
@@ -456,6 +458,12 @@
     tx.numbering.node = node;
   endtask
 
+  task automatic set_gap_timeout(logic [15:0] gap_timeout);
+    u_apb.write(ADDR_GAP_TIMEOUT, 32'(gap_timeout));
+    our_gap_timeout = gap_timeout;
+    rx.configure(our_node, 32'(gap_timeout));
+  endtask
+
   task automatic add_source(int source);
     sources[source] = new(source, our_node);
   endtask
@@ -576,8 +584,10 @@
     end
   endtask
 
+  // A size cast keeps the sign of a longint, so the 16 bits are zero-extended by hand, which
+  // counts of 0x8000 and more need
   task automatic expect_counter(logic [11:0] address, longint value, string name);
-    u_apb.expect_value(address, 32'(16'(value)), name);
+    u_apb.expect_value(address, {16'h0000, 16'(value)}, name);
   endtask
 
   task automatic read_register(logic [11:0] address, output logic [31:0] data);
@@ -593,7 +603,7 @@
     expect_counter(ADDR_RX_DROP_OLD, rx.model.drop_old, "RX_DROP_OLD");
     expect_counter(ADDR_RX_DROP_WINDOW, rx.model.drop_window, "RX_DROP_WINDOW");
     expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");
-    expect_counter(ADDR_RTX_REQUESTS, rx.requests, "RTX_REQUESTS");
+    expect_counter(ADDR_RTX_REQUESTS, rx.requests < COUNTER_FULL ? rx.requests : COUNTER_FULL, "RTX_REQUESTS");
     expect_counter(ADDR_RX_HEADER_ERRORS, rx.model.header_errors, "RX_HEADER_ERRORS");
   endtask
 
@@ -605,6 +615,12 @@
     u_apb.expect_value(ADDR_SESSION, 32'(session), "SESSION");
   endtask
 
+  // ID, and GAP_TIMEOUT as the defaults leave it or as written
+  task automatic check_identity(logic [15:0] gap_timeout, string when);
+    u_apb.expect_value(ADDR_ID, ID_VALUE, $sformatf("ID %s", when));
+    u_apb.expect_value(ADDR_GAP_TIMEOUT, 32'(gap_timeout), $sformatf("GAP_TIMEOUT %s", when));
+  endtask
+
   function automatic longint per_kcycle(longint flits, longint cycles);
     return (flits * 1000) / cycles;
   endfunction
@@ -827,6 +843,7 @@
     int unsigned deliveries_before;
     offsets = '{0, 3, 5, 6};
     power_up();
+    check_identity(GAP_TIMEOUT_DEFAULT, "at power-up");
     configure(5'd6, 16'd64, 4'hF);
     add_source(1);
     add_source(2);
@@ -867,6 +884,7 @@
     wait_half(300);
     drain(400);
     check_configuration(5'd6, 16'd64, 4'hF, 4'(core_resets));
+    check_identity(16'd64, "after four core resets");
     expect_counter(ADDR_RX_CRC_ERRORS, 0, "RX_CRC_ERRORS");
     expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");
     expect_counter(ADDR_RX_HEADER_ERRORS, 0, "RX_HEADER_ERRORS");
@@ -891,6 +909,7 @@
     logic        error;
     logic [15:0] gap_timeout;
     power_up();
+    check_identity(GAP_TIMEOUT_DEFAULT, "at power-up");
     configure(5'd9, 16'h0050, 4'h7);
     set_rx_mask(4'b1000);
     lane_closed[3] = 1'b1;
@@ -915,6 +934,7 @@
     end
     wait_half(400);
     check_configuration(5'd9, 16'h0060, 4'h7, 4'd0);
+    check_identity(16'h0060, "after presetn alone");
     drain(300);
     check_counters();
     if (tx.lane_flits[3] != 0) begin
@@ -924,6 +944,21 @@
       fail("no flit transmitted");
     end
     apb_reset_race(16'h0060, 5'd9);
+
+    // presetn alone with no write after it keeps GAP_TIMEOUT as last written
+    read_register(ADDR_GAP_TIMEOUT, data);
+    gap_timeout = data[15:0];
+    if (gap_timeout == GAP_TIMEOUT_DEFAULT) begin
+      fail("GAP_TIMEOUT holds its power-up value before presetn, so the run cannot tell the two apart");
+    end
+    @(posedge pclk);
+    #1ns;
+    presetn = 1'b0;
+    repeat (4) @(posedge pclk);
+    #1ns;
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    check_identity(gap_timeout, "after presetn alone with no write");
   endtask
 
   // RESET AGAINST AN ACKNOWLEDGE
@@ -1893,6 +1928,80 @@
     mask_early();
     drain(300);
     check_counters();
+    request_storm();
+    drain(300);
+    check_counters();
+  endtask
+
+  // REQUEST STORM
+  // RTX_REQUESTS stops at all ones instead of wrapping. Every source holds a gap and no
+  // request is served. GAP_TIMEOUT at 0 lets every timer pass STORM_TIMEOUT, and the write
+  // of STORM_TIMEOUT then fires all 32 in one cycle, so that they stay in step and each round
+  // of requests leaves as one batch. The count is read exactly once the requests stop, the
+  // gaps are served, a core reset clears the count, and a gap after it is counted from 0.
+  // All ones takes some 70,000 clk_half cycles of such a storm, more than the bench's time
+  // allows, so the run stops at STORM_REQUESTS and the stop and clear at all ones are proved
+  // on the counter alone.
+  localparam int STORM_REQUESTS = 4096;
+  localparam int STORM_TIMEOUT  = NUM_PEERS + 2;
+
+  task automatic request_storm();
+    int unsigned from;
+    longint      started;
+    fab_serve_requests = 1'b0;
+    set_gap_timeout(16'd0);
+    for (int source = 0; source < NUM_PEERS; source++) begin
+      if (sources[source] == null) begin
+        add_source(source);
+        send_on(source % LANES, sources[source].next_flit());
+      end
+      void'(sources[source].next_flit());
+      send_on(source % LANES, sources[source].next_flit());
+    end
+    wait_lanes_idle(2000);
+    wait_half(2 * STORM_TIMEOUT);
+    from = rx.requests;
+    set_gap_timeout(16'(STORM_TIMEOUT));
+    while (rx.requests == from && core_cycle < watchdog_cycles) begin
+      @(posedge clk_core);
+    end
+    started = core_cycle;
+    while (rx.requests - from < STORM_REQUESTS && core_cycle < started + 8 * STORM_REQUESTS) begin
+      @(posedge clk_core);
+    end
+    note($sformatf("request storm: %0d requests in %0d clk_core cycles", rx.requests - from, core_cycle - started));
+    if (rx.requests - from < STORM_REQUESTS) begin
+      fail($sformatf("request storm: %0d requests in %0d clk_core cycles, %0d expected", rx.requests - from,
+                     core_cycle - started, STORM_REQUESTS));
+    end
+    set_gap_timeout(16'd0);
+    wait_half(2 * NUM_PEERS);
+    expect_counter(ADDR_RTX_REQUESTS, rx.requests < COUNTER_FULL ? rx.requests : COUNTER_FULL,
+                   "RTX_REQUESTS after the request storm");
+
+    // Every gap served, then a core reset clears the count
+    fab_serve_requests = 1'b1;
+    set_gap_timeout(16'd64);
+    for (int source = 0; source < NUM_PEERS; source++) begin
+      wait_delivered(source, 3000);
+    end
+    wait_half(3 * 64);
+    check_counters();
+    core_reset(150, 1'b1);
+    wait_apb_ready();
+    expect_counter(ADDR_RTX_REQUESTS, 0, "RTX_REQUESTS after a core reset");
+
+    // A gap after the reset is counted from 0
+    send_spaced(5, 1, 1);
+    wait_delivered(5, 1000);
+    void'(sources[5].next_flit());
+    send_on(0, sources[5].next_flit());
+    wait_delivered(5, 3000);
+    wait_half(3 * 64);
+    if (rx.requests == 0) begin
+      fail("no retransmit request for a gap after the core reset");
+    end
+    expect_counter(ADDR_RTX_REQUESTS, rx.requests, "RTX_REQUESTS after a gap that followed a core reset");
   endtask
 
   // MASK SET EARLY
@@ -2132,7 +2241,7 @@
 
     // R5: defaults in force before any write
     u_apb.expect_value(ADDR_ID, ID_VALUE, "ID");
-    check_configuration(5'd0, 16'h0400, 4'hF, 4'd0);
+    check_configuration(5'd0, GAP_TIMEOUT_DEFAULT, 4'hF, 4'd0);
     expect_counter(ADDR_RX_FLITS, 0, "RX_FLITS");
     expect_counter(ADDR_TX_FLITS, 0, "TX_FLITS");
     check_counters();
@@ -2246,6 +2355,7 @@
     rx_count_at_reset = fab_rx_count;
     tx_count_at_reset = fab_tx_count;
     check_configuration(5'd10, 16'h0123, 4'h5, 4'd1);
+    check_identity(16'h0123, "after a core reset");
     check_counters();
     set_rx_mask(4'b0000);
     lane_closed[1] = 1'b0;
@@ -2364,7 +2474,7 @@
     logic [31:0] data;
     int          lengths_ps [8];
     lengths_ps = '{300, 700, 1500, 4000, 9000, 12000, 25000, 45000};
-    configure(5'd11, 16'h0200, 4'hF);
+    configure(5'd11, 16'h0300, 4'hF);
     pulse_control = 4'hF;
     pulse_sweep_settle();
 
@@ -2429,7 +2539,7 @@
         wait_apb_ready();
       end
       our_rx_mask = 4'h5;
-      configure(5'd11, 16'h0200, 4'h3);
+      configure(5'd11, 16'h0300, 4'h3);
       pulse_control = 4'h3;
       fork
         core_pulse();
@@ -2448,11 +2558,12 @@
       if (session == 4'd0) begin
         pulse_control = 4'hF;
         our_rx_mask = 4'h0;
-        check_configuration(5'd0, 16'h0400, 4'hF, 4'd0);
+        check_configuration(5'd0, GAP_TIMEOUT_DEFAULT, 4'hF, 4'd0);
         core_resets = 0;
       end else begin
-        check_configuration(5'd11, 16'h0200, 4'h3, 4'(core_resets));
+        check_configuration(5'd11, 16'h0300, 4'h3, 4'(core_resets));
       end
+      u_apb.expect_value(ADDR_ID, ID_VALUE, "ID after overlapping rst_n and presetn pulses");
     end
     note($sformatf("presetn pulse run: %0d writes refused, %0d carried out", pulse_refused, pulse_done));
   endtask
