import math
from collections import deque

LATENCY = 240
BLOCK_CYCLES = 128
CENTROID_POS = 60
LAST_PILOT_POS = 120
SUBCARRIERS = 4
POLARIZATIONS = 2
LANES = 4
SEED_X_DEFAULT = 0x1ACE
SEED_Y_DEFAULT = 0x6B35
FREQ_GAIN_DEFAULT = 3
ATAN_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
              326, 163, 81, 41, 20, 10]

# cycles from the sampling of pilot 120 to the fb word and monitor capture
FIT_DELAY_MIN = 26
FIT_DELAY_MAX = 40 + 14

# estimate of a block with pilot 120 sampled at P is held at the interpolator
# for the beat sampled at D when P <= D + window; the spec allows 188 to 202
ARRIVAL_WINDOWS = (188, 202)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def diff16(a, b):
    return wrap(a - b, 16)


def subcarrier_index(s):
    return 2 * s - 3


# pilot generator

def pilot_bits(seed):
    state = seed & 0x7FFF
    bits = []
    for _ in range(32):
        b = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | b) & 0x7FFF
        bits.append(b)
    return [(bits[2 * n], bits[2 * n + 1]) for n in range(16)]


def pilot_point(b1, b0):
    return (1 - 2 * b1, 1 - 2 * b0)


def strip_pilot(i, q, b1, b0):
    if (b1, b0) == (0, 0):
        return i, q
    if (b1, b0) == (1, 0):
        return q, -i
    if (b1, b0) == (1, 1):
        return -i, -q
    return -q, i


# arctangent

def cordic(sum_i, sum_q):
    x = wrap(16 * sum_i, 20)
    y = wrap(16 * sum_q, 20)
    z = 0
    if x < 0:
        x = wrap(-x, 20)
        y = wrap(-y, 20)
        z = wrap(1 << 19, 20)
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 20)
    phase = (((z + 8) >> 4) - 8192) & 0xFFFF
    power = (x >> 9) & 0xFF
    return phase, power


# fit and tracker

def fit(phases):
    """phases[s][p] -> (theta, tau_fine, tau)"""
    c = phases[0][0]
    unwrapped = [[0, 0] for _ in range(SUBCARRIERS)]
    unwrapped[0][1] = diff16(phases[0][1], c)
    for s in range(1, SUBCARRIERS):
        for p in range(POLARIZATIONS):
            unwrapped[s][p] = unwrapped[s - 1][p] + diff16(phases[s][p], phases[s - 1][p])
    s0 = sum(unwrapped[s][p] for s in range(SUBCARRIERS) for p in range(POLARIZATIONS))
    s1 = sum(subcarrier_index(s) * unwrapped[s][p]
             for s in range(SUBCARRIERS) for p in range(POLARIZATIONS))
    theta = (c + ((s0 + 4) >> 3)) & 0xFFFF
    tau_fine = ((3277 * s1 + 4096) >> 13) & 0xFFFFF
    tau = ((wrap(tau_fine, 20) + 8) >> 4) & 0xFFFF
    return theta, tau_fine, tau


class FreqTracker:
    """Follows one branch of the fit through an assignment and returns
    (theta', tau', nu') as unsigned words."""

    def __init__(self):
        self.nu = 0
        self.theta_prev = 0
        self.tau_prev = 0

    def update(self, theta, tau_fine, first, gain):
        if first:
            theta_branch, tau_branch = theta, tau_fine
            self.nu = 0
        else:
            if abs(wrap(tau_fine - self.tau_prev, 20)) > 1 << 18:
                theta_branch = (theta + (1 << 15)) & 0xFFFF
                tau_branch = (tau_fine + (1 << 19)) & 0xFFFFF
            else:
                theta_branch, tau_branch = theta, tau_fine
            delta = 16 * diff16(theta_branch, self.theta_prev)
            rounding = 1 << (gain - 1) if gain else 0
            step = wrap(delta - self.nu + rounding, 21) >> gain
            self.nu = wrap(self.nu + step, 20)
        self.theta_prev = theta_branch
        self.tau_prev = tau_branch
        return theta_branch, tau_branch, self.nu & 0xFFFFF


# sine, cosine and derotation

def sine_table(coef_width):
    size = 1 << (coef_width - 1)
    peak = (1 << (coef_width - 1)) - 1
    return [math.floor(peak * math.sin(math.pi / 2 * (i + 0.5) / size) + 0.5)
            for i in range(size)]


def sincos(phase, coef_width, table):
    q = (phase >> 14) & 3
    index_bits = coef_width - 1
    i = (phase >> (15 - coef_width)) & ((1 << index_bits) - 1)
    ni = i ^ ((1 << index_bits) - 1)
    if q == 0:
        return table[i], table[ni]
    if q == 1:
        return table[ni], -table[i]
    if q == 2:
        return -table[i], -table[ni]
    return -table[ni], table[i]


def clamp8(value):
    return max(-128, min(127, value))


def derotate(i, q, sin, cos, coef_width):
    shift = coef_width - 1
    half = 1 << (coef_width - 2)
    out_i = clamp8((i * cos + q * sin + half) >> shift)
    out_q = clamp8((q * cos - i * sin + half) >> shift)
    return out_i, out_q


def interpolate(phi_a, delta, t):
    return (512 * phi_a + t * delta + 256) >> 9 & 0xFFFF


# symbol bus packing

def symbol_slot(s, p, lane):
    return 128 * s + 64 * p + 16 * lane


def unpack_symbol(data, s, p, lane):
    word = (data >> symbol_slot(s, p, lane)) & 0xFFFF
    return wrap(word >> 8, 8), wrap(word, 8)


def pack_symbol(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


# group model

class Config:
    def __init__(self, seed_x=SEED_X_DEFAULT, seed_y=SEED_Y_DEFAULT, gain=FREQ_GAIN_DEFAULT):
        self.seed_x = seed_x
        self.seed_y = seed_y
        self.gain = gain

    def seeds(self):
        return (self.seed_x, self.seed_y)


class Beat:
    __slots__ = ("cycle", "pos", "number", "first", "data")

    def __init__(self, cycle, pos, number, first, data):
        self.cycle = cycle
        self.pos = pos
        self.number = number
        self.first = first
        self.data = data


class Estimate:
    __slots__ = ("cycle", "number", "first", "theta", "tau", "tau_fine", "theta_branch",
                 "tau_branch", "nu", "phases", "powers", "fit_index", "errors", "errors_known",
                 "fb", "phis")


class Result:
    def __init__(self, cycles):
        self.out_valid = [0] * cycles
        self.out_pilot = [0] * cycles
        self.out_data = [0] * cycles
        self.out_masked = [0] * cycles
        self.estimates = []
        self.accepted = 0
        self.events = []


class CprGroupModel:
    """Cycle model of cpr_group. Cycle c is the core edge that samples input
    beat c, and an output beat at cycle c is the one launched at edge c."""

    def __init__(self, coef_width, reset_mask_cycles=6):
        self.coef_width = coef_width
        self.table = sine_table(coef_width)
        self.reset_mask_cycles = reset_mask_cycles

    # input stage, correlation, arctangent, fit and tracker
    def _accept(self, valid, block, reset, data, config_at):
        cycles = len(valid)
        epochs = []
        state = {}
        tracker = None
        sums = None
        pilots = None
        epoch = None

        for c in range(cycles):
            if reset[c]:
                if epoch is not None and epoch["end"] == cycles:
                    epoch["end"] = c
                continue
            if epoch is None or epoch["end"] < cycles:
                epoch = {"beats": [], "estimates": [], "errors": [], "assignments": [],
                         "start": c, "end": cycles}
                epochs.append(epoch)
                state = {"assigned": False, "next_pos": 0, "number": -1, "first": False}
                tracker = FreqTracker()
            accepted = False
            first = False
            if not valid[c]:
                state["assigned"] = False
            elif not state["assigned"]:
                if block[c]:
                    accepted, first = True, True
            elif state["next_pos"] == 0:
                if block[c]:
                    accepted = True
                else:
                    state["assigned"] = False
                    epoch["errors"].append(c)
            elif block[c]:
                epoch["errors"].append(c)
                accepted, first = True, True
            else:
                accepted = True
            if not accepted:
                continue
            if block[c]:
                pos = 0
                state["number"] = (state["number"] + 1) & 0xFF
                state["first"] = first
                state["assigned"] = True
                if first:
                    epoch["assignments"].append(c)
                sums = [[[0, 0] for _ in range(POLARIZATIONS)] for _ in range(SUBCARRIERS)]
                pilots = [pilot_bits(seed) for seed in config_at(c).seeds()]
            else:
                pos = state["next_pos"]
            state["next_pos"] = (pos + 1) % BLOCK_CYCLES
            epoch["beats"].append(Beat(c, pos, state["number"], state["first"], data[c]))
            if pos % 8 == 0:
                n = pos // 8
                for s in range(SUBCARRIERS):
                    for p in range(POLARIZATIONS):
                        i, q = unpack_symbol(data[c], s, p, 0)
                        si, sq = strip_pilot(i, q, *pilots[p][n])
                        sums[s][p][0] += si
                        sums[s][p][1] += sq
            if pos == LAST_PILOT_POS:
                est = Estimate()
                est.cycle = c
                est.number = state["number"]
                est.first = state["first"]
                est.phases = [[0, 0] for _ in range(SUBCARRIERS)]
                est.powers = [[0, 0] for _ in range(SUBCARRIERS)]
                for s in range(SUBCARRIERS):
                    for p in range(POLARIZATIONS):
                        si, sq = sums[s][p]
                        assert -4096 <= si < 4096 and -4096 <= sq < 4096
                        est.phases[s][p], est.powers[s][p] = cordic(si, sq)
                est.theta, est.tau_fine, est.tau = fit(est.phases)
                gain = config_at(c + FIT_DELAY_MIN, c + FIT_DELAY_MAX).gain
                est.theta_branch, est.tau_branch, est.nu = tracker.update(
                    est.theta, est.tau_fine, est.first, gain)
                est.fb = (est.tau_branch << 20) | est.nu
                est.fit_index = len(epoch["estimates"]) & 0xFF
                est.phis = [(est.theta + subcarrier_index(s) * est.tau) & 0xFFFF
                            for s in range(SUBCARRIERS)]
                epoch["estimates"].append(est)

        # marker error count seen by each capture
        for epoch in epochs:
            for est in epoch["estimates"]:
                settled = est.cycle + 8
                est.errors = min(sum(1 for e in epoch["errors"] if e <= settled), 0xFFFF)
                est.errors_known = not any(settled < e <= est.cycle + FIT_DELAY_MAX + 4
                                           for e in epoch["errors"])
        return epochs

    def counters_at(self, result, cycle):
        """Counter word of fetch source 2 address 0 at an idle cycle, taken
        from the epoch that holds it."""
        for epoch in result.epochs:
            if epoch["start"] <= cycle < epoch["end"]:
                fitted = sum(1 for e in epoch["estimates"] if e.cycle + FIT_DELAY_MAX < cycle)
                pending = sum(1 for e in epoch["estimates"]
                              if e.cycle + FIT_DELAY_MIN - 4 <= cycle <= e.cycle + FIT_DELAY_MAX + 4)
                errors = sum(1 for e in epoch["errors"] if e + 4 < cycle)
                pending += sum(1 for e in epoch["errors"] if cycle - 4 <= e <= cycle)
                assignments = sum(1 for a in epoch["assignments"] if a + 4 < cycle)
                pending += sum(1 for a in epoch["assignments"] if cycle - 4 <= a <= cycle)
                if pending:
                    raise ValueError("counter fetch at %d is not at a quiet cycle" % cycle)
                last = [e for e in epoch["estimates"] if e.cycle + FIT_DELAY_MAX < cycle]
                return (fitted & 0xFFFF) << 48 | (min(errors, 0xFFFF) << 32) \
                    | (assignments & 0xFFFF) << 16, (last[-1] if last else None)
        raise ValueError("counter fetch at %d during a core reset" % cycle)

    # interpolation and derotation of one epoch
    def _interpolate(self, beats, estimates, window):
        outputs = []
        held = deque()
        arrivals = deque(estimates)
        current = None
        phi_a = [0] * SUBCARRIERS
        delta = [0] * SUBCARRIERS
        for beat in beats:
            while arrivals and arrivals[0].cycle <= beat.cycle + window:
                held.append(arrivals.popleft())
            k = beat.number
            if beat.pos == 0:
                held = deque(h for h in held if not 1 <= (k - h.number) % 256 <= 128)
                if beat.first:
                    if held and held[0].number == k:
                        current = held.popleft()
                    else:
                        current = None
                    phi_a = list(current.phis) if current else [0] * SUBCARRIERS
                    delta = [0] * SUBCARRIERS
            if beat.pos == CENTROID_POS:
                if (current is not None and current.number == k and held
                        and held[0].number == (k + 1) & 0xFF and not held[0].first):
                    following = held.popleft()
                    phi_a = list(current.phis)
                    delta = [diff16(following.phis[s], current.phis[s]) for s in range(SUBCARRIERS)]
                    current = following
                else:
                    phi_a = list(current.phis) if current else [0] * SUBCARRIERS
                    delta = [0] * SUBCARRIERS
            phases = []
            for lane in range(LANES):
                if beat.pos >= CENTROID_POS:
                    t = 4 * (beat.pos - CENTROID_POS) + lane
                else:
                    t = 272 + 4 * beat.pos + lane
                phases.append(tuple(interpolate(phi_a[s], delta[s], t) for s in range(SUBCARRIERS)))
            outputs.append(phases)
        return outputs

    def _derotate_beat(self, data, phases):
        out = 0
        for lane in range(LANES):
            for s in range(SUBCARRIERS):
                sin, cos = sincos(phases[lane][s], self.coef_width, self.table)
                for p in range(POLARIZATIONS):
                    i, q = unpack_symbol(data, s, p, lane)
                    oi, oq = derotate(i, q, sin, cos, self.coef_width)
                    out |= pack_symbol(oi, oq) << symbol_slot(s, p, lane)
        return out

    def run(self, valid, block, reset, data, config_events=()):
        """config_events: (start, end, Config). A load may land anywhere in
        [start, end), so it is in force for markers and fits from end on, and
        a marker or fit inside the span has no defined configuration."""
        cycles = len(valid)
        changes = sorted(config_events, key=lambda e: e[0])
        initial = Config()

        def config_at(first, last=None):
            last = first if last is None else last
            config = initial
            for start, end, new in changes:
                if first >= end:
                    config = new
                elif last >= start:
                    raise ValueError("marker or fit at cycles %d to %d inside a configuration load"
                                     % (first, last))
            return config

        result = Result(cycles)
        epochs = self._accept(valid, block, reset, data, config_at)
        for epoch in epochs:
            beats, estimates = epoch["beats"], epoch["estimates"]
            runs = [self._interpolate(beats, estimates, w) for w in ARRIVAL_WINDOWS]
            for other in runs[1:]:
                if other != runs[0]:
                    raise ValueError("outputs depend on estimate arrival time in epoch at %d" % epoch["start"])
            for beat, phases in zip(beats, runs[0]):
                out = beat.cycle + LATENCY
                if out >= epoch["end"] or out >= cycles:
                    continue
                result.out_valid[out] = 1
                result.out_pilot[out] = 1 if beat.pos % 8 == 0 else 0
                result.out_data[out] = self._derotate_beat(beat.data, phases)
            result.accepted += len(beats)
            for est in estimates:
                if epoch["end"] < cycles and est.cycle + FIT_DELAY_MAX + 6 >= epoch["end"]:
                    raise ValueError("core reset at %d too close to the fit of block %d" % (epoch["end"], est.cycle))
                result.estimates.append(est)
            epoch["estimates"] = estimates
        for epoch in epochs:
            end = epoch["end"]
            if end < cycles:
                for c in range(end, min(cycles, end + self.reset_mask_cycles)):
                    result.out_masked[c] = 1
        result.epochs = epochs
        return result


def monitor_words(est):
    """Monitor A and B words of a fitted block, with the mask of known bits."""
    word_a = (est.theta_branch << 48) | (est.tau_branch << 28) | (est.nu << 8) \
        | ((est.errors & 0x7F) << 1) | (1 if est.first else 0)
    mask_a = (1 << 64) - 1
    if not est.errors_known:
        mask_a &= ~(0x7F << 1)
    word_b = 0
    for s in range(SUBCARRIERS):
        for p in range(POLARIZATIONS):
            word_b |= est.powers[s][p] << (8 * (2 * s + p))
    return (word_a, mask_a), (word_b, (1 << 64) - 1)


def last_fit_word(est):
    return (est.theta_branch << 48) | (est.tau_branch << 28) | (est.nu << 8)
