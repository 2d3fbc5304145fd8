#!/usr/bin/env python3
# =============================================================================
# regen_model.py : bit-exact reference model and test case writer
# =============================================================================

import argparse
import math
import os
import random
import sys

# =============================================================================
# Block constants
# =============================================================================

NUM_PAIRS       = 6
TAPS            = 12
PHASES          = 512
STORED_PHASES   = 256
COEF_BITS       = 12
COEF_ONE        = 1 << 10
ROLLOFFS        = (0.25, 0.35)
DEFICIT_LIMIT   = 63
LOCK_COUNT_FULL = 64
GRANT_MARGIN    = 4
HOLD_MARGIN     = 8
FIFO_DEPTH      = 32
MASK32          = (1 << 32) - 1

CTRL_ROLLOFF    = 1 << 1
CTRL_LOOP_HOLD  = 1 << 2
MUTE_MASK       = (1 << NUM_PAIRS) - 1

# Scale of the received signal, so that a unit symbol gives the reference's level.
# The filter output is acc / 2 with coefficients in units of 1/1024.
OUTPUT_SCALE    = COEF_ONE / 2

# Selected by --variant, each one a known bug that the self-test must catch
VARIANTS        = ("mirror", "rounding", "loop-sign", "grant", "deficit", "mute-count", "mute-slope")
variant         = None


# =============================================================================
# Arithmetic helpers
# =============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_nearest(value):
    return math.floor(value + 0.5)


# =============================================================================
# Registers
# =============================================================================

class Registers:

    def __init__(self, ctrl=0, rate_nom=0x8000_0000, loop_gain=0x0000_0208,
                 res_latency=2, ring_delay=32, lock_thresh=1024, timeout=1000):
        self.ctrl = ctrl
        self.rate_nom = rate_nom
        self.loop_gain = loop_gain
        self.res_latency = res_latency
        self.ring_delay = ring_delay
        self.lock_thresh = lock_thresh
        self.timeout = timeout

    @property
    def rolloff(self):
        return (self.ctrl >> 1) & 1

    @property
    def loop_hold(self):
        return (self.ctrl >> 2) & 1

    @property
    def kp(self):
        return self.loop_gain & 0xF

    @property
    def ki(self):
        return (self.loop_gain >> 8) & 0xF


# =============================================================================
# Coefficients
# =============================================================================

def root_raised_cosine(time, rolloff):
    time = abs(time)
    if time == 0.0:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi

    if abs(4.0 * rolloff * time - 1.0) < 1e-9:
        angle = math.pi / (4.0 * rolloff)
        return rolloff / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(angle)
                                           + (1.0 - 2.0 / math.pi) * math.cos(angle))

    numerator = (math.sin(math.pi * time * (1.0 - rolloff))
                 + 4.0 * rolloff * time * math.cos(math.pi * time * (1.0 + rolloff)))
    return numerator / (math.pi * time * (1.0 - (4.0 * rolloff * time) ** 2))


def prototype(time, rolloff):
    if abs(time) >= TAPS / 2:
        return 0.0
    return root_raised_cosine(time, rolloff)


def phase_taps(phase, rolloff):
    offset = (phase + 0.5) / PHASES
    return [prototype(tap + offset - TAPS / 2, rolloff) for tap in range(TAPS)]


def quantize(value, gain=1.0):
    return saturate(round_nearest(value * gain * COEF_ONE), COEF_BITS)


def prototype_rows(gain=1.0):
    rows = []
    for rolloff in ROLLOFFS:
        for phase in range(STORED_PHASES):
            rows.append([quantize(value, gain) for value in phase_taps(phase, rolloff)])
    return rows


def check_prototype(report=print):
    clipped = 0
    mirror_error = 0.0
    tie_margin = 1.0
    peak = [0.0, 0.0]
    for set_index, rolloff in enumerate(ROLLOFFS):
        for phase in range(PHASES):
            taps = phase_taps(phase, rolloff)
            mirrored = phase_taps(PHASES - 1 - phase, rolloff)
            mirror_error = max(mirror_error, max(abs(a - b) for a, b in zip(taps, reversed(mirrored))))
            for value in taps:
                scaled = value * COEF_ONE
                peak[set_index] = max(peak[set_index], abs(value))
                tie_margin = min(tie_margin, abs(scaled - math.floor(scaled) - 0.5))
                if round_nearest(scaled) != quantize(value):
                    clipped += 1

    report(f"prototype peak          set 0 {peak[0]:.4f}  set 1 {peak[1]:.4f}")
    report(f"clipped coefficients    {clipped}")
    report(f"mirror difference       {mirror_error:.3e} (phase 511-p against phase p reversed, before quantization)")
    report(f"rounding tie margin     {tie_margin:.3e} LSB")
    return clipped == 0 and mirror_error == 0.0 and tie_margin > 1e-6


def row_hex(taps):
    word = 0
    for tap, value in enumerate(taps):
        word |= (value & 0xFFF) << (COEF_BITS * tap)
    return f"{word:036x}"


# =============================================================================
# Datapath
# =============================================================================

def row_address(phase, rolloff):
    mirror = phase >> 31
    index = (phase >> 23) & 0xFF
    if mirror:
        index ^= 0xFF
    return (rolloff << 8) | index, mirror


def fetch_coefficients(rows, phase, rolloff):
    address, mirror = row_address(phase, rolloff)
    stored = rows[address]
    if mirror and variant != "mirror":
        return stored[::-1]
    return list(stored)


def filter_output(coefficients, samples):
    accumulator = sum(c * w for c, w in zip(coefficients, samples))
    assert -(1 << 21) <= accumulator < (1 << 21)
    if variant == "rounding":
        return saturate(accumulator >> 1, 16)
    return saturate((accumulator + 1) >> 1, 16)


def timing_error(residual, signs):
    error = 0
    for value, sign in zip(residual, signs):
        error += -value if sign else value
    if variant == "loop-sign":
        error = -error
    return error


# =============================================================================
# Pair state
# =============================================================================

class Pair:

    def __init__(self, registers, rows, symbols, delivered=None):
        self.registers = registers
        self.rows = rows
        self.symbols = symbols
        self.delivered = delivered or (lambda fetch: len(symbols))

        # start values
        self.phase = 0
        self.rate = registers.rate_nom
        self.integrator = 0
        self.lock_count = 0
        self.window = [(0, 0)] * TAPS
        self.consuming = False
        self.deficit = 0
        self.taken = 0
        self.underrun = False
        self.previous = [(0, 0), (0, 0)]
        self.fetches = 0
        self.hold_count = 0
        self.rows_used = set()
        self.peak_occupancy = 0

    # ring and window
    def shift(self, symbol):
        self.window = [symbol] + self.window[:-1]

    def advance(self):
        occupancy = self.delivered(self.fetches) - self.taken
        if not self.consuming:
            if occupancy >= self.registers.ring_delay:
                self.consuming = True
                self.shift(self.symbols[self.taken])
                self.taken += 1
            else:
                self.shift((0, 0))
            return

        discard = min(self.deficit, occupancy)
        if variant == "deficit":
            discard = 0
        self.taken += discard
        self.deficit -= discard
        occupancy -= discard

        if occupancy > 0:
            self.shift(self.symbols[self.taken])
            self.taken += 1
            return

        self.shift((0, 0))
        self.underrun = True
        self.deficit += 1
        if self.deficit == DEFICIT_LIMIT:
            self.consuming = False
            self.deficit = 0

    # output fetch
    def fetch(self, muted=False):
        self.peak_occupancy = max(self.peak_occupancy, self.delivered(self.fetches) - self.taken)
        total = self.phase + self.rate
        self.phase = total & MASK32
        if total >> 32:
            self.advance()

        self.rows_used.add(row_address(self.phase, self.registers.rolloff)[0])
        coefficients = fetch_coefficients(self.rows, self.phase, self.registers.rolloff)
        output = tuple(filter_output(coefficients, [symbol[part] for symbol in self.window])
                       for part in (0, 1))
        self.filtered = output

        # A muted sample is 0 at the port and in the sample history.
        history = output
        if muted:
            self.hold_count = self.registers.res_latency + HOLD_MARGIN - (variant == "mute-count")
            output = (0, 0)
            if variant != "mute-slope":
                history = output
        signs = tuple(int(history[part] - self.previous[1][part] < 0) for part in (0, 1))
        self.previous = [history, self.previous[0]]
        self.fetches += 1
        return output, signs

    # loop update
    def update(self, residual, signs, loop_hold=None):
        registers = self.registers
        error = timing_error(residual, signs)
        assert -(1 << 17) <= error < (1 << 17)

        held = registers.loop_hold if loop_hold is None else loop_hold
        if self.hold_count > 0:
            self.hold_count -= 1
            held = True

        if not held:
            self.integrator = saturate(self.integrator + (error << registers.ki), 32)
            correction = saturate(self.integrator + (error << registers.kp), 32)
            self.rate = max(0, min(MASK32, registers.rate_nom + correction))

        if abs(error) < registers.lock_thresh:
            self.lock_count = min(LOCK_COUNT_FULL, self.lock_count + 1)
        else:
            self.lock_count = 0
        return error


# =============================================================================
# Converter
# =============================================================================

# Symbol time that the reference shows at fetch j on the nominal rate from a
# start, j/2 - 6.5 + 1/1024: symbol 0 enters at the second fetch, the filter
# is centred six symbols back, and each phase is sampled at its half step.
REFERENCE_START = -6.5 + 0.5 / PHASES


class Converter:

    def __init__(self, symbols, rolloff, offset, ppm, gain=1.0, noise=0.0, seed=0):
        self.symbols = symbols
        self.rolloff = rolloff
        self.offset = offset
        self.ppm = ppm
        self.gain = gain
        self.noise = noise
        self.random = random.Random(seed)

    def received(self, index):
        time = index * 0.5 * (1.0 + self.ppm * 1e-6) + REFERENCE_START + self.offset
        values = [0.0, 0.0]
        first = max(0, math.floor(time - TAPS / 2) + 1)
        last = min(len(self.symbols) - 1, math.ceil(time + TAPS / 2) - 1)
        for number in range(first, last + 1):
            weight = prototype(time - number, self.rolloff)
            values[0] += weight * self.symbols[number][0]
            values[1] += weight * self.symbols[number][1]
        received = []
        for value in values:
            value *= OUTPUT_SCALE * self.gain
            if self.noise:
                value += self.random.gauss(0.0, self.noise)
            received.append(saturate(round_nearest(value), 16))
        return tuple(received)

    def residual(self, index, reference):
        received = self.received(index)
        return tuple(saturate(received[part] - reference[part], 16) for part in (0, 1))


# =============================================================================
# Transaction-level run of one pair
# =============================================================================

class Schedule:
    """REF_MUTE and CTRL.LOOP_HOLD of one pair, fetch by fetch.

    Each event is (index, ctrl, mute): from the fetch with that global index
    in egress order on, CTRL without RUN reads ctrl and REF_MUTE reads mute.
    """

    def __init__(self, events, number, ctrl):
        self.number = number
        self.events = sorted(events)
        self.ctrl = ctrl

    def at(self, fetch):
        index = NUM_PAIRS * fetch + self.number
        ctrl, mute = self.ctrl, 0
        for start, event_ctrl, event_mute in self.events:
            if start <= index:
                ctrl, mute = event_ctrl, event_mute
        return bool(mute >> self.number & 1), bool(ctrl & CTRL_LOOP_HOLD)


def run_pair(registers, rows, symbols, samples, residual_source, delivered=None, number=0, events=()):
    pair = Pair(registers, rows, symbols, delivered)
    schedule = Schedule(events, number, registers.ctrl)
    latency = registers.res_latency
    delay = latency + GRANT_MARGIN
    if variant == "grant":
        delay -= 1
    count = samples - latency

    outputs = []
    signs = []
    residuals = []
    errors = []
    lock_counts = []
    integrators = []
    rates = []
    filtered = []
    muted = []

    def loop_update(index, loop_hold):
        residual = residual_source(index, outputs[index])
        residuals.append(residual)
        errors.append(pair.update(residual, signs[index + 1], loop_hold))
        lock_counts.append(pair.lock_count)
        integrators.append(pair.integrator)

    # Fetch j after the credit window uses the rate left by residual j - delay,
    # and residual r is the converter's answer to sample r. Its slope sign is
    # the one carried by sample r + 1, which is the central difference at r.
    # The loop takes the LOOP_HOLD that is in force at the fetch which the
    # residual releases.
    for fetch in range(samples):
        mute, loop_hold = schedule.at(fetch)
        if 0 <= fetch - delay < count:
            loop_update(fetch - delay, loop_hold)
        rates.append(pair.rate)
        output, sign = pair.fetch(mute)
        outputs.append(output)
        signs.append(sign)
        filtered.append(pair.filtered)
        muted.append(mute)

    loop_hold = schedule.at(samples)[1]
    for index in range(len(residuals), count):
        loop_update(index, loop_hold)

    return {
        "outputs": outputs,
        "filtered": filtered,
        "muted": muted,
        "signs": signs,
        "residuals": residuals,
        "errors": errors,
        "lock_counts": lock_counts,
        "rates": rates,
        "integrators": integrators,
        "symbols_taken": pair.taken,
        "underrun": pair.underrun,
        "consuming": pair.consuming,
        "rows_used": pair.rows_used,
        "peak_occupancy": pair.peak_occupancy,
    }


def closed_loop(converter):
    return converter.residual


def from_list(values):
    return lambda index, reference: values[index]


# =============================================================================
# Test cases
# =============================================================================

QAM16 = (-24, -8, 8, 24)
QPSK = (-20, 20)

# Gains of the closed-loop cases (KP 14, KI 5). At RES_LATENCY 14 the loop
# delay is 18 fetches and these gains ring, so that case uses KP 13, KI 4.
LOOP_GAIN = 0x0000_050E
LOOP_GAIN_LONG = 0x0000_040D

# Received signal of each pair against its reference: timing offset in
# symbols (positive is a late reference) and clock offset in ppm
OFFSETS = (-0.25, 0.125, -0.125, 0.0625, -0.25, 0.125)
PPMS = (50, -50, 30, -30, 50, -20)

# Symbol release for the underrun case, per pair: (c, symbols released so far).
# A symbol with count c is delivered once the converter has taken c samples.
# By then each pair's grants have let it fetch four samples beyond those
# taken, which is c + 24 fetches in all (the FIFO credit would allow c + 32),
# so the symbol is in time for fetch ceil((c + 24 - pair) / 6) of that pair.
# RING_DELAY is odd (31), so pair 0 waits one symbol short of it with an even
# occupancy. At the nominal rate advance a falls on fetch 2a - 1.
UNDERRUN_RING_DELAY = 31
UNDERRUN_RELEASES = (
    ((0, 30), (180, 31), (540, 91), (900, 120), (1116, 138)),      # starts at exactly RING_DELAY
    ((0, 20), (180, 40), (900, 100), (1116, 138)),                 # stall, deficit 20
    ((0, 20), (180, 58), (900, 118), (1116, 138)),                 # stall, deficit 2
    ((0, 32), (1116, 92), (1476, 123), (1656, 138)),               # deficit 63, waiting, restart
    ((0, 32), (540, 92), (900, 138)),                              # stall, deficit 15, runs out
    ((0, 20), (180, 59), (900, 119), (1116, 138)),                 # stall, deficit 1
)
RING_LIMIT = 61

# Mute events of the mute case: (global fetch index, CTRL without RUN, REF_MUTE)
# from that fetch on. Index 0 is set before RUN and index 33 is the fetch count
# of a start with the converter stopped (32 samples in the reference FIFO and
# one in the egress register). Every later index is 24 above a sample count at
# which the converter can stop, once the credit window of 36 fetches is over.
MUTE_EVENTS = (
    (0,    0,              0x01),    # pair 0 from its first fetch
    (33,   0,              0x08),    # pair 0 cleared and pair 3 set in the credit window
    (362,  0,              0x00),
    (902,  0,              0x04),    # pair 2 alone, lock lost and regained
    (1203, 0,              0x00),
    (2280, 0,              0x3F),    # every pair
    (2405, 0,              0x00),
    (3120, 0,              0x10),    # pair 4, LOOP_HOLD set and cleared while it holds
    (3241, CTRL_LOOP_HOLD, 0x10),
    (3360, CTRL_LOOP_HOLD, 0x00),
    (3375, 0,              0x00),
    (4200, 0,              0x02),    # pair 1 for one fetch
    (4206, 0,              0x00),
)

CASES = {
    "workload": dict(
        title="6 pairs, roll-off set 0, RES_LATENCY 2, closed-loop pull-in and lock",
        registers=dict(loop_gain=LOOP_GAIN),
        samples=1000, levels=QAM16, seed=100),
    "hold": dict(
        title="LOOP_HOLD set, RATE_NOM 0.2% above two samples per symbol so that every "
              "phase is visited, expected_alt.hex holds the outputs with ROLLOFF set",
        registers=dict(ctrl=CTRL_LOOP_HOLD, rate_nom=0x8041_8937, loop_gain=LOOP_GAIN),
        samples=600, levels=QAM16, seed=200, alternate=True),
    "rolloff1": dict(
        title="roll-off set 1, closed loop",
        registers=dict(ctrl=CTRL_ROLLOFF, loop_gain=LOOP_GAIN),
        samples=800, levels=QAM16, seed=300),
    "latency4": dict(
        title="RES_LATENCY 4 with a credit window of 48 fetches, closed loop",
        registers=dict(res_latency=4, loop_gain=LOOP_GAIN),
        samples=800, levels=QPSK, seed=400),
    "latency14": dict(
        title="RES_LATENCY 14, signs matched at depth 13 of the history, credit window of "
              "108 fetches, closed loop with KP 13 and KI 4",
        registers=dict(res_latency=14, loop_gain=LOOP_GAIN_LONG),
        samples=600, levels=QAM16, seed=800),
    "saturate": dict(
        title="coefficients written at 1.6 times the prototype, full-range symbols, "
              "saturated outputs",
        registers=dict(loop_gain=LOOP_GAIN),
        samples=600, levels=None, seed=500, gain=1.6),
    "underrun": dict(
        title="LOOP_HOLD set, symbols released by release.hex, late starts, stalls "
              "with deficits of 1 to 20, one pair to a deficit of 63 and a restart",
        registers=dict(ctrl=CTRL_LOOP_HOLD, loop_gain=LOOP_GAIN, ring_delay=UNDERRUN_RING_DELAY),
        samples=300, levels=QAM16, seed=600, releases=UNDERRUN_RELEASES),
    "rowedge": dict(
        title="LOOP_HOLD set, RATE_NOM 0x802A_AAAB, whose step puts every third fetch "
              "just past a row boundary, so that a rate short by 512 or more reads the row before",
        registers=dict(ctrl=CTRL_LOOP_HOLD, rate_nom=0x802A_AAAB, loop_gain=LOOP_GAIN),
        samples=300, levels=QAM16, seed=900),
    "clamp": dict(
        title="RATE_NOM 0x4000_0000, KP and KI 15, random large residuals, "
              "integrator saturation and rate clamp at 0, pairs identical",
        registers=dict(rate_nom=0x4000_0000, loop_gain=0x0000_0F0F),
        samples=400, levels=QAM16, seed=700, random_residuals=True),
    "mute": dict(
        title="REF_MUTE set and cleared by mute.hex on one pair and on all pairs, from the "
              "first fetch, in the credit window, for one fetch and with LOOP_HOLD, closed loop",
        registers=dict(loop_gain=LOOP_GAIN),
        samples=900, levels=QAM16, seed=1000, events=MUTE_EVENTS),
}


def make_symbols(count, levels, seed):
    generator = random.Random(seed)
    if levels is None:
        return [(generator.randrange(-32, 32), generator.randrange(-32, 32)) for _ in range(count)]
    return [(generator.choice(levels), generator.choice(levels)) for _ in range(count)]


def make_residuals(count, seed):
    generator = random.Random(seed)
    return [(generator.choice((-1, 1)) * generator.randrange(16384, 32768),
             generator.randrange(-8192, 8192)) for _ in range(count)]


def release_counts(releases, count):
    counts = []
    for converter_count, released in releases:
        counts += [converter_count] * (released - len(counts))
    if len(counts) != count:
        raise ValueError(f"releases cover {len(counts)} of {count} symbols")
    return counts


def release_schedule(counts, number):
    lead = min(GRANT_MARGIN * NUM_PAIRS, FIFO_DEPTH)
    first_fetches = sorted(0 if count == 0 else -(-(count + lead - number) // NUM_PAIRS)
                           for count in counts)
    return lambda fetch: sum(1 for first in first_fetches if first <= fetch)


def run_case(case, registers=None, residual_lists=None):
    registers = registers or Registers(**case["registers"])
    gain = case.get("gain", 1.0)
    rows = prototype_rows(gain)
    samples = case["samples"]
    seed = case["seed"]
    releases = case.get("releases")

    # Generate more symbols than the run can take, then cut the list to what
    # was used plus the fetches that the block can still issue on grants and
    # credit after the last checked sample.
    generated = releases[0][-1][1] if releases else samples + 64
    results = []
    symbol_sets = []
    release_sets = []
    for number in range(NUM_PAIRS):
        if case.get("random_residuals"):
            symbols = make_symbols(generated, case["levels"], seed)
            source = from_list(make_residuals(samples, seed + 1))
        else:
            symbols = make_symbols(generated, case["levels"], seed + number)
            converter = Converter(symbols, ROLLOFFS[registers.rolloff], OFFSETS[number], PPMS[number],
                                  gain=gain, noise=2.0, seed=seed + 50 + number)
            source = closed_loop(converter)
        if residual_lists:
            source = from_list(residual_lists[number])

        delivered = None
        if releases:
            release_sets.append(release_counts(releases[number], generated))
            delivered = release_schedule(release_sets[-1], number)
        results.append(run_pair(registers, rows, symbols, samples, source, delivered, number,
                                case.get("events", ())))
        symbol_sets.append(symbols)

    if case.get("events"):
        check_events(registers, case["events"], results)
    if releases:
        if any(result["peak_occupancy"] > RING_LIMIT for result in results):
            raise ValueError(f"a release fills a ring beyond {RING_LIMIT} symbols")
        window = NUM_PAIRS * (registers.res_latency + GRANT_MARGIN)
        if any(0 < count < window for counts in release_sets for count in counts):
            raise ValueError(f"a release count falls inside the credit window of {window}")
    else:
        needed = max(result["symbols_taken"] for result in results)
        count = max(needed + 16, registers.ring_delay + 16)
        if count > generated:
            raise ValueError(f"the run needs {count} symbols, {generated} were generated")
        symbol_sets = [symbols[:count] for symbols in symbol_sets]
    return registers, rows, symbol_sets, release_sets, results


def check_events(registers, events, results):
    window = NUM_PAIRS * (registers.res_latency + GRANT_MARGIN)
    lead = NUM_PAIRS * GRANT_MARGIN
    previous = -1
    for index, ctrl, mute in events:
        if index <= previous or not (index in (0, FIFO_DEPTH + 1) or index - lead >= window):
            raise ValueError(f"mute event at fetch {index} cannot be placed by stopping the converter")
        if (ctrl ^ registers.ctrl) & ~CTRL_LOOP_HOLD or mute & ~MUTE_MASK:
            raise ValueError(f"mute event at fetch {index} changes more than LOOP_HOLD and REF_MUTE")
        previous = index

    # Both samples beside each switch must be nonzero without the mute, so
    # that a switch one fetch early or late shows in the stream.
    for number, result in enumerate(results):
        muted = result["muted"]
        for fetch in range(1, len(muted)):
            if muted[fetch] != muted[fetch - 1] and (0, 0) in result["filtered"][fetch - 1:fetch + 1]:
                raise ValueError(f"pair {number} switches at fetch {fetch} next to a zero sample")


def sample_lines(results, key, count):
    lines = []
    for index in range(count):
        for number in range(NUM_PAIRS):
            value_i, value_q = results[number][key][index]
            lines.append(f"{number:01x}{value_i & 0xFFFF:04x}{value_q & 0xFFFF:04x}")
    return lines


def hex_lines(registers, rows, symbol_sets, release_sets, results, samples):
    residual_count = len(results[0]["residuals"])
    symbol_count = len(symbol_sets[0])
    lines = {}

    lines["regs.hex"] = [f"{value & MASK32:08x}" for value in (
        registers.ctrl, registers.rate_nom, registers.loop_gain, registers.res_latency,
        registers.ring_delay, registers.lock_thresh, registers.timeout,
        symbol_count, residual_count, samples)]

    lines["coef.hex"] = [row_hex(row) for row in rows]

    lines["symbols.hex"] = []
    for index in range(symbol_count):
        for number in range(NUM_PAIRS):
            symbol_i, symbol_q = symbol_sets[number][index]
            lines["symbols.hex"].append(f"{(number << 12) | ((symbol_i & 0x3F) << 6) | (symbol_q & 0x3F):04x}")

    lines["residuals.hex"] = sample_lines(results, "residuals", residual_count)
    lines["expected.hex"] = sample_lines(results, "outputs", samples)

    underrun = sum(result["underrun"] << number for number, result in enumerate(results))
    consuming = sum(result["consuming"] << number for number, result in enumerate(results))
    lines["final.hex"] = [f"{underrun:08x}", f"{consuming:08x}"]

    if release_sets:
        lines["release.hex"] = [f"{release_sets[number][index]:08x}"
                                for index in range(symbol_count) for number in range(NUM_PAIRS)]
    return lines


def event_lines(events):
    return [f"{index:06x}{ctrl:02x}{mute:02x}" for index, ctrl, mute in events]


def rows_lines(*result_sets):
    used = set()
    for results in result_sets:
        for result in results:
            used |= result["rows_used"]
    return [f"{row:03x}" for row in sorted(used)] + ["fff"]


def write_case(directory, name, case, report=print):
    registers, rows, symbol_sets, release_sets, results = run_case(case)
    lines = hex_lines(registers, rows, symbol_sets, release_sets, results, case["samples"])
    if case.get("events"):
        lines["mute.hex"] = event_lines(case["events"])
    result_sets = [results]

    # Same inputs with the other roll-off set selected. The loop is held, so
    # every sample depends only on its window and row.
    if case.get("alternate"):
        alternate = Registers(**case["registers"])
        alternate.ctrl ^= CTRL_ROLLOFF
        residual_lists = [result["residuals"] for result in results]
        _, _, _, _, alternate_results = run_case(case, alternate, residual_lists)
        lines["expected_alt.hex"] = sample_lines(alternate_results, "outputs", case["samples"])
        result_sets.append(alternate_results)

    lines["rows.hex"] = rows_lines(*result_sets)
    lines["README"] = [f"{name}: {case['title']}. Generated by model/regen_model.py with "
                       f"'python3 model/regen_model.py --write tests/cases'."]

    os.makedirs(directory, exist_ok=True)
    for file_name, content in lines.items():
        with open(os.path.join(directory, file_name), "w", newline="\n") as handle:
            handle.write("\n".join(content) + "\n")

    summarize_case(name, case, symbol_sets, results, report)
    report(f"  rows read             {len(lines['rows.hex']) - 1}")
    report(f"  final.hex             underrun {lines['final.hex'][0]}, consuming {lines['final.hex'][1]}")
    sizes = "  ".join(f"{file_name} {os.path.getsize(os.path.join(directory, file_name))}"
                      for file_name in lines)
    report(f"  file bytes            {sizes}")


def summarize_case(name, case, symbol_sets, results, report=print):
    samples = case["samples"]
    saturated = sum(1 for result in results for output in result["outputs"]
                    for value in output if value in (-32768, 32767))
    report(f"case {name}")
    report(f"  samples per pair      {samples}")
    report(f"  residuals per pair    {len(results[0]['residuals'])}")
    report(f"  symbols per pair      {len(symbol_sets[0])} "
           f"({min(r['symbols_taken'] for r in results)} to {max(r['symbols_taken'] for r in results)} taken)")
    if case.get("releases"):
        report(f"  peak ring occupancy   " + " ".join(f"{r['peak_occupancy']:3d}" for r in results))
    report(f"  saturated outputs     {saturated} of {2 * samples * NUM_PAIRS}")
    report(f"  rate at 0             {sum(rate == 0 for r in results for rate in r['rates'])} fetches, "
           f"integrator at a limit {sum(value in (-2 ** 31, 2 ** 31 - 1) for r in results for value in r['integrators'])} residuals")
    tail = max(1, samples // 4)
    report("  mean rate, last 1/4   " + " ".join(
        f"{(sum(r['rates'][-tail:]) / tail / r['rates'][0] - 1) * 1e6:+6.1f}" for r in results)
        + " ppm from RATE_NOM")

    step = 100
    report(f"  lock count at residual, per pair")
    for start in range(0, len(results[0]["lock_counts"]), step):
        counts = " ".join(f"{r['lock_counts'][start]:3d}" for r in results)
        window = [abs(e) for r in results for e in r["errors"][start:start + step]]
        report(f"    {start:5d}  {counts}   mean |e| {sum(window) / len(window):8.1f}")

    settled = []
    for result in results:
        counts = result["lock_counts"]
        unlocked = [index for index, count in enumerate(counts) if count < LOCK_COUNT_FULL]
        settled.append(unlocked[-1] + 1 if unlocked else 0)
    report("  locked from residual  " + " ".join(
        f"{index if index < len(results[0]['lock_counts']) else '-':>5}" for index in settled))
    return settled


# =============================================================================
# Detector curve
# =============================================================================

def detector_curve(report=print):
    rows = prototype_rows()
    registers = Registers(ctrl=CTRL_LOOP_HOLD)
    symbols = make_symbols(1100, QAM16, 7)
    report("offset (symbols)   mean error")
    for step in range(-8, 9):
        offset = step / 16
        converter = Converter(symbols, ROLLOFFS[0], offset, 0)
        errors = run_pair(registers, rows, symbols, 2000, closed_loop(converter))["errors"][100:]
        report(f"{offset:+16.4f}   {sum(errors) / len(errors):10.1f}")


# =============================================================================
# Self-test
# =============================================================================

def entered_symbols(pair, fetches):
    entered = []
    for _ in range(fetches):
        window = pair.window
        pair.fetch()
        if pair.window is not window:
            entered.append(pair.window[0])
    return entered


def self_test(report=print):
    failures = []

    def check(condition, label):
        if not condition:
            failures.append(label)
        report(f"  {'pass' if condition else 'FAIL'}  {label}")

    rows = prototype_rows()

    # prototype and storage
    check(check_prototype(lambda line: None), "no clipped coefficient, mirror exact")
    mismatch = 0
    for set_index, rolloff in enumerate(ROLLOFFS):
        for phase in range(PHASES):
            expected = [quantize(value) for value in phase_taps(phase, rolloff)]
            if fetch_coefficients(rows, phase << 23, set_index) != expected:
                mismatch += 1
    check(mismatch == 0, "row address and mirror give every phase's taps")

    # nominal rate
    registers = Registers()
    pair = Pair(registers, rows, make_symbols(600, QAM16, 1))
    carries = []
    for _ in range(1000):
        before = pair.taken
        pair.fetch()
        carries.append(pair.taken - before)
    check(sum(carries) == 500 and carries[0::2] == [0] * 500, "nominal rate gives two samples per symbol")

    # rounding and saturation
    unit = [1] + [0] * (TAPS - 1)
    cases = [(1, 1), (-1, 0), (2, 1), (-2, -1), (3, 2), (-3, -1)]
    rounding = all(filter_output(unit, [acc] + [0] * (TAPS - 1)) == result for acc, result in cases)
    check(rounding, "output rounding (acc + 1) >>> 1")
    high = filter_output([2047] * TAPS, [31] * TAPS)
    low = filter_output([2047] * TAPS, [-32] * TAPS)
    check(high == 32767 and low == -32768, "output saturation at both limits")

    # timing error and loop filter
    check(timing_error((-32768, -32768), (1, 1)) == 65536, "error of the most negative residual")
    registers = Registers(loop_gain=0x0F0F)
    pair = Pair(registers, rows, [])
    pair.update((32767, 32767), (0, 0))
    pair.update((32767, 32767), (0, 0))
    top = (pair.integrator, pair.rate)
    for _ in range(4):
        pair.update((32767, 32767), (1, 1))
    check(top == (2 ** 31 - 1, MASK32) and pair.integrator == -2 ** 31 and pair.rate == 0,
          "integrator saturation at both limits")
    registers = Registers(rate_nom=0x4000_0000, loop_gain=0x0F0F)
    pair = Pair(registers, rows, [])
    pair.update((-32768, -32768), (0, 0))
    low_rate = pair.rate
    registers = Registers(rate_nom=0xC000_0000, loop_gain=0x0F0F)
    pair = Pair(registers, rows, [])
    pair.update((32767, 32767), (0, 0))
    check(low_rate == 0 and pair.rate == MASK32, "rate clamp at 0 and 2^32 - 1")

    # loop sign
    registers = Registers(loop_gain=0x040C)
    symbols = make_symbols(400, QAM16, 2)
    directions = []
    for offset in (0.125, -0.125):
        converter = Converter(symbols, ROLLOFFS[0], offset, 0)
        result = run_pair(registers, rows, symbols, 200, closed_loop(converter))
        directions.append(result["rates"][40] - registers.rate_nom)
    check(directions[0] > 0 and directions[1] < 0, "late reference raises the rate, early lowers it")

    # grant timing
    for latency in (2, 4):
        registers = Registers(res_latency=latency, loop_gain=0x040C)
        kicked = [(0, 0)] * 100
        kicked[10] = (5000, 0)
        result = run_pair(registers, rows, make_symbols(100, QAM16, 3), 60, from_list(kicked))
        changed = next(index for index, rate in enumerate(result["rates"]) if rate != registers.rate_nom)
        check(changed == 10 + latency + GRANT_MARGIN, f"residual 10 first steers fetch {10 + latency + 4} at RES_LATENCY {latency}")

    # hold
    registers = Registers(ctrl=CTRL_LOOP_HOLD, loop_gain=0x040C)
    result = run_pair(registers, rows, make_symbols(100, QAM16, 4), 80, from_list([(3000, 0)] * 80))
    check(all(rate == registers.rate_nom for rate in result["rates"]) and result["lock_counts"][-1] == 0,
          "LOOP_HOLD keeps the rate, errors still counted")

    # lock detector
    registers = Registers(lock_thresh=100)
    pair = Pair(registers, rows, [])
    history = []
    for value in [99] * 63 + [-99] + [99] * 5 + [100] + [-100]:
        pair.update((value, 0), (0, 0))
        history.append(pair.lock_count)
    check(history[62] == 63 and history[63] == 64 and history[68] == 64 and history[69:] == [0, 0],
          "lock count saturates at 64 and clears at the threshold")

    # slope sign
    result = run_pair(Registers(), rows, make_symbols(100, QAM16, 5), 60, from_list([(0, 0)] * 60))
    outputs = [(0, 0), (0, 0)] + result["outputs"]
    expected = [tuple(int(outputs[j + 2][part] - outputs[j][part] < 0) for part in (0, 1)) for j in range(60)]
    check(result["signs"] == expected and any(any(sign) for sign in expected), "carried sign of y(j) - y(j-2)")

    # waiting start at exactly RING_DELAY
    symbols = [(number % 31 + 1, -(number % 31) - 1) for number in range(200)]
    pair = Pair(Registers(ring_delay=6), rows, symbols, lambda fetch: 5 if fetch < 8 else 6)
    entered = entered_symbols(pair, 12)
    check(entered == [(0, 0)] * 4 + symbols[0:2], "waiting start at RING_DELAY symbols")

    # stall, then the late symbols are discarded
    def delivered(fetch):
        if fetch < 60:
            return 20
        return min(200, fetch // 2 + 5)

    pair = Pair(Registers(ring_delay=6), rows, symbols, delivered)
    entered = entered_symbols(pair, 100)
    expected = [symbols[number] if number < 20 or 2 * number + 1 >= 60 else (0, 0) for number in range(50)]
    check(entered == expected and pair.underrun and pair.deficit == 0,
          "underrun zeros, late symbols discarded, later symbols aligned")

    # deficit of 63
    pair = Pair(Registers(ring_delay=4), rows, symbols[:10])
    entered_symbols(pair, 2 * (10 + DEFICIT_LIMIT) - 2)
    before = (pair.consuming, pair.deficit)
    entered_symbols(pair, 2)
    check(pair.underrun and before == (True, DEFICIT_LIMIT - 1) and (pair.consuming, pair.deficit) == (False, 0),
          "deficit of 63 returns the pair to waiting")

    # muted fetches: zero output and history, the fetch itself carried out
    registers = Registers(ctrl=CTRL_LOOP_HOLD)
    symbols = make_symbols(100, QAM16, 6)
    silent = from_list([(0, 0)] * 60)
    plain = run_pair(registers, rows, symbols, 60, silent, number=3)
    events = ((NUM_PAIRS * 20 + 3, CTRL_LOOP_HOLD, 0x08), (NUM_PAIRS * 30 + 3, CTRL_LOOP_HOLD, 0x00))
    result = run_pair(registers, rows, symbols, 60, silent, number=3, events=events)
    expected = [(0, 0) if 20 <= fetch < 30 else plain["outputs"][fetch] for fetch in range(60)]
    history = [(0, 0), (0, 0)] + expected
    signs = [tuple(int(history[j + 2][part] - history[j][part] < 0) for part in (0, 1)) for j in range(60)]
    check(result["outputs"] == expected and result["signs"] == signs and result["filtered"] == plain["outputs"],
          "muted fetches give 0 in the output and the slope, the window goes on")

    # events by global fetch index in egress order
    first = []
    for number, start in ((3, NUM_PAIRS * 20 + 3), (3, NUM_PAIRS * 20 + 4), (2, NUM_PAIRS * 20)):
        events = ((start, CTRL_LOOP_HOLD, 0x08),)
        muted = run_pair(registers, rows, symbols, 30, silent, number=number, events=events)["muted"]
        first.append(muted.index(True) if True in muted else None)
    check(first == [20, 21, None], "mute event applies from its global fetch index to its own pairs")

    # hold count after a muted fetch, in traffic, in the credit window and
    # with LOOP_HOLD over part of it
    def held_residuals(latency, events):
        registers = Registers(res_latency=latency, loop_gain=0x040C, lock_thresh=4000)
        result = run_pair(registers, rows, make_symbols(100, QAM16, 3), 80, from_list([(3000, 0)] * 100),
                          events=events)
        rates = result["rates"]
        held = [index for index in range(80 - latency - GRANT_MARGIN)
                if rates[index + latency + GRANT_MARGIN] == rates[index + latency + GRANT_MARGIN - 1]]
        return held, result["lock_counts"]

    for latency in (2, 4):
        held, counts = held_residuals(latency, ((NUM_PAIRS * 30, 0, 0x01), (NUM_PAIRS * 31, 0, 0x00)))
        check(held == list(range(30 - latency - 3, 35)) and counts[:64] == list(range(1, 65)),
              f"muted fetch 30 holds residuals {30 - latency - 3} to 34 at RES_LATENCY {latency}, all counted")
    for latency in (2, 4):
        held, _ = held_residuals(latency, ((NUM_PAIRS * 2, 0, 0x01), (NUM_PAIRS * 3, 0, 0x00)))
        check(held == list(range(0, latency + 8)),
              f"muted fetch in the credit window holds the first {latency + 8} residuals at RES_LATENCY {latency}")
    held, _ = held_residuals(2, ((NUM_PAIRS * 30, 0, 0x01), (NUM_PAIRS * 31, CTRL_LOOP_HOLD, 0x00),
                                 (NUM_PAIRS * 33, 0, 0x00)))
    check(held == list(range(25, 35)), "hold count runs down under LOOP_HOLD")

    return failures


def run_self_test():
    global variant
    print("model self-test")
    failures = self_test()
    if variant is not None:
        return 1 if failures else 0

    # Each known bug must make at least one check fail.
    missed = []
    for name in VARIANTS:
        variant = name
        caught = self_test(lambda line: None)
        variant = None
        print(f"  {'pass' if caught else 'FAIL'}  variant {name} caught by {len(caught)} checks")
        if not caught:
            missed.append(name)
    return 1 if failures or missed else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    global variant
    parser = argparse.ArgumentParser(description="REGEN bit-exact reference model")
    parser.add_argument("--write", metavar="DIRECTORY", help="write every test case under DIRECTORY")
    parser.add_argument("--case", action="append", help="write only this case (repeatable)")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--variant", choices=VARIANTS, help="run the self-test on a known-bad model")
    parser.add_argument("--detector-curve", action="store_true",
                        help="print the mean timing error against a fixed timing offset")
    arguments = parser.parse_args()

    if not (arguments.write or arguments.self_test or arguments.detector_curve):
        parser.error("give --write, --self-test or --detector-curve")

    if arguments.detector_curve:
        detector_curve()
        return 0

    status = 0
    if arguments.self_test:
        variant = arguments.variant
        status = run_self_test()
        print("SELF-TEST " + ("PASS" if status == 0 else "FAIL"))
        if status:
            return status

    if arguments.write:
        print("coefficient check")
        if not check_prototype(lambda line: print("  " + line)):
            print("coefficient check failed")
            return 1
        names = arguments.case or list(CASES)
        for name in names:
            if name not in CASES:
                parser.error(f"unknown case {name}")
            write_case(os.path.join(arguments.write, name), name, CASES[name])
    return status


if __name__ == "__main__":
    sys.exit(main())
