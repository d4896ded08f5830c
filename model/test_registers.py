# -----------------------------------------------------------------------------
# test_registers.py
# Held flag in STATUS of the system reference model
# -----------------------------------------------------------------------------

import pytest

from model.spine import SUBCARRIERS
from model.system import (
    ADDR_FREQ0,
    ADDR_RESULT_COUNT,
    ADDR_STATUS,
    ADDR_WINDOW_START,
    HELD_STATUS,
    System,
)

FREQUENCIES = [(2 * k - 7) * 1536 for k in range(SUBCARRIERS)]
SCATTER = [0.31, -0.55, 0.12, 0.74, -0.18, 0.47, -0.66, 0.05]
IDLE = [(0, 0, 0)] * SUBCARRIERS
SETTLE = 12


def reports(metric=1000):
    return [{"delay": int(256 * (232 + 0.0117 * FREQUENCIES[k] + SCATTER[k])),
             "phase": (900 + 150 * k) & 0xFFFF,
             "metric": metric + 37 * k if metric else 0}
            for k in range(SUBCARRIERS)]


REPORTS = reports()
SILENT = reports(metric=0)
ONE_MISSING = REPORTS[:5] + [None] + REPORTS[6:]


def fresh(frequencies=FREQUENCIES):
    system = System()
    system.freqs = list(frequencies)
    idle(system, 4)
    return system


def idle(system, cycles, core_rst_n=1):
    results = []
    for _ in range(cycles):
        result = system.step(IDLE, core_rst_n)
        if result is not None:
            results.append(result)
    return results


def deliver(system, arrivals):
    """Hands one set to the spine and runs until its result shows. Returns the
    result and the number of cycles from the set to the result."""
    system.transport = list(arrivals)
    for cycles in range(1, 400):
        result = system.step(IDLE)
        if result is not None:
            return result, cycles
    raise AssertionError("no result")


def access(system, read=True, addr=ADDR_STATUS, data=0):
    """One access, performed two cycles after it is queued, then the host idles."""
    if read:
        system.read(addr)
    else:
        system.write(addr, data)
    logged = len(system.read_log)
    idle(system, SETTLE)
    assert system.idle()
    return system.read_log[logged][1] if read else None


def read_status(system):
    return access(system)


# -----------------------------------------------------------------------------
# Set and clear
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("arrivals, frequencies, status", [
    (REPORTS, [1000] * SUBCARRIERS, 0x100),
    (SILENT, FREQUENCIES, 0x300),
    (REPORTS[:1] + [None] * 7, FREQUENCIES, 0x1FE),
])
def test_flagged_result_sets_held(arrivals, frequencies, status):
    system = fresh(frequencies)
    assert read_status(system) == 0
    result, _ = deliver(system, arrivals)
    assert result["status"] == status
    assert system.register_value(ADDR_STATUS) == HELD_STATUS | status
    idle(system, 40)
    assert read_status(system) == HELD_STATUS | status


@pytest.mark.parametrize("arrivals, status", [
    (REPORTS, 0x000),
    (ONE_MISSING, 0x020),
])
def test_good_result_leaves_held_clear(arrivals, status):
    system = fresh()
    result, _ = deliver(system, arrivals)
    assert result["status"] == status
    assert read_status(system) == status


def test_read_of_status_clears_held():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    assert read_status(system) == HELD_STATUS | 0x100
    assert read_status(system) == 0x100
    idle(system, 100)
    assert read_status(system) == 0x100


def test_other_accesses_leave_held():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    assert access(system, addr=ADDR_RESULT_COUNT) == 1
    assert access(system, addr=ADDR_FREQ0) == 1000
    access(system, read=False, addr=ADDR_WINDOW_START, data=5)
    access(system, read=False, addr=ADDR_STATUS, data=0)
    assert read_status(system) == HELD_STATUS | 0x100


def test_held_outlasts_good_results():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    idle(system, 2048)
    system.freqs = list(FREQUENCIES)
    result, _ = deliver(system, REPORTS)
    assert result["status"] == 0
    assert read_status(system) == HELD_STATUS
    assert read_status(system) == 0


# -----------------------------------------------------------------------------
# Read in the cycle of a result
# -----------------------------------------------------------------------------

def cycles_to_result(arrivals, frequencies):
    _, cycles = deliver(fresh(frequencies), arrivals)
    return cycles


@pytest.mark.parametrize("offset, first, second", [
    (-1, 0x000, HELD_STATUS | 0x300),
    (0, 0x300, HELD_STATUS | 0x300),
    (1, HELD_STATUS | 0x300, 0x300),
])
def test_read_around_setting_result(offset, first, second):
    """A read queued in cycle n is performed in cycle n + 2. Only the read in
    the result's own cycle returns the new status with the flag clear."""
    cycles = cycles_to_result(SILENT, FREQUENCIES)
    system = fresh()
    system.transport = list(SILENT)
    idle(system, cycles - 3 + offset)
    system.read(ADDR_STATUS)
    results = idle(system, 40)
    assert [result["status"] for result in results] == [0x300]
    assert system.read_log == [(ADDR_STATUS, first)]
    assert read_status(system) == second


def test_read_in_cycle_of_good_result_leaves_held_clear():
    cycles = cycles_to_result(REPORTS, FREQUENCIES)
    system = fresh()
    system.transport = list(REPORTS)
    idle(system, cycles - 3)
    system.read(ADDR_STATUS)
    idle(system, 40)
    assert system.read_log == [(ADDR_STATUS, 0x000)]
    assert read_status(system) == 0x000


def test_held_set_again_in_cycle_of_clearing_read():
    """A flag already set stays set when the read that would clear it meets
    another setting result."""
    system = fresh([1000] * SUBCARRIERS)
    _, cycles = deliver(system, REPORTS)
    idle(system, 2048)
    system.transport = list(SILENT)
    idle(system, cycles - 3)
    system.read(ADDR_STATUS)
    idle(system, 40)
    assert system.read_log == [(ADDR_STATUS, HELD_STATUS | 0x300)]
    assert read_status(system) == HELD_STATUS | 0x300


# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

def test_core_reset_clears_held():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    assert system.held
    idle(system, 24, core_rst_n=0)
    assert not system.held
    idle(system, 4)
    assert read_status(system) == 0


def test_read_queued_in_core_reset_sees_held_clear():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    system.read(ADDR_STATUS)
    idle(system, 24, core_rst_n=0)
    idle(system, SETTLE)
    assert system.read_log == [(ADDR_STATUS, 0)]
    assert read_status(system) == 0


def test_flagged_result_after_core_reset_sets_held_again():
    system = fresh([1000] * SUBCARRIERS)
    deliver(system, REPORTS)
    idle(system, 24, core_rst_n=0)
    idle(system, 4)
    result, _ = deliver(system, REPORTS)
    assert result["status"] == 0x100
    assert read_status(system) == HELD_STATUS | 0x100
