--- a/model/wasp_sse_model.py
+++ b/model/wasp_sse_model.py
@@ -258,6 +258,8 @@
     COUNT_MAX = 0xFFFF
     ENABLE_DOUBLE = 0x1
     ENABLE_SINGLE = 0x2
+    STATUS_DOUBLE = 0x4
+    STATUS_SINGLE = 0x8
 
     def __init__(self):
         self.reset()
@@ -269,18 +271,25 @@
         self.double = False
         self.irq_enable = 0
 
-    def cycle(self, single_errors=0, double_errors=0, clear=False, irq_enable=None):
+    def cycle(self, single_errors=0, double_errors=0, clear=False, irq_enable=None, status_write=None):
         """Take one cycle's read errors and register writes.
 
         A clear (a write of ECC_COUNT) in the cycle of an error keeps that
-        error. A write of IRQ_ENABLE takes effect together with the errors
-        of its cycle.
+        error. A write of STATUS (release 1.3) clears each sticky bit written
+        with 1, leaves the counters and keeps an error of its own cycle in
+        the same way. A write of IRQ_ENABLE takes effect together with the
+        errors of its cycle.
         """
         if clear:
             self.single_count = 0
             self.double_count = 0
             self.single = False
             self.double = False
+        if status_write is not None:
+            if status_write & self.STATUS_DOUBLE:
+                self.double = False
+            if status_write & self.STATUS_SINGLE:
+                self.single = False
         self.single_count = min(self.single_count + single_errors, self.COUNT_MAX)
         self.double_count = min(self.double_count + double_errors, self.COUNT_MAX)
         self.single = self.single or single_errors > 0
--- a/model/tests/test_error_reporting.py
+++ b/model/tests/test_error_reporting.py
@@ -3,6 +3,8 @@
 import sys
 from pathlib import Path
 
+import pytest
+
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 import wasp_sse_model as model
@@ -93,3 +95,167 @@
     for cycle in range(12000):
         errors.cycle(single_errors=6, double_errors=6)
     assert errors.ecc_count() == 0xFFFFFFFF
+
+
+# STATUS write 1 to clear (release 1.3)
+
+def errors_with_both_kinds(irq_enable=0x3):
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=irq_enable)
+    errors.cycle(single_errors=3, double_errors=2)
+    assert errors.status_bits() == 0xC
+    assert errors.ecc_count() == (2 << 16) | 3
+    return errors
+
+
+@pytest.mark.parametrize("written, left", [(0x4, 0x8), (0x8, 0x4), (0xC, 0x0)])
+def test_status_write_clears_the_bits_written_with_1(written, left):
+    errors = errors_with_both_kinds()
+    errors.cycle(status_write=written)
+    assert errors.status_bits() == left
+    assert errors.ecc_count() == (2 << 16) | 3
+    assert errors.irq_enable == 0x3
+
+
+@pytest.mark.parametrize("written", [0x0, 0x1, 0x2, 0x3, 0xFFFFFFF3])
+def test_status_write_without_bits_2_and_3_changes_nothing(written):
+    errors = errors_with_both_kinds()
+    errors.cycle(status_write=written)
+    assert errors.status_bits() == 0xC
+    assert errors.ecc_count() == (2 << 16) | 3
+    assert errors.irq()
+
+
+def test_status_write_leaves_saturated_counters():
+    errors = model.ErrorReporting()
+    for cycle in range(12000):
+        errors.cycle(single_errors=6, double_errors=6)
+    errors.cycle(status_write=0xFFFFFFFF)
+    assert errors.status_bits() == 0
+    assert errors.ecc_count() == 0xFFFFFFFF
+    errors.cycle(single_errors=1)
+    assert errors.ecc_count() == 0xFFFFFFFF
+
+
+def test_status_write_on_clear_sticky_bits():
+    errors = model.ErrorReporting()
+    errors.cycle(status_write=0xC)
+    assert errors.status_bits() == 0
+    assert errors.ecc_count() == 0
+    assert not errors.irq()
+
+
+@pytest.mark.parametrize("written, single_errors, double_errors, left", [
+    (0x4, 0, 1, 0xC),
+    (0x8, 1, 0, 0xC),
+    (0xC, 0, 1, 0x4),
+    (0xC, 1, 0, 0x8),
+])
+def test_status_clear_keeps_the_error_of_its_cycle(written, single_errors, double_errors, left):
+    errors = errors_with_both_kinds()
+    errors.cycle(single_errors=single_errors, double_errors=double_errors, status_write=written)
+    assert errors.status_bits() == left
+    assert errors.ecc_count() == ((2 + double_errors) << 16) | (3 + single_errors)
+    assert errors.irq()
+
+
+@pytest.mark.parametrize("written, single_errors, double_errors, left", [
+    (0x4, 1, 0, 0x8),
+    (0x8, 0, 1, 0x4),
+])
+def test_status_clear_meets_an_error_of_the_other_kind(written, single_errors, double_errors, left):
+    errors = model.ErrorReporting()
+    errors.cycle(single_errors=1 - single_errors, double_errors=1 - double_errors)
+    errors.cycle(single_errors=single_errors, double_errors=double_errors, status_write=written)
+    assert errors.status_bits() == left
+    assert errors.ecc_count() == (1 << 16) | 1
+
+
+def test_status_clear_drops_and_raises_irq_on_double():
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0x1)
+    errors.cycle(double_errors=1)
+    assert errors.irq()
+    errors.cycle(status_write=0x4)
+    assert not errors.irq()
+    errors.cycle()
+    assert not errors.irq()
+    errors.cycle(double_errors=1)
+    assert errors.irq()
+    assert errors.ecc_count() == 2 << 16
+
+
+def test_status_clear_drops_and_raises_irq_on_single():
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0x2)
+    errors.cycle(single_errors=1)
+    assert errors.irq()
+    errors.cycle(status_write=0x8)
+    assert not errors.irq()
+    errors.cycle(single_errors=1)
+    assert errors.irq()
+    assert errors.ecc_count() == 2
+
+
+def test_irq_stays_high_while_the_other_enabled_bit_holds():
+    errors = errors_with_both_kinds()
+    errors.cycle(status_write=0x8)
+    assert errors.irq()
+    errors.cycle(status_write=0x4)
+    assert not errors.irq()
+
+
+def test_irq_ignores_a_status_write_of_the_disabled_kind():
+    errors = errors_with_both_kinds(irq_enable=0x1)
+    errors.cycle(status_write=0x8)
+    assert errors.irq()
+    errors = errors_with_both_kinds(irq_enable=0x2)
+    errors.cycle(status_write=0x4)
+    assert errors.irq()
+
+
+# Single-error handler meeting a double error
+
+ACCESS_CYCLES = 40
+HANDLER_CYCLES = 2 * ACCESS_CYCLES
+
+
+def run_single_error_handler(clear_write, double_error_cycle):
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0x3)
+    errors.cycle(single_errors=1)
+    assert errors.irq()
+
+    # Read STATUS, then mask single errors and clear
+    assert errors.status_bits() == 0x8
+    writes = {ACCESS_CYCLES: dict(irq_enable=0x1), HANDLER_CYCLES: clear_write}
+    for cycle in range(1, HANDLER_CYCLES + 1):
+        double_errors = int(cycle == double_error_cycle)
+        errors.cycle(double_errors=double_errors, **writes.get(cycle, {}))
+    return errors
+
+
+WINDOW = [1, ACCESS_CYCLES - 1, ACCESS_CYCLES, ACCESS_CYCLES + 1, HANDLER_CYCLES - 1]
+
+
+@pytest.mark.parametrize("double_error_cycle", WINDOW + [HANDLER_CYCLES])
+def test_single_handler_with_status_clear_keeps_a_double_error(double_error_cycle):
+    errors = run_single_error_handler(dict(status_write=0x8), double_error_cycle)
+    assert errors.status_bits() == 0x4
+    assert errors.ecc_count() == (1 << 16) | 1
+    assert errors.irq()
+
+
+@pytest.mark.parametrize("double_error_cycle", WINDOW)
+def test_single_handler_with_ecc_count_clear_loses_a_double_error(double_error_cycle):
+    errors = run_single_error_handler(dict(clear=True), double_error_cycle)
+    assert errors.status_bits() == 0
+    assert errors.ecc_count() == 0
+    assert not errors.irq()
+
+
+def test_single_handler_with_ecc_count_clear_keeps_a_double_error_on_its_edge():
+    errors = run_single_error_handler(dict(clear=True), HANDLER_CYCLES)
+    assert errors.status_bits() == 0x4
+    assert errors.ecc_count() == 1 << 16
+    assert errors.irq()
