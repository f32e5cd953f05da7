# Error reporting tests

import sys
from pathlib import Path

import pytest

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


# STATUS write 1 to clear (release 1.3)

def errors_with_both_kinds(irq_enable=0x3):
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=irq_enable)
    errors.cycle(single_errors=3, double_errors=2)
    assert errors.status_bits() == 0xC
    assert errors.ecc_count() == (2 << 16) | 3
    return errors


@pytest.mark.parametrize("written, left", [(0x4, 0x8), (0x8, 0x4), (0xC, 0x0)])
def test_status_write_clears_the_bits_written_with_1(written, left):
    errors = errors_with_both_kinds()
    errors.cycle(status_write=written)
    assert errors.status_bits() == left
    assert errors.ecc_count() == (2 << 16) | 3
    assert errors.irq_enable == 0x3


@pytest.mark.parametrize("written", [0x0, 0x1, 0x2, 0x3, 0xFFFFFFF3])
def test_status_write_without_bits_2_and_3_changes_nothing(written):
    errors = errors_with_both_kinds()
    errors.cycle(status_write=written)
    assert errors.status_bits() == 0xC
    assert errors.ecc_count() == (2 << 16) | 3
    assert errors.irq()


def test_status_write_leaves_saturated_counters():
    errors = model.ErrorReporting()
    for cycle in range(12000):
        errors.cycle(single_errors=6, double_errors=6)
    errors.cycle(status_write=0xFFFFFFFF)
    assert errors.status_bits() == 0
    assert errors.ecc_count() == 0xFFFFFFFF
    errors.cycle(single_errors=1)
    assert errors.ecc_count() == 0xFFFFFFFF


def test_status_write_on_clear_sticky_bits():
    errors = model.ErrorReporting()
    errors.cycle(status_write=0xC)
    assert errors.status_bits() == 0
    assert errors.ecc_count() == 0
    assert not errors.irq()


@pytest.mark.parametrize("written, single_errors, double_errors, left", [
    (0x4, 0, 1, 0xC),
    (0x8, 1, 0, 0xC),
    (0xC, 0, 1, 0x4),
    (0xC, 1, 0, 0x8),
])
def test_status_clear_keeps_the_error_of_its_cycle(written, single_errors, double_errors, left):
    errors = errors_with_both_kinds()
    errors.cycle(single_errors=single_errors, double_errors=double_errors, status_write=written)
    assert errors.status_bits() == left
    assert errors.ecc_count() == ((2 + double_errors) << 16) | (3 + single_errors)
    assert errors.irq()


@pytest.mark.parametrize("written, single_errors, double_errors, left", [
    (0x4, 1, 0, 0x8),
    (0x8, 0, 1, 0x4),
])
def test_status_clear_meets_an_error_of_the_other_kind(written, single_errors, double_errors, left):
    errors = model.ErrorReporting()
    errors.cycle(single_errors=1 - single_errors, double_errors=1 - double_errors)
    errors.cycle(single_errors=single_errors, double_errors=double_errors, status_write=written)
    assert errors.status_bits() == left
    assert errors.ecc_count() == (1 << 16) | 1


def test_status_clear_drops_and_raises_irq_on_double():
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0x1)
    errors.cycle(double_errors=1)
    assert errors.irq()
    errors.cycle(status_write=0x4)
    assert not errors.irq()
    errors.cycle()
    assert not errors.irq()
    errors.cycle(double_errors=1)
    assert errors.irq()
    assert errors.ecc_count() == 2 << 16


def test_status_clear_drops_and_raises_irq_on_single():
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0x2)
    errors.cycle(single_errors=1)
    assert errors.irq()
    errors.cycle(status_write=0x8)
    assert not errors.irq()
    errors.cycle(single_errors=1)
    assert errors.irq()
    assert errors.ecc_count() == 2


def test_irq_stays_high_while_the_other_enabled_bit_holds():
    errors = errors_with_both_kinds()
    errors.cycle(status_write=0x8)
    assert errors.irq()
    errors.cycle(status_write=0x4)
    assert not errors.irq()


def test_irq_ignores_a_status_write_of_the_disabled_kind():
    errors = errors_with_both_kinds(irq_enable=0x1)
    errors.cycle(status_write=0x8)
    assert errors.irq()
    errors = errors_with_both_kinds(irq_enable=0x2)
    errors.cycle(status_write=0x4)
    assert errors.irq()


# Single-error handler meeting a double error

ACCESS_CYCLES = 40
HANDLER_CYCLES = 2 * ACCESS_CYCLES


def run_single_error_handler(clear_write, double_error_cycle):
    errors = model.ErrorReporting()
    errors.cycle(irq_enable=0x3)
    errors.cycle(single_errors=1)
    assert errors.irq()

    # Read STATUS, then mask single errors and clear
    assert errors.status_bits() == 0x8
    writes = {ACCESS_CYCLES: dict(irq_enable=0x1), HANDLER_CYCLES: clear_write}
    for cycle in range(1, HANDLER_CYCLES + 1):
        double_errors = int(cycle == double_error_cycle)
        errors.cycle(double_errors=double_errors, **writes.get(cycle, {}))
    return errors


WINDOW = [1, ACCESS_CYCLES - 1, ACCESS_CYCLES, ACCESS_CYCLES + 1, HANDLER_CYCLES - 1]


@pytest.mark.parametrize("double_error_cycle", WINDOW + [HANDLER_CYCLES])
def test_single_handler_with_status_clear_keeps_a_double_error(double_error_cycle):
    errors = run_single_error_handler(dict(status_write=0x8), double_error_cycle)
    assert errors.status_bits() == 0x4
    assert errors.ecc_count() == (1 << 16) | 1
    assert errors.irq()


@pytest.mark.parametrize("double_error_cycle", WINDOW)
def test_single_handler_with_ecc_count_clear_loses_a_double_error(double_error_cycle):
    errors = run_single_error_handler(dict(clear=True), double_error_cycle)
    assert errors.status_bits() == 0
    assert errors.ecc_count() == 0
    assert not errors.irq()


def test_single_handler_with_ecc_count_clear_keeps_a_double_error_on_its_edge():
    errors = run_single_error_handler(dict(clear=True), HANDLER_CYCLES)
    assert errors.status_bits() == 0x4
    assert errors.ecc_count() == 1 << 16
    assert errors.irq()
