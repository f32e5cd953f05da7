--- a/tb/wasp_sse_tb.sv
+++ b/tb/wasp_sse_tb.sv
@@ -1561,6 +1561,8 @@
     reg_write(ECC_COUNT_ADDRESS, 32'h0);
     check_quiet(2000, "zero-weight chunks");
     meet_engine_errors();
+    clear_status_bits();
+    meet_status_clear();
     progress($sformatf("longest APB access took %0d wait states", apb_max_waits));
     progress($sformatf("irq settled at most %0d pclk cycles after an access completed", irq_max_edges));
   endtask
@@ -1638,6 +1640,269 @@
     reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'd5, "chunk count");
   endtask
 
+  // Sticky bits cleared through STATUS (release 1.3)
+
+  int single_total = 0;
+  int double_total = 0;
+
+  // Take one error by a WDATA read of word 0 in bank 0 (single) or bank 1 (double)
+  task automatic take_error(input bit double_error);
+    logic [31:0] data;
+    weight_read(double_error ? 1 : 0, 0, data);
+    if (double_error) double_total++;
+    else single_total++;
+  endtask
+
+  function automatic logic [31:0] count_value();
+    return (32'(double_total) << 16) | 32'(single_total);
+  endfunction
+
+  // Write STATUS and check both sticky bits and both counters
+  task automatic status_write(input logic [31:0] data, input logic [31:0] expected, input string what);
+    reg_write(STATUS_ADDRESS, data);
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, expected, what);
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), {what, ", counters"});
+  endtask
+
+  task automatic clear_status_bits();
+    progress("sticky bits cleared through STATUS");
+
+    // Stop the engine and start from clear bits
+    reg_write(CTRL_ADDRESS, 32'h0);
+    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before the STATUS writes");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    single_total = 0;
+    double_total = 0;
+    take_error(1'b0);
+    take_error(1'b1);
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "both sticky bits before the STATUS writes");
+
+    // Leave both bits for writes of 0, of bits 0 and 1 and of every bit above 3
+    status_write(32'h0, 32'hD, "STATUS written 0");
+    status_write(32'h3, 32'hD, "STATUS written with bits 0 and 1");
+    status_write(32'hFFFF_FFF3, 32'hD, "STATUS written with every bit but 2 and 3");
+
+    // Clear each bit alone, then both
+    status_write(32'h8, 32'h5, "SINGLE cleared alone");
+    take_error(1'b0);
+    status_write(32'h4, 32'h9, "DOUBLE cleared alone");
+    take_error(1'b1);
+    status_write(32'hC, 32'h1, "both bits cleared");
+    take_error(1'b0);
+    take_error(1'b1);
+    status_write(FULL_MASK, 32'h1, "STATUS written with every bit");
+    status_write(32'hC, 32'h1, "bits cleared again while clear");
+
+    // Drop irq by clearing the enabled bit and raise it again by a new error
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
+    irq_settles(1'b0, "IRQ_ENABLE[1] with both bits clear");
+    irq_free();
+    take_error(1'b0);
+    irq_settles(1'b1, "single error with IRQ_ENABLE[1]");
+    reg_write(STATUS_ADDRESS, 32'h4);
+    irq_settles(1'b1, "DOUBLE cleared while SINGLE holds irq");
+    irq_free();
+    reg_write(STATUS_ADDRESS, 32'h8);
+    irq_settles(1'b0, "SINGLE cleared with IRQ_ENABLE[1]");
+    irq_free();
+    take_error(1'b0);
+    irq_settles(1'b1, "single error after the SINGLE clear");
+    irq_free();
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    irq_settles(1'b0, "IRQ_ENABLE[0] with SINGLE alone");
+    irq_free();
+    take_error(1'b1);
+    irq_settles(1'b1, "double error with IRQ_ENABLE[0]");
+    reg_write(STATUS_ADDRESS, 32'h8);
+    irq_settles(1'b1, "SINGLE cleared while DOUBLE holds irq");
+    irq_free();
+    reg_write(STATUS_ADDRESS, 32'h4);
+    irq_settles(1'b0, "DOUBLE cleared with IRQ_ENABLE[0]");
+    irq_free();
+    take_error(1'b1);
+    irq_settles(1'b1, "double error after the DOUBLE clear");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE from the last error");
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), "counters after the clears");
+    irq_free();
+
+    // Keep a double error taken after the single-error handler read STATUS
+    progress("double error inside the window of the single-error handler");
+    reg_write(STATUS_ADDRESS, 32'hC);
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
+    irq_settles(1'b0, "both enables with both bits clear");
+    irq_free();
+    take_error(1'b0);
+    irq_settles(1'b1, "single error with both enables");
+    irq_free();
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "STATUS read by the handler");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
+    take_error(1'b1);
+    irq_settles(1'b1, "double error after the handler read STATUS");
+    reg_write(STATUS_ADDRESS, 32'h8);
+    irq_settles(1'b1, "double error kept through the handler's clear");
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE kept by the handler's clear");
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), "double count kept by the handler's clear");
+    irq_free();
+
+    // A write of ECC_COUNT still clears both bits and both counters
+    reg_write(ECC_COUNT_ADDRESS, 32'h0);
+    irq_settles(1'b0, "ECC_COUNT written after the handler's clear");
+    irq_free();
+    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "sticky bits after ECC_COUNT");
+    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "ECC_COUNT after its write");
+    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
+  endtask
+
+  // Meetings of clears and engine reads, placed to the clk cycle
+
+  localparam int MEET_WORD  = 6;
+  localparam int MEET_STEP  = 32;
+  localparam int MEET_LIMIT = 1024;
+  localparam int MEET_POLLS = 40;
+
+  // Restart the core on one chunk and write a register a number of clk cycles after its last sample
+  task automatic meet_trial(input int lead, input logic [11:0] address, input logic [31:0] data,
+                            input logic [31:0] enables, input bit wait_error, output logic [31:0] status,
+                            output logic [31:0] count);
+    int ratio;
+    int pclk_edges;
+    int delay;
+    int polls;
+    ratio = int'(pclk_period / clk_period);
+    pclk_edges = (lead + ratio - 1) / ratio;
+    delay = pclk_edges * ratio - lead;
+
+    // Reset the core alone, which keeps the weights and gives the engine the same start each time
+    clk_drive_point();
+    pulse_reset(1'b1, 1'b0);
+    wait_core_ready("meeting trial");
+    reg_write(IRQ_ENABLE_ADDRESS, enables);
+    reg_write(CTRL_ADDRESS, 32'h1);
+    for (int index = 0; index < CHUNK - 1; index++) send_sample(6, 32'h0);
+    wait_inputs_taken();
+    wait_cycles(16);
+
+    // Offer the last sample delay cycles after a pclk edge and start the write pclk_edges later
+    pclk_drive_point();
+    fork
+      begin
+        wait_cycles(delay);
+        send_sample(6, 32'h0);
+      end
+      begin
+        repeat (pclk_edges) pclk_drive_point();
+        reg_write(address, data);
+      end
+    join
+
+    // Read the outcome once the error has surely been taken
+    polls = 0;
+    do begin
+      reg_read(ECC_COUNT_ADDRESS, count);
+      polls++;
+    end while (wait_error && count == 32'h0 && polls < MEET_POLLS);
+    reg_read(STATUS_ADDRESS, status);
+    reg_read(ECC_COUNT_ADDRESS, count);
+    status &= 32'hC;
+  endtask
+
+  // Clear both bits through STATUS and report whether the error was kept
+  task automatic status_meet(input int lead, output bit kept);
+    logic [31:0] status;
+    logic [31:0] count;
+    meet_trial(lead, STATUS_ADDRESS, 32'hC, 32'h0, 1'b1, status, count);
+    kept = status == 32'hC;
+    if (count != 32'h0001_0001)
+      fail($sformatf("STATUS clear %0d cycles after the last sample: ECC_COUNT reads 0x%08h, expected 0x00010001",
+                     lead, count));
+    if (status != 32'hC && status != 32'h0)
+      fail($sformatf("STATUS clear %0d cycles after the last sample: SINGLE and DOUBLE from one read differ, 0x%h",
+                     lead, status));
+  endtask
+
+  task automatic meet_check(input int lead, input logic [11:0] address, input logic [31:0] data,
+                            input logic [31:0] expected_status, input logic [31:0] expected_count,
+                            input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    meet_trial(lead, address, data, 32'h0, 1'b0, status, count);
+    if (status != expected_status || count != expected_count)
+      fail($sformatf("%s: STATUS bits 0x%h and ECC_COUNT 0x%08h, expected 0x%h and 0x%08h", what, status, count,
+                     expected_status, expected_count));
+  endtask
+
+  // Find the last lead at which a STATUS clear keeps an engine error, and meet ECC_COUNT writes there. Every
+  // clk-domain write is taken to land the same number of cycles after its pclk edge, so both clears land on the
+  // error's edge at that lead.
+  task automatic meet_status_clear();
+    int          low;
+    int          high;
+    int          middle;
+    int          trials = 0;
+    bit          kept;
+    logic [31:0] status;
+    logic [31:0] count;
+
+    // Plant one error of each kind in the first column of block 0's forward intra LSTM, read once a forward step
+    progress("clears meeting engine reads at single-cycle steps");
+    reg_write(CTRL_ADDRESS, 32'h0);
+    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before planting the meeting errors");
+    fill_weights();
+    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0020);
+    weight_write(0, MEET_WORD, 32'h0);
+    reg_write(INJECT_DATA_ADDRESS, 32'h0);
+    reg_write(INJECT_CHECK_ADDRESS, 32'h0000_0003);
+    weight_write(1, MEET_WORD, 32'h0);
+    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
+
+    // Step the clear later until it lands after the error, then halve the step
+    low = 0;
+    status_meet(low, kept);
+    trials++;
+    if (!kept) begin
+      fail($sformatf("a STATUS clear started with the last sample loses the first error of word %0d", MEET_WORD));
+      return;
+    end
+    high = low;
+    while (kept && high < MEET_LIMIT) begin
+      low = high;
+      high += MEET_STEP;
+      status_meet(high, kept);
+      trials++;
+    end
+    if (kept) begin
+      fail($sformatf("a STATUS clear %0d cycles after the last sample keeps the error", high));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      status_meet(middle, kept);
+      trials++;
+      if (kept) low = middle;
+      else high = middle;
+    end
+    progress($sformatf("STATUS clear keeps the error up to %0d cycles after the last sample, %0d trials", low,
+                       trials));
+
+    // Write ECC_COUNT on the edge of the error and on the next one
+    meet_check(low, ECC_COUNT_ADDRESS, 32'h0, 32'hC, 32'h0001_0001, "ECC_COUNT written on the edge of the error");
+    meet_check(low + 1, ECC_COUNT_ADDRESS, 32'h0, 32'h0, 32'h0, "ECC_COUNT written one edge after the error");
+
+    // Clear one bit on the edge of the error and on the next one
+    meet_check(low, STATUS_ADDRESS, 32'h8, 32'hC, 32'h0001_0001, "SINGLE cleared on the edge of the error");
+    meet_check(low, STATUS_ADDRESS, 32'h4, 32'hC, 32'h0001_0001, "DOUBLE cleared on the edge of the error");
+    meet_check(low + 1, STATUS_ADDRESS, 32'h4, 32'h8, 32'h0001_0001, "DOUBLE cleared one edge after the error");
+
+    // Take the double error while the handler's SINGLE clear crosses, with IRQ_ENABLE[0] set
+    meet_trial(low + 1, STATUS_ADDRESS, 32'h8, 32'h1, 1'b0, status, count);
+    if (status != 32'h4 || count != 32'h0001_0001)
+      fail($sformatf("double error while the handler's clear crosses: STATUS bits 0x%h and ECC_COUNT 0x%08h", status,
+                     count));
+    irq_settles(1'b1, "double error while the handler's clear crosses");
+    irq_free();
+  endtask
+
   // Resets in mid-traffic
 
   int     dummy_stream = 7;
@@ -1937,6 +2202,119 @@
       end
       progress($sformatf("%s swept over %0d cycles of a transfer", name, SWEEP));
     end
+    cut_register_writes();
+  endtask
+
+  // Cut writes of STATUS, IRQ_ENABLE and ECC_COUNT off by presetn in each clk cycle of the transfer
+  task automatic cut_register_writes();
+    localparam int          SWEEP = 64;
+    localparam logic [11:0] CUT_ADDRESS [3] = '{STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, ECC_COUNT_ADDRESS};
+    apb_result_t write_result;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] old_enables;
+    logic [31:0] old_count;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] enables;
+    logic [31:0] first;
+    logic [31:0] second;
+    int          setups;
+    int          landings;
+    bit          landed;
+    string       name;
+    string       what;
+
+    // Plant a single and a double error in the last two words of bank 5
+    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
+    weight_write(5, 2046, 32'h0);
+    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0003);
+    weight_write(5, 2047, 32'h0);
+    reg_write(INJECT_DATA_ADDRESS, 32'h0);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      name = kind == 0 ? "STATUS clear" : kind == 1 ? "IRQ_ENABLE write" : "ECC_COUNT write";
+      landings = 0;
+      old_enables = kind == 0 ? 32'h2 : 32'h3;
+      reg_write(IRQ_ENABLE_ADDRESS, old_enables);
+      reg_read(STATUS_ADDRESS, status);
+      reg_read(ECC_COUNT_ADDRESS, count);
+      for (int offset = 0; offset < SWEEP; offset++) begin
+        what = $sformatf("%s cut off by presetn at offset %0d", name, offset);
+
+        // Set both sticky bits again, counting the errors, and IRQ_ENABLE to a value of the offset for its own sweep
+        if (status[3:2] != 2'b11) begin
+          reg_write(WADDR_ADDRESS, waddr_value(5, status[3] ? 2047 : 2046));
+          if (!status[3]) begin
+            reg_read(WDATA_ADDRESS, data);
+            count += 32'h1;
+          end
+          if (!status[2]) begin
+            reg_read(WDATA_ADDRESS, data);
+            count += 32'h1_0000;
+          end
+        end
+        old_count = count;
+        if (kind == 1) begin
+          old_enables = 32'(offset % 4);
+          reg_write(IRQ_ENABLE_ADDRESS, old_enables);
+        end
+        value = kind == 0 ? 32'h8 : kind == 1 ? old_enables ^ 32'h3 : $urandom();
+
+        // Start the write and presetn a given number of clk cycles apart
+        setups = apb_setups;
+        fork
+          apb_transfer(1'b1, CUT_ADDRESS[kind], value, write_result);
+          begin
+            while (apb_setups <= setups) @(apb_setups);
+            wait_cycles(offset);
+            pulse_reset(1'b0, 1'b1);
+          end
+        join
+        if (write_result.done && write_result.error) fail($sformatf("%s: write completes with pslverr", what));
+        check_id_after_release(what);
+
+        // Read the registers back, and the written one again to see a write landing late
+        reg_read(STATUS_ADDRESS, status);
+        reg_read(ECC_COUNT_ADDRESS, count);
+        reg_read(IRQ_ENABLE_ADDRESS, enables);
+        first = kind == 0 ? status : kind == 1 ? enables : count;
+        reg_read(CUT_ADDRESS[kind], second);
+        if (second != first)
+          fail($sformatf("%s: register reads 0x%08h, then 0x%08h", what, first, second));
+
+        // The write lands whole or not at all, and surely once completed
+        case (kind)
+          0: begin
+            landed = !status[3];
+            if (!status[2]) fail($sformatf("%s: DOUBLE cleared", what));
+            if (count != old_count || enables != old_enables)
+              fail($sformatf("%s: ECC_COUNT 0x%08h and IRQ_ENABLE 0x%h changed", what, count, enables));
+          end
+          1: begin
+            landed = enables == value;
+            if (enables != old_enables && enables != value)
+              fail($sformatf("%s: IRQ_ENABLE reads 0x%08h", what, enables));
+            if (status[3:2] != 2'b11 || count != old_count)
+              fail($sformatf("%s: STATUS 0x%h and ECC_COUNT 0x%08h changed", what, status, count));
+          end
+          default: begin
+            landed = count == 32'h0;
+            if (landed ? status[3:2] != 2'b00 : status[3:2] != 2'b11 || count != old_count)
+              fail($sformatf("%s: STATUS 0x%h and ECC_COUNT 0x%08h, before 0x%08h", what, status, count,
+                             old_count));
+          end
+        endcase
+        if (write_result.done && !landed) fail($sformatf("%s: completed write is lost", what));
+        if (landed) landings++;
+
+        // irq follows the registers as read back
+        if (irq !== ((status[2] & enables[0]) | (status[3] & enables[1])))
+          fail($sformatf("%s: irq is %b with STATUS 0x%h and IRQ_ENABLE 0x%h", what, irq, status, enables));
+      end
+      progress($sformatf("%s cut off by presetn over %0d cycles of a transfer, landed %0d times", name, SWEEP,
+                         landings));
+    end
   endtask
 
   // Run selection
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,8 +50,16 @@
        cycles of the access completing, and held while one enable is cleared
        and the other term holds. Writes of ``IRQ_ENABLE`` and ``ECC_COUNT``
        while engine reads find errors in nearly every cycle, with ``irq``
-       sampled at every ``pclk`` cycle across them.
-     - DR-2
+       sampled at every ``pclk`` cycle across them. The write-1-to-clear
+       bits of ``STATUS`` (release 1.3): each bit cleared alone and both
+       together, and writes of 0, of bits 0 and 1 and of every bit above 3
+       without effect, with the counters and the other bit unchanged.
+       ``irq`` falls when the enabled bit is cleared, stays while the other
+       term holds and rises again on a new error. A double error taken
+       after the single-error handler read ``STATUS`` and before its clear
+       of bit 3 keeps ``DOUBLE``, the double count and ``irq``. Clears
+       meeting engine reads to the ``clk`` cycle, as described below.
+     - DR-2, E-5
    * - backpressure
      - ``+test=backpressure +seed=1``, ``+test=backpressure +seed=2``
      - Case ``short`` with random input gaps and random ``out_ready``, an
@@ -111,22 +119,50 @@
        from the setup phase of a ``WDATA`` write. The write completes or is
        dropped as the reset demands, lands at most once, is never repeated
        into the word that a reset ``WADDR`` points at, and the next accesses
-       work.
-     - DR-2
+       work. Then writes of ``STATUS`` (bit 3), ``IRQ_ENABLE`` and
+       ``ECC_COUNT`` cut off by ``presetn`` in each of 64 ``clk`` cycles from
+       the setup phase. Each write lands whole or not at all, surely once it
+       has completed, and not after the reset. The other registers stay,
+       and ``irq`` follows the registers as read back.
+     - DR-2, E-7
 
 The cases and two figures of the bench hold for ``LANES = 24``: the error
 counts expect 1,769 weight reads a frame, and the fill check expects a chunk
 to take at least 16 times 1,769 cycles. The testbench does not cover the wrap
-of ``CHUNKS``, writes to read-only registers, whose outcome is not specified,
-or the scan ports.
+of ``CHUNKS``, writes to read-only registers other than ``STATUS``, or the
+scan ports.
+
+Clears meeting an error
+-----------------------
+
+Neither the edge at which a register write takes effect nor the cycle in
+which an engine read finds an error is visible at the ports. The weights run
+therefore places one against the other. It plants a single and a double
+error in word 6 of banks 0 and 1, which the engine reads in the same cycle,
+once in each forward step of block 0, so the next read comes hundreds of
+cycles later. Each trial resets the core alone, which keeps the weights and
+gives the engine the same start, feeds one chunk and starts a register write
+a chosen number of ``clk`` cycles (the lead) after the chunk's last sample.
+The simulation is deterministic, so one more cycle of lead moves the write's
+landing one edge later against the error.
+
+A search over the lead finds the last one at which a clear of both ``STATUS``
+bits keeps the error. At that lead a write of ``ECC_COUNT`` must keep the
+error in both counters and both sticky bits, and one cycle later it must lose
+it. A clear of one bit at that lead leaves both bits set, and one cycle later
+it leaves only the other kind. Every trial also checks that a ``STATUS`` clear
+leaves both counters at 1. The last trial starts the handler's clear of bit 3
+one cycle late, so the double error is taken while the write crosses, and
+checks ``DOUBLE``, the double count and ``irq`` with ``IRQ_ENABLE[0]``.
 
-The meeting of an ``ECC_COUNT`` write with an error is checked only as far as
-the ports show it. The write's ``clk`` cycle is not visible, so a design that
-dropped that cycle's error would look like one whose write landed a cycle
-later, and a one-cycle drop of the interrupt level can fall between the
-samples of the ``pclk`` synchronizer. The weights run checks that the
-counters clear, that ``SINGLE`` and ``DOUBLE`` read 1 after the write and
-that ``irq`` stays high at every ``pclk`` sample.
+The check rests on an assumption that the interface document does not state:
+a write of any ``clk``-domain register takes effect the same number of
+``clk`` cycles after the ``pclk`` edge that starts it. A design in which one
+of the two clears dropped the error of its own edge puts the two thresholds a
+cycle apart and fails. A design in which both clears drop it passes, because
+at the ports it looks like one whose writes land a cycle later. A one-cycle
+drop of the interrupt level can still fall between the samples of the
+``pclk`` synchronizer, so ``irq`` is checked at those samples only.
 
 Mutants
 -------
