diff -ruN -x __pycache__ base/model/tests/test_error_reporting.py new/model/tests/test_error_reporting.py
--- base/model/tests/test_error_reporting.py
+++ new/model/tests/test_error_reporting.py
@@ -0,0 +1,95 @@
+# Error reporting tests
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
+
+import wasp_sse_model as model
+
+
+def test_reset_values():
+    errors = model.ErrorReporting()
+    assert errors.ecc_count() == 0
+    assert errors.status_bits() == 0
+    assert errors.irq_enable == 0
+    assert not errors.irq()
+
+
+def test_enable_reads_back_two_bits():
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0xFFFFFFFF)
+    assert errors.irq_enable == 0x3
+    errors.cycle(irq_enable=0x2)
+    assert errors.irq_enable == 0x2
+
+
+def test_single_error_raises_irq_only_with_bit_1():
+    errors = model.ErrorReporting()
+    errors.cycle(single_errors=1)
+    assert errors.status_bits() == 0x8
+    assert not errors.irq()
+    errors.cycle(irq_enable=0x1)
+    assert not errors.irq()
+    errors.cycle(irq_enable=0x2)
+    assert errors.irq()
+
+
+def test_double_error_raises_irq_only_with_bit_0():
+    errors = model.ErrorReporting()
+    errors.cycle(double_errors=2, irq_enable=0x2)
+    assert errors.status_bits() == 0x4
+    assert errors.ecc_count() == 2 << 16
+    assert not errors.irq()
+    errors.cycle(irq_enable=0x1)
+    assert errors.irq()
+
+
+def test_both_enables_with_both_errors():
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0x3)
+    errors.cycle(single_errors=1, double_errors=1)
+    assert errors.irq()
+    errors.cycle(irq_enable=0x1)
+    assert errors.irq()
+    errors.cycle(irq_enable=0x2)
+    assert errors.irq()
+    errors.cycle(irq_enable=0x0)
+    assert not errors.irq()
+
+
+def test_clear_drops_irq():
+    errors = model.ErrorReporting()
+    errors.cycle(single_errors=3, irq_enable=0x2)
+    assert errors.irq()
+    errors.cycle(clear=True)
+    assert errors.ecc_count() == 0
+    assert errors.status_bits() == 0
+    assert not errors.irq()
+
+
+def test_clear_keeps_the_error_of_its_cycle():
+    errors = model.ErrorReporting()
+    errors.cycle(single_errors=5, irq_enable=0x2)
+    errors.cycle(single_errors=1, clear=True)
+    assert errors.ecc_count() == 1
+    assert errors.status_bits() == 0x8
+    assert errors.irq()
+
+
+def test_enable_write_meets_a_single_error():
+    errors = model.ErrorReporting()
+    errors.cycle(single_errors=1, irq_enable=0x2)
+    assert errors.irq()
+    errors = model.ErrorReporting()
+    errors.cycle(irq_enable=0x2)
+    errors.cycle(single_errors=1, irq_enable=0x0)
+    assert errors.status_bits() == 0x8
+    assert not errors.irq()
+
+
+def test_counters_saturate():
+    errors = model.ErrorReporting()
+    for cycle in range(12000):
+        errors.cycle(single_errors=6, double_errors=6)
+    assert errors.ecc_count() == 0xFFFFFFFF
diff -ruN -x __pycache__ base/model/wasp_sse_model.py new/model/wasp_sse_model.py
--- base/model/wasp_sse_model.py
+++ new/model/wasp_sse_model.py
@@ -252,6 +252,54 @@
 
 # Engine
 
+class ErrorReporting:
+    """Error counters, sticky bits, interrupt enables and interrupt level."""
+
+    COUNT_MAX = 0xFFFF
+    ENABLE_DOUBLE = 0x1
+    ENABLE_SINGLE = 0x2
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.single_count = 0
+        self.double_count = 0
+        self.single = False
+        self.double = False
+        self.irq_enable = 0
+
+    def cycle(self, single_errors=0, double_errors=0, clear=False, irq_enable=None):
+        """Take one cycle's read errors and register writes.
+
+        A clear (a write of ECC_COUNT) in the cycle of an error keeps that
+        error. A write of IRQ_ENABLE takes effect together with the errors
+        of its cycle.
+        """
+        if clear:
+            self.single_count = 0
+            self.double_count = 0
+            self.single = False
+            self.double = False
+        self.single_count = min(self.single_count + single_errors, self.COUNT_MAX)
+        self.double_count = min(self.double_count + double_errors, self.COUNT_MAX)
+        self.single = self.single or single_errors > 0
+        self.double = self.double or double_errors > 0
+        if irq_enable is not None:
+            self.irq_enable = irq_enable & (self.ENABLE_DOUBLE | self.ENABLE_SINGLE)
+
+    def status_bits(self):
+        return (int(self.single) << 3) | (int(self.double) << 2)
+
+    def ecc_count(self):
+        return (self.double_count << 16) | self.single_count
+
+    def irq(self):
+        on_double = self.double and bool(self.irq_enable & self.ENABLE_DOUBLE)
+        on_single = self.single and bool(self.irq_enable & self.ENABLE_SINGLE)
+        return on_double or on_single
+
+
 class StreamState:
 
     def __init__(self, hidden):
