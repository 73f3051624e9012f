--- /dev/null
+++ b/model/conftest.py
@@ -0,0 +1,11 @@
+import pytest
+
+
+def pytest_addoption(parser):
+    parser.addoption("--mask-widen", type=int, choices=(0, 1), default=0,
+                     help="mask widening under which the committed cases were generated")
+
+
+@pytest.fixture
+def mask_widen(request):
+    return request.config.getoption("--mask-widen")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import cmath
 import math
 import os
@@ -137,8 +138,9 @@
 
 
 class Case:
-    def __init__(self, name, seed, figures=False):
+    def __init__(self, name, seed, figures=False, widen=0):
         self.name = name
+        self.widen = widen
         self.rng = np.random.default_rng(seed)
         self.streams = [[] for _ in range(4)]
         self.resets = []
@@ -189,8 +191,8 @@
 
 
 # CASES
-def case_workload():
-    case = Case("workload", 101, figures=True)
+def case_workload(widen=0):
+    case = Case("workload", 101, figures=True, widen=widen)
     dmrs = layout(pilot_step=2)
     data = layout()
     rng = case.rng
@@ -208,12 +210,12 @@
     return case
 
 
-def rows_at(rng, positions):
-    """Words of a symbol of data bins with one row a position: a pilot with a blocker on the bin after it."""
+def rows_at(rng, positions, widen=0):
+    """Words of a symbol of data bins with one row a position: a pilot with a blocker just outside its mask."""
     types = np.full(rmc.BINS, rmc.TYPE_DATA)
     types[0] = rmc.TYPE_NULL
     types[positions] = rmc.TYPE_PILOT
-    return synth_symbol(rng, types, [Blocker(k + 1, 1, 10000.0) for k in positions], LEAKAGE)
+    return synth_symbol(rng, types, [Blocker(k + 1 + widen, 1, 10000.0) for k in positions], LEAKAGE)
 
 
 def full_queue(case, start):
@@ -235,17 +237,24 @@
     # cycles, faster than a pass, so no cycle is idle.
     held = start + 13500
     cycles["held"] = held
-    lanes = [rows_at(rng, np.arange(64) * 22 + 10), rows_at(rng, np.arange(64) * 22 + 1410),
-             rows_at(rng, np.arange(64) * 20 + 2810)]
+    widen = case.widen
+    lanes = [rows_at(rng, np.arange(64) * 22 + 10, widen), rows_at(rng, np.arange(64) * 22 + 1410, widen),
+             rows_at(rng, np.arange(64) * 20 + 2810, widen)]
     case.symbol([None, held, held, held], [None] + [lanes[n][n + 1] for n in range(3)])
 
     # Lane 0 gets a tag of its own with its 64 rows in bins 3,997 to 4,081, so the first
     # of them holds link 0 at its head. Its end and the ends of two dropped symbols
     # follow, and the last of these finds the queue, the link register and the station full.
+    # With the widened mask the blockers lie 10 bins apart, so their masks stay 7 bins apart.
     types = np.full(rmc.BINS, rmc.TYPE_DATA)
-    types[3997:] = rmc.TYPE_NULL
-    types[[4082, 4083]] = rmc.TYPE_DATA
-    dense = synth_symbol(rng, types, [Blocker(4000 + 8 * m, 1, 11000.0) for m in range(11)], LEAKAGE)
+    if widen:
+        types[3976:] = rmc.TYPE_NULL
+        types[[4083, 4084]] = rmc.TYPE_DATA
+        dense = synth_symbol(rng, types, [Blocker(3980 + 10 * m, 1, 11000.0) for m in range(11)], LEAKAGE)
+    else:
+        types[3997:] = rmc.TYPE_NULL
+        types[[4082, 4083]] = rmc.TYPE_DATA
+        dense = synth_symbol(rng, types, [Blocker(4000 + 8 * m, 1, 11000.0) for m in range(11)], LEAKAGE)
     cycles["rows"] = held - 2095
     last = case.symbol([cycles["rows"], None, None, None], dense)[0] - 1
     case.held_links.append((0, last - 120, last))
@@ -275,14 +284,20 @@
             and rows.output_start >= rows.last_bin_time + rmc.KERNEL_WAIT)
 
 
-def case_full_scale():
-    case = Case("full_scale", 202)
+def case_full_scale(widen=0):
+    case = Case("full_scale", 202, widen=widen)
     rng = case.rng
     types = layout(pilot_step=2)
     full = 16000.0
     blockers = [Blocker(start, 3, full) for start in (1700, 1830, 1960, 2090, 2220, 2350)]
-    blockers += [Blocker(start, 3, full) for start in (201, 509, 901, 1301, 2601, 3001, 3501)]
+    # The widened mask moves the edge bins out by one, so the blockers among the pilots move
+    # by one to keep four rows each.
+    blockers += [Blocker(start - widen, 3, full) for start in (201, 509, 901, 1301, 2601, 3001, 3501)]
     extra = Blocker(3801, 3, 12000.0, gains=[0.02, 0.02, 1.0, 0.02])
+    if widen:
+        # Lane 2's extra blocker sits at the seam, so three of the four rows that the cap
+        # drops are rows held for the end of the symbol.
+        extra = Blocker(4094, 1, 12000.0, gains=[0.02, 0.02, 1.0, 0.02])
     for s in range(2):
         words = synth_symbol(rng, types, blockers + [extra], LEAKAGE)
         case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words)
@@ -299,6 +314,10 @@
         return True
 
     case.check("64 rows a lane, lane 2 over the cap", rows_as_intended)
+    if widen:
+        case.check("lane 2's cap drops its last four rows in row order, three of them held for the end",
+                   lambda r: all([k for k, _ in s.rows[64:]] == [4090, 4092, 0, 2]
+                                 for s in r.symbols[:8] if s.lane == 2))
     case.check("status shows lane 2 dropped rows",
                lambda r: all((w >> 20) & 0xF == 0x4 and w & 0x7F == 4 for _, _, w in r.status_words[:2]))
     case.check("Gram diagonal above 2^32",
@@ -345,12 +364,12 @@
     """Components and directions in which the corrections of a symbol saturate."""
     found = set()
     for k in range(rmc.BINS):
-        if rmc.neighbour_class(symbol.flags, k) != "edge":
+        if rmc.neighbour_class(symbol.mask, k) != "edge":
             continue
         _, i, q = symbol.bins[k]
         acc_re = acc_im = 0
         for j in range(rmc.TAPS):
-            b_i, b_q = rmc.blocker_value(symbol.bins, symbol.flags, k + 3 - j)
+            b_i, b_q = rmc.blocker_value(symbol.bins, symbol.mask, k + 3 - j)
             tap_re, tap_im = symbol.taps[j]
             acc_re += tap_re * b_i - tap_im * b_q
             acc_im += tap_re * b_q + tap_im * b_i
@@ -370,13 +389,13 @@
         return False
     for bit in bits:
         taps, _ = rmc.solve(kernel["sums"], kernel["regularization"] ^ (1 << bit))
-        if all(rmc.correct_symbol(s.bins, s.flags, taps) == s.output for s in symbols):
+        if all(rmc.correct_symbol(s.bins, s.mask, taps) == s.output for s in symbols):
             return False
     return True
 
 
-def strong_symbol(rng):
-    """Words of a symbol with leakage of 0.85 into the next bin, and the bins that test it.
+def strong_symbol(rng, widen=0):
+    """Words of a symbol with leakage of 0.85 into the first bin outside the mask, and the bins that test it.
 
     The kernel is estimated from single-bin blockers in the guard band whose power lies
     just above the threshold, and those just below it stay unflagged. Full-scale blockers
@@ -394,7 +413,7 @@
             (700, (0, 16383), (100, -4000)), (900, (0, -16383), (-100, 4000))]
     strong = [Blocker(k, 1, 1.0, values=[1.0], gains=values) for k, values in close]
     strong += [Blocker(k, 1, 1.0, values=[1.0], gains=[complex(*b)] * 4) for k, b, _ in full]
-    words = synth_symbol(rng, layout(), strong, {1: 0.85})
+    words = synth_symbol(rng, layout(), strong, {1 + widen: 0.85})
 
     # Exact values on the blockers, and a data bin beside each full-scale one that the
     # leakage would otherwise have flagged.
@@ -404,12 +423,12 @@
             replace[(n, k)] = rmc.make_bin(rmc.TYPE_NULL, int(values[n].real), int(values[n].imag))
         for k, b, edge in full:
             replace[(n, k)] = rmc.make_bin(rmc.TYPE_DATA, *b)
-            replace[(n, k + 1)] = rmc.make_bin(rmc.TYPE_DATA, *edge)
+            replace[(n, k + 1 + widen)] = rmc.make_bin(rmc.TYPE_DATA, *edge)
     return words, replace, close
 
 
-def case_asymmetric():
-    case = Case("asymmetric", 303)
+def case_asymmetric(widen=0):
+    case = Case("asymmetric", 303, widen=widen)
     rng = case.rng
     blockers = [Blocker(1800, 4, 12000.0), Blocker(2200, 6, 10000.0), Blocker(901, 3, 9000.0)]
     words = synth_symbol(rng, layout(pilot_step=2), blockers, LEAKAGE_RIGHT)
@@ -419,17 +438,19 @@
     # them every bit of the regularization is seen set and clear, and each one shows.
     close_bins = []
     for s, regularization in ((1, 511), (2, 512)):
-        words, replace, close = strong_symbol(rng)
+        words, replace, close = strong_symbol(rng, widen)
         close_bins.append(close)
         case.config(FIRST_START + (s - 1) * SHORT_SPACING + rmc.BINS + 300, [(2, regularization)])
         case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words, bubbles={1: 700}, replace=replace)
 
+    # With the widened mask the tap of offset 1 multiplies a bin beside the blocker, which
+    # the leakage of offsets 2 and 3 explains, so only those two are held to a level.
     def one_sided(result):
         for kernel in result.kernels:
             taps = kernel["taps"]
             left = max(max(abs(re), abs(im)) for re, im in taps[:3])
-            right = max(max(abs(re), abs(im)) for re, im in taps[4:])
-            if not (left < 25 and right > 300):
+            right = max(max(abs(re), abs(im)) for re, im in taps[4 + widen:])
+            if not (left < 25 and right > 300 - 150 * widen):
                 return False
         return True
 
@@ -442,7 +463,7 @@
             power = [i * i + q * q - symbol.threshold for _, i, q in (symbol.bins[k] for k, _ in close)]
             if flagged != [True] * 8 + [False] * 4 or max(abs(p) for p in power) > 64:
                 return False
-            if not {k + 1 for k, _ in close[:8]}.issubset({k for k, _ in symbol.rows}):
+            if not {k + 1 + widen for k, _ in close[:8]}.issubset({k for k, _ in symbol.rows}):
                 return False
         return True
 
@@ -457,8 +478,8 @@
     return case
 
 
-def case_gaps():
-    case = Case("gaps", 404)
+def case_gaps(widen=0):
+    case = Case("gaps", 404, widen=widen)
     rng = case.rng
     blockers = [
         Blocker(1900, 40, 12900.0, rayleigh=True, dips=(6, 13, 14, 22, 23, 24, 31)),
@@ -469,18 +490,58 @@
         words = synth_symbol(rng, types, blockers, LEAKAGE)
         case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words, bubbles={0: 1000})
 
+    # Pairs of single-bin blockers among the nulls and among the pilots, with 1, 2, 3, 7 and
+    # 9 unflagged bins between them. With the widened mask the masks of the pairs merge, touch,
+    # leave one gap bin, leave a gap bin in the middle of five, or lie apart.
+    if widen:
+        pairs = list(zip(PAIR_GAPS, (1660, 1700, 1740, 1780, 1820)))
+        pairs += list(zip(PAIR_GAPS, (301, 340, 380, 420, 460)))
+        pair_blockers = [Blocker(a, 1, 12000.0) for g, a in pairs]
+        pair_blockers += [Blocker(a + g + 1, 1, 12000.0) for g, a in pairs]
+        words = synth_symbol(rng, layout(pilot_step=2), pair_blockers, LEAKAGE)
+        case.symbol(skewed(FIRST_START + 2 * SHORT_SPACING), words, bubbles={0: 1000})
+        case.check("pairs of blockers classed as the widened mask gives",
+                   lambda r: all(pairs_as_intended(s, pairs) for s in r.symbols[8:]))
+
     def has_gaps(result):
         for symbol in result.symbols:
-            kinds = [symbol.bins[k][0] for k in range(rmc.BINS) if rmc.neighbour_class(symbol.flags, k) == "gap"]
+            kinds = [symbol.bins[k][0] for k in range(rmc.BINS) if rmc.neighbour_class(symbol.mask, k) == "gap"]
             if not any(kind in (rmc.TYPE_NULL, rmc.TYPE_PILOT) for kind in kinds):
                 return False
-        return any(rmc.neighbour_class(symbol.flags, k) == "gap" and symbol.bins[k][0] == rmc.TYPE_DATA
+        return any(rmc.neighbour_class(symbol.mask, k) == "gap" and symbol.bins[k][0] == rmc.TYPE_DATA
                    for symbol in result.symbols for k in range(rmc.BINS))
 
     case.check("null, pilot and data gap bins", has_gaps)
     return case
 
 
+# Bins a - 5 to a + g + 6 around blockers on bins a and a + g + 1, with the widened mask:
+# F flagged, w in the mask but not flagged, e edge, g gap, . neither.
+PAIR_GAPS = (1, 2, 3, 7, 9)
+PAIR_CLASSES = {
+    1: ".eeewFwFweee.",
+    2: ".eeewFwwFweee.",
+    3: ".eeewFwgwFweee.",
+    7: ".eeewFweegeewFweee.",
+    9: ".eeewFweee.eeewFweee.",
+}
+
+
+def pairs_as_intended(symbol, pairs):
+    """Classes as above, mask and gap bins unchanged, and the value of a mask bin that is not
+    flagged in the row beside it."""
+    for g, a in pairs:
+        for k, want in zip(range(a - 5, a + g + 7), PAIR_CLASSES[g]):
+            kind = rmc.neighbour_class(symbol.mask, k)
+            got = "F" if symbol.flags[k] else "w" if symbol.mask[k] else {"edge": "e", "gap": "g", None: "."}[kind]
+            if got != want:
+                return False
+            if got in "wg" and symbol.output[k] != symbol.words[k]:
+                return False
+    rows = dict(symbol.rows)
+    return all(rows[a - 2][1] == symbol.bins[a + 1][1:] for g, a in pairs if a > 1639 and g == 1)
+
+
 def short_symbols(case, symbol_start):
     """Four short symbols without blockers on antennas 1 and 2, the last one left unfinished.
 
@@ -495,8 +556,8 @@
         case.symbol([None, start, start + 5, None], words, stop={1: 1900, 2: 1900})
 
 
-def case_no_rows():
-    case = Case("no_rows", 505)
+def case_no_rows(widen=0):
+    case = Case("no_rows", 505, widen=widen)
     rng = case.rng
     blockers = [Blocker(1001, 3, 10000.0), Blocker(3101, 4, 9000.0)]
     starts = [FIRST_START + s * SHORT_SPACING for s in range(3)]
@@ -522,8 +583,8 @@
     return case
 
 
-def case_reset_skew():
-    case = Case("reset_skew", 606)
+def case_reset_skew(widen=0):
+    case = Case("reset_skew", 606, widen=widen)
     rng = case.rng
     types = layout(pilot_step=2)
     blockers = [Blocker(1750, 4, 11000.0), Blocker(2250, 3, 9000.0), Blocker(3001, 3, 9000.0)]
@@ -541,8 +602,8 @@
     return case
 
 
-def case_silent_antenna():
-    case = Case("silent_antenna", 707)
+def case_silent_antenna(widen=0):
+    case = Case("silent_antenna", 707, widen=widen)
     rng = case.rng
     blockers = [Blocker(1750, 4, 11000.0), Blocker(2300, 5, 9000.0), Blocker(3001, 3, 9000.0)]
     for s in range(4):
@@ -566,22 +627,27 @@
     return case
 
 
-def case_pivot():
-    case = Case("pivot", 808)
+def case_pivot(widen=0):
+    case = Case("pivot", 808, widen=widen)
     rng = case.rng
     sparse = layout(pilot_step=12, pilot_phase=0)
     pilots = [int(k) for k in USED if sparse[k] == rmc.TYPE_PILOT]
     case.config(200, [(2, 0)])
     beside = next(k for k in pilots if k > 1200)
-    words = synth_symbol(rng, sparse, [Blocker(beside + 1, 3, 12000.0, gains=[1.0] * 4)], LEAKAGE, alike=True)
+    words = synth_symbol(rng, sparse, [Blocker(beside + 1 + widen, 3, 12000.0, gains=[1.0] * 4)], LEAKAGE, alike=True)
     case.symbol(skewed(FIRST_START), words)
 
     # Clipped tones after every fourth pilot, alike on all antennas, give a
-    # rank-1 Gram whose largest diagonal entry is exactly 2^37.
+    # rank-1 Gram whose largest diagonal entry is exactly 2^37. With the widened
+    # mask the bin between pilot and tone is a blocker value too, so it is set to zero.
     clipped = [complex(-30000, -30000), complex(30000, -30000), complex(-30000, 30000)]
-    comb = [Blocker(k + 1, 3, 0.0, gains=[1.0] * 4, values=clipped) for k in pilots[2::4][:64]]
+    comb_pilots = pilots[2::4][:64]
+    comb = [Blocker(k + 1 + widen, 3, 0.0, gains=[1.0] * 4, values=clipped) for k in comb_pilots]
     words = synth_symbol(rng, sparse, comb, LEAKAGE, alike=True)
-    case.symbol(skewed(FIRST_START + SHORT_SPACING), words)
+    replace = None
+    if widen:
+        replace = {(n, k + 1): rmc.make_bin(int(sparse[k + 1]), 0, 0) for n in range(4) for k in comb_pilots}
+    case.symbol(skewed(FIRST_START + SHORT_SPACING), words, replace=replace)
     case.check("rank-1 Gram with the floor solves",
                lambda r: r.kernels[0]["regularization"] == 16 and r.kernels[0]["status"] & 0x7 == 0
                and r.kernels[0]["rows"] == 4)
@@ -591,45 +657,133 @@
     return case
 
 
-def early_rows(symbol, flags=None, bins=None):
-    """Rows of bins 3 to 8, which the lane builds from a window loaded with bins 0 to 5."""
+def early_rows(symbol, flags=None, bins=None, widen=0):
+    """Rows that the lane builds with the bins that it keeps for the end of the symbol.
+
+    Those are rows 3 to 8, from a window loaded with bins 0 to 5, or with the widened mask
+    rows 4092 to 11, which see the flags of bins 0 to 7.
+    """
     flags = symbol.flags if flags is None else flags
     bins = symbol.bins if bins is None else bins
+    if widen:
+        mask = rmc.blocker_mask(flags, widen)
+        return [rmc.observation_row(bins, symbol.pilots, mask, k % rmc.BINS) for k in range(-4, 12)]
     return [rmc.observation_row(bins, symbol.pilots, flags, k) for k in range(3, 9)]
 
 
-def stale_start_shows(first, second):
-    """Every flag of bins 0 to 5, and every type of bins 3 to 5, taken from the symbol before changes a row."""
-    rows = early_rows(second)
-    for m in range(6):
+def stale_start_shows(first, second, widen=0):
+    """Every flag and type that the lane keeps, taken from the symbol before, changes a row.
+
+    The flags are those of bins 0 to 5 and the types those of bins 3 to 5, or with the
+    widened mask the flags of bins 0 to 7 and the types of bins 4 to 6.
+    """
+    first_row = 3 + widen
+    rows = early_rows(second, widen=widen)
+    for m in range(2 * first_row):
         flags = list(second.flags)
         flags[m] = first.flags[m]
-        if early_rows(second, flags=flags) == rows:
+        if early_rows(second, flags=flags, widen=widen) == rows:
             return False
-    for m in range(3, 6):
+    for m in range(first_row, 6 + widen):
         bins = list(second.bins)
         bins[m] = (first.bins[m][0],) + tuple(second.bins[m][1:])
-        if early_rows(second, bins=bins) == rows:
+        if early_rows(second, bins=bins, widen=widen) == rows:
             return False
     return True
 
 
-def case_wrap():
-    case = Case("wrap", 909)
+def seam_symbols(case, start, others):
+    """Review symbols of the widened mask at the 4095 to 0 seam, then one cut short before its last bin.
+
+    Returns the start cycles of the parts, keyed by name, for the checks.
+    """
+    rng = case.rng
+    cycles = {}
+    types = layout(pilot_step=2)
+    types[np.r_[4086:4096, 0:12]] = rmc.TYPE_NULL
+
+    # Bins 4093 and 0 alone: their masks touch across the seam, bin 4095 is in the mask only
+    # through bin 0, and row 3, the last in row order, merges with the end. The next symbol
+    # follows at once with bins 4095 and 7 alone: bin 0 is in the mask only through bin 4095,
+    # and the seven bins between the two leave a gap bin on bin 3.
+    touching = synth_symbol(rng, types, [Blocker(4093, 1, 11000.0), Blocker(0, 1, 11000.0)] + others, LEAKAGE)
+    apart = synth_symbol(rng, types, [Blocker(4095, 1, 11000.0), Blocker(7, 1, 11000.0)] + others, LEAKAGE)
+    cycles["touching"] = skewed(start)
+    following = case.symbol(skewed(start), touching)
+    cycles["apart"] = following
+    case.symbol(following, apart)
+
+    # A symbol stops after bin 4094 and the next one starts in the following cycle. Bins 4094
+    # and 5 alone make bins 4091, 4092, 0 and 3 edge bins, whose rows wait for bin 4095 and
+    # are never built.
+    cut = start + 2 * SHORT_SPACING
+    cycles["cut"] = skewed(cut)
+    words = synth_symbol(rng, types, [Blocker(4094, 1, 11000.0), Blocker(5, 1, 11000.0)] + others, LEAKAGE)
+    following = case.symbol(skewed(cut), words, stop={n: rmc.BINS - 1 for n in range(4)})
+    cycles["after_cut"] = following
+    case.symbol(following, synth_symbol(rng, layout(pilot_step=2), others + [Blocker(3001, 3, 10000.0)], LEAKAGE))
+    return cycles
+
+
+def seam_as_intended(result, cycles):
+    """Rows at the seam carry the values of bins that only a flag across the seam puts in the mask."""
+    for lane in range(4):
+        touching = started_at(result, lane, cycles["touching"][lane])
+        apart = started_at(result, lane, cycles["apart"][lane])
+        rows = dict(touching.rows)
+        if touching.flags[4095] or not touching.mask[4095] or rows[2][7] != touching.bins[4095][1:]:
+            return False
+        if touching.rows[-1][0] != 3 or apart.start_time != touching.last_bin_time + 1:
+            return False
+        rows = dict(apart.rows)
+        if apart.flags[0] or not apart.mask[0] or rows[1][5] != apart.bins[0][1:]:
+            return False
+        if rmc.neighbour_class(apart.mask, 3) != "gap" or 3 in rows or apart.output[3] != apart.words[3]:
+            return False
+    return True
+
+
+def cut_as_intended(result, cycles):
+    """The symbol cut after bin 4094 keeps its rows up to bin 4090, and the next one is corrected."""
+    held = {4091, 4092, 4093, 4094, 4095, 0, 1, 2, 3}
+    for lane in range(4):
+        cut = started_at(result, lane, cycles["cut"][lane])
+        after = started_at(result, lane, cycles["after_cut"][lane])
+        built = [k for k, _ in cut.rows]
+        if not (cut.cut_short and built[-1] == 4090 and not held & set(built)):
+            return False
+        if not {4091, 4092, 0, 3} <= {k for k in held if rmc.neighbour_class(cut.mask, k) == "edge"}:
+            return False
+        if after.uncorrected or after.output == after.words:
+            return False
+    return True
+
+
+def case_wrap(widen=0):
+    case = Case("wrap", 909, widen=widen)
     rng = case.rng
     others = [Blocker(1850, 4, 9000.0), Blocker(2250, 3, 9000.0)]
 
     # Bins 0 to 5 carry opposite masks in the two symbols, and bins 3 to 5 opposite types.
+    # With the widened mask, bins 0 to 7 carry opposite flags and bins 4 to 6 opposite types.
     first_types = layout(pilot_step=2)
-    first_types[4] = rmc.TYPE_DATA
     second_types = layout(pilot_step=2)
-    second_types[[3, 5]] = rmc.TYPE_NULL
-    first = synth_symbol(rng, first_types, [Blocker(3, 3, 11000.0)] + others, LEAKAGE)
-    second = synth_symbol(rng, second_types, [Blocker(4094, 5, 11000.0)] + others, LEAKAGE)
-
-    # Rows 3 to 5 of the second symbol get residuals well off the leakage, so that losing
-    # one of them moves the kernel by more than its rounding.
-    offsets = {3: (700, -500), 4: (-600, 650), 5: (550, 720)}
+    if widen:
+        first_types[[4, 6]] = rmc.TYPE_DATA
+        second_types[5] = rmc.TYPE_NULL
+        first_blockers = [Blocker(1, 7, 11000.0)]
+        second_blockers = [Blocker(4094, 3, 11000.0), Blocker(9, 1, 11000.0)]
+    else:
+        first_types[4] = rmc.TYPE_DATA
+        second_types[[3, 5]] = rmc.TYPE_NULL
+        first_blockers = [Blocker(3, 3, 11000.0)]
+        second_blockers = [Blocker(4094, 5, 11000.0)]
+    first = synth_symbol(rng, first_types, first_blockers + others, LEAKAGE)
+    second = synth_symbol(rng, second_types, second_blockers + others, LEAKAGE)
+
+    # The first three rows of the second symbol get residuals well off the leakage, so that
+    # losing one of them moves the kernel by more than its rounding.
+    offsets = {3 + widen: (700, -500), 4 + widen: (-600, 650), 5 + widen: (550, 720)}
     replace = {}
     for n in range(4):
         for k, (di, dq) in offsets.items():
@@ -637,7 +791,8 @@
             replace[(n, k)] = rmc.make_bin(kind, i + di, q + dq)
 
     # The second symbol follows each antenna's last bin at once, so that its row 3 comes
-    # straight after the end that merges with the first symbol's row 2.
+    # straight after the end that merges with the first symbol's row 2. With the widened
+    # mask the last row is row 3, and the seam symbols below take that part.
     following = case.symbol(skewed(FIRST_START), first, bubbles={3: 900})
     case.symbol(following, second, bubbles={3: 900}, replace=replace)
 
@@ -650,6 +805,10 @@
     three = synth_symbol(rng, layout(pilot_step=2), [Blocker(5, 3, 11000.0)] + others, LEAKAGE)
     following = case.symbol(skewed(later_start), full)
     case.symbol(following[:3] + [None], three)
+    three_start = following[0]
+
+    if widen:
+        cycles = seam_symbols(case, later_start + 2 * SHORT_SPACING, others)
 
     def pairs(result):
         for lane in range(4):
@@ -657,30 +816,44 @@
             yield earlier, later
 
     def reopened_without_lane3(result):
-        before, after = result.kernels[-2:]
-        starts = [s.start_time for s in result.symbols if s.tag == after["tag"]]
+        tag = started_at(result, 0, three_start).tag
+        after = next(n for n, k in enumerate(result.kernels) if k["tag"] == tag and k["close"] > three_start)
+        before, after = result.kernels[after - 1], result.kernels[after]
+        starts = [s.start_time for s in result.symbols
+                  if s.tag == after["tag"] and three_start < s.start_time < three_start + rmc.SKEW_WINDOW]
+        word = next(w for t, w_tag, w in result.status_words if w_tag == tag and t > three_start)
         return (before["status"] & 0xF8 == 0xF0 and after["status"] & 0xF8 == 0x78
                 and len(starts) == 3 and max(starts) < before["close"]
-                and (result.status_words[-1][2] >> 8) & 0xF8 == 0x78)
+                and (word >> 8) & 0xF8 == 0x78)
 
-    case.check("row 2 last in the first symbol, rows 3 to 5 and 4092 in the second",
-               lambda r: all(f.rows[-1][0] == 2 and f.rows_queued < rmc.ROW_CAP
-                             and {3, 4, 5, 4092}.issubset({k for k, _ in s.rows}) for f, s in pairs(r)))
+    if widen:
+        case.check("rows 4 to 6 and 4092 in the second symbol",
+                   lambda r: all(f.rows_queued < rmc.ROW_CAP and {4, 5, 6, 4092}.issubset({k for k, _ in s.rows})
+                                 for f, s in pairs(r)))
+    else:
+        case.check("row 2 last in the first symbol, rows 3 to 5 and 4092 in the second",
+                   lambda r: all(f.rows[-1][0] == 2 and f.rows_queued < rmc.ROW_CAP
+                                 and {3, 4, 5, 4092}.issubset({k for k, _ in s.rows}) for f, s in pairs(r)))
     case.check("second symbol right after the first",
                lambda r: all(s.start_time == f.last_bin_time + 1 for f, s in pairs(r)))
-    case.check("a stale flag or type on bins 0 to 5 changes a row",
-               lambda r: all(stale_start_shows(f, s) for f, s in pairs(r)))
+    case.check("a stale flag or type of a kept bin changes a row",
+               lambda r: all(stale_start_shows(f, s, widen) for f, s in pairs(r)))
     case.check("the last tag starts before the one before closes, and lane 0's status word shows "
                "only the ends of lanes 0 to 2", reopened_without_lane3)
+    if widen:
+        case.check("seam rows from flags across the seam, row 3 merged with the end, a gap bin on bin 3",
+                   lambda r: seam_as_intended(r, cycles))
+        case.check("no held row of a symbol cut after bin 4094, and the next symbol corrected",
+                   lambda r: cut_as_intended(r, cycles))
     return case
 
 
-def case_config():
-    case = Case("config", 1010)
+def case_config(widen=0):
+    case = Case("config", 1010, widen=widen)
     rng = case.rng
     types = layout(pilot_step=2)
-    blockers = [Blocker(1750, 4, 11000.0), Blocker(2200, 3, 5200.0), Blocker(3001, 3, 9000.0),
-                Blocker(601, 3, 5200.0)]
+    blockers = [Blocker(1750, 4, 11000.0), Blocker(2200, 3, 5200.0), Blocker(3001 - widen, 3, 9000.0),
+                Blocker(601 - widen, 3, 5200.0)]
     skew = (0, 12, 25, 40)
     base = [FIRST_START + s * SHORT_SPACING for s in range(4)]
     # A large odd regularization, whose upper bits all show in the words.
@@ -705,8 +878,8 @@
     return case
 
 
-def case_reset_mid():
-    case = Case("reset_mid", 1111)
+def case_reset_mid(widen=0):
+    case = Case("reset_mid", 1111, widen=widen)
     rng = case.rng
     types = layout(pilot_step=2)
     blockers = [Blocker(1750, 4, 11000.0), Blocker(2250, 3, 9000.0), Blocker(3001, 3, 9000.0)]
@@ -817,13 +990,14 @@
             and taker.half == 0 and not taker.enable and taker.start_time < waiting.taps_time)
 
 
-def wrap_edge_shows(result, cycles):
+def wrap_edge_shows(result, cycles, widen=0):
     """Bin 0 of the second symbol is corrected from bin 4093, and bin 1 of the first is unflagged."""
     symbol = started_at(result, 0, cycles["second"])
     flags = list(symbol.flags)
     flags[4093] = False
+    mask = rmc.blocker_mask(flags, widen)
     return (symbol.flags[4093] and not started_at(result, 0, cycles["first"]).flags[1]
-            and rmc.correct_symbol(symbol.bins, flags, symbol.taps)[0] != symbol.output[0])
+            and rmc.correct_symbol(symbol.bins, mask, symbol.taps)[0] != symbol.output[0])
 
 
 def write_meets_read(result, cycles):
@@ -842,7 +1016,7 @@
     if kernel["status"] & 0xF8 != 0x18 or kernel["rows"] >= sum(len(s.rows) for s in symbols[1:]):
         return False
     taps, _ = rmc.solve(sum_rows(row for s in symbols[1:] for _, row in s.rows), kernel["regularization"])
-    return all(rmc.correct_symbol(s.bins, s.flags, taps) != s.output for s in symbols[1:])
+    return all(rmc.correct_symbol(s.bins, s.mask, taps) != s.output for s in symbols[1:])
 
 
 def swapped_as_intended(result, cycles):
@@ -864,11 +1038,11 @@
     return (symbol.half == 1 and symbol.uncorrected and symbol.taps is None
             and solved == [(symbol.tag, 0)] and tags == [2, 3, 0, 1, 2]
             and symbol.output_start == symbol.last_bin_time + rmc.KERNEL_WAIT
-            and rmc.correct_symbol(symbol.bins, symbol.flags, taps) != symbol.output)
+            and rmc.correct_symbol(symbol.bins, symbol.mask, taps) != symbol.output)
 
 
-def case_misaligned():
-    case = Case("misaligned", 1212)
+def case_misaligned(widen=0):
+    case = Case("misaligned", 1212, widen=widen)
     rng = case.rng
     types = layout(pilot_step=2)
     blockers = [Blocker(101, 3, 11000.0), Blocker(801, 4, 9000.0), Blocker(3001, 3, 10000.0)]
@@ -896,7 +1070,7 @@
                lambda r: dropped_as_intended(r, cycles))
     case.check("half 0 taken with enable 0 while half 1 waits for its kernel",
                lambda r: half_enable_shows(r, cycles))
-    case.check("bin 0 corrected from bin 4093 alone", lambda r: wrap_edge_shows(r, cycles))
+    case.check("bin 0 corrected from bin 4093 alone", lambda r: wrap_edge_shows(r, cycles, widen))
     case.check("half 0 written while half 1 is sent", lambda r: write_meets_read(r, cycles))
     case.check("tag 1 solved before tag 0", lambda r: swapped_as_intended(r, cycles))
     case.check("no kernel for the last symbol, sent from half 1 by the lane deadline",
@@ -977,22 +1151,22 @@
             f"kernel status {statuses}; first taps {taps}")
 
 
-def build(factory):
-    case = factory()
+def build(factory, widen=0):
+    case = factory(widen)
     for stream in case.streams:
         stream.sort(key=lambda entry: entry[0])
         cycles = [entry[0] for entry in stream]
         assert len(cycles) == len(set(cycles)), f"{case.name}: two words in one cycle"
         assert not cycles or cycles[0] >= 0
-    result = rmc.Model().run(case.streams, case.resets)
+    result = rmc.Model(mask_widen=widen).run(case.streams, case.resets)
     problems = margin_problems(case, result)
     expected = result.expected()
     for timing in ALTERNATIVE_TIMING:
-        other = rmc.Model(timing=timing).run(case.streams, case.resets)
+        other = rmc.Model(timing=timing, mask_widen=widen).run(case.streams, case.resets)
         if other.expected() != expected:
             problems.append(f"outcome depends on latencies {timing}")
     for conv_units in (1, 3):
-        other = rmc.Model(conv_units=conv_units).run(case.streams, case.resets)
+        other = rmc.Model(conv_units=conv_units, mask_widen=widen).run(case.streams, case.resets)
         if other.expected() != expected:
             note = f"outcome differs at CONV_UNITS = {conv_units}"
             if case.name == "workload" or conv_units == 3:
@@ -1010,14 +1184,14 @@
     return case, result, cycles, problems
 
 
-def main(names=None):
+def main(names=None, widen=0):
     failed = False
     total_cycles = 0
     for factory in CASES:
         name = factory.__name__[len("case_"):]
         if names and name not in names:
             continue
-        case, result, cycles, problems = build(factory)
+        case, result, cycles, problems = build(factory, widen)
         total_cycles += cycles
         write_case(case, result, cycles)
         print(summary(case, result, cycles))
@@ -1029,4 +1203,9 @@
 
 
 if __name__ == "__main__":
-    sys.exit(main(sys.argv[1:]))
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--mask-widen", type=int, choices=(0, 1), default=0,
+                        help="bins added to the blocker mask on each side of a flagged bin")
+    parser.add_argument("cases", nargs="*")
+    arguments = parser.parse_args()
+    sys.exit(main(arguments.cases, arguments.mask_widen))
--- a/model/rmc_model.py
+++ b/model/rmc_model.py
@@ -92,19 +92,32 @@
 
 
 # DETECTOR, MASK AND ROWS
-ROW_ORDER = list(range(3, BINS - 3)) + [4093, 4094, 4095, 0, 1, 2]
+def row_order(widen=0):
+    """Bins in the order in which their rows are built, those that wrap last."""
+    first = 3 + widen
+    return list(range(first, BINS - first)) + list(range(BINS - first, BINS)) + list(range(first))
 
 
 def blocker_flag(i, q, threshold):
     return i * i + q * q > threshold
 
 
-def neighbour_class(flags, k):
+def blocker_mask(flags, widen=0):
+    """The flagged bins, and with a widening of 1 the bins on either side of each too."""
+    mask = [False] * BINS
+    for n in range(BINS):
+        if flags[n]:
+            for m in range(n - widen, n + widen + 1):
+                mask[m % BINS] = True
+    return mask
+
+
+def neighbour_class(mask, k):
     """Return 'edge', 'gap' or None for bin k of a symbol's mask."""
-    if flags[k]:
+    if mask[k]:
         return None
-    left = flags[(k - 1) % BINS] or flags[(k - 2) % BINS] or flags[(k - 3) % BINS]
-    right = flags[(k + 1) % BINS] or flags[(k + 2) % BINS] or flags[(k + 3) % BINS]
+    left = mask[(k - 1) % BINS] or mask[(k - 2) % BINS] or mask[(k - 3) % BINS]
+    right = mask[(k + 1) % BINS] or mask[(k + 2) % BINS] or mask[(k + 3) % BINS]
     if left and right:
         return "gap"
     if left or right:
@@ -112,16 +125,16 @@
     return None
 
 
-def blocker_value(bins, flags, n):
+def blocker_value(bins, mask, n):
     n %= BINS
-    if flags[n]:
+    if mask[n]:
         return bins[n][1], bins[n][2]
     return 0, 0
 
 
-def observation_row(bins, pilots, flags, k):
+def observation_row(bins, pilots, mask, k):
     """Row slots 0 to 7 of bin k as (i, q) pairs, or None when k gives no row."""
-    if neighbour_class(flags, k) != "edge":
+    if neighbour_class(mask, k) != "edge":
         return None
     kind, i, q = bins[k]
     if kind == TYPE_NULL:
@@ -131,28 +144,28 @@
         residual = (sat(i - pilot_i, 16), sat(q - pilot_q, 16))
     else:
         return None
-    return [residual] + [blocker_value(bins, flags, k + 3 - j) for j in range(TAPS)]
+    return [residual] + [blocker_value(bins, mask, k + 3 - j) for j in range(TAPS)]
 
 
-def symbol_rows(bins, pilots, flags):
+def symbol_rows(bins, pilots, mask, widen=0):
     """Candidate rows of a whole symbol in row order, as (k, row)."""
     rows = []
-    for k in ROW_ORDER:
-        row = observation_row(bins, pilots, flags, k)
+    for k in row_order(widen):
+        row = observation_row(bins, pilots, mask, k)
         if row is not None:
             rows.append((k, row))
     return rows
 
 
 # LANE CONVOLUTION
-def correct_symbol(bins, flags, taps):
+def correct_symbol(bins, mask, taps):
     words = []
     for k in range(BINS):
         kind, i, q = bins[k]
-        if neighbour_class(flags, k) == "edge":
+        if neighbour_class(mask, k) == "edge":
             acc_re = acc_im = 0
             for j in range(TAPS):
-                b_i, b_q = blocker_value(bins, flags, k + 3 - j)
+                b_i, b_q = blocker_value(bins, mask, k + 3 - j)
                 tap_re, tap_im = taps[j]
                 acc_re += tap_re * b_i - tap_im * b_q
                 acc_im += tap_re * b_q + tap_im * b_i
@@ -317,6 +330,7 @@
         self.pilots = [None] * BINS
         self.words = [None] * BINS
         self.flags = [False] * BINS
+        self.mask = [False] * BINS
         self.rows = []
         self.rows_queued = 0
         self.rows_dropped = 0
@@ -422,19 +436,28 @@
         symbol.words[n] = word
         symbol.pilots[n] = split_pilot(pilot)
         symbol.flags[n] = blocker_flag(i, q, symbol.threshold)
+        widen = self.model.mask_widen
+        if symbol.flags[n]:
+            for m in range(n - widen, n + widen + 1):
+                symbol.mask[m % BINS] = True
+
+        # Row k needs the mask up to bin k + 3, so the flags up to bin k + 3 + widen. The
+        # rows whose window wraps wait for the last bin.
+        first = 3 + widen
         push_time = t + self.model.timing["row"]
-        if n >= 6:
-            self.try_row(symbol, n - 3, push_time)
+        if n >= 2 * first:
+            self.try_row(symbol, n - first, push_time)
         if n == BINS - 1:
-            for offset, k in enumerate((4093, 4094, 4095, 0, 1, 2)):
+            wrapped = row_order(widen)[BINS - 2 * first:]
+            for offset, k in enumerate(wrapped):
                 self.try_row(symbol, k, push_time + 1 + offset)
             symbol.complete_time = t
             symbol.last_bin_time = t
             symbol.state = "waiting"
-            self.push_end(push_time + 7, symbol)
+            self.push_end(push_time + 1 + len(wrapped), symbol)
 
     def try_row(self, symbol, k, t):
-        row = observation_row(symbol.bins, symbol.pilots, symbol.flags, k)
+        row = observation_row(symbol.bins, symbol.pilots, symbol.mask, k)
         if row is None:
             return
         symbol.rows.append((k, row))
@@ -525,7 +548,7 @@
         if symbol.uncorrected:
             model.uncorrected_starts.append((self.index, symbol.tag, t))
         if symbol.enable and symbol.taps is not None:
-            words = correct_symbol(symbol.bins, symbol.flags, symbol.taps)
+            words = correct_symbol(symbol.bins, symbol.mask, symbol.taps)
         else:
             words = list(symbol.words)
         symbol.output = words
@@ -784,8 +807,9 @@
     logged in `margins` as (kind, distance from the threshold, cycle).
     """
 
-    def __init__(self, conv_units=2, timing=None):
+    def __init__(self, conv_units=2, timing=None, mask_widen=0):
         self.conv_units = conv_units
+        self.mask_widen = mask_widen
         self.bin_interval = -(-TAPS // conv_units)
         self.timing = dict(NOMINAL_TIMING)
         if timing:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -146,10 +146,116 @@
     assert words[1004] == rmc.make_bin(*bins[1004]) and words[1005] == rmc.make_bin(*bins[1005])
 
 
+# WIDENED MASK
+QUIET = (3, -2)
+BLOCKER = (10000, -5000)
+
+
+def widened(bins):
+    return rmc.blocker_mask(flags_of(bins), 1)
+
+
+def classes(mask, first, last):
+    """One letter a bin: w in the mask, e edge, g gap, . neither."""
+    letters = {"edge": "e", "gap": "g", None: "."}
+    return "".join("w" if mask[k] else letters[rmc.neighbour_class(mask, k)] for k in range(first, last + 1))
+
+
+def test_widened_rows_at_the_seam():
+    bins = null_symbol([(4095, 1)])
+    mask = widened(bins)
+    assert [k for k in range(rmc.BINS) if mask[k]] == [0, 4094, 4095]
+    rows = rmc.symbol_rows(bins, [(0, 0)] * rmc.BINS, mask, 1)
+    assert [k for k, _ in rows] == [4091, 4092, 4093, 1, 2, 3]
+    by_bin = dict(rows)
+    assert by_bin[1][1:] == [(0, 0)] * 4 + [QUIET, BLOCKER, QUIET]
+    assert by_bin[4093][1:] == [QUIET, BLOCKER, QUIET] + [(0, 0)] * 4
+
+    # Bin 0 alone puts bin 4095 in the mask, and row 4 comes before the rows that wrap.
+    bins = null_symbol([(0, 1)])
+    rows = rmc.symbol_rows(bins, [(0, 0)] * rmc.BINS, widened(bins), 1)
+    assert [k for k, _ in rows] == [4, 4092, 4093, 4094, 2, 3]
+    assert dict(rows)[4092][1] == QUIET
+
+
+def test_widened_correction_at_the_seam():
+    bins = null_symbol([(0, 1)])
+    taps = [(0, 0)] * 5 + [(1 << 13, 0), (0, 0)]
+    words = rmc.correct_symbol(bins, widened(bins), taps)
+    changed = [k for k in range(rmc.BINS) if words[k] != rmc.make_bin(*bins[k])]
+    assert changed == [2, 3]
+    assert rmc.split_bin(words[2]) == (rmc.TYPE_NULL, 3 - 5000, -2 + 2500)
+    assert rmc.split_bin(words[3]) == (rmc.TYPE_NULL, 1, -1)
+
+
+def test_widened_masks_that_touch_or_leave_gaps():
+    # Unflagged bins between the two blockers: 2 (masks touch), 3 (one gap bin), 7 (gap bin
+    # in the middle of five) and 9 (masks seven bins apart).
+    pairs = {2: ".eeewwwwwweee.", 3: ".eeewwwgwwweee.", 7: ".eeewwweegeewwweee.", 9: ".eeewwweee.eeewwweee."}
+    for gap, want in pairs.items():
+        bins = null_symbol([(1000, 1), (1001 + gap, 1)])
+        mask = widened(bins)
+        assert classes(mask, 995, 1006 + gap) == want, gap
+        rows = [k for k, _ in rmc.symbol_rows(bins, [(0, 0)] * rmc.BINS, mask, 1)]
+        assert rows == [k for k, c in zip(range(995, 1007 + gap), want) if c == "e"], gap
+        words = rmc.correct_symbol(bins, mask, [(1000, 0)] * rmc.TAPS)
+        assert all(words[k] == rmc.make_bin(*bins[k]) for k, c in zip(range(995, 1007 + gap), want) if c != "e")
+
+    # Seven unflagged bins leave no gap bin without the widening, and one with it.
+    bins = null_symbol([(1000, 1), (1008, 1)])
+    assert "g" not in classes(flags_of(bins), 995, 1013)
+
+
+def test_widened_mask_takes_the_bin_between_two_flagged_ones():
+    bins = null_symbol([(1000, 1), (1002, 1)])
+    bins[1001] = (rmc.TYPE_PILOT, 700, 800)
+    pilots = [(0, 0)] * rmc.BINS
+    assert rmc.neighbour_class(flags_of(bins), 1001) == "gap"
+    mask = widened(bins)
+    assert mask[1001] and not flags_of(bins)[1001]
+    by_bin = dict(rmc.symbol_rows(bins, pilots, mask, 1))
+    assert 1001 not in by_bin
+    assert by_bin[998][1:4] == [(700, 800), BLOCKER, QUIET]
+    assert by_bin[1004][5:] == [QUIET, BLOCKER, (700, 800)]
+
+
 # WHOLE BLOCK
-def run_block(bins_per_antenna, starts, resets=(), conv_units=2):
+def run_block(bins_per_antenna, starts, resets=(), conv_units=2, widen=0):
     streams = [stream(bins, start) for bins, start in zip(bins_per_antenna, starts)]
-    return rmc.Model(conv_units=conv_units).run(streams, resets)
+    return rmc.Model(conv_units=conv_units, mask_widen=widen).run(streams, resets)
+
+
+def test_widened_lane_rows_match_the_symbol_rows():
+    bins = null_symbol([(4094, 2), (6, 1), (2000, 3)])
+    result = run_block([bins] * 4, [100, 101, 102, 103], widen=1)
+    want = rmc.symbol_rows(bins, [(0, 0)] * rmc.BINS, widened(bins), 1)
+    for symbol in result.symbols:
+        assert symbol.rows == want
+    assert [k for k, _ in want] == [4, 8, 9, 10, 1996, 1997, 1998, 2004, 2005, 2006, 4090, 4091, 4092, 1]
+
+
+def test_widened_row_cap_cuts_the_rows_held_for_the_end():
+    blockers = [(1000 + 60 * n, 3) for n in range(10)] + [(4095, 1)]
+    bins = null_symbol(blockers)
+    result = run_block([bins] * 4, [100, 101, 102, 103], widen=1)
+    for symbol in result.symbols:
+        assert len(symbol.rows) == 66 and symbol.rows_queued == 64 and symbol.rows_dropped == 2
+        assert [k for k, _ in symbol.rows[60:]] == [4091, 4092, 4093, 1, 2, 3]
+    assert result.kernels[0]["rows"] == 256
+    word = result.status_words[0][2]
+    assert (word >> 20) & 0xF == 0xF and word & 0x7F == 8
+
+
+def test_widened_cut_short_symbol_drops_its_held_rows():
+    bins = null_symbol([(4094, 1), (5, 1)])
+    streams = [stream(bins, 100 + n)[:rmc.BINS - 1] + stream(bins, 100 + n + rmc.BINS - 1) for n in range(4)]
+    result = rmc.Model(mask_widen=1).run(streams)
+    for symbol in result.symbols[:4]:
+        assert symbol.cut_short
+        assert [k for k, _ in symbol.rows] == [7, 8, 9, 4090]
+        assert symbol.end_fields() & 0x7F == 4 and symbol.end_fields() >> 19 & 1
+    for symbol in result.symbols[4:]:
+        assert [k for k, _ in symbol.rows] == [7, 8, 9, 4090, 4091, 4092, 0, 3]
 
 
 def test_row_cap_counts_and_reaches_the_status_word():
@@ -195,7 +301,7 @@
 
 
 @pytest.mark.parametrize("name", CASE_NAMES)
-def test_case_files_match_the_model(name):
+def test_case_files_match_the_model(name, mask_widen):
     folder = os.path.join(gen.CASE_DIR, name)
     if not os.path.isdir(folder):
         pytest.fail(f"{folder} is missing; run python3 model/gen_cases.py")
@@ -205,7 +311,7 @@
     for n in range(4):
         entries = read_hex(os.path.join(folder, f"stim_{n}.hex"))
         streams.append([(e >> 68, bool((e >> 64) & 1), (e >> 32) & 0xFFFFFFFF, e & 0xFFFFFFFF) for e in entries])
-    result = rmc.Model().run(streams, resets)
+    result = rmc.Model(mask_widen=mask_widen).run(streams, resets)
     for n, words in enumerate(result.expected()):
         entries = read_hex(os.path.join(folder, f"expect_{n}.hex"))
         assert entries == [(int(sos) << 32) | word for sos, word in words], (name, n)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,6 +10,10 @@
     python3 model/gen_cases.py
     python3 -m pytest model/test_model.py
 
+The generator and the model's tests take ``--mask-widen 1`` for the revised
+lane with the widened blocker mask (see Widened mask below). Without it they
+give and check the files of this folder.
+
 The generator uses fixed seeds, so it reproduces the files exactly. It prints
 one line per case (symbols, rows a lane for each symbol, kernel status of each
 tag and the first kernel's taps) and exits with 1 when a case misses its
@@ -184,6 +188,79 @@
 last short symbol is left unfinished, so that neither its end nor its kernel
 comes near the status word at either ``CONV_UNITS`` setting.
 
+Widened mask
+------------
+
+The revised lane (*Revised lane: widened blocker mask*) runs the same twelve
+runs. Their files are not kept in this folder. The build generates them from
+the patched generator with ``--mask-widen 1`` into its own copy of the
+repository, and the model's tests check them there with the same option::
+
+    python3 model/gen_cases.py --mask-widen 1
+    python3 -m pytest model/test_model.py --mask-widen 1
+
+Each run keeps its purpose and checks. Where the frozen stimulus would miss
+a check under the widened mask, its blockers move, and the review cases of
+the widened mask are folded into the runs as extra symbols:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Symbols
+     - What the widened runs add
+   * - ``full_scale``
+     - 5, and 2 dropped
+     - The blockers among the pilots start one bin lower, so each still
+       gives four rows and every lane 64. Lane 2's extra blocker sits on bin
+       4094 alone, so of the four rows that its cap drops (bins 4090, 4092, 0
+       and 2), three are rows held for the end of the symbol. Lane 0's rows
+       behind the held link come from blockers 10 bins apart on bins 3,980
+       to 4,080, and the rows of lanes 1 to 3 from a blocker two bins after
+       each pilot.
+   * - ``asymmetric``
+     - 3
+     - The strong symbols leak 0.85 into the second bin after each blocker,
+       the first one outside the mask. The taps of offsets 2 and 3 are held
+       above 150 and those of the other side below 25.
+   * - ``gaps``
+     - 3
+     - A third symbol holds pairs of single-bin blockers with 1, 2, 3, 7 and
+       9 unflagged bins between them, among nulls (bins 1,660 to 1,830) and
+       among pilots (bins 301 to 470). Their masks merge, touch, leave one
+       gap bin, leave a gap bin in the middle of five, or lie seven bins
+       apart. Bin 302 is a pilot between two flagged bins, and the gap bins
+       382 and 424 are pilots. The generator holds the classes of these bins
+       to a written table, checks that mask and gap bins leave unchanged,
+       and that the value of an unflagged bin between two flagged ones
+       reaches the row beside them.
+   * - ``pivot``
+     - 2
+     - The blockers start two bins after their pilots, and the bin between
+       is set to zero in the second symbol, so its Gram stays rank 1.
+   * - ``wrap``
+     - 8
+     - The first pair carries opposite flags on bins 0 to 7 (bins 1 to 7
+       flagged, then bins 4094 to 0 and 9) and opposite types on bins 4 to 6,
+       and the generator checks that each of these, taken from the first
+       symbol, changes a row of the second. Four symbols follow. One with
+       bins 4093 and 0 alone, whose masks touch across the seam and put bin
+       4095 in the mask through bin 0 only. Its last row, that of bin 3,
+       merges with its end. The next starts at once with bins 4095 and 7
+       alone, which put bin 0 in the mask through bin 4095 only and leave a
+       gap bin on bin 3. Then a symbol with bins 4094 and 5 alone stops after
+       bin 4094, so its edge bins 4091, 4092, 0 and 3 never give rows, and
+       the next symbol starts in the following cycle and is corrected.
+   * - ``config``
+     - 4
+     - The blockers on bins 601 and 3001 start one bin lower, so bits 10 to
+       15 of the regularization still show in the words.
+
+The other six runs keep their stimulus. All twelve are judged on the words
+of the widened mask. At ``CONV_UNITS`` = 1 the widened ``wrap`` gives other
+words too, because lane 0 is then still sending the pair before when the
+second seam symbol starts, and drops it.
+
 Files
 -----
 
