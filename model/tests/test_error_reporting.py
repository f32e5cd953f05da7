# Error reporting tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import wasp_sse_model as model


def test_reset_values():
    errors = model.ErrorReporting()
    assert errors.ecc_count() == 0
    assert errors.status_bits() == 0
    assert errors.irq_enable == 0
    assert not errors.irq()


def test_enable_reads_back_two_bits():
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0xFFFFFFFF)
    assert errors.irq_enable == 0x3
    errors.cycle(irq_enable=0x2)
    assert errors.irq_enable == 0x2


def test_single_error_raises_irq_only_with_bit_1():
    errors = model.ErrorReporting()
    errors.cycle(single_errors=1)
    assert errors.status_bits() == 0x8
    assert not errors.irq()
    errors.cycle(irq_enable=0x1)
    assert not errors.irq()
    errors.cycle(irq_enable=0x2)
    assert errors.irq()


def test_double_error_raises_irq_only_with_bit_0():
    errors = model.ErrorReporting()
    errors.cycle(double_errors=2, irq_enable=0x2)
    assert errors.status_bits() == 0x4
    assert errors.ecc_count() == 2 << 16
    assert not errors.irq()
    errors.cycle(irq_enable=0x1)
    assert errors.irq()


def test_both_enables_with_both_errors():
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0x3)
    errors.cycle(single_errors=1, double_errors=1)
    assert errors.irq()
    errors.cycle(irq_enable=0x1)
    assert errors.irq()
    errors.cycle(irq_enable=0x2)
    assert errors.irq()
    errors.cycle(irq_enable=0x0)
    assert not errors.irq()


def test_clear_drops_irq():
    errors = model.ErrorReporting()
    errors.cycle(single_errors=3, irq_enable=0x2)
    assert errors.irq()
    errors.cycle(clear=True)
    assert errors.ecc_count() == 0
    assert errors.status_bits() == 0
    assert not errors.irq()


def test_clear_keeps_the_error_of_its_cycle():
    errors = model.ErrorReporting()
    errors.cycle(single_errors=5, irq_enable=0x2)
    errors.cycle(single_errors=1, clear=True)
    assert errors.ecc_count() == 1
    assert errors.status_bits() == 0x8
    assert errors.irq()


def test_enable_write_meets_a_single_error():
    errors = model.ErrorReporting()
    errors.cycle(single_errors=1, irq_enable=0x2)
    assert errors.irq()
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0x2)
    errors.cycle(single_errors=1, irq_enable=0x0)
    assert errors.status_bits() == 0x8
    assert not errors.irq()


def test_counters_saturate():
    errors = model.ErrorReporting()
    for cycle in range(12000):
        errors.cycle(single_errors=6, double_errors=6)
    assert errors.ecc_count() == 0xFFFFFFFF
