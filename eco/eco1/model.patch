# ------------------------------------------------------------------
# model.patch   ECO 1 slip threshold in the model and cases
# ------------------------------------------------------------------
--- a/model/fafnir_model.py
+++ b/model/fafnir_model.py
@@ -29,7 +29,7 @@
 
 CIRCLE                    = 1024
 QUADRANT                  = 256
-SLIP_THRESHOLD            = 96
+SLIP_THRESHOLD            = 112
 COUNTER_MAX               = 0xFFFF
 GRAY                      = (0b00, 0b01, 0b11, 0b10)
 
@@ -283,7 +283,7 @@
 
             event = abs(step) >= SLIP_THRESHOLD
             events.append(event)
-            if abs(step) in (95, 96, 97, 127, 128):
+            if abs(step) in (95, 96, 97, 111, 112, 113, 127, 128):
                 coverage.add("step %d" % step)
             if phi in (0, 255):
                 coverage.add("phi %d" % phi)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,8 @@
 DRAIN_LINES            = 40
 SATURATE_REPEATS       = 70000
 SATURATE_CHECK_REPEATS = 300
+SATURATE_PERIOD        = 2
+CORE_RESET_MIN         = 16
 
 ZERO_SYMBOLS           = ((0, 0),) * model.LANES
 
@@ -577,17 +579,13 @@
         return self.pick_small(hits)
 
 
-def case_slips(bits):
-    case = Case("slips", "steps of 95, 96, 97, 127, -95 to -97, -127, -128 and wraps at every block")
-    rng = random.Random(707)
-    search = SlipSearch(bits, rng)
-
-    first_region = search.region_with_phi(40)
+def slip_regions(search, targets, first_region):
+    """Blocks at which a new region starts, so that each target step falls at every position."""
     region = first_region
     regions = []
     block = 0
-    for index in range(len(SLIP_TARGETS) * model.BLOCKS):
-        target = SLIP_TARGETS[index % len(SLIP_TARGETS)]
+    for index in range(len(targets) * model.BLOCKS):
+        target = targets[index % len(targets)]
         position = (5 * index) % model.BLOCKS
         while True:
             block += 5
@@ -613,8 +611,11 @@
 
         region = search.pick_small(hits)
         regions.append((block, region))
+    return regions
 
-    # A region starts at lane 4b+2 of its block b, so window b holds four lanes of each
+
+def add_slip_stream(case, search, rng, first_region, regions):
+    """A region starts at lane 4b+2 of its block b, so window b holds four lanes of each."""
     stream = []
     total = model.LANES * ((regions[-1][0] + 8) // model.BLOCKS + 1)
     boundaries = [(model.BLOCK_LANES * block + 2, entry) for block, entry in regions]
@@ -623,12 +624,68 @@
         while boundaries and boundaries[0][0] == position:
             current = boundaries.pop(0)[1]
         entry = current[position % 2]
-        stream.append(grid_symbol(rng, bits, entry[0], entry[1]))
+        stream.append(grid_symbol(rng, search.bits, entry[0], entry[1]))
+    for first in range(0, total, model.LANES):
+        case.add(stream[first:first + model.LANES])
 
+
+def case_slips(bits):
+    case = Case("slips", "steps of 95, 96, 97, 127, -95 to -97, -127, -128 and wraps at every block")
+    rng = random.Random(707)
+    search = SlipSearch(bits, rng)
+    first_region = search.region_with_phi(40)
+    regions = slip_regions(search, SLIP_TARGETS, first_region)
     case.start()
     case.settle()
-    for first in range(0, total, model.LANES):
-        case.add(stream[first:first + model.LANES])
+    add_slip_stream(case, search, rng, first_region, regions)
+    case.drain()
+    return case
+
+
+# ------------------------------------------------------------------
+# slip_threshold
+# ------------------------------------------------------------------
+
+THRESHOLD_TARGETS = (95, 96, 111, 112, 127, -96, -111, -112, -128)
+OPENING_LINES     = 4
+
+
+def edge_region(search, phi_wanted):
+    """A region whose phi is the same in a whole window and in one of six lanes.
+
+    The first block after a reset and the last block before an invalid
+    cycle see zero terms in two of their eight lanes.
+    """
+    hits = [(entry, partner) for entry in search.grid for partner in search.grid[::7]
+            if search.close(entry[2][0] + partner[2][0], entry[2][1] + partner[2][1], phi_wanted)]
+    hits = [region for region in hits
+            if search.region_phi(region) == phi_wanted
+            and search.phi(*(3 * value for value in search.region_sum(region))) == phi_wanted]
+    if not hits:
+        raise RuntimeError("slip_threshold: no region holds phi %d in six lanes" % phi_wanted)
+    return search.pick_small(hits)
+
+
+def case_slip_threshold(bits):
+    case = Case("slip_threshold", "steps of 95, 96, 111, 112, 127, -96, -111, -112, -128 at every block")
+    rng = random.Random(717)
+    search = SlipSearch(bits, rng)
+    closing = edge_region(search, 0)
+    opening = edge_region(search, 112)
+    regions = slip_regions(search, THRESHOLD_TARGETS, opening)
+    case.start()
+    case.settle()
+
+    # Phi 0 is carried into a minimum core reset. The first block after
+    # it is at phi 112, a step of 112 from the carried phi and from the
+    # cleared one alike, and must not count.
+    for _ in range(OPENING_LINES):
+        case.add([grid_symbol(rng, bits, *closing[lane % 2][:2]) for lane in range(model.LANES)])
+    case.idle(model.LATENCY + 1)
+    for _ in range(CORE_RESET_MIN):
+        case.add(ZERO_SYMBOLS, valid=0, rst_n=0)
+    case.settle()
+    add_slip_stream(case, search, rng, opening, regions)
     case.drain()
     return case
 
@@ -679,17 +736,27 @@
 # ------------------------------------------------------------------
 
 def saturate_target():
-    """Sixteen phis whose steps are all events and sum to a whole turn."""
+    """Phis of a pair of cycles whose 32 steps are all events and sum to whole turns.
+
+    At a threshold of 112 a single repeated cycle can't be used. Every
+    event step turns the next window, taken with alternating sign, by at
+    most 16 of 256, so sixteen steps that close to whole turns keep those
+    windows within half a circle, and their sum can't be zero as
+    saturate_pair_sums needs. Thirty-two steps, three of them negative,
+    turn them once.
+    """
     steps = []
-    larger = 7
-    for block in range(model.BLOCKS):
-        if block in (2, 7, 12):
-            steps.append(-116)
+    larger = 13
+    for block in range(SATURATE_PERIOD * model.BLOCKS):
+        if block in (2, 13, 23):
+            steps.append(-121)
+        elif larger and block % 2:
+            steps.append(119)
+            larger -= 1
         else:
-            steps.append(106 if larger else 105)
-            larger = max(0, larger - 1)
+            steps.append(118)
     phis = [10]
-    for block in range(1, model.BLOCKS):
+    for block in range(1, len(steps)):
         phis.append((phis[-1] + steps[block]) % model.QUADRANT)
     return phis
 
@@ -697,9 +764,10 @@
 def saturate_pair_sums(phis):
     """Four-lane sums R_k (lanes 4k-2 to 4k+1) with window k = R_k + R_(k+1).
 
-    The alternating sum of the sixteen windows of a repeated cycle must be
-    zero, so the window magnitudes are trimmed to meet that first.
+    The alternating sum of the windows of a repeated pair of cycles must
+    be zero, so the window magnitudes are trimmed to meet that first.
     """
+    blocks = len(phis)
     directions = [2 * math.pi * phi / model.QUADRANT + math.pi * block for block, phi in enumerate(phis)]
     cosines = [math.cos(angle) for angle in directions]
     sines = [math.sin(angle) for angle in directions]
@@ -710,55 +778,99 @@
     determinant = a11 * a22 - a12 * a12
     l1 = (a22 * b1 - a12 * b2) / determinant
     l2 = (a11 * b2 - a12 * b1) / determinant
-    magnitudes = [1 - l1 * cosines[block] - l2 * sines[block] for block in range(model.BLOCKS)]
+    magnitudes = [1 - l1 * cosines[block] - l2 * sines[block] for block in range(blocks)]
+    if min(magnitudes) <= 0:
+        raise RuntimeError("saturate: the window directions lie within half a circle")
 
     windows = [-magnitudes[block] * cmath.exp(2j * math.pi * phis[block] / model.QUADRANT)
-               for block in range(model.BLOCKS)]
-    partial = [0j] * model.BLOCKS
-    for block in range(model.BLOCKS - 1):
+               for block in range(blocks)]
+    partial = [0j] * blocks
+    for block in range(blocks - 1):
         partial[block + 1] = windows[block] - partial[block]
-    offset = -sum((-1) ** block * partial[block] for block in range(model.BLOCKS)) / model.BLOCKS
-    return [(-1) ** block * offset + partial[block] for block in range(model.BLOCKS)]
+    offset = -sum((-1) ** block * partial[block] for block in range(blocks)) / blocks
+    return [(-1) ** block * offset + partial[block] for block in range(blocks)]
 
 
 def saturate_margin(grid_symbols, bits):
     terms = [model.fourth_power(i << (8 - bits), q << (8 - bits), bits) for i, q in grid_symbols]
     window_terms = terms[-2:] + terms + terms[:2]
     phis = []
-    for block in range(model.BLOCKS):
+    for block in range(len(terms) // model.BLOCK_LANES):
         window = window_terms[4 * block:4 * block + 8]
         phis.append(model.window_phi(sum(t[0] for t in window), sum(t[1] for t in window), bits))
-    steps = [(phis[block] - phis[block - 1] + 128) % 256 - 128 for block in range(model.BLOCKS)]
+    steps = [(phis[block] - phis[block - 1] + 128) % 256 - 128 for block in range(len(phis))]
     margin = min(min(abs(step) - model.SLIP_THRESHOLD, 127 - abs(step)) for step in steps)
     if sum(steps) % model.CIRCLE:
         margin -= 1000
     return margin
 
 
+def saturate_fit(chosen, phis, bits, grid):
+    """Each lane in turn takes the grid term that brings its two windows nearest the middle of their phi."""
+    symbols = {}
+    for i, q, term in grid:
+        symbols.setdefault(complex(*term), (i, q))
+    lane_count = len(chosen)
+    blocks = len(phis)
+    middles = [2 * math.pi * (phi + 0.5) / model.QUADRANT for phi in phis]
+
+    def error(window, block):
+        if window == 0:
+            return 100.0
+        return ((cmath.phase(-window) - middles[block] + math.pi) % (2 * math.pi) - math.pi) ** 2
+
+    terms = [complex(*model.fourth_power(i << (8 - bits), q << (8 - bits), bits)) for i, q in chosen]
+    windows = [sum(terms[(4 * block - 2 + offset) % lane_count] for offset in range(8)) for block in range(blocks)]
+    changed = True
+    while changed:
+        changed = False
+        for lane in range(lane_count):
+            after = (lane + 2) // 4 % blocks
+            before = (after - 1) % blocks
+            rest_before = windows[before] - terms[lane]
+            rest_after = windows[after] - terms[lane]
+            best = error(windows[before], before) + error(windows[after], after)
+            for value, symbol in symbols.items():
+                trial = error(rest_before + value, before) + error(rest_after + value, after)
+                if trial < best - 1e-12:
+                    best = trial
+                    terms[lane] = value
+                    chosen[lane] = symbol
+                    changed = True
+            windows[before] = rest_before + terms[lane]
+            windows[after] = rest_after + terms[lane]
+    return chosen
+
+
 def saturate_symbols(bits, rng):
     half = 1 << (bits - 1)
     grid = term_grid(bits)
-    sums = saturate_pair_sums(saturate_target())
+    phis = saturate_target()
+    sums = saturate_pair_sums(phis)
     scale = 3.4 * 2 ** (4 * bits - 4) / max(abs(value) for value in sums)
 
     # Greedy fit of four lanes to each sum
-    chosen = [None] * model.LANES
-    for block in range(model.BLOCKS):
+    lane_count = SATURATE_PERIOD * model.LANES
+    chosen = [None] * lane_count
+    for block in range(len(sums)):
         target = sums[block] * scale
         reached = 0j
-        lanes = [(4 * block - 2 + offset) % model.LANES for offset in range(4)]
+        lanes = [(4 * block - 2 + offset) % lane_count for offset in range(4)]
         for count, lane in enumerate(lanes):
             wanted = (target - reached) / (4 - count)
             best = min(grid, key=lambda entry: abs(complex(*entry[2]) - wanted))
             chosen[lane] = (best[0], best[1])
             reached += complex(*best[2])
 
-    # Hill climb on the smallest distance of a step from 96 and 127
+    # Lane by lane toward the middle of each window's phi
+    chosen = saturate_fit(chosen, phis, bits, grid)
+
+    # Hill climb on the smallest distance of a step from the threshold and 127
     margin = saturate_margin(chosen, bits)
     improved = True
     while improved:
         improved = False
-        for lane in range(model.LANES):
+        for lane in range(lane_count):
             for move_i, move_q in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                 i, q = chosen[lane][0] + move_i, chosen[lane][1] + move_q
                 if not (-half <= i < half and -half <= q < half):
@@ -769,32 +881,34 @@
                     chosen, margin = trial, trial_margin
                     improved = True
     if margin < 1:
-        raise RuntimeError("no saturating cycle found for FOURTH_POWER_BITS = %d" % bits)
+        raise RuntimeError("no saturating cycles found for FOURTH_POWER_BITS = %d" % bits)
     return [grid_symbol(rng, bits, i, q) for i, q in chosen]
 
 
 def case_saturate(bits):
-    case = Case("saturate", "every block a slip event in every cycle, counters reach 0xFFFF")
+    case = Case("saturate", "every block a slip event in every cycle of a repeated pair, counters reach 0xFFFF")
     rng = random.Random(909)
     symbols = saturate_symbols(bits, rng)
     case.start()
-    for _ in range(60):
-        case.add(symbols)
+    for line in range(60):
+        first = (line % SATURATE_PERIOD) * model.LANES
+        case.add(symbols[first:first + model.LANES])
     return case
 
 
 def saturate_result(case, bits):
     """Runs a few hundred repeats and extends the counts to the full repeat."""
-    lines = case.lines + [case.lines[-1]] * SATURATE_CHECK_REPEATS
+    lines = case.lines + case.lines[-SATURATE_PERIOD:] * (SATURATE_CHECK_REPEATS // SATURATE_PERIOD)
     result = model.simulate(lines, bits)
     count = len(case.lines)
 
-    steady = result.expect[count - 1]
-    if not steady[2] or any(entry != steady for entry in result.expect[count - 1:]):
-        raise RuntimeError("saturate: output changes while the last line repeats")
+    steady = result.expect[count - SATURATE_PERIOD:count]
+    repeated = result.expect[count - SATURATE_PERIOD:]
+    if not all(entry[2] for entry in steady) or any(
+            entry != steady[index % SATURATE_PERIOD] for index, entry in enumerate(repeated)):
+        raise RuntimeError("saturate: output changes while the last lines repeat")
     repeat_events = [result.events[edge] for edge in range(count, len(lines) - model.LATENCY)]
-    per_cycle = repeat_events[0]
-    if not all(per_cycle) or any(events != per_cycle for events in repeat_events):
+    if not all(all(events) for events in repeat_events):
         raise RuntimeError("saturate: a block is not a slip event in every repeated cycle")
 
     counts = [0] * model.BLOCKS
@@ -820,6 +934,7 @@
     case_decision_carry,
     case_reset_mid,
     case_slips,
+    case_slip_threshold,
     case_random_traffic,
     case_saturate,
 )
