# -----------------------------------------------------------------------------
# test_spine.py
# Held results of the spine reference model
# -----------------------------------------------------------------------------

import pytest

from model.spine import (
    DEGENERATE_STATUS,
    SUBCARRIERS,
    ZERO_WEIGHT_STATUS,
    Spine,
    empty_result,
    fit,
    hold_last_good,
    solve,
)
from model.system import ADDR_DISPERSION, ADDR_FREQ_OFFSET, System

SUPERFRAME_CYCLES = 2048
FREQUENCIES = [(2 * k - 7) * 1536 for k in range(SUBCARRIERS)]
ROTATED = FREQUENCIES[1:] + FREQUENCIES[:1]
ONE_FREQUENCY = [1000] * SUBCARRIERS
SCATTER = [0.31, -0.55, 0.12, 0.74, -0.18, 0.47, -0.66, 0.05]


def reports(phase_step, metric=1000):
    """One report per subcarrier on a straight delay line with some scatter."""
    return [{"delay": int(256 * (232 + 0.0117 * FREQUENCIES[k] + SCATTER[k])),
             "phase": (900 + phase_step * k) & 0xFFFF,
             "metric": metric + 37 * k if metric else 0}
            for k in range(SUBCARRIERS)]


GOOD = reports(150)
OTHER = reports(-420)
SILENT = reports(150, metric=0)


def acquire(spine, arrivals, freqs):
    """One superframe: every report in its first cycle, then the spine runs on
    until it is ready to open the next set. Returns the published result."""
    published = [spine.step(arrivals, freqs)]
    for _ in range(SUPERFRAME_CYCLES - 1):
        published.append(spine.step([None] * SUBCARRIERS, freqs))
    results = [result for result in published if result is not None]
    assert len(results) == 1
    return results[0]


def nonzero(result):
    return result["dispersion"] != 0 and all(result["deskew"]) and result["freq_offset"] != 0


# -----------------------------------------------------------------------------
# Outcomes
# -----------------------------------------------------------------------------

def test_good_result_is_the_fit():
    spine = Spine()
    result = acquire(spine, GOOD, FREQUENCIES)
    assert result == fit(GOOD, FREQUENCIES)
    assert result["status"] == 0
    assert nonzero(result)


def test_degenerate_after_good_holds_dispersion_and_deskew():
    spine = Spine()
    good = acquire(spine, GOOD, FREQUENCIES)
    result = acquire(spine, OTHER, ONE_FREQUENCY)
    assert result["status"] == DEGENERATE_STATUS
    assert result["dispersion"] == good["dispersion"]
    assert result["deskew"] == good["deskew"]
    assert result["freq_offset"] == fit(OTHER, ONE_FREQUENCY)["freq_offset"]
    assert result["freq_offset"] != good["freq_offset"]
    assert nonzero(good)


def test_zero_weight_after_good_holds_every_output():
    spine = Spine()
    good = acquire(spine, GOOD, FREQUENCIES)
    result = acquire(spine, SILENT, FREQUENCIES)
    assert result["status"] == DEGENERATE_STATUS | ZERO_WEIGHT_STATUS
    assert result["dispersion"] == good["dispersion"]
    assert result["deskew"] == good["deskew"]
    assert result["freq_offset"] == good["freq_offset"]
    assert nonzero(good)


def test_held_values_are_those_of_the_last_good_result():
    spine = Spine()
    good = acquire(spine, GOOD, FREQUENCIES)
    degenerate = acquire(spine, OTHER, ONE_FREQUENCY)
    silent = acquire(spine, SILENT, FREQUENCIES)
    assert silent["dispersion"] == good["dispersion"]
    assert silent["deskew"] == good["deskew"]
    assert silent["freq_offset"] == degenerate["freq_offset"]


def test_good_after_degenerate_updates_every_output():
    spine = Spine()
    acquire(spine, GOOD, FREQUENCIES)
    held = acquire(spine, SILENT, FREQUENCIES)
    result = acquire(spine, OTHER, ROTATED)
    assert result == fit(OTHER, ROTATED)
    assert result["status"] == 0
    assert result["dispersion"] != held["dispersion"]
    assert all(new != old for new, old in zip(result["deskew"], held["deskew"]))
    assert result["freq_offset"] != held["freq_offset"]


@pytest.mark.parametrize("reset", ["method", "input"])
def test_degenerate_first_after_reset_gives_zeros(reset):
    spine = Spine()
    good = acquire(spine, GOOD, FREQUENCIES)
    assert nonzero(good)
    if reset == "method":
        spine.reset()
    else:
        assert spine.step([None] * SUBCARRIERS, FREQUENCIES, in_reset=True) is None
    result = acquire(spine, OTHER, ONE_FREQUENCY)
    assert result["status"] == DEGENERATE_STATUS
    assert result["dispersion"] == 0
    assert result["deskew"] == [0] * SUBCARRIERS
    assert result["freq_offset"] == fit(OTHER, ONE_FREQUENCY)["freq_offset"] != 0


def test_zero_weight_first_after_reset_gives_zeros():
    spine = Spine()
    acquire(spine, GOOD, FREQUENCIES)
    spine.reset()
    result = acquire(spine, SILENT, FREQUENCIES)
    assert result == dict(empty_result(), status=DEGENERATE_STATUS | ZERO_WEIGHT_STATUS)


def test_single_report_holds_like_any_degenerate_set():
    spine = Spine()
    good = acquire(spine, GOOD, FREQUENCIES)
    lone = [None] * SUBCARRIERS
    lone[3] = OTHER[3]
    result = acquire(spine, lone, FREQUENCIES)
    assert result["status"] == DEGENERATE_STATUS | (0xFF & ~(1 << 3))
    assert result["dispersion"] == good["dispersion"]
    assert result["deskew"] == good["deskew"]
    assert result["freq_offset"] & 0xFFFF == OTHER[3]["phase"]


def test_staged_values_are_the_unguarded_fit():
    spine = Spine()
    acquire(spine, GOOD, FREQUENCIES)
    assert spine.staged == solve(GOOD, FREQUENCIES) == fit(GOOD, FREQUENCIES)
    negative = [32766] + [32767] * 7
    result = acquire(spine, OTHER, negative)
    assert result["status"] == DEGENERATE_STATUS
    assert spine.staged == solve(OTHER, negative)
    assert spine.staged["dispersion"] != result["dispersion"]
    assert all(new != old for new, old in zip(spine.staged["deskew"], result["deskew"]))
    spine.reset()
    assert spine.staged is None
    result = acquire(spine, SILENT, FREQUENCIES)
    assert result["freq_offset"] == 0
    assert spine.staged["freq_offset"] == SILENT[0]["phase"]


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_registers_read_the_held_values():
    system = System()
    steps = [(GOOD, FREQUENCIES), (OTHER, ONE_FREQUENCY), (SILENT, FREQUENCIES), (GOOD, ROTATED)]
    seen = set()
    for arrivals, freqs in steps:
        result = acquire(system.spine, arrivals, freqs)
        assert system.register_value(ADDR_DISPERSION) == result["dispersion"] & 0xFFFFFFFF
        assert system.register_value(ADDR_FREQ_OFFSET) == result["freq_offset"] & 0xFFFFFFFF
        seen.add((system.register_value(ADDR_DISPERSION), system.register_value(ADDR_FREQ_OFFSET)))
    assert len(seen) == 3
    system.spine.reset()
    acquire(system.spine, OTHER, ONE_FREQUENCY)
    assert system.register_value(ADDR_DISPERSION) == 0
    assert system.register_value(ADDR_FREQ_OFFSET) == fit(OTHER, ONE_FREQUENCY)["freq_offset"] & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Hold rule alone
# -----------------------------------------------------------------------------

SOUTH = {"dispersion": -1234, "freq_offset": 4321, "deskew": list(range(1, 9)), "status": 0}
FITTED = {"dispersion": 0, "freq_offset": -77, "deskew": [0] * SUBCARRIERS, "status": 0}


@pytest.mark.parametrize("status, dispersion, freq_offset, deskew", [
    (0x000, 0, -77, [0] * SUBCARRIERS),
    (0x0FE, 0, -77, [0] * SUBCARRIERS),
    (0x100, -1234, -77, list(range(1, 9))),
    (0x500, -1234, -77, list(range(1, 9))),
    (0x300, -1234, 4321, list(range(1, 9))),
    (0x7FF, -1234, 4321, list(range(1, 9))),
])
def test_hold_rule(status, dispersion, freq_offset, deskew):
    held = hold_last_good(dict(FITTED, status=status), SOUTH)
    assert held == {"dispersion": dispersion, "freq_offset": freq_offset, "deskew": deskew, "status": status}
    assert SOUTH["deskew"] == list(range(1, 9))
