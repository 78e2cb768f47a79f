diff --git a/tb/hmb_tb_tests.svh b/tb/hmb_tb_tests.svh
index c18cbbc..a80074d 100644
--- a/tb/hmb_tb_tests.svh
+++ b/tb/hmb_tb_tests.svh
@@ -62,9 +62,12 @@
     enable_block();
   endtask
 
+  realtime core_reset_time;                  // last core reset fall
+
   // Core reset asserted now; everything outstanding is discarded
   function void core_reset_assert();
     vif.core_rst_n = 1'b0;
+    core_reset_time = $realtime;
     ports_discard();
     drive_enable = 1'b0;
     ports_closed = 1'b1;
@@ -1091,6 +1094,170 @@
     end
   endtask
 
+  // SHORT CORE RESETS
+
+  // A core reset of 'width' core cycles released 'release_offset' ns after a
+  // fabric edge, and a write of LIST_ADDR_HI whose address phase ends at the
+  // first or second edge after the release. The master drives it just after
+  // the edge before, as a master on the fabric clock would, so for a short
+  // pulse it is driven before the reset even falls.
+  task short_core_reset_write(real width, real release_offset, bit second_edge, bit [31:0] wdata, realtime period);
+    bit [31:0] rdata;
+    bit [31:0] value;
+    bit        error;
+    int        address_edge;
+    int        edges;
+    realtime   start;
+    realtime   fall;
+    realtime   low_time;
+    string     answer;
+
+    // Pulse placement
+    low_time = width * core_period;
+    fabric_wait();
+    start = $realtime;
+    edges = 0;
+    while (edges * period + release_offset - low_time < 0.2)
+      edges++;
+    fall = start + edges * period + release_offset - low_time;
+
+    // Pulse and write
+    fork
+      begin
+        #(fall - $realtime);
+        core_reset_assert();
+        #(low_time);
+        vif.core_rst_n = 1'b1;
+      end
+      begin
+        repeat (edges + int'(second_edge)) fabric_wait();
+        ahb_reset_transfer(1'b1, LIST_ADDR_HI, wdata, rdata, error, address_edge);
+      end
+    join
+
+    // Read back
+    wait_core_visible();
+    reg_read(LIST_ADDR_HI, value);
+
+    // Refused or done whole
+    answer = error ? "ERROR" : "OKAY";
+    if (error ? value != 32'h0 : value != wdata)
+      fail($sformatf("core reset of %0.1f core cycles released %0.2f ns after a fabric edge, LIST_ADDR_HI write of %h with its address phase at the %0d%s fabric edge after the release: answered %s, then reads %h, expected ERROR and 0 or OKAY and %h",
+                     width, release_offset, wdata, second_edge ? 2 : 1, second_edge ? "nd" : "st", answer, value, wdata));
+  endtask
+
+  // Core reset during a write
+  task short_core_reset_in_write(int hold, int wait_edges, bit [31:0] wdata, inout int in_flight);
+    bit [31:0] rdata;
+    bit [31:0] value;
+    bit        error;
+    bit        aborted;
+    realtime   write_end;
+    string     answer;
+    string     allowed;
+
+    // Write and pulse
+    fork
+      begin
+        ahb_transfer(1'b1, LIST_ADDR_HI, wdata, 3'd2, NONSEQ, rdata, error, aborted);
+        write_end = $realtime;
+      end
+      begin
+        repeat (2 + wait_edges) fabric_wait();
+        core_reset_pulse(hold);
+      end
+    join
+    if (write_end > core_reset_time)
+      in_flight++;
+
+    // Read back
+    wait_core_visible();
+    reg_read(LIST_ADDR_HI, value);
+
+    // The reset clears whatever a write did before it. ERROR means the write
+    // was never performed, so 0; OKAY allows 0 (done before the reset) or the
+    // written value (done after the release), never another value.
+    answer = error ? "ERROR" : "OKAY";
+    allowed = error ? "0" : $sformatf("0 or %h", wdata);
+    if (error ? value != 32'h0 : value != 32'h0 && value != wdata)
+      fail($sformatf("core reset of %0.2f core cycles falling in cycle %0d of the data phase of a LIST_ADDR_HI write of %h: answered %s, then reads %h, expected %s",
+                     real'(hold) + 0.15, wait_edges + 1, wdata, answer, value, allowed));
+  endtask
+
+  // ERROR RESPONSE AND FABRIC RESET
+
+  // A transfer presented now, shortly after a fabric edge, that the block
+  // answers ERROR. E1 samples the first cycle of the ERROR. The fabric reset
+  // falls 'fall' ns after E1 and rises 'low_cycles' fabric cycles later. The
+  // ERROR still ends at E2, as AHB-Lite gives it exactly two cycles, and the
+  // block has no data phase after it.
+  task error_meets_fabric_reset(string what, bit write, bit [7:0] address, bit [2:0] size, real fall, int low_cycles);
+    string samples;
+    bit    second_ready;
+    bit    second_error;
+    bit    late_wait;
+    int    waits;
+
+    while (ahb_busy)
+      fabric_wait();
+    ahb_busy = 1'b1;
+
+    // Address phase
+    ahb_drive(1'b1, address, NONSEQ, write, size, rng.next32());
+    waits = 0;
+    do begin
+      fabric_wait();
+      waits++;
+    end while (!fabric_out.ahb_hreadyout && waits < 400);
+    ahb_drive(1'b0, 8'(rng.next32()), IDLE, 1'(rng.range(0, 1)), 3'(rng.range(0, 7)), rng.next32());
+
+    // Wait states, first ERROR cycle
+    waits = 0;
+    do begin
+      fabric_wait();
+      waits++;
+    end while (!fabric_out.ahb_hreadyout && !fabric_out.ahb_hresp && waits < 400);
+    if (!fabric_out.ahb_hresp || fabric_out.ahb_hreadyout) begin
+      fail($sformatf("%s: HREADYOUT/HRESP %0d/%0d after %0d data phase edges, expected the first cycle of an ERROR",
+                     what, fabric_out.ahb_hreadyout, fabric_out.ahb_hresp, waits));
+      ahb_busy = 1'b0;
+      return;
+    end
+    samples = "E1 0/1";
+
+    // Reset in second cycle
+    #(fall);
+    vif.fabric_rst_n = 1'b0;
+    late_wait = 1'b0;
+    for (int edge_index = 2; edge_index <= low_cycles + 4; edge_index++) begin
+      if (edge_index == low_cycles + 2) begin
+        #(fall);
+        vif.fabric_rst_n = 1'b1;
+      end
+      fabric_wait();
+      samples = {samples, $sformatf(", E%0d %0d/%0d", edge_index, fabric_out.ahb_hreadyout, fabric_out.ahb_hresp)};
+      if (edge_index == 2) begin
+        second_ready = fabric_out.ahb_hreadyout;
+        second_error = fabric_out.ahb_hresp;
+      end
+      else if (!fabric_out.ahb_hreadyout)
+        late_wait = 1'b1;
+    end
+    ahb_busy = 1'b0;
+
+    // ERROR ends at E2
+    if (!second_ready || !second_error || late_wait)
+      fail($sformatf("%s, fabric reset falling %0.2f ns after E1 and low for %0d cycles: HREADYOUT/HRESP %s, expected 1/1 at E2 and HREADYOUT high after it",
+                     what, fall, low_cycles, samples));
+  endtask
+
+  // Core reset release
+  task core_reset_release();
+    @(core_tick);
+    #(core_period * 0.45);
+    vif.core_rst_n = 1'b1;
+  endtask
+
   // RESETS
 
   task test_resets();
@@ -1106,6 +1273,11 @@
     int            address_edge;
     longint        flush_started;
     longint        errors_before;
+    int            in_flight;
+    realtime       fabric_start;
+    realtime       fabric_period;
+    real           widths[];
+    int            holds[];
 
     // Power-up: AHB answers ERROR while the core is in reset
     vif.core_rst_n   = 1'b0;
@@ -1176,6 +1348,31 @@
     reg_expect(MAPPED_PAGES, 32'h0);
     reg_expect(REVISION, model.revision());
 
+    // Short core resets then writes
+    fabric_wait();
+    fabric_start = $realtime;
+    fabric_wait();
+    fabric_period = $realtime - fabric_start;
+
+    // A pulse that falls and rises between two fabric edges is the hard case.
+    // With delays rounded to 1 ps, 3 core cycles are 2 ps longer than a fabric
+    // period, so 2.9 is the widest pulse that fits.
+    widths = '{1.0, 1.5, 2.0, 2.5, 2.9, 3.0, 4.0, 6.0, 8.0, 12.0};
+    foreach (widths[i])
+      for (int offset = 1; offset <= 6; offset++)
+        for (int second_edge = 0; second_edge < 2; second_edge++)
+          short_core_reset_write(widths[i], offset * fabric_period / 6 - 0.03, 1'(second_edge), rng.next32() | 32'h1, fabric_period);
+
+    // Short core resets in writes
+    holds = '{1, 2, 3, 4, 6, 8, 12};
+    in_flight = 0;
+    foreach (holds[i])
+      for (int wait_edges = 0; wait_edges < 6; wait_edges++)
+        short_core_reset_in_write(holds[i], wait_edges, rng.next32() | 32'h1, in_flight);
+    if (in_flight == 0)
+      fail("no short core reset fell while a write waited in its data phase");
+    reg_expect(STATUS, STATUS_DISABLED);
+
     // Ports stay closed until the next load
     drive_enable = 1'b1;
     for (int p = 0; p < 4; p++)
@@ -1319,6 +1516,59 @@
       stream_range(p, 28'h0, 256, 20);
     cycles(500);
     drain();
+
+    // ERROR meeting fabric reset
+    for (int point = 0; point < 3; point++)
+      for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
+        real fall;
+        fall = 0.3 + 1.35 * point;
+        reg_write(LIST_ADDR_HI, 32'h3C5A_0F96);
+
+        // Unmapped address and wrong size
+        error_meets_fabric_reset("read of unmapped address 24", 1'b0, 8'h24, 3'd2, fall, low_cycles);
+        reg_expect(LIST_ADDR_HI, 32'h3C5A_0F96);
+        error_meets_fabric_reset("write of LIST_ADDR_HI with HSIZE 0", 1'b1, LIST_ADDR_HI, 3'd0, fall, low_cycles);
+        reg_expect(LIST_ADDR_HI, 32'h3C5A_0F96);
+
+        // Data phase cut by reset
+        fork
+          error_meets_fabric_reset("read of LIST_ADDR_HI cut by a fabric reset", 1'b0, LIST_ADDR_HI, 3'd2, fall, low_cycles);
+          begin
+            repeat (2) fabric_wait();
+            #1.0;
+            vif.fabric_rst_n = 1'b0;
+            #1.2;
+            vif.fabric_rst_n = 1'b1;
+          end
+        join
+        reg_expect(LIST_ADDR_HI, 32'h3C5A_0F96);
+
+        // Write during a core reset
+        core_reset_assert();
+        repeat (3) fabric_wait();
+        error_meets_fabric_reset("write of LIST_ADDR_HI during a core reset", 1'b1, LIST_ADDR_HI, 3'd2, fall, low_cycles);
+        core_reset_release();
+        wait_core_visible();
+        reg_expect(LIST_ADDR_HI, 32'h0);
+
+        // Held read, core in reset
+        core_reset_assert();
+        fabric_wait();
+        #1.0;
+        vif.fabric_rst_n = 1'b0;
+        repeat (2) fabric_wait();
+        fork
+          error_meets_fabric_reset("read of STATUS held in a fabric reset during a core reset", 1'b0, STATUS, 3'd2, fall, low_cycles);
+          begin
+            repeat (2) fabric_wait();
+            #1.3;
+            vif.fabric_rst_n = 1'b1;
+          end
+        join
+        core_reset_release();
+        wait_core_visible();
+        reg_expect(STATUS, STATUS_DISABLED);
+      end
   endtask
 
   // REGISTERS
