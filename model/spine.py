# ============================================================================
#  spine.py
#  Spine reference model: collection window and fit
# ============================================================================

from model import fpu

SUBCARRIERS = 8
COLLECT_CYCLES = 128
IGNORE_CYCLES = 2048 - 256
FIT_CYCLES = 136
MISSING_STATUS = 0xFF
DEGENERATE_STATUS = 1 << 8
ZERO_WEIGHT_STATUS = 1 << 9
LATE_STATUS = 1 << 10


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
#  Fit
# ----------------------------------------------------------------------------

def solve(reports, freqs):
    """Least-squares fit of one closed set, before the guards.

    reports holds one entry per subcarrier, None when it is missing or a dict
    with delay, phase and metric. freqs are the signed 16-bit frequencies.
    The outputs are those that the datapath stages whatever the status, and
    the status carries the guard flags.
    """
    status = 0
    weights = []
    delays = []
    phases = []
    for k in range(SUBCARRIERS):
        report = reports[k]
        if report is None:
            status |= 1 << k
            weights.append(0)
            delays.append(0)
            phases.append(0)
        else:
            weights.append(report["metric"] & 0xFFFF)
            delays.append(report["delay"] & 0x3FFFFF)
            phases.append(signed16(report["phase"]))
    freqs = [signed16(f) for f in freqs]

    # phase reference and integer guards
    reference = 0
    for k in range(1, SUBCARRIERS):
        if weights[k] > weights[reference]:
            reference = k
    nonzero = [k for k in range(SUBCARRIERS) if weights[k] != 0]
    degenerate = len({freqs[k] for k in nonzero}) < 2
    zero_weight = not nonzero

    # weighted sums in subcarrier order
    s = sf = sff = st = sft = sp = fpu.POS_ZERO
    for k in range(SUBCARRIERS):
        w = fpu.int_to_float(weights[k])
        f = fpu.int_to_float(freqs[k])
        t = fpu.int_to_float(delays[k], 8)
        dphi = fpu.int_to_float(signed16(phases[k] - phases[reference]))
        wf = fpu.fmul(w, f)
        s = fpu.fadd(s, w)
        sf = fpu.fadd(sf, wf)
        sff = fpu.fadd(sff, fpu.fmul(wf, f))
        st = fpu.fadd(st, fpu.fmul(w, t))
        sft = fpu.fadd(sft, fpu.fmul(wf, t))
        sp = fpu.fadd(sp, fpu.fmul(w, dphi))

    # solution
    det = fpu.fsub(fpu.fmul(s, sff), fpu.fmul(sf, sf))
    slope = fpu.fdiv(fpu.fsub(fpu.fmul(s, sft), fpu.fmul(sf, st)), det)
    intercept = fpu.fdiv(fpu.fsub(fpu.fmul(sff, st), fpu.fmul(sf, sft)), det)
    mean_phase = fpu.fdiv(sp, s)
    if fpu.sign_of(det) or fpu.is_zero(det):
        degenerate = True

    if degenerate:
        status |= DEGENERATE_STATUS
    if zero_weight:
        status |= ZERO_WEIGHT_STATUS

    deskew = []
    for k in range(SUBCARRIERS):
        offset = fpu.fadd(intercept, fpu.fmul(slope, fpu.int_to_float(freqs[k])))
        deskew.append(fpu.float_to_fixed(offset, 8))
    return {
        "dispersion": fpu.float_to_fixed(slope, 16),
        "freq_offset": signed16(phases[reference] + fpu.float_to_fixed(mean_phase, 0)),
        "deskew": deskew,
        "status": status,
    }


def fit(reports, freqs, late=False):
    """Least-squares fit of one closed set, with zeros where a guard fails."""
    result = solve(reports, freqs)
    if result["status"] & DEGENERATE_STATUS:
        result["dispersion"] = 0
        result["deskew"] = [0] * SUBCARRIERS
    if result["status"] & ZERO_WEIGHT_STATUS:
        result["freq_offset"] = 0
    if late:
        result["status"] |= LATE_STATUS
    return result


def empty_result():
    return {"dispersion": 0, "freq_offset": 0, "deskew": [0] * SUBCARRIERS, "status": 0}


def hold_last_good(result, south):
    """South outputs of one fitted result.

    A degenerate result keeps the dispersion and the deskew offsets of south,
    which are those of the last result without the flag, and a zero-weight
    result also keeps its frequency offset.
    """
    held = dict(result, deskew=list(result["deskew"]))
    if result["status"] & DEGENERATE_STATUS:
        held["dispersion"] = south["dispersion"]
        held["deskew"] = list(south["deskew"])
    if result["status"] & ZERO_WEIGHT_STATUS:
        held["freq_offset"] = south["freq_offset"]
    return held


# ----------------------------------------------------------------------------
#  Cycle model
# ----------------------------------------------------------------------------

class Spine:
    """Capture, fit and output registers, stepped once per core cycle.

    step() takes the reports at the spine inputs in that cycle (after the
    transport register), the frequency registers as they stand in that cycle
    and the synchronized core reset. It returns the south outputs in the
    cycle in which south_valid is high. staged holds the unguarded outputs of
    the last fit, which the south registers load where no flag holds them.
    """

    IDLE = 0
    OPEN = 1
    IGNORE = 2

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = self.IDLE
        self.age = 0
        self.collected = [None] * SUBCARRIERS
        self.late = False
        self.pending = None
        self.countdown = 0
        self.ready = None
        self.staged = None
        self.south = empty_result()
        self.result_count = 0

    def step(self, reports, freqs, in_reset=False):
        if in_reset:
            self.reset()
            return None

        # south registers loaded at the end of the previous cycle
        published = self.ready
        self.ready = None
        if published is not None:
            published = hold_last_good(published, self.south)
            self.south = published
            self.result_count = (self.result_count + 1) & 0xFFFF

        # collection window
        discard = False
        closed = False
        arrivals = [k for k in range(SUBCARRIERS) if reports[k] is not None]
        if self.state == self.IGNORE and self.age >= IGNORE_CYCLES:
            self.state = self.IDLE
        if self.state == self.IDLE and arrivals:
            self.state = self.OPEN
            self.age = 0
            self.collected = [None] * SUBCARRIERS
        if self.state == self.OPEN:
            for k in arrivals:
                if self.collected[k] is None:
                    self.collected[k] = dict(reports[k])
                else:
                    discard = True
            complete = all(entry is not None for entry in self.collected)
            closed = complete or self.age == COLLECT_CYCLES - 1
        elif self.state == self.IGNORE and arrivals:
            discard = True
        if self.state != self.IDLE:
            self.age += 1

        # publish edge, which also samples the late flag
        publish = False
        if self.pending is not None:
            self.countdown -= 1
            publish = self.countdown == 1
        if publish:
            if self.late:
                self.pending["status"] |= LATE_STATUS
            self.ready = self.pending
            self.pending = None
            self.late = discard
        else:
            self.late = self.late or discard

        if closed:
            self.pending = fit(self.collected, freqs)
            self.staged = solve(self.collected, freqs)
            self.countdown = FIT_CYCLES
            self.state = self.IGNORE

        if published is None:
            return None
        return dict(published, deskew=list(published["deskew"]))
