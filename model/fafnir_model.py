#!/usr/bin/env python3
# ------------------------------------------------------------------
# fafnir_model.py   Bit-exact serial model of the phase recovery
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

LANES                     = 64
BLOCKS                    = 16
BLOCK_LANES               = 4

DEFAULT_FOURTH_POWER_BITS = 6
NORM_BITS                 = 12
CORDIC_STEPS              = 10
CORDIC_LIMIT              = 1 << 15

# The truncation of z >> 4 alone can lose a whole step, so the allowed
# arctangent error is set above one step.
ARCTANGENT_BOUND          = 1.5
ATAN_TABLE                = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)

CIRCLE                    = 1024
QUADRANT                  = 256
SLIP_THRESHOLD            = 96
COUNTER_MAX               = 0xFFFF
GRAY                      = (0b00, 0b01, 0b11, 0b10)

RESET_DELAY               = 4
LATENCY                   = 23
COUNTER_STAGE             = 19

PACKAGE_PATH              = Path(__file__).resolve().parent.parent / "rtl" / "fafnir_pkg.sv"


def read_fourth_power_bits(path=PACKAGE_PATH):
    try:
        text = Path(path).read_text()
    except OSError:
        return DEFAULT_FOURTH_POWER_BITS
    match = re.search(r"localparam\s+int\s+FOURTH_POWER_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        return DEFAULT_FOURTH_POWER_BITS
    return int(match.group(1))


def term_bits(bits):
    return 4 * bits - 1


def read_im_zero_bits(path=PACKAGE_PATH):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+IM_ZERO_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("%s sets no IM_ZERO_BITS" % path)
    return int(match.group(1))


# ------------------------------------------------------------------
# Fourth power
# ------------------------------------------------------------------

def fourth_power(sym_i, sym_q, bits):
    i = sym_i >> (8 - bits)
    q = sym_q >> (8 - bits)
    a = i * i - q * q
    b = 2 * i * q
    return a * a - b * b, 2 * a * b


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def build_term_table(bits):
    reduced = {}
    for sym_i in range(-128, 128, 1 << (8 - bits)):
        for sym_q in range(-128, 128, 1 << (8 - bits)):
            reduced[(sym_i >> (8 - bits), sym_q >> (8 - bits))] = fourth_power(sym_i, sym_q, bits)

    table = [None] * 65536
    for index in range(65536):
        sym_i = signed_byte(index >> 8)
        sym_q = signed_byte(index & 0xFF)
        table[index] = reduced[(sym_i >> (8 - bits), sym_q >> (8 - bits))]
    return table


# ------------------------------------------------------------------
# Arctangent
# ------------------------------------------------------------------

def cordic(u_norm, v_norm, angles=ATAN_TABLE, trace=None):
    x, y, z = u_norm, v_norm, 0
    for n in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angles[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angles[n]
        if trace is not None:
            trace.append((x, y, z))
    return z >> 4


def arctangent(x, y, bits, angles=ATAN_TABLE, trace=None):
    """Angle of (x, y) on the 1,024 circle."""
    width = 4 * bits + 2
    sign_x = x < 0
    sign_y = y < 0
    abs_x = -x if sign_x else x
    abs_y = -y if sign_y else y
    if abs_x >> width or abs_y >> width:
        raise ValueError("window sum exceeds the magnitude width")

    swap = abs_y > abs_x
    u, v = (abs_y, abs_x) if swap else (abs_x, abs_y)

    if u == 0:
        alpha = 0
    else:
        shift = width - u.bit_length()
        u_norm = (u << shift) >> (width - NORM_BITS)
        v_norm = (v << shift) >> (width - NORM_BITS)
        alpha = cordic(u_norm, v_norm, angles, trace)

    folded = QUADRANT - alpha if swap else alpha
    if not sign_x and not sign_y:
        angle = folded
    elif sign_x and not sign_y:
        angle = 2 * QUADRANT - folded
    elif sign_x and sign_y:
        angle = 2 * QUADRANT + folded
    else:
        angle = -folded
    return angle % CIRCLE


def window_phi(sum_re, sum_im, bits, angles=ATAN_TABLE):
    return arctangent(-sum_re, -sum_im, bits, angles) >> 2


# ------------------------------------------------------------------
# Unwrap
# ------------------------------------------------------------------

def wrap_step(difference):
    return ((difference + CIRCLE // 2) % CIRCLE) - CIRCLE // 2


def nearest_quadrant(phi, theta_previous):
    for quadrant in range(4):
        theta = phi + QUADRANT * quadrant
        step = wrap_step(theta - theta_previous)
        if -QUADRANT // 2 <= step < QUADRANT // 2:
            return quadrant, step
    raise AssertionError("no quadrant within half a quadrant")


def delta_rule(phi, phi_previous, quadrant_previous):
    difference = phi - phi_previous
    if difference >= 128:
        delta = -1
    elif difference < -128:
        delta = 1
    else:
        delta = 0
    return (quadrant_previous + delta) % 4, difference + QUADRANT * delta


# ------------------------------------------------------------------
# Coefficients and derotation
# ------------------------------------------------------------------

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def coefficient_tables(entries=CIRCLE):
    cos_table = [round_half_away(256 * math.cos(2 * math.pi * t / CIRCLE)) for t in range(entries)]
    sin_table = [round_half_away(256 * math.sin(2 * math.pi * t / CIRCLE)) for t in range(entries)]
    return cos_table, sin_table


COS_TABLE, SIN_TABLE = coefficient_tables()


def round_product(product):
    if product >= 0:
        return (product + 128) >> 8
    return -((-product + 128) >> 8)


def saturate(value):
    return max(-128, min(127, value))


def decision(out_i, out_q):
    if out_i >= 0:
        return 3 if out_q < 0 else 0
    return 2 if out_q < 0 else 1


# ------------------------------------------------------------------
# Serial phase track
# ------------------------------------------------------------------

class Coverage:
    """Counts of the corner cases reached, for the case reports."""

    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


class PhaseTrack:
    """Blocks of the valid cycles of one reset segment, in stream order."""

    def __init__(self, bits, coverage=None):
        self.bits = bits
        self.terms = build_term_table(bits)
        self.coverage = coverage if coverage is not None else Coverage()
        self.restart()

    def restart(self):
        self.first = True
        self.theta = 0
        self.index = 0

    def cycle_terms(self, symbols):
        terms = self.terms
        return [terms[((sym_i & 0xFF) << 8) | (sym_q & 0xFF)] for sym_i, sym_q in symbols]

    def phis(self, previous_terms, terms, next_terms):
        window_terms = previous_terms[-2:] + terms + next_terms[:2]
        phis = []
        for block in range(BLOCKS):
            window = window_terms[BLOCK_LANES * block:BLOCK_LANES * block + 8]
            sum_re = sum(term[0] for term in window)
            sum_im = sum(term[1] for term in window)
            phis.append(window_phi(sum_re, sum_im, self.bits))
            self.note_window(sum_re, sum_im)
        return phis

    def note_window(self, sum_re, sum_im):
        coverage = self.coverage
        if sum_re == 0 and sum_im == 0:
            coverage.add("zero window")
        elif abs(sum_re) == abs(sum_im):
            coverage.add("ax == ay")
        elif sum_re == 0:
            coverage.add("X zero")
        elif sum_im == 0:
            coverage.add("Y zero")
        if sum_re == -(1 << (4 * self.bits + 1)):
            coverage.add("X full scale")

    def run_cycle(self, symbols, phis):
        """Returns the 64 output lanes and the 16 slip event flags."""
        coverage = self.coverage
        lanes = []
        events = []
        for block in range(BLOCKS):
            phi = phis[block]
            if self.first:
                quadrant, step = 0, 0
                self.first = False
            else:
                quadrant, step = nearest_quadrant(phi, self.theta)
            theta = phi + QUADRANT * quadrant
            if quadrant != self.theta // QUADRANT:
                coverage.add("quadrant change block %d" % block)
            self.theta = theta

            event = abs(step) >= SLIP_THRESHOLD
            events.append(event)
            if abs(step) in (95, 96, 97, 127, 128):
                coverage.add("step %d" % step)
            if phi in (0, 255):
                coverage.add("phi %d" % phi)
            if abs(step) == 1 and phi in (0, 255) and phi - step in (-1, 256):
                coverage.add("wrap %+d" % step)

            for lane in range(BLOCK_LANES * block, BLOCK_LANES * block + BLOCK_LANES):
                sym_i, sym_q = symbols[lane]
                out_i, out_q = self.derotate(sym_i, sym_q, theta)
                index = decision(out_i, out_q)
                change = (index - self.index) % 4
                self.index = index
                if lane == 0:
                    coverage.add("lane 0 change %d" % change)
                lanes.append((GRAY[change] << 16) | ((out_q & 0xFF) << 8) | (out_i & 0xFF))
        return lanes, events

    def derotate(self, sym_i, sym_q, theta):
        cos_value = COS_TABLE[theta]
        sin_value = SIN_TABLE[theta]
        product_re = sym_i * cos_value + sym_q * sin_value
        product_im = sym_q * cos_value - sym_i * sin_value
        if product_re & 0xFF == 0x80 or product_im & 0xFF == 0x80:
            self.coverage.add("derotator tie")
        out_i = round_product(product_re)
        out_q = round_product(product_im)
        if not -128 <= out_i <= 127 or not -128 <= out_q <= 127:
            self.coverage.add("saturated output")
        return saturate(out_i), saturate(out_q)


# ------------------------------------------------------------------
# Cycle-level behavior at the ports
# ------------------------------------------------------------------

class CaseResult:
    def __init__(self):
        self.expect = []
        self.counts = [0] * BLOCKS
        self.events = {}
        self.coverage = Coverage()


ZERO_TERMS = [(0, 0)] * LANES


def simulate(lines, bits):
    """lines: (rst_n, eq_valid, 64 (I, Q) pairs) per clk cycle.

    Edges beyond the last line are taken as out of reset with eq_valid low.
    """
    count = len(lines)
    result = CaseResult()

    for number, line in enumerate(lines):
        for sym_i, sym_q in line[2]:
            if not (-128 <= sym_i <= 127 and -128 <= sym_q <= 127):
                raise ValueError("line %d holds a symbol outside 8 bits: (%d, %d)" % (number, sym_i, sym_q))

    in_reset = [edge >= RESET_DELAY and lines[edge - RESET_DELAY][0] == 0 for edge in range(count)]
    first_reset = next((edge for edge in range(count) if in_reset[edge]), count)
    accepted = [edge >= first_reset and not in_reset[edge] and lines[edge][1] == 1
                for edge in range(count)]

    reset_seen = [0] * (count + 1)
    for edge in range(count):
        reset_seen[edge + 1] = reset_seen[edge] + in_reset[edge]

    def clear_from(first, last):
        last = min(last, count - 1)
        return reset_seen[last + 1] == reset_seen[first]

    track = PhaseTrack(bits, result.coverage)
    cycle_terms = {}

    def terms_at(edge):
        if edge < 0 or edge >= count or not accepted[edge]:
            return ZERO_TERMS
        if edge not in cycle_terms:
            cycle_terms[edge] = track.cycle_terms(lines[edge][2])
        return cycle_terms[edge]

    outputs = {}
    last_reset = max(edge for edge in range(count) if in_reset[edge]) if first_reset < count else count
    for edge in range(count):
        if in_reset[edge]:
            track.restart()
            continue
        if not accepted[edge]:
            continue
        phis = track.phis(terms_at(edge - 1), terms_at(edge), terms_at(edge + 1))
        cycle_terms.pop(edge - 1, None)
        lanes, events = track.run_cycle(lines[edge][2], phis)
        if clear_from(edge, edge + LATENCY) and edge + LATENCY < count:
            outputs[edge + LATENCY] = lanes
        if clear_from(edge, edge + COUNTER_STAGE):
            result.events[edge] = events
            if edge > last_reset:
                for block in range(BLOCKS):
                    if events[block]:
                        result.coverage.add("slip event")
                        result.counts[block] = min(COUNTER_MAX, result.counts[block] + 1)

    held = None
    for edge in range(count):
        check_valid = edge >= first_reset
        fec_valid = edge in outputs
        if fec_valid:
            held = outputs[edge]
        check_data = held is not None
        result.expect.append((check_valid, check_data, fec_valid, held))
    return result


# ------------------------------------------------------------------
# Hex text for $readmemh
# ------------------------------------------------------------------

def stim_hex(line):
    rst_n, valid, symbols = line
    digits = ["%x" % ((rst_n << 1) | valid)]
    for sym_i, sym_q in reversed(symbols):
        digits.append("%02x%02x" % (sym_q & 0xFF, sym_i & 0xFF))
    return "".join(digits)


def expect_hex(entry):
    check_valid, check_data, fec_valid, lanes = entry
    value = 0
    if check_data and lanes is not None:
        for lane in reversed(lanes):
            value = (value << 18) | lane
    top = (int(check_valid) << 2) | (int(check_data) << 1) | int(fec_valid and check_valid)
    return "%x%0288x" % (top, value)


def counts_hex(counts):
    return "".join("%04x\n" % value for value in counts)


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

class SelfTest:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def report(self, name, detail):
        print("  %-34s %s" % (name, detail))


def check_coefficients(test, cos_table=COS_TABLE, sin_table=SIN_TABLE):
    first_cos = cos_table[:QUADRANT]
    first_sin = sin_table[:QUADRANT]
    test.check(all(0 <= value < 512 for value in first_cos + first_sin),
               "quarter table entries leave 9-bit unsigned")

    mismatches = 0
    for theta in range(CIRCLE):
        quadrant, phi = divmod(theta, QUADRANT)
        cos_value, sin_value = first_cos[phi], first_sin[phi]
        for _ in range(quadrant):
            cos_value, sin_value = -sin_value, cos_value
        if (cos_value, sin_value) != (cos_table[theta], sin_table[theta]):
            mismatches += 1
    test.check(mismatches == 0, "full table differs from the quarter table in %d entries" % mismatches)

    closest_tie = min(abs(abs(256 * function(2 * math.pi * t / CIRCLE)) % 1 - 0.5)
                      for t in range(CIRCLE) for function in (math.cos, math.sin))
    test.check(closest_tie > 1e-9, "a coefficient lies on a rounding tie")
    test.report("coefficient table", "%d entries, %d mismatches, closest tie %.4f"
                % (CIRCLE, mismatches, closest_tie))


def check_unwrap(test):
    mismatches = 0
    for phi_previous in range(QUADRANT):
        for quadrant_previous in range(4):
            theta_previous = phi_previous + QUADRANT * quadrant_previous
            for phi in range(QUADRANT):
                if nearest_quadrant(phi, theta_previous) != delta_rule(phi, phi_previous, quadrant_previous):
                    mismatches += 1
    test.check(mismatches == 0, "delta rule differs from nearest quadrant in %d cases" % mismatches)
    test.report("delta rule", "%d phi pairs x 4 quadrants, %d mismatches" % (QUADRANT * QUADRANT, mismatches))


def angle_error(angle, x, y):
    exact = math.atan2(y, x) * CIRCLE / (2 * math.pi)
    return (angle - exact + CIRCLE / 2) % CIRCLE - CIRCLE / 2


def check_cordic_octant(test, angles):
    """Every normalized (u, v) pair of the first octant."""
    try:
        import numpy
    except ImportError:
        test.check(False, "cordic octant sweep cannot run without numpy")
        return 0.0

    worst_error = 0.0
    largest = 0
    for first in range(1 << (NORM_BITS - 1), 1 << NORM_BITS, 256):
        u_values = numpy.arange(first, first + 256, dtype=numpy.int64)
        u_grid, v_grid = numpy.meshgrid(u_values, numpy.arange(0, 1 << NORM_BITS, dtype=numpy.int64))
        keep = v_grid <= u_grid
        x, y = u_grid[keep], v_grid[keep]
        z = numpy.zeros_like(x)
        exact = numpy.arctan2(y, x) * CIRCLE / (2 * math.pi)
        for n in range(CORDIC_STEPS):
            up = y >= 0
            x, y, z = (numpy.where(up, x + (y >> n), x - (y >> n)),
                       numpy.where(up, y - (x >> n), y + (x >> n)),
                       numpy.where(up, z + angles[n], z - angles[n]))
            largest = max(largest, int(numpy.abs(x).max()), int(numpy.abs(y).max()), int(numpy.abs(z).max()))
        alpha = z >> 4
        worst_error = max(worst_error, float(numpy.abs(alpha - exact).max()))

    test.check(worst_error <= ARCTANGENT_BOUND, "octant arctangent error %.3f steps" % worst_error)
    test.check(largest < CORDIC_LIMIT, "CORDIC register reaches %d" % largest)
    test.report("cordic octant", "all %d-bit pairs, worst error %.3f steps, largest register %d"
                % (NORM_BITS, worst_error, largest))
    return worst_error


def sweep_points(bits):
    full = 1 << (4 * bits + 1)
    for x in range(-24, 25):
        for y in range(-24, 25):
            yield x, y
    for radius_bits in range(5, 4 * bits + 2, 3):
        radius = 1 << radius_bits
        for step in range(4096):
            angle = 2 * math.pi * (step + 0.37) / 4096
            yield int(radius * math.cos(angle)), int(radius * math.sin(angle))
    for value in (full, full - 1, -full + 1, 1, -1, 0):
        for other in (0, 1, -1, full, -full + 1, value):
            yield value, other
            yield other, value
    yield full, full
    yield full, -full


def check_arctangent(test, bits, angles=ATAN_TABLE):
    worst_error = 0.0
    worst_point = None
    largest = 0
    for x, y in sweep_points(bits):
        trace = []
        angle = arctangent(x, y, bits, angles, trace)
        if trace:
            largest = max(largest, max(max(abs(x), abs(y), abs(z)) for x, y, z in trace))
        if x == 0 and y == 0:
            test.check(angle == 0, "zero sum gives angle %d" % angle)
            continue
        error = abs(angle_error(angle, x, y))
        if error > worst_error:
            worst_error, worst_point = error, (x, y)

    test.check(worst_error <= ARCTANGENT_BOUND, "arctangent error %.3f steps at %s" % (worst_error, worst_point))
    test.check(largest < CORDIC_LIMIT, "CORDIC register reaches %d" % largest)
    test.report("arctangent sweep, B = %d" % bits, "worst error %.3f steps at %s, largest register %d"
                % (worst_error, worst_point, largest))
    return worst_error


def check_terms(test, bits, im_zero_bits=None):
    limit = 1 << (term_bits(bits) - 1)
    largest_re = smallest_re = largest_im = smallest_im = 0
    im_low_bits = 0
    for sym_i in range(-128, 128, 1 << (8 - bits)):
        for sym_q in range(-128, 128, 1 << (8 - bits)):
            term_re, term_im = fourth_power(sym_i, sym_q, bits)
            largest_re, smallest_re = max(largest_re, term_re), min(smallest_re, term_re)
            largest_im, smallest_im = max(largest_im, term_im), min(smallest_im, term_im)
            im_low_bits |= term_im
    fits = -limit <= min(smallest_re, smallest_im) and max(largest_re, largest_im) < limit
    test.check(fits, "B = %d term leaves %d signed bits" % (bits, term_bits(bits)))

    sum_limit = 1 << (4 * bits + 1)
    sum_fits = -sum_limit <= 8 * min(smallest_re, smallest_im) and 8 * max(largest_re, largest_im) < sum_limit
    test.check(sum_fits, "B = %d window sum leaves %d signed bits" % (bits, 4 * bits + 2))
    test.report("terms, B = %d" % bits, "re %d to %d, im %d to %d, TERM_BITS %d"
                % (smallest_re, largest_re, smallest_im, largest_im, term_bits(bits)))

    # The tile ports drop the low imaginary bits that every term leaves zero
    if im_zero_bits is None:
        im_zero_bits = read_im_zero_bits()
    zero_mask = (1 << im_zero_bits) - 1
    test.check(im_low_bits & zero_mask == 0,
               "B = %d imaginary terms have their %d low bits zero" % (bits, im_zero_bits))


def self_test(bits_list=(5, 6, 7), angles=ATAN_TABLE, cos_table=COS_TABLE, sin_table=SIN_TABLE):
    test = SelfTest()
    print("self-test")
    check_coefficients(test, cos_table, sin_table)
    check_unwrap(test)
    worst = check_cordic_octant(test, angles)
    for bits in bits_list:
        check_terms(test, bits)
        worst = max(worst, check_arctangent(test, bits, angles))
    print("  %-34s %.3f steps of the 1,024 circle" % ("worst arctangent error", worst))

    for message in test.failures:
        print("FAIL " + message)
    print("self-test %s" % ("failed" if test.failures else "passed"))
    return not test.failures


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fafnir-CPR reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's internal facts")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
