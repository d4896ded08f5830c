# -----------------------------------------------------------------------------
# test_partition.py
# Invariants of the partition reference model
# -----------------------------------------------------------------------------

import random

import pytest

from model.partition import (
    REPORT_DELAY,
    Subcarrier,
    correlate,
    cordic,
    fraction,
    metric,
    quantize,
)


def pack(symbols):
    data = 0
    for s, (x, y) in enumerate(symbols):
        for p, (i, q) in enumerate((x, y)):
            j = 2 * s + p
            data |= ((i & 255) | ((q & 255) << 8)) << (16 * j)
    return data


# Arithmetic

@pytest.mark.parametrize("corr_bits", [5, 6, 7, 8])
def test_quantize_is_symmetric_and_saturates(corr_bits):
    limit = (1 << (corr_bits - 1)) - 1
    values = [quantize(x, corr_bits) for x in range(-128, 128)]
    assert max(values) == limit
    assert min(values) == -limit
    assert quantize(0, corr_bits) == 0


@pytest.mark.parametrize("corr_bits", [5, 6, 7, 8])
def test_products_fit_sixteen_bits(corr_bits):
    top = (1 << (corr_bits - 1)) - 1
    full = ((top, -top), (top, -top))
    c_re, c_im, e_new, e_old = correlate(full, full, corr_bits)
    assert 0 < c_re < 1 << 15
    assert c_im == 0
    assert e_new == e_old < 1 << 15
    c_re, c_im, _, _ = correlate(((top, top), (top, top)), ((top, -top), (top, -top)), corr_bits)
    assert -(1 << 15) <= c_im < 1 << 15


def test_metric_of_a_perfect_match_is_one():
    assert metric(1000, 0, 1000) == 32768
    assert metric(0, 0, 1000) == 0
    assert metric(5, 5, 0) == 0
    assert metric(1 << 22, 0, 1) == 65535


def test_cordic_axes():
    assert abs(cordic(1 << 20, 0)) <= 2
    assert abs(cordic(0, 1 << 20) - 16384) <= 2
    assert abs(cordic(0, -(1 << 20)) + 16384) <= 2
    assert abs(abs(cordic(-(1 << 20), 0)) - 32768) <= 2


def test_fraction_edges_and_sign():
    assert fraction(0, 100, 50, 90) == 0
    assert fraction(1023, 100, 50, 90) == 0
    assert fraction(10, 100, 100, 100) == 0
    assert fraction(10, 100, 50, 90) > 0
    assert fraction(10, 100, 90, 50) < 0
    assert fraction(10, 100, 0, 100) == 128


# Partition

def training_stream(rng, words, window_start):
    train = [((rng.randint(-90, 90), rng.randint(-90, 90)),
              (rng.randint(-90, 90), rng.randint(-90, 90))) for _ in range(256)]
    for v in range(words):
        symbols = []
        for s in range(4):
            n = (4 * v + s) % 8192
            if n < 512:
                symbols.append(train[n % 256])
            else:
                symbols.append(((rng.randint(-90, 90), rng.randint(-90, 90)),
                                (rng.randint(-90, 90), rng.randint(-90, 90))))
        yield 1, int(v % 2048 == 0), pack(symbols), window_start


def run(model, stream, gaps=None):
    reports = []
    for cycle, (valid, sof, data, window_start) in enumerate(stream):
        report = model.step(valid, sof, data, window_start)
        if report:
            reports.append((model.cycle - 1, report))
        if gaps and gaps.random() < 0.3:
            report = model.step(0, 0, 0, window_start)
            if report:
                reports.append((model.cycle - 1, report))
    return reports


@pytest.mark.parametrize("corr_bits", [5, 8])
def test_training_peak_is_found(corr_bits):
    rng = random.Random(corr_bits)
    model = Subcarrier(corr_bits)
    reports = run(model, training_stream(rng, 3 * 2048, 20))
    assert len(reports) == 2
    for _, report in reports:
        assert abs(report["delay"] - 511 * 256) < 256
        assert report["metric"] > 30000


def test_stalls_change_only_timing():
    steady = run(Subcarrier(6), training_stream(random.Random(3), 2 * 2048 + 400, 5))
    stalled = run(Subcarrier(6), training_stream(random.Random(3), 2 * 2048 + 400, 5),
                  gaps=random.Random(4))
    assert [r for _, r in steady] == [r for _, r in stalled]
    assert stalled[0][0] > steady[0][0]


def test_report_cycle_follows_the_closing_word():
    model = Subcarrier(6)
    reports = run(model, training_stream(random.Random(5), 2 * 2048 + 400, 0))
    closing_word = 2048 + 255
    assert reports[0][0] == closing_word + 13 + REPORT_DELAY


def test_reset_pin_abandons_the_open_window():
    model = Subcarrier(6)
    stream = list(training_stream(random.Random(6), 2 * 2048 + 400, 0))
    reports = []
    for v, (valid, sof, data, window_start) in enumerate(stream):
        rst_n = 0 if v == 2048 + 100 else 1
        if model.step(valid, sof, data, window_start, rst_n=rst_n):
            reports.append(v)
    assert reports == [2 * 2048 + 255 + 13 + REPORT_DELAY]
