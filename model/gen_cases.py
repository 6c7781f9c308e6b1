#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py   Testbench stimulus and expected results
# ------------------------------------------------------------------

import argparse
import cmath
import math
import random
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import fafnir_model as model

ROOT                   = Path(__file__).resolve().parent.parent
CASE_DIR               = ROOT / "tests" / "cases"

START_LINES            = 20
DRAIN_LINES            = 40
SATURATE_REPEATS       = 70000
SATURATE_CHECK_REPEATS = 300

ZERO_SYMBOLS           = ((0, 0),) * model.LANES


# ------------------------------------------------------------------
# Symbols
# ------------------------------------------------------------------

def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def to_symbol(point):
    return quantize(point.real), quantize(point.imag)


def random_bytes(rng, count=model.LANES):
    return [(int(rng.random() * 256) - 128, int(rng.random() * 256) - 128) for _ in range(count)]


def steps_to_radians(steps):
    return 2 * math.pi * steps / model.CIRCLE


class Qpsk:
    """QPSK symbols with a carrier phase that drifts, walks and jumps."""

    def __init__(self, rng, radius=90.0, noise=4.0, phase=0.0, frequency=0.0, walk=0.0):
        self.rng = rng
        self.radius = radius
        self.noise = noise
        self.phase = phase
        self.frequency = frequency
        self.walk = walk

    def point(self):
        rng = self.rng
        self.phase += self.frequency
        if self.walk:
            self.phase += rng.gauss(0.0, self.walk)
        angle = self.phase + math.pi / 4 + (math.pi / 2) * int(rng.random() * 4)
        point = self.radius * cmath.exp(1j * angle)
        if self.noise:
            point += complex(rng.gauss(0.0, self.noise), rng.gauss(0.0, self.noise))
        return point

    def take(self, count=model.LANES):
        return [to_symbol(self.point()) for _ in range(count)]


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.lines = []

    def add(self, symbols, valid=1, rst_n=1):
        self.lines.append((rst_n, valid, tuple(symbols)))

    def start(self, traffic=None):
        for line in range(START_LINES):
            if traffic is not None and line >= model.RESET_DELAY:
                self.add(traffic(), valid=1, rst_n=0)
            else:
                self.add(ZERO_SYMBOLS, valid=0, rst_n=0)

    def settle(self):
        """Idle until the core reset has ended, so the next line is accepted."""
        self.idle(model.RESET_DELAY)

    def idle(self, count, symbols=ZERO_SYMBOLS):
        for _ in range(count):
            self.add(symbols, valid=0)

    def drain(self):
        self.idle(DRAIN_LINES)


def term_grid(bits):
    half = 1 << (bits - 1)
    return [(i, q, model.fourth_power(i << (8 - bits), q << (8 - bits), bits))
            for i in range(-half, half) for q in range(-half, half)]


def grid_symbol(rng, bits, i, q):
    low = (1 << (8 - bits)) - 1
    return ((i << (8 - bits)) | (int(rng.random() * 256) & low),
            (q << (8 - bits)) | (int(rng.random() * 256) & low))


# ------------------------------------------------------------------
# workload
# ------------------------------------------------------------------

def case_workload(bits):
    case = Case("workload", "sustained all-valid QPSK, phase noise, frequency offset and slips")
    rng = random.Random(101)
    source = Qpsk(rng, radius=92.0, noise=6.0, phase=0.3,
                  frequency=2 * math.pi * 1.5e-5, walk=0.004)
    case.start()
    case.settle()

    # A jump near 45 degrees makes the track slip a quadrant, one of 88 degrees is not seen
    cycles = 3000 - START_LINES - model.RESET_DELAY - DRAIN_LINES
    jumps = {
        310: (43.0, 24), 640: (-44.0, 0), 905: (44.5, 60), 1230: (-43.5, 36),
        1510: (45.5, 13), 1790: (-46.0, 50), 2080: (43.0, 4), 2330: (-44.0, 44),
        2600: (88.0, 28), 2760: (44.0, 57),
    }
    for cycle in range(cycles):
        symbols = source.take(model.LANES)
        if cycle in jumps:
            degrees, lane = jumps[cycle]
            source.phase += math.radians(degrees)
            symbols = symbols[:lane] + source.take(model.LANES - lane)
        case.add(symbols)

    case.drain()
    return case


# ------------------------------------------------------------------
# gaps
# ------------------------------------------------------------------

def case_gaps(bits):
    case = Case("gaps", "invalid cycles singly, in runs, alternating and for 200 cycles")
    rng = random.Random(202)
    source = Qpsk(rng, radius=80.0, noise=3.0, phase=0.9, frequency=2 * math.pi * 4e-5, walk=0.002)
    edge_turn = 1.45 * cmath.exp(1j * math.radians(25.0))

    # Edge lanes are larger and turned away from the rest, so block 0 and
    # block 15 change visibly when a neighbor cycle's terms are zero.
    def traffic():
        symbols = source.take(model.LANES)
        for lane in (0, 1, 62, 63):
            symbols[lane] = to_symbol(complex(*symbols[lane]) * edge_turn)
        return symbols

    def garbage():
        return random_bytes(rng)

    pattern = []
    pattern += [0] + [1] * 40
    pattern += [0] + [1] * 17 + [0] + [1] + [0] + [1] * 25
    pattern += [0, 0] + [1] * 30
    pattern += [1, 0] * 30
    pattern += [1, 1, 0] * 10
    pattern += [1] * 20 + [0] * 200 + [1] * 40
    pattern += [0] + [1] * 3 + [0] + [1] * 12
    pattern += [0, 0, 0] + [1] + [0, 0, 0] + [1] * 60
    for step in range(1, 9):
        pattern += [0] * step + [1] * step

    case.start()
    for line in range(model.RESET_DELAY):
        case.add(garbage(), valid=1)
    for valid in pattern:
        if valid:
            case.add(traffic())
        else:
            source.take(model.LANES)
            case.add(garbage(), valid=0)
    case.drain()
    return case


# ------------------------------------------------------------------
# extremes
# ------------------------------------------------------------------

def fill(symbol):
    return [symbol] * model.LANES


def by_block(symbols):
    return [symbols[lane // model.BLOCK_LANES % len(symbols)] for lane in range(model.LANES)]


def by_lane(symbols):
    return [symbols[lane % len(symbols)] for lane in range(model.LANES)]


def balanced_windows(bits, rng):
    """Five-term sums with |S_re| == |S_im|, S_re == 0 or S_im == 0.

    Sums of fourth powers meet these only with five or more terms that
    are prime to 5, so two terms are matched against three.
    """
    large = [entry for entry in term_grid(bits) if abs(complex(*entry[2])) >= 1 << (4 * bits - 5)]
    first_set = [large[int(rng.random() * len(large))] for _ in range(600)]
    second_set = [large[int(rng.random() * len(large))] for _ in range(100)]

    pairs = []
    for first in range(len(first_set)):
        for second in range(first, len(first_set)):
            entries = (first_set[first], first_set[second])
            pairs.append((sum(e[2][0] for e in entries), sum(e[2][1] for e in entries), entries))
    triples = []
    for first in range(len(second_set)):
        for second in range(first, len(second_set)):
            for third in range(second, len(second_set)):
                entries = (second_set[first], second_set[second], second_set[third])
                triples.append((sum(e[2][0] for e in entries), sum(e[2][1] for e in entries), entries))

    keys = (
        lambda re, im: re - im,
        lambda re, im: re + im,
        lambda re, im: re,
        lambda re, im: im,
    )
    chosen = []
    for key in keys:
        index = {}
        for triple in triples:
            index.setdefault(key(triple[0], triple[1]), []).append(triple)
        found = {}
        for pair in pairs:
            for triple in index.get(-key(pair[0], pair[1]), []):
                sum_re, sum_im = pair[0] + triple[0], pair[1] + triple[1]
                if sum_re or sum_im:
                    found.setdefault((sum_re < 0, sum_im < 0), []).append(pair[2] + triple[2])
        for signs in sorted(found):
            matches = found[signs]
            chosen.append(matches[int(rng.random() * len(matches))])
    return chosen


def cordic_phi(sum_re, sum_im, bits, flip=None):
    """phi of a window, with one CORDIC update optionally turned the wrong way.

    flip is (n, part): in iteration n, part x, y or z moves against the
    sign of y. Also returns the sign of y (y >= 0) in each iteration.
    """
    width = 4 * bits + 2
    negated_re, negated_im = -sum_re, -sum_im
    swap = abs(negated_im) > abs(negated_re)
    u, v = (abs(negated_im), abs(negated_re)) if swap else (abs(negated_re), abs(negated_im))
    alpha = 0
    signs = []
    if u:
        shift = width - u.bit_length()
        x = (u << shift) >> (width - model.NORM_BITS)
        y = (v << shift) >> (width - model.NORM_BITS)
        z = 0
        for n, angle in enumerate(model.ATAN_TABLE):
            signs.append(y >= 0)
            move = {part: 1 if y >= 0 else -1 for part in "xyz"}
            if flip is not None and flip[0] == n:
                move[flip[1]] = -move[flip[1]]
            x, y, z = x + move["x"] * (y >> n), y - move["y"] * (x >> n), z + move["z"] * angle
        alpha = z >> 4

    folded = model.QUADRANT - alpha if swap else alpha
    if negated_re >= 0:
        angle = folded if negated_im >= 0 else -folded
    else:
        angle = 2 * model.QUADRANT - folded if negated_im >= 0 else 2 * model.QUADRANT + folded
    return (angle % model.CIRCLE) >> 2, signs


def cordic_windows(bits):
    """Symbol pairs whose window phi depends on each CORDIC update direction.

    A lane pattern of two alternating symbols gives every block the
    window 4 * (T1 + T2). A target (n, part, sign of y) is one update of
    iteration n taken the wrong way for one sign of y, and a pair is kept
    when it changes phi for a target not yet covered. The x and y results
    of the last iteration are not used, so they are no targets.
    """
    rng = random.Random(313)
    half = 1 << (bits - 1)
    terms = {}
    for i in range(-half, half):
        for q in range(-half, half):
            terms.setdefault(model.fourth_power(i << (8 - bits), q << (8 - bits), bits), (i, q))
    pool = sorted(terms)
    if len(pool) > 300:
        pool = sorted(rng.sample(pool, 300))

    last = model.CORDIC_STEPS - 1
    flips = [(n, part) for n in range(model.CORDIC_STEPS) for part in "xyz" if n < last or part == "z"]
    covered = set()
    chosen = []
    seen = set()
    for first in range(len(pool)):
        for second in range(first, len(pool)):
            sum_re = 4 * (pool[first][0] + pool[second][0])
            sum_im = 4 * (pool[first][1] + pool[second][1])
            if (sum_re, sum_im) in seen:
                continue
            seen.add((sum_re, sum_im))
            phi, signs = cordic_phi(sum_re, sum_im, bits)
            if not signs:
                continue
            new = set()
            for n, part in flips:
                target = (n, part, signs[n])
                if target not in covered and cordic_phi(sum_re, sum_im, bits, (n, part))[0] != phi:
                    new.add(target)
            if new:
                if phi != model.window_phi(sum_re, sum_im, bits):
                    raise RuntimeError("cordic_phi differs from the model at (%d, %d)" % (sum_re, sum_im))
                covered |= new
                chosen.append((terms[pool[first]], terms[pool[second]]))
    return chosen


def case_extremes(bits):
    case = Case("extremes", "full-scale and zero windows, rounding ties, saturation, arctangent corners")
    rng = random.Random(303)
    source = Qpsk(rng, radius=95.0, noise=2.0, phase=0.1)
    top = (1 << (bits - 1)) - 1
    full = 127
    low = -128

    grid = term_grid(bits)
    largest_im = max(grid, key=lambda entry: entry[2][1])
    smallest_im = min(grid, key=lambda entry: entry[2][1])

    patterns = [
        fill((low, low)), fill((low, low)), fill((low, low)),
        fill((full, full)), fill((full, full)), fill((full, full)),
        by_lane([(low, full), (full, low)]), by_lane([(low, full), (full, low)]),
        by_lane([(low, low), (full, full)]), by_lane([(low, low), (full, full)]),
        by_block([(low, low), (full, full)]), by_block([(full, full), (low, low)]),
        by_block([(low, full), (full, low), (low, low), (full, full)]),
        fill((0, 0)), fill((0, 0)), fill((0, 0)),
        by_block([(0, 0), (low, low)]), by_block([(full, full), (0, 0), (0, 0)]),
        fill((low, 0)), fill((low, 0)), fill((0, low)), fill((0, low)),
        fill((full, 0)), fill((0, full)), fill((low, full)), fill((full, low)),
        fill(grid_symbol(rng, bits, largest_im[0], largest_im[1])),
        fill(grid_symbol(rng, bits, largest_im[0], largest_im[1])),
        fill(grid_symbol(rng, bits, smallest_im[0], smallest_im[1])),
        fill(grid_symbol(rng, bits, smallest_im[0], smallest_im[1])),
        fill((3, -3)), fill((-1, 2)),
    ]

    # Lanes 4k-1 to 4k+3 of blocks 1, 5, 9 and 13 alone set their windows
    windows = balanced_windows(bits, rng)
    for first in range(0, len(windows), 4):
        symbols = list(ZERO_SYMBOLS)
        for slot, entries in enumerate(windows[first:first + 4]):
            block = 1 + 4 * slot
            for offset, entry in enumerate(entries):
                symbols[4 * block - 1 + offset] = grid_symbol(rng, bits, entry[0], entry[1])
        patterns.append(symbols)

    # Near-diagonal lanes move phi around 255 and 0
    shift = 8 - bits
    for sign in (1, -1):
        for _ in range(6):
            symbols = []
            for lane in range(model.LANES):
                draw = rng.random()
                i = q = top if sign > 0 else -top - 1
                if draw < 0.12:
                    i -= sign
                elif draw < 0.24:
                    q -= sign
                symbols.append((i << shift, q << shift))
            patterns.append(symbols)

    for _ in range(12):
        patterns.append(random_bytes(rng))

    # Alternating pairs on which each CORDIC update direction decides phi
    for first, second in cordic_windows(bits):
        patterns.append(by_lane([(first[0] << shift, first[1] << shift),
                                 (second[0] << shift, second[1] << shift)]))

    case.start()
    case.settle()
    for index, symbols in enumerate(patterns):
        case.add(symbols)
        case.add(symbols)
        if index % 3 == 2:
            case.add(source.take())
        if index % 7 == 6:
            case.idle(1)
    case.drain()
    return case


# ------------------------------------------------------------------
# phase_ramp
# ------------------------------------------------------------------

def case_phase_ramp(bits):
    case = Case("phase_ramp", "phase ramps that cross a quadrant boundary at every block in turn")
    rng = random.Random(404)
    source = Qpsk(rng, radius=85.0, noise=2.0, phase=0.0)
    case.start()
    case.settle()

    # A quadrant every 16k+4 symbols moves the crossing on by one block
    for period, cycles in ((68, 40), (132, 36), (324, 86)):
        for direction in (1, -1):
            source.frequency = direction * (math.pi / 2) / period
            for _ in range(cycles):
                case.add(source.take())
            source.frequency = 0.0
            case.add(source.take())
            case.idle(2)
    case.drain()
    return case


# ------------------------------------------------------------------
# decision_carry
# ------------------------------------------------------------------

def case_decision_carry(bits):
    case = Case("decision_carry", "random data with quadrant changes across blocks and cycles")
    rng = random.Random(505)
    source = Qpsk(rng, radius=88.0, noise=5.0, phase=-0.25, frequency=2 * math.pi * 1e-5, walk=0.002)
    case.start()
    case.settle()
    for cycle in range(440):
        symbols = source.take()
        if cycle % 40 == 39:
            case.idle(1 + cycle % 3, random_bytes(rng))
        case.add(symbols)
    case.drain()
    return case


# ------------------------------------------------------------------
# reset_mid
# ------------------------------------------------------------------

def case_reset_mid(bits):
    case = Case("reset_mid", "core resets in mid-traffic, first block phi at or above 128")
    rng = random.Random(606)
    source = Qpsk(rng, radius=90.0, noise=3.0, phase=steps_to_radians(200), walk=0.001)
    case.start(traffic=source.take)

    def traffic(count, jumps=(), valid_every=1):
        for cycle in range(count):
            symbols = source.take()
            for jump_cycle, block, degrees in jumps:
                if cycle == jump_cycle:
                    lane = model.BLOCK_LANES * block
                    source.phase += math.radians(degrees)
                    symbols = symbols[:lane] + source.take(model.LANES - lane)
            case.add(symbols, valid=1 if cycle % valid_every == 0 else 0)

    def reset(count):
        for _ in range(count):
            case.add(source.take(), valid=1, rst_n=0)

    # Segment with slips, then a minimum reset while outputs are in flight
    traffic(130, jumps=((40, 6, 42.5), (90, 11, -42.5)))
    reset(16)

    # Restart near phi 210, cut short by a second reset before any output
    source.phase = steps_to_radians(210)
    traffic(4)
    traffic(9, jumps=((3, 9, 42.5),))
    reset(16)

    # Alternating traffic, then a 20-cycle reset
    source.phase = steps_to_radians(170)
    traffic(4)
    traffic(120, jumps=((50, 3, 42.5),), valid_every=2)
    reset(20)

    # Two minimum resets two cycles apart
    source.phase = steps_to_radians(150)
    traffic(6)
    reset(16)
    traffic(2)
    reset(16)

    # Final segment, counted in counts.hex
    source.phase = steps_to_radians(230)
    traffic(4)
    traffic(150, jumps=((30, 5, 42.5), (80, 12, -42.5), (120, 7, 42.5)))
    case.drain()
    return case


# ------------------------------------------------------------------
# slips
# ------------------------------------------------------------------

SLIP_TARGETS = (95, 96, 97, 127, -95, -96, -97, -127, -128, "up", "down")


class SlipSearch:
    """Regions of the stream in which even and odd lanes repeat two terms."""

    def __init__(self, bits, rng):
        self.bits = bits
        self.rng = rng
        self.grid = [entry for entry in term_grid(bits) if abs(complex(*entry[2])) > 1 << (4 * bits - 6)]

    def phi(self, sum_re, sum_im):
        return model.window_phi(sum_re, sum_im, self.bits)

    def close(self, sum_re, sum_im, phi_wanted):
        estimate = math.atan2(-sum_im, -sum_re) * model.QUADRANT / (2 * math.pi)
        return abs((estimate - phi_wanted + 128) % 256 - 128) <= 2

    def region_sum(self, region):
        return region[0][2][0] + region[1][2][0], region[0][2][1] + region[1][2][1]

    def region_phi(self, region):
        sum_re, sum_im = self.region_sum(region)
        return self.phi(4 * sum_re, 4 * sum_im)

    def pick(self, entries):
        return entries[int(self.rng.random() * len(entries))]

    def pick_small(self, regions):
        """Small regions leave the next target room to turn the window."""
        limit = 1 << (4 * self.bits - 4)
        small = [region for region in regions if abs(complex(*self.region_sum(region))) <= limit]
        if small:
            return self.pick(small)
        return min(regions, key=lambda region: abs(complex(*self.region_sum(region))))

    def mix_candidates(self, region, phi_wanted):
        """Regions whose half-and-half window with region gives phi_wanted."""
        region_re, region_im = self.region_sum(region)
        hits = []
        partners = [None, (0, 0, (0, 0))] + [self.pick(self.grid) for _ in range(6)]
        for partner in partners:
            for entry in self.grid:
                other = entry if partner is None else partner
                sum_re = 2 * (region_re + entry[2][0] + other[2][0])
                sum_im = 2 * (region_im + entry[2][1] + other[2][1])
                if self.close(sum_re, sum_im, phi_wanted) and self.phi(sum_re, sum_im) == phi_wanted:
                    hits.append((entry, other))
            if hits:
                break
        return hits

    def region_with_phi(self, phi_wanted):
        hits = [(entry, entry) for entry in self.grid
                if self.close(entry[2][0], entry[2][1], phi_wanted)
                and self.phi(8 * entry[2][0], 8 * entry[2][1]) == phi_wanted]
        partners = [self.pick(self.grid) for _ in range(64)]
        for partner in partners:
            if hits:
                break
            for entry in self.grid:
                sum_re = 4 * (entry[2][0] + partner[2][0])
                sum_im = 4 * (entry[2][1] + partner[2][1])
                if self.close(sum_re, sum_im, phi_wanted) and self.phi(sum_re, sum_im) == phi_wanted:
                    hits.append((entry, partner))
        return self.pick_small(hits)


def case_slips(bits):
    case = Case("slips", "steps of 95, 96, 97, 127, -95 to -97, -127, -128 and wraps at every block")
    rng = random.Random(707)
    search = SlipSearch(bits, rng)

    first_region = search.region_with_phi(40)
    region = first_region
    regions = []
    block = 0
    for index in range(len(SLIP_TARGETS) * model.BLOCKS):
        target = SLIP_TARGETS[index % len(SLIP_TARGETS)]
        position = (5 * index) % model.BLOCKS
        while True:
            block += 5
            block += (position - block) % model.BLOCKS
            phi_before = search.region_phi(region)
            if target == "up":
                wanted, needed = 0, 255
            elif target == "down":
                wanted, needed = 255, 0
            else:
                wanted, needed = (phi_before + target) % model.QUADRANT, phi_before
            hits = search.mix_candidates(region, wanted) if phi_before == needed else []
            if hits:
                break

            # A setup region first reaches a phi that the target can start from
            if target in ("up", "down"):
                following = search.region_with_phi(needed)
            else:
                following = search.pick_small([(entry, entry) for entry in search.grid])
            regions.append((block, following))
            region = following

        region = search.pick_small(hits)
        regions.append((block, region))

    # A region starts at lane 4b+2 of its block b, so window b holds four lanes of each
    stream = []
    total = model.LANES * ((regions[-1][0] + 8) // model.BLOCKS + 1)
    boundaries = [(model.BLOCK_LANES * block + 2, entry) for block, entry in regions]
    current = first_region
    for position in range(total):
        while boundaries and boundaries[0][0] == position:
            current = boundaries.pop(0)[1]
        entry = current[position % 2]
        stream.append(grid_symbol(rng, bits, entry[0], entry[1]))

    case.start()
    case.settle()
    for first in range(0, total, model.LANES):
        case.add(stream[first:first + model.LANES])
    case.drain()
    return case


# ------------------------------------------------------------------
# random_traffic
# ------------------------------------------------------------------

def case_random_traffic(bits):
    case = Case("random_traffic", "random valid pattern, resets, jumps and data, mixed")
    rng = random.Random(808)
    source = Qpsk(rng, radius=85.0, noise=8.0, phase=1.3, frequency=2 * math.pi * -3e-5, walk=0.006)
    case.start()

    remaining = 1500 - START_LINES - DRAIN_LINES
    resets = sorted(int(rng.random() * (remaining - 100)) + 50 for _ in range(4))
    line = 0
    while line < remaining:
        if resets and line >= resets[0]:
            resets.pop(0)
            length = 16 + int(rng.random() * 9)
            for _ in range(length):
                valid = 1 if rng.random() < 0.7 else 0
                case.add(source.take(), valid=valid, rst_n=0)
            line += length
            continue

        draw = rng.random()
        if draw < 0.01:
            sign = 1 if rng.random() < 0.5 else -1
            source.phase += math.radians(sign * (38.0 + 14.0 * rng.random()))
        if draw < 0.82:
            case.add(source.take())
        elif draw < 0.91:
            case.add(random_bytes(rng), valid=0)
        elif draw < 0.96:
            case.add(random_bytes(rng))
        else:
            case.add(ZERO_SYMBOLS, valid=0)
        line += 1

    case.drain()
    return case


# ------------------------------------------------------------------
# saturate
# ------------------------------------------------------------------

def saturate_target():
    """Sixteen phis whose steps are all events and sum to a whole turn."""
    steps = []
    larger = 7
    for block in range(model.BLOCKS):
        if block in (2, 7, 12):
            steps.append(-116)
        else:
            steps.append(106 if larger else 105)
            larger = max(0, larger - 1)
    phis = [10]
    for block in range(1, model.BLOCKS):
        phis.append((phis[-1] + steps[block]) % model.QUADRANT)
    return phis


def saturate_pair_sums(phis):
    """Four-lane sums R_k (lanes 4k-2 to 4k+1) with window k = R_k + R_(k+1).

    The alternating sum of the sixteen windows of a repeated cycle must be
    zero, so the window magnitudes are trimmed to meet that first.
    """
    directions = [2 * math.pi * phi / model.QUADRANT + math.pi * block for block, phi in enumerate(phis)]
    cosines = [math.cos(angle) for angle in directions]
    sines = [math.sin(angle) for angle in directions]
    a11 = sum(value * value for value in cosines)
    a12 = sum(one * two for one, two in zip(cosines, sines))
    a22 = sum(value * value for value in sines)
    b1, b2 = sum(cosines), sum(sines)
    determinant = a11 * a22 - a12 * a12
    l1 = (a22 * b1 - a12 * b2) / determinant
    l2 = (a11 * b2 - a12 * b1) / determinant
    magnitudes = [1 - l1 * cosines[block] - l2 * sines[block] for block in range(model.BLOCKS)]

    windows = [-magnitudes[block] * cmath.exp(2j * math.pi * phis[block] / model.QUADRANT)
               for block in range(model.BLOCKS)]
    partial = [0j] * model.BLOCKS
    for block in range(model.BLOCKS - 1):
        partial[block + 1] = windows[block] - partial[block]
    offset = -sum((-1) ** block * partial[block] for block in range(model.BLOCKS)) / model.BLOCKS
    return [(-1) ** block * offset + partial[block] for block in range(model.BLOCKS)]


def saturate_margin(grid_symbols, bits):
    terms = [model.fourth_power(i << (8 - bits), q << (8 - bits), bits) for i, q in grid_symbols]
    window_terms = terms[-2:] + terms + terms[:2]
    phis = []
    for block in range(model.BLOCKS):
        window = window_terms[4 * block:4 * block + 8]
        phis.append(model.window_phi(sum(t[0] for t in window), sum(t[1] for t in window), bits))
    steps = [(phis[block] - phis[block - 1] + 128) % 256 - 128 for block in range(model.BLOCKS)]
    margin = min(min(abs(step) - model.SLIP_THRESHOLD, 127 - abs(step)) for step in steps)
    if sum(steps) % model.CIRCLE:
        margin -= 1000
    return margin


def saturate_symbols(bits, rng):
    half = 1 << (bits - 1)
    grid = term_grid(bits)
    sums = saturate_pair_sums(saturate_target())
    scale = 3.4 * 2 ** (4 * bits - 4) / max(abs(value) for value in sums)

    # Greedy fit of four lanes to each sum
    chosen = [None] * model.LANES
    for block in range(model.BLOCKS):
        target = sums[block] * scale
        reached = 0j
        lanes = [(4 * block - 2 + offset) % model.LANES for offset in range(4)]
        for count, lane in enumerate(lanes):
            wanted = (target - reached) / (4 - count)
            best = min(grid, key=lambda entry: abs(complex(*entry[2]) - wanted))
            chosen[lane] = (best[0], best[1])
            reached += complex(*best[2])

    # Hill climb on the smallest distance of a step from 96 and 127
    margin = saturate_margin(chosen, bits)
    improved = True
    while improved:
        improved = False
        for lane in range(model.LANES):
            for move_i, move_q in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                i, q = chosen[lane][0] + move_i, chosen[lane][1] + move_q
                if not (-half <= i < half and -half <= q < half):
                    continue
                trial = chosen[:lane] + [(i, q)] + chosen[lane + 1:]
                trial_margin = saturate_margin(trial, bits)
                if trial_margin > margin:
                    chosen, margin = trial, trial_margin
                    improved = True
    if margin < 1:
        raise RuntimeError("no saturating cycle found for FOURTH_POWER_BITS = %d" % bits)
    return [grid_symbol(rng, bits, i, q) for i, q in chosen]


def case_saturate(bits):
    case = Case("saturate", "every block a slip event in every cycle, counters reach 0xFFFF")
    rng = random.Random(909)
    symbols = saturate_symbols(bits, rng)
    case.start()
    for _ in range(60):
        case.add(symbols)
    return case


def saturate_result(case, bits):
    """Runs a few hundred repeats and extends the counts to the full repeat."""
    lines = case.lines + [case.lines[-1]] * SATURATE_CHECK_REPEATS
    result = model.simulate(lines, bits)
    count = len(case.lines)

    steady = result.expect[count - 1]
    if not steady[2] or any(entry != steady for entry in result.expect[count - 1:]):
        raise RuntimeError("saturate: output changes while the last line repeats")
    repeat_events = [result.events[edge] for edge in range(count, len(lines) - model.LATENCY)]
    per_cycle = repeat_events[0]
    if not all(per_cycle) or any(events != per_cycle for events in repeat_events):
        raise RuntimeError("saturate: a block is not a slip event in every repeated cycle")

    counts = [0] * model.BLOCKS
    for edge, events in result.events.items():
        if edge < count:
            for block in range(model.BLOCKS):
                counts[block] += events[block]
    counts = [min(model.COUNTER_MAX, value + SATURATE_REPEATS) for value in counts]
    result.expect = result.expect[:count]
    result.counts = counts
    return result


# ------------------------------------------------------------------
# Output files
# ------------------------------------------------------------------

CASES = (
    case_workload,
    case_gaps,
    case_extremes,
    case_phase_ramp,
    case_decision_carry,
    case_reset_mid,
    case_slips,
    case_random_traffic,
    case_saturate,
)


def check_case_shape(case):
    rst = [line[0] for line in case.lines]
    if any(rst[:START_LINES]) or not rst[START_LINES]:
        raise RuntimeError("%s: must start with rst_n low for %d lines" % (case.name, START_LINES))
    if case.name != "saturate":
        tail = case.lines[-DRAIN_LINES:]
        if any(line[1] or not line[0] for line in tail):
            raise RuntimeError("%s: must end with %d idle lines" % (case.name, DRAIN_LINES))


def write_case(case, result, directory):
    with open(directory / (case.name + ".stim.hex"), "w") as stream:
        for line in case.lines:
            stream.write(model.stim_hex(line) + "\n")
    with open(directory / (case.name + ".expect.hex"), "w") as stream:
        for entry in result.expect:
            stream.write(model.expect_hex(entry) + "\n")
    with open(directory / (case.name + ".counts.hex"), "w") as stream:
        stream.write(model.counts_hex(result.counts))


REPORTED = ("slip event", "derotator tie", "saturated output", "zero window", "ax == ay",
            "X zero", "Y zero", "X full scale", "phi 0", "phi 255")


def report(case, result):
    coverage = result.coverage.counts
    valid = sum(line[1] for line in case.lines)
    blocks = sum(1 for block in range(model.BLOCKS) if coverage.get("quadrant change block %d" % block))
    print("%-15s %6d lines %6d valid   counts %s" % (case.name, len(case.lines), valid,
                                                   " ".join("%x" % value for value in result.counts)))
    details = ["%s %d" % (name, coverage[name]) for name in REPORTED if coverage.get(name)]
    details.append("quadrant changes at %d blocks" % blocks)
    steps = sorted((int(name.split()[1]), amount) for name, amount in coverage.items()
                   if name.startswith("step ") or name.startswith("wrap "))
    if steps:
        details.append("steps " + " ".join("%d:%d" % entry for entry in steps))
    print("    " + ", ".join(details))


def generate(directory, bits, verbose=True):
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    manifest = []
    for build in CASES:
        case = build(bits)
        check_case_shape(case)
        if case.name == "saturate":
            result = saturate_result(case, bits)
        else:
            result = model.simulate(case.lines, bits)
        write_case(case, result, directory)
        written += [case.name + suffix for suffix in (".stim.hex", ".expect.hex", ".counts.hex")]
        manifest.append("%-15s %6d  %s\n" % (case.name, len(case.lines), case.purpose))
        if verbose:
            report(case, result)
    (directory / "manifest.txt").write_text("".join(manifest))
    written.append("manifest.txt")
    return written


def compare(generated, committed, names):
    for name in names:
        fresh = generated / name
        kept = committed / name
        if not kept.exists():
            return "%s is missing" % kept
        with open(fresh) as fresh_stream, open(kept) as kept_stream:
            number = 0
            while True:
                number += 1
                fresh_line = fresh_stream.readline()
                kept_line = kept_stream.readline()
                if fresh_line != kept_line:
                    return "%s differs at line %d" % (kept, number)
                if not fresh_line:
                    break
    for path in sorted(committed.glob("*.hex")):
        if path.name not in names:
            return "%s is not generated" % path
    return None


def main():
    parser = argparse.ArgumentParser(description="Generate the Fafnir-CPR test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the committed cases")
    parser.add_argument("--output", type=Path, default=CASE_DIR, help="case folder (default tests/cases)")
    parser.add_argument("--bits", type=int, choices=(5, 6, 7),
                        help="FOURTH_POWER_BITS for a trial, instead of the value in the package")
    arguments = parser.parse_args()

    if arguments.bits:
        bits, source = arguments.bits, "command line"
    else:
        bits = model.read_fourth_power_bits()
        source = model.PACKAGE_PATH.relative_to(ROOT) if model.PACKAGE_PATH.exists() else "default"
    print("FOURTH_POWER_BITS = %d (%s)" % (bits, source))

    if not arguments.check:
        generate(arguments.output, bits)
        return 0

    with tempfile.TemporaryDirectory() as temporary:
        names = generate(Path(temporary), bits, verbose=False)
        difference = compare(Path(temporary), arguments.output, names)
    if difference:
        print("FAIL " + difference)
        return 1
    print("cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
