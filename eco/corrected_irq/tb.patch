diff --git a/tb/README.rst b/tb/README.rst
index 4f385ae..6c706ee 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -44,6 +44,13 @@ after reset.
        ``WCHECK``, sticky bits, ``irq`` with ``IRQ_ENABLE``, clearing by
        ``ECC_COUNT``, error counts from engine reads and their saturation.
        Accesses during a held core reset complete at once with ``pslverr``.
+       ``IRQ_ENABLE`` bit 1 (release 1.1) with its read-back: ``irq`` from
+       ``SINGLE`` with both enables, single and double errors in separate
+       reads and in the same engine reads, settled within three ``pclk``
+       cycles of the access completing, and held while one enable is cleared
+       and the other term holds. Writes of ``IRQ_ENABLE`` and ``ECC_COUNT``
+       while engine reads find errors in nearly every cycle, with ``irq``
+       sampled at every ``pclk`` cycle across them.
      - DR-2
    * - backpressure
      - ``+test=backpressure +seed=1``, ``+test=backpressure +seed=2``
@@ -84,13 +91,19 @@ after reset.
        APB ready within the stated time, a sample offered through reset and
        fill taken in the first cycle after the fill, reset values, and the
        case rerun bit-exact from a fresh state without reloading weights.
+       ``irq`` from a single error with both enables before ``rst_n``,
+       ``IRQ_ENABLE`` bit 1 and the sticky bits reset by it, and a write of
+       ``IRQ_ENABLE`` from the first ``pclk`` cycle after ``rst_n`` rises
+       refused at once and without effect.
      - DR-2, DR-6, DR-7
    * - reset_apb
      - ``+test=reset_apb +seed=1``, ``+test=reset_apb +seed=2``
      - ``presetn`` alone at the minimum length, once with the bus idle and
        once during a write, while the engine runs. An access in the fourth
        ``pclk`` cycle after release, ``irq`` back, clk-domain registers
-       unchanged, and the outputs bit-exact.
+       unchanged, and the outputs bit-exact. ``irq`` held by ``SINGLE`` alone
+       (``IRQ_ENABLE`` 0x2) before the first reset and by both terms before
+       the second, with ``IRQ_ENABLE`` read in the fourth cycle after release.
      - DR-2
    * - reset_in_transfer
      - ``+test=reset_in_transfer +seed=1``
@@ -107,6 +120,14 @@ to take at least 16 times 1,769 cycles. The testbench does not cover the wrap
 of ``CHUNKS``, writes to read-only registers, whose outcome is not specified,
 or the scan ports.
 
+The meeting of an ``ECC_COUNT`` write with an error is checked only as far as
+the ports show it. The write's ``clk`` cycle is not visible, so a design that
+dropped that cycle's error would look like one whose write landed a cycle
+later, and a one-cycle drop of the interrupt level can fall between the
+samples of the ``pclk`` synchronizer. The weights run checks that the
+counters clear, that ``SINGLE`` and ``DOUBLE`` read 1 after the write and
+that ``irq`` stays high at every ``pclk`` sample.
+
 Mutants
 -------
 
diff --git a/tb/wasp_sse_tb.sv b/tb/wasp_sse_tb.sv
index e346640..6fb9979 100644
--- a/tb/wasp_sse_tb.sv
+++ b/tb/wasp_sse_tb.sv
@@ -572,6 +572,50 @@ module wasp_sse_tb;
     bus_request(1'b0, 1'b1, 1'b1, 1'b0, address, '0, mask, expected, what);
   endtask
 
+  // Interrupt checks
+
+  localparam int IRQ_EDGES = 3;
+  localparam int IRQ_HOLD  = 4;
+
+  int    irq_max_edges = 0;
+  bit    irq_watch = 1'b0;
+  bit    irq_watch_level = 1'b0;
+  string irq_watch_what = "";
+
+  // Fail once when irq leaves the level that it must hold
+  always @(negedge pclk) begin
+    if (irq_watch && irq !== irq_watch_level) begin
+      fail($sformatf("%s: irq is %b, expected to stay %0b", irq_watch_what, irq, irq_watch_level));
+      irq_watch = 1'b0;
+    end
+  end
+
+  function automatic void irq_free();
+    irq_watch = 1'b0;
+  endfunction
+
+  // The condition changes before the access completes, so irq settles within three pclk edges of the completing one
+  task automatic irq_settles(input bit level, input string what);
+    int edges = 0;
+    irq_watch = 1'b0;
+    @(negedge pclk);
+    while (irq !== level && edges < IRQ_EDGES) begin
+      @(negedge pclk);
+      edges++;
+    end
+    if (irq !== level) begin
+      fail($sformatf("%s: irq is not %0b within %0d pclk cycles", what, level, IRQ_EDGES));
+      return;
+    end
+    if (edges > irq_max_edges) irq_max_edges = edges;
+
+    // Hold it from here on
+    irq_watch_level = level;
+    irq_watch_what = what;
+    irq_watch = 1'b1;
+    repeat (IRQ_HOLD) @(negedge pclk);
+  endtask
+
   // Poll until clk-domain registers answer, checking that refused accesses complete at once
   longint last_refused_cycle = 0;
   longint ready_cycle = 0;
@@ -918,7 +962,7 @@ module wasp_sse_tb;
     INJECT_CHECK_ADDRESS, ECC_COUNT_ADDRESS, IRQ_ENABLE_ADDRESS, CLEAR_ADDRESS, CHUNKS_ADDRESS};
   localparam logic [31:0] RESET_MASK [REGISTERS] = '{
     CTRL_MASK, STATUS_MASK, SHIFT_MASK, WADDR_MASK, WCHECK_MASK, FULL_MASK, INJECT_CHECK_MASK, FULL_MASK,
-    32'h1, 32'hFF, FULL_MASK};
+    FULL_MASK, 32'hFF, FULL_MASK};
 
   task automatic check_reset_values(input string what);
     for (int index = 0; index < REGISTERS; index++) begin
@@ -1207,9 +1251,15 @@ module wasp_sse_tb;
     reg_write(INJECT_CHECK_ADDRESS, 32'h55);
     reg_expect(INJECT_CHECK_ADDRESS, INJECT_CHECK_MASK, 32'h55, "INJECT_CHECK");
     reg_write(INJECT_CHECK_ADDRESS, 32'h0);
-    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
-    reg_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'h1, "IRQ_ENABLE");
+    reg_write(IRQ_ENABLE_ADDRESS, FULL_MASK);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h3, "IRQ_ENABLE with every bit written");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFD);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h1, "IRQ_ENABLE bit 0 alone");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFE);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE bit 1 alone");
     reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h0, "IRQ_ENABLE cleared");
+    if (irq) fail("irq with IRQ_ENABLE written but no error");
     reg_write(WADDR_ADDRESS, waddr_value(5, 1234));
     reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(5, 1234), "WADDR");
 
@@ -1350,6 +1400,83 @@ module wasp_sse_tb;
     weight_expect(1, 200, value, "single data error corrected");
     reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h1, "counting after clearing");
 
+    // Follow SINGLE with IRQ_ENABLE[1]
+    progress("irq on single errors with IRQ_ENABLE[1]");
+    irq_settles(1'b0, "SINGLE with IRQ_ENABLE[0] alone");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "SINGLE with IRQ_ENABLE[1] written");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h3, "IRQ_ENABLE with both bits");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    irq_settles(1'b0, "IRQ_ENABLE[1] cleared without DOUBLE");
+
+    // Raise irq from a single error read with IRQ_ENABLE[1] set
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "sticky bits before a single error");
+    irq_settles(1'b0, "IRQ_ENABLE[1] without SINGLE");
+    irq_free();
+    weight_expect(1, 209, value, "single data error corrected");
+    irq_settles(1'b1, "single error read with IRQ_ENABLE[1]");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "SINGLE from a read");
+    irq_free();
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b0, "ECC_COUNT written with IRQ_ENABLE[1]");
+
+    // Raise nothing from single errors with IRQ_ENABLE[1] clear
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    weight_expect(1, 218, value, "single data error corrected");
+    irq_settles(1'b0, "single error read with IRQ_ENABLE[0] alone");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    weight_expect(1, 227, value, "single data error corrected");
+    irq_settles(1'b0, "single error read with IRQ_ENABLE clear");
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h2, "two single errors with IRQ_ENABLE[1] clear");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "SINGLE with IRQ_ENABLE[1] clear");
+
+    // Use both enables with single and double errors from separate reads
+    progress("irq with both enables");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    irq_settles(1'b1, "SINGLE with both enables");
+    irq_free();
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b0, "ECC_COUNT written with both enables");
+    irq_free();
+    weight_expect(2, 500, value ^ 32'h0000_0110, "double data error is used as read");
+    irq_settles(1'b1, "double error read with both enables");
+    weight_expect(1, 300, value, "single check error leaves the data");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "SINGLE and DOUBLE from separate reads");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "IRQ_ENABLE[0] cleared while SINGLE holds");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    irq_settles(1'b1, "IRQ_ENABLE[1] cleared while DOUBLE holds");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    irq_settles(1'b0, "both enables cleared");
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0001_0001, "one error of each kind");
+
+    // Keep each enable to its own error
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    weight_expect(2, 501, value, "double check error leaves the data");
+    irq_settles(1'b0, "double error read with IRQ_ENABLE[1] alone");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE without SINGLE");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    irq_settles(1'b1, "DOUBLE with IRQ_ENABLE[0]");
+    weight_expect(1, 303, value, "single check error leaves the data");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "SINGLE with IRQ_ENABLE[1] after DOUBLE");
+    irq_free();
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b0, "ECC_COUNT written with IRQ_ENABLE[1]");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+
     // Queue a chunk, then fill with RUN written meanwhile
     reg_write(SHIFT_ADDRESS, 32'h0000_0300);
     arm_expected();
@@ -1412,6 +1539,19 @@ module wasp_sse_tb;
     reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(3, 77), "ADDR after the stop");
     weight_expect(3, 77, 32'h0, "refused write reached the bank");
 
+    // Take either term from the same engine reads
+    irq_settles(1'b1, "DOUBLE from engine reads with IRQ_ENABLE[0]");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "SINGLE from engine reads with IRQ_ENABLE[1]");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    irq_settles(1'b0, "errors from engine reads with IRQ_ENABLE clear");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "SINGLE from engine reads with IRQ_ENABLE[1] again");
+    irq_free();
+
     // Saturate both counters with two more chunks
     reg_write(CTRL_ADDRESS, 32'h1);
     for (int index = 0; index < 2 * CHUNK; index++) send_sample(6, $urandom());
@@ -1420,7 +1560,82 @@ module wasp_sse_tb;
     reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'd4, "chunk count");
     reg_write(ECC_COUNT_ADDRESS, 32'h0);
     check_quiet(2000, "zero-weight chunks");
+    meet_engine_errors();
     progress($sformatf("longest APB access took %0d wait states", apb_max_waits));
+    progress($sformatf("irq settled at most %0d pclk cycles after an access completed", irq_max_edges));
+  endtask
+
+  // Write IRQ_ENABLE and ECC_COUNT while engine reads find a single and a double error in nearly every cycle
+  task automatic meet_engine_errors();
+    logic [31:0] count;
+    logic [31:0] later;
+    longint      start;
+    longint      limit;
+
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b0, "IRQ_ENABLE clear before the errors");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h0, "status before the errors");
+
+    // Start a chunk over banks 0 and 1, which hold errors in words 0 to 1365
+    for (int index = 0; index < CHUNK; index++) expected_queue[6].push_back(32'h0);
+    expected_total += CHUNK;
+    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
+    reg_poll(STATUS_ADDRESS, 32'h8, 32'h8, "first single error of the chunk");
+    progress("engine reads find errors, writes meet them");
+
+    // Writes that leave IRQ_ENABLE[1] clear keep irq low
+    for (int round = 0; round < 4; round++) begin
+      repeat ($urandom_range(0, 7)) @(posedge pclk);
+      if (round % 2 == 0) reg_write(ECC_COUNT_ADDRESS, 32'h0);
+      else reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+      reg_expect(STATUS_ADDRESS, 32'h8, 32'h8, "SINGLE while errors arrive with IRQ_ENABLE clear");
+    end
+    irq_settles(1'b0, "writes meeting errors with IRQ_ENABLE clear");
+
+    // A write that sets IRQ_ENABLE[1] raises irq
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "IRQ_ENABLE[1] written while errors arrive");
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE written while errors arrive");
+
+    // ECC_COUNT writes clear the counters and keep irq high without a gap
+    for (int round = 0; round < 8; round++) begin
+      repeat ($urandom_range(0, 7)) @(posedge pclk);
+      start = cycle;
+      reg_write(ECC_COUNT_ADDRESS, $urandom());
+      reg_read(ECC_COUNT_ADDRESS, count);
+      limit = cycle - start;
+      if (count[15:0] == 16'h0 || longint'(count[15:0]) > limit || longint'(count[31:16]) > limit)
+        fail($sformatf("ECC_COUNT reads 0x%08h %0d cycles after a write that met errors", count, limit));
+      reg_expect(STATUS_ADDRESS, 32'hC, 32'hC, "sticky bits after ECC_COUNT met errors");
+    end
+    irq_settles(1'b1, "ECC_COUNT written while errors arrive with IRQ_ENABLE[1]");
+
+    // Clearing one enable keeps irq while the other term holds
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b1, "one enable cleared while errors arrive");
+
+    // A write that clears IRQ_ENABLE[1] drops irq while errors keep arriving
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    irq_settles(1'b0, "IRQ_ENABLE cleared while errors arrive");
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h0, "IRQ_ENABLE cleared while errors arrive");
+    reg_expect(STATUS_ADDRESS, 32'hC, 32'hC, "sticky bits with IRQ_ENABLE cleared");
+
+    // Check that the errors went on through every write
+    reg_read(ECC_COUNT_ADDRESS, count);
+    reg_read(ECC_COUNT_ADDRESS, later);
+    if (later[15:0] <= count[15:0]) fail("the engine reads stopped finding errors before the last write");
+    wait_outputs("chunk with writes meeting errors");
+    irq_free();
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'd5, "chunk count");
   endtask
 
   // Resets in mid-traffic
@@ -1491,6 +1706,12 @@ module wasp_sse_tb;
           apb_transfer(1'b1, SHIFT_ADDRESS, 32'h1F, result);
           if (!result.done || !result.error || result.waits != 0)
             fail("access during the state-bank fill does not complete at once with pslverr");
+
+          // Write IRQ_ENABLE from the first pclk cycle after rst_n rises, which must have no effect
+          while (!rst_n) @(rst_n);
+          apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h3, result);
+          if (!result.done || !result.error || result.waits != 0)
+            fail("IRQ_ENABLE write right after rst_n rises does not complete at once with pslverr");
         end
       end
     join
@@ -1530,10 +1751,20 @@ module wasp_sse_tb;
     for (int stream = 0; stream < STREAMS; stream++) begin
       if (!case_streams[stream]) dummy_stream = stream;
     end
+
+    // Raise irq from a single error in a word the engine never reads
     reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
-    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    weight_write(4, 2040, 32'h0);
+    weight_expect(4, 2040, 32'h0, "single error corrected");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    irq_settles(1'b1, "single error with both enables");
+    irq_free();
     start_case();
     reset_mid_traffic(1'b0, seed % 2 == 1, "core reset");
+
+    // Set IRQ_ENABLE[1] again for the reset of both sides
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE before both resets");
     reset_mid_traffic(1'b1, seed % 2 == 0, "both resets");
     wait_outputs("after both resets");
     check_quiet(4000, "after both resets");
@@ -1544,16 +1775,23 @@ module wasp_sse_tb;
     apb_result_t result;
     apb_result_t write_result;
     logic [31:0] data;
+    logic [31:0] enables;
     int          delay;
     int          setups;
     power_up();
     read_case("short");
     program_case();
 
-    // Raise irq from a double error in a word the engine never reads
+    // Raise irq from a single and a double error in words the engine never reads
+    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
+    weight_write(5, 2046, 32'h0);
     reg_write(INJECT_DATA_ADDRESS, 32'h0000_0003);
     weight_write(5, 2047, 32'h0);
     reg_write(INJECT_DATA_ADDRESS, 32'h0);
+    weight_read(5, 2046, data);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b1, "single error with IRQ_ENABLE[1]");
+    irq_free();
     weight_read(5, 2047, data);
     reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
     repeat (4) @(posedge pclk);
@@ -1561,6 +1799,11 @@ module wasp_sse_tb;
     start_case();
 
     for (int round = 0; round < 2; round++) begin
+      // Hold irq by SINGLE alone in the first round and by both terms in the second
+      enables = round == 0 ? 32'h2 : 32'h3;
+      reg_write(IRQ_ENABLE_ADDRESS, enables);
+      irq_settles(1'b1, $sformatf("IRQ_ENABLE 0x%0h before presetn", enables));
+      irq_free();
       while (chunks_completed < round + 1) @(chunks_completed);
       wait_cycles($urandom_range(1000, 10000));
       write_result = '0;
@@ -1586,20 +1829,23 @@ module wasp_sse_tb;
         join
       end
 
-      // Access a clk-domain register in the fourth pclk cycle after release
+      // Access clk-domain registers from the fourth pclk cycle after release
       wait_apb_release();
+      apb_transfer(1'b0, IRQ_ENABLE_ADDRESS, 32'h0, result);
+      if (!result.done || result.error || result.data != enables)
+        fail($sformatf("IRQ_ENABLE read in the fourth pclk cycle after presetn gives pslverr %0b, data 0x%08h",
+                       result.error, result.data));
       apb_transfer(1'b0, CTRL_ADDRESS, 32'h0, result);
       if (!result.done || result.error || result.data[1:0] != 2'b01)
-        fail($sformatf("CTRL read in the fourth pclk cycle after presetn gives pslverr %0b, data 0x%08h",
-                       result.error, result.data));
+        fail($sformatf("CTRL read right after presetn gives pslverr %0b, data 0x%08h", result.error, result.data));
       repeat (4) @(posedge pclk);
-      if (!irq) fail("irq does not return after presetn");
+      if (!irq) fail($sformatf("irq does not return after presetn with IRQ_ENABLE 0x%0h", enables));
 
       // Nothing repeated or made up
       reg_expect(SHIFT_ADDRESS, SHIFT_MASK, case_shift(), "SHIFT after presetn");
-      reg_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'h1, "IRQ_ENABLE after presetn");
-      reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h4, "STATUS after presetn");
-      reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0001_0000, "ECC_COUNT after presetn");
+      reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, enables, "IRQ_ENABLE after presetn");
+      reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hC, "STATUS after presetn");
+      reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0001_0001, "ECC_COUNT after presetn");
       reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(5, 0), "WADDR after presetn");
       reg_expect(INJECT_DATA_ADDRESS, FULL_MASK, 32'h0, "INJECT_DATA after presetn");
       reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h0, "CLEAR after presetn");
