# -----------------------------------------------------------------------------
# partition.py
# Cycle-accurate reference model of one subcarrier partition
# -----------------------------------------------------------------------------
"""Reference model of acq_subcarrier, bit-exact and cycle-accurate at its ports.

Call ``Subcarrier.step`` once per core clock cycle with the values that the
rising edge at the end of that cycle samples.  It returns the report that is
on ``rpt_delay``, ``rpt_phase`` and ``rpt_metric`` in a cycle where
``rpt_valid`` is high, and None in every other cycle.

Report timing.  Let word v0 be the accepted word that closes a search window
(window word 255).  The report leaves when the thirteenth accepted word after it,
word v0 + 13, has been accepted: ``rpt_valid`` is high exactly
``REPORT_DELAY`` (18) cycles after the cycle in which word v0 + 13 is sampled.
Stalls before word v0 + 13 delay the report; stalls after it do not.

Reset.  ``step(..., rst_n=0)`` follows the partition pin through its
two-flop synchronizer: the cycle with rst_n low and the two cycles after it
rises accept no word, and the state is cleared at the end of each of them.
A report already due in such a cycle still appears in it.  ``reset()`` gives
the state after a reset has fully ended, so the next ``step`` can accept.

Window guard.  A window cannot open on any of the three accepted words that
follow the last word of a completed window, because refine still reads the
trace then.
"""

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

WINDOW_WORDS = 256
WINDOW_LAGS = 4 * WINDOW_WORDS
HISTORY_WORDS = 64
PIPELINE_WORDS = 13
REPORT_DELAY = 18
GUARD_WORDS = 3


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def round_shift(corr_bits):
    return max(0, 2 * corr_bits - 14)


def quantize(x, corr_bits):
    """Round an 8-bit two's-complement value to corr_bits and saturate."""
    k = 8 - corr_bits
    if k > 0:
        x = (x + (1 << (k - 1))) >> k
    limit = (1 << (corr_bits - 1)) - 1
    return max(-limit, min(limit, x))


def unpack_word(data, corr_bits):
    """Split a 128-bit word into 4 symbols of (I, Q) per polarization."""
    symbols = []
    for s in range(4):
        lanes = []
        for p in range(2):
            j = 2 * s + p
            i_raw = (data >> (16 * j)) & 0xFF
            q_raw = (data >> (16 * j + 8)) & 0xFF
            i_val = i_raw - 256 if i_raw & 0x80 else i_raw
            q_val = q_raw - 256 if q_raw & 0x80 else q_raw
            lanes.append((quantize(i_val, corr_bits), quantize(q_val, corr_bits)))
        symbols.append(tuple(lanes))
    return symbols


def correlate(new, old, corr_bits):
    """Products of one symbol summed over both polarizations, rounded.

    new and old are ((I, Q) X, (I, Q) Y).  Returns (c_re, c_im, e_new, e_old).
    """
    sh = round_shift(corr_bits)
    (i0, q0), (i1, q1) = new
    (a0, b0), (a1, b1) = old
    c_re = i0 * a0 + q0 * b0 + i1 * a1 + q1 * b1
    c_im = q0 * a0 - i0 * b0 + q1 * a1 - i1 * b1
    e_new = i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1
    e_old = a0 * a0 + b0 * b0 + a1 * a1 + b1 * b1
    if sh:
        half = 1 << (sh - 1)
        c_re = (c_re + half) >> sh
        c_im = (c_im + half) >> sh
        e_new = (e_new + half) >> sh
        e_old = (e_old + half) >> sh
    return c_re, c_im, e_new, e_old


def log_code(x):
    """1024 * msb_index + the 10 bits below the leading one (x > 0)."""
    e = x.bit_length() - 1
    f = ((x << (24 - e)) >> 14) & 1023
    return 1024 * e + f


def metric(p_re, p_im, r):
    """Q1.15 estimate of |P| / R without a divider."""
    a = abs(p_re)
    b = abs(p_im)
    mx = max(a, b)
    mn = min(a, b)
    mag = mx + (mn >> 2) + (mn >> 3)
    if mag == 0 or r == 0:
        return 0
    d = log_code(mag) - log_code(r) + 15 * 1024
    if d < 0:
        return 0
    ei = d >> 10
    fi = d & 1023
    return min(((1024 + fi) << ei) >> 10, 65535)


def fraction(index, m0, before, after):
    """Parabolic interpolation of the peak, in 1/256 symbol."""
    d = before - 2 * m0 + after
    if index == 0 or index == WINDOW_LAGS - 1 or d >= 0:
        return 0
    q = (abs(after - before) * 256) // (2 * abs(d))
    return q if after >= before else -q


def refine(window_start, index, m0, before, after):
    """rpt_delay in Q14.8 symbols from the marker symbol."""
    return (4 * window_start + index) * 256 + fraction(index, m0, before, after)


def cordic(x, y):
    """Angle of (x, y) by 14 vectoring iterations, 65536 = 2*pi, signed 16."""
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = -32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    z &= 0xFFFF
    return z - 0x10000 if z & 0x8000 else z


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

class Subcarrier:
    """One partition, stepped once per core cycle."""

    def __init__(self, corr_bits=8):
        if not 5 <= corr_bits <= 8:
            raise ValueError("corr_bits must be 5 to 8")
        self.corr_bits = corr_bits
        self.cycle = 0
        self.reset()

    def reset(self):
        self.reset_history = [1, 1]
        self.accepted = 0
        self.samples = [None] * HISTORY_WORDS
        self.products = [None] * HISTORY_WORDS
        self.p_re = 0
        self.p_im = 0
        self.r = 0

        self.window_start = 0
        self.count = 0
        self.armed = False
        self.window_open = False
        self.window_index = 0
        self.guard = 0

        self.window_metrics = [0] * WINDOW_LAGS
        self.window_position = 0
        self.peak_index = 0
        self.peak_metric = 0
        self.peak_p = (0, 0)

        self.pending = []
        self.scheduled = {}

    # Window control for one accepted word
    def _window_tags(self, sof):
        if sof:
            self.count = 0
            self.armed = True
            self.window_open = False
        count = self.count
        self.count += 1

        primed = self.accepted >= HISTORY_WORDS
        opens = False
        if self.armed and count == self.window_start:
            self.armed = False
            opens = primed and self.guard == 0
        if self.guard:
            self.guard -= 1

        if opens:
            self.window_open = True
            self.window_index = 0
            self.window_position = self.window_start
        if not self.window_open:
            return None, False
        index = self.window_index
        last = index == WINDOW_WORDS - 1
        self.window_index += 1
        if last:
            self.window_open = False
            self.guard = GUARD_WORDS
        return index, last

    def _accept(self, sof, data, window_start):
        corr_bits = self.corr_bits
        if sof:
            self.window_start = window_start
        index, last = self._window_tags(sof)

        slot = self.accepted % HISTORY_WORDS
        primed = self.accepted >= HISTORY_WORDS
        new = unpack_word(data, corr_bits)
        old = self.samples[slot] if primed else [((0, 0), (0, 0))] * 4
        self.samples[slot] = new

        products = [correlate(new[s], old[s], corr_bits) for s in range(4)]
        leaving = self.products[slot] if primed else [(0, 0)] * 4
        self.products[slot] = [(c_re, c_im) for c_re, c_im, _, _ in products]

        metrics = []
        p_list = []
        for (c_re, c_im, e_new, e_old), (o_re, o_im) in zip(products, leaving):
            self.p_re += c_re - o_re
            self.p_im += c_im - o_im
            self.r += e_new - e_old
            metrics.append(metric(self.p_re, self.p_im, self.r))
            p_list.append((self.p_re, self.p_im))
        self.accepted += 1

        # Report pipeline counts accepted words
        for entry in self.pending:
            entry[0] -= 1
        for entry in [e for e in self.pending if e[0] == 0]:
            self.scheduled[self.cycle + REPORT_DELAY] = entry[1]
            self.pending.remove(entry)

        if index is None:
            return
        base = 4 * index
        self.window_metrics[base:base + 4] = metrics
        for s in range(4):
            if (index == 0 and s == 0) or metrics[s] > self.peak_metric:
                self.peak_index = base + s
                self.peak_metric = metrics[s]
                self.peak_p = p_list[s]
        if last:
            self.pending.append([PIPELINE_WORDS, self._report()])

    def _report(self):
        i = self.peak_index
        before = self.window_metrics[i - 1] if i > 0 else 0
        after = self.window_metrics[i + 1] if i < WINDOW_LAGS - 1 else 0
        return {
            "delay": refine(self.window_position, i, self.peak_metric, before, after),
            "phase": cordic(*self.peak_p),
            "metric": self.peak_metric,
        }

    def step(self, valid, sof, data, window_start, rst_n=1):
        """One core cycle.  Returns the report while rpt_valid is high."""
        report = self.scheduled.pop(self.cycle, None)
        history = self.reset_history
        if not (rst_n and history[0] and history[1]):
            self.reset()
        elif valid:
            self._accept(bool(sof), data, window_start & 0x7FF)
        self.reset_history = [bool(rst_n), history[0]]
        self.cycle += 1
        return report
