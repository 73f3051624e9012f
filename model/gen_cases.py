import cmath
import copy
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rmc_model as rmc  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# SPECTRUM LAYOUT
USED = np.r_[1:1639, 2458:4096]
GUARD_LOW, GUARD_HIGH = 1639, 2457
SYMBOL_SPACING = 37946
SHORT_SPACING = 24000
FIRST_START = 1000
WATCHDOG_MARGIN = 8000

# Margins that the stimulus keeps from every timing threshold, in cycles,
# except the skew window (64 cycles wide), the idle run of a lane's turn (255
# cycles), and the queue and the taken count of a turn, counted in entries.
MARGIN = 500
MARGIN_WINDOW = 16
MARGIN_TURN = 64
MARGIN_QUEUE = 16

LEAKAGE = {
    -3: cmath.rect(0.0035, 0.4),
    -2: cmath.rect(0.0090, -1.1),
    -1: cmath.rect(0.0240, 2.0),
    1: cmath.rect(0.0270, -0.7),
    2: cmath.rect(0.0100, 1.3),
    3: cmath.rect(0.0040, -2.4),
}
LEAKAGE_RIGHT = {1: cmath.rect(0.0300, 0.9), 2: cmath.rect(0.0120, -1.6), 3: cmath.rect(0.0050, 2.7)}


def layout(pilot_step=None, pilot_phase=0):
    types = np.full(rmc.BINS, rmc.TYPE_NULL)
    types[USED] = rmc.TYPE_DATA
    if pilot_step:
        pilots = USED[USED % pilot_step == pilot_phase]
        types[pilots] = rmc.TYPE_PILOT
    return types


def kernel_taps(leakage):
    taps = []
    for j in range(rmc.TAPS):
        value = leakage.get(j - 3, 0) * (1 << 14)
        taps.append((int(round(value.real)), int(round(value.imag))))
    return taps


class Blocker:
    def __init__(self, start, width, level, gains=None, rayleigh=False, dips=(), dip_level=0.05, values=None):
        self.values = values
        self.start = start
        self.width = width
        self.level = level
        self.gains = gains
        self.rayleigh = rayleigh
        self.dips = dips
        self.dip_level = dip_level


def random_gains(rng, low=0.75, high=1.3):
    return [cmath.rect(rng.uniform(low, high), rng.uniform(-np.pi, np.pi)) for _ in range(4)]


def qam(rng, count, order):
    if order == 4:
        levels = np.array([-1, 1])
    else:
        levels = np.array([-3, -1, 1, 3]) / np.sqrt(5)
    return (rng.choice(levels, count) + 1j * rng.choice(levels, count)) / np.sqrt(2)


def synth_symbol(rng, types, blockers, leakage, channel=None, order=16, data_rms=1300.0,
                 pilot_amplitude=1500.0, noise=5.0, alike=False):
    """Bin and pilot words of one symbol on the four antennas."""
    if channel is None:
        channel = random_gains(rng, 0.8, 1.2)
    if alike:
        channel = [channel[0]] * 4
    data = qam(rng, rmc.BINS, order) * data_rms
    reference = qam(rng, rmc.BINS, 4) * pilot_amplitude
    shapes = []
    gains = []
    for blocker in blockers:
        count = blocker.width
        if blocker.values is not None:
            values = np.array(blocker.values, complex)
        elif blocker.rayleigh:
            values = (rng.normal(size=count) + 1j * rng.normal(size=count)) / np.sqrt(2)
            # Keep both ends strong, so that only bins inside can fall below the threshold.
            for end in (0, count - 1):
                values[end] *= max(1.0, 1.2 / abs(values[end]))
        else:
            values = np.exp(1j * rng.uniform(-np.pi, np.pi, count))
        if blocker.values is None:
            values = values * blocker.level
        for dip in blocker.dips:
            values[dip] *= blocker.dip_level
        gains.append(blocker.gains if blocker.gains is not None else random_gains(rng))
        positions = (blocker.start + np.arange(count)) % rmc.BINS
        shape = np.zeros(rmc.BINS, complex)
        shape[positions] = values
        shapes.append(shape)
    noise_common = (rng.normal(size=rmc.BINS) + 1j * rng.normal(size=rmc.BINS)) * noise / np.sqrt(2)
    antennas = []
    for n in range(4):
        gain = channel[n]
        wanted = np.where(types == rmc.TYPE_DATA, data * gain, 0)
        expected = np.round(reference * gain)
        wanted = np.where(types == rmc.TYPE_PILOT, expected, wanted)
        blocker_sum = np.zeros(rmc.BINS, complex)
        for shape, blocker_gains in zip(shapes, gains):
            blocker_sum += shape * (blocker_gains[0] if alike else blocker_gains[n])
        leak = np.zeros(rmc.BINS, complex)
        for m, h in leakage.items():
            leak += h * np.roll(blocker_sum, m)
        if alike:
            thermal = noise_common
        else:
            thermal = (rng.normal(size=rmc.BINS) + 1j * rng.normal(size=rmc.BINS)) * noise / np.sqrt(2)
        value = wanted + blocker_sum + leak + thermal
        i = np.clip(np.round(value.real), -16384, 16383).astype(int)
        q = np.clip(np.round(value.imag), -16384, 16383).astype(int)
        pilot_i = np.clip(expected.real, -32768, 32767).astype(int)
        pilot_q = np.clip(expected.imag, -32768, 32767).astype(int)
        words = [(rmc.make_bin(int(types[k]), int(i[k]), int(q[k])), rmc.make_pilot(int(pilot_i[k]), int(pilot_q[k])))
                 for k in range(rmc.BINS)]
        antennas.append(words)
    return antennas


class Case:
    def __init__(self, name, seed, figures=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.streams = [[] for _ in range(4)]
        self.resets = []
        self.figures = figures
        self.checks = []
        self.restarter_spans = []    # spans whose restarting antennas send no symbol, with their healthy starts
        self.symbol_count = 0
        self.alternatives = True
        self.longest_solve = None    # a case whose words need the tags' solves in turn to fit
        self.held_links = []

    def symbol(self, starts, words, stop=None, bubbles=None, replace=None, pause=3):
        """Send one symbol; starts[n] None skips antenna n, stop[n] cuts it after that many bins.

        Returns the cycle after each antenna's last bin, None for a skipped antenna.
        """
        self.symbol_count += 1
        following = [None] * 4
        for n in range(4):
            if starts[n] is None:
                continue
            count = rmc.BINS if stop is None or stop.get(n) is None else stop[n]
            cycle = starts[n]
            gap_every = None if bubbles is None else bubbles.get(n)
            for k in range(count):
                word, pilot = words[n][k]
                if replace and (n, k) in replace:
                    word = replace[(n, k)]
                self.streams[n].append((cycle, k == 0, word, pilot))
                following[n] = cycle + 1
                cycle += 1
                if gap_every and k % gap_every == gap_every - 1:
                    cycle += pause
        return following

    def config(self, cycle, writes):
        for address, data in writes:
            self.streams[0].append((cycle, False, rmc.make_config(address, data), 0))
            cycle += 1

    def reset(self, cycle, length):
        self.resets.append((cycle, length))

    def check(self, text, predicate):
        self.checks.append((text, predicate))


def skewed(base, skew=(0, 3, 7, 12)):
    return [base + s for s in skew]


# CASES
def case_workload():
    case = Case("workload", 101, figures=True)
    dmrs = layout(pilot_step=2)
    data = layout()
    rng = case.rng
    blockers = [
        Blocker(620, 3, 9000.0),
        Blocker(1790, 5, 11000.0),
        Blocker(2100, 12, 7000.0, rayleigh=True),
        Blocker(3333, 4, 8000.0),
    ]
    for s, types in enumerate((dmrs, data, data, dmrs)):
        words = synth_symbol(rng, types, blockers, LEAKAGE, order=16 if s % 2 else 4)
        case.symbol(skewed(FIRST_START + s * SYMBOL_SPACING), words)
    case.check("every symbol corrected with its own kernel",
               lambda r: all((w >> 24) & 0xF == 0 for _, _, w in r.status_words) and len(r.status_words) == 4)
    return case


def rows_at(rng, positions):
    """Words of a symbol of data bins with one row a position: a pilot with a blocker on the bin after it."""
    types = np.full(rmc.BINS, rmc.TYPE_DATA)
    types[0] = rmc.TYPE_NULL
    types[positions] = rmc.TYPE_PILOT
    return synth_symbol(rng, types, [Blocker(k + 1, 1, 10000.0) for k in positions], LEAKAGE)


def full_queue(case, start):
    """Lane 0 queues 64 rows and three ends while its link is held, so the last end finds its queue full
    and waits, and the end of a fourth symbol is lost.

    Returns the start cycles of the parts, keyed by name, for the checks.
    """
    rng = case.rng
    cycles = {}

    # A symbol on all four antennas, which lane 0 is still sending when the two
    # symbols that it drops come.
    cycles["sending"] = start
    case.symbol([start] * 4, synth_symbol(rng, layout(pilot_step=2), [Blocker(1750, 4, 11000.0),
                                                                      Blocker(3001, 3, 9000.0)], LEAKAGE))

    # Antennas 1 to 3 then keep the estimator on their own tag from their first bins to
    # their ends, each lane in its own third of the symbol. Three idle cycles follow every
    # third bin, so the tag stays open for about 8,200 cycles.
    held = start + 11205
    cycles["held"] = held
    lanes = [rows_at(rng, np.arange(64) * 22 + 10), rows_at(rng, np.arange(64) * 22 + 1410),
             rows_at(rng, np.arange(64) * 20 + 2810)]
    case.symbol([None, held, held, held], [None] + [lanes[n][n + 1] for n in range(3)],
                bubbles={1: 3, 2: 3, 3: 3})

    # Lane 0 gets a tag of its own, the next one, with its 64 rows in bins 3,997 to 4,081,
    # so the first of them holds link 0 at its head. Its end and the ends of two dropped
    # symbols follow, and the last of these finds the queue, the link register and the
    # station full.
    types = np.full(rmc.BINS, rmc.TYPE_DATA)
    types[3997:] = rmc.TYPE_NULL
    types[[4082, 4083]] = rmc.TYPE_DATA
    dense = synth_symbol(rng, types, [Blocker(4000 + 8 * m, 1, 11000.0) for m in range(11)], LEAKAGE)
    cycles["rows"] = held + 200
    last = case.symbol([cycles["rows"], None, None, None], dense)[0] - 1
    cycles["dropped"] = last + 50
    for offset in (50, 100):
        case.symbol([last + offset, None, None, None], dense, stop={0: 1})

    # The held tag closes on the ends of lanes 1 to 3, and link 0 stays held through its
    # solve. A third dropped symbol comes in between, and its end is lost behind the one
    # that waits.
    #
    # Lane 0 holds the tags of the symbol that it sends and of its own symbol, so its dropped
    # starts take its own symbol's tag again without a window. Antenna 3 starts one bin beside
    # the third, which opens a tag of its own. Lane 3 still holds both halves, so it drops that
    # start and sends its end at once.
    cycles["lost"] = held + 8400
    case.symbol([cycles["lost"], None, None, cycles["lost"]], dense, stop={0: 1, 3: 1})
    case.held_links.append((0, last - 120, cycles["lost"] + 20))
    return cycles


def queue_as_intended(result, cycles):
    """Lane 0's 64 rows wait behind the held link, and its symbol leaves uncorrected by the lane deadline.

    The estimator closes the held tag after the first two dropped starts and before the third, whose
    end is lost. The dropped starts find lane 0 full and take its symbol's tag. Lane 3's start
    beside the third opens a tag, which closes on lane 3's end with no rows. The kernel of lane 0's
    tag comes more than 500 cycles after the lane deadline.
    """
    held = started_at(result, 1, cycles["held"])
    rows = started_at(result, 0, cycles["rows"])
    dropped = [s for s in result.symbols if s.lane == 0 and s.start_time > rows.start_time]
    other = tag_kernel(result, held)
    own = tag_kernel(result, rows)
    lost = dropped[-1]
    beside = started_at(result, 3, cycles["lost"])
    hidden = [(cycle + rmc.NOMINAL_TIMING["input"], lane) for cycle, lane, _ in result.hidden]
    return (rows.rows_queued == 64 and rows.rows_dropped == 0 and len(dropped) == 3
            and all(s.dropped and s.tag == rows.tag and (s.start_time, 0) in hidden for s in dropped)
            and rows.uncorrected and [s.end_lost for s in dropped] == [False, False, True]
            and lost.start_time > other["close"] + 100
            and beside.dropped and tag_opened_by(result, beside) and tag_kernel(result, beside)["status"] == 0x83
            and other["status"] & 0xF8 == 0xE0 and 0 not in other["row_lanes"]
            and other["close"] > dropped[1].start_time + 2000
            and own["rows"] == 64 and set(own["row_lanes"]) == {0}
            and own["valid"] > rows.output_start + MARGIN
            and rows.output_start >= rows.last_bin_time + rmc.KERNEL_WAIT)


def case_full_scale():
    case = Case("full_scale", 202)
    rng = case.rng
    types = layout(pilot_step=2)
    full = 16000.0
    blockers = [Blocker(start, 3, full) for start in (1700, 1830, 1960, 2090, 2220, 2350)]
    blockers += [Blocker(start, 3, full) for start in (201, 509, 901, 1301, 2601, 3001, 3501)]
    extra = Blocker(3801, 3, 12000.0, gains=[0.02, 0.02, 1.0, 0.02])
    for s in range(2):
        words = synth_symbol(rng, types, blockers + [extra], LEAKAGE)
        case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words)
    cycles = full_queue(case, FIRST_START + 2 * SHORT_SPACING)

    def rows_as_intended(result):
        for symbol in result.symbols[:8]:
            candidates = len(symbol.rows)
            if symbol.lane == 2:
                if not (candidates > 64 and symbol.rows_queued == 64):
                    return False
            elif not (candidates == 64 and symbol.rows_queued == 64):
                return False
        return True

    case.check("64 rows a lane, lane 2 over the cap", rows_as_intended)
    case.check("status shows lane 2 dropped rows",
               lambda r: all((w >> 20) & 0xF == 0x4 and w & 0x7F == 4 for _, _, w in r.status_words[:2]))
    case.check("Gram diagonal above 2^32",
               lambda r: all(max(k["sums"][rmc.GRAM_INDEX[(j, j)]][0] for j in range(7)) > (1 << 32)
                             for k in r.kernels[:2]))
    case.check("lane 0's queue fills behind a held link, and its symbol leaves by the lane deadline",
               lambda r: queue_as_intended(r, cycles))
    return case


def near_threshold(rng, count, above, threshold=rmc.THRESHOLD_RESET, reach=64):
    """Bins (i, q) with a power at most `reach` above the threshold, or at most `reach` below it.

    Each pick is the candidate that sets or clears the most bits of i and q not yet seen.
    """
    candidates = []
    root = math.isqrt(threshold)
    for q in range(-root, root + 1):
        i = math.isqrt(threshold - q * q)
        if above:
            i += 1
        distance = abs(i * i + q * q - threshold)
        if 0 < distance <= reach or (not above and distance == 0):
            for sign in (1, -1):
                candidates += [(sign * i, q), (q, sign * i)]
    order = rng.permutation(len(candidates))
    seen = set()
    picks = []
    for _ in range(count):
        best, best_gain = None, -1
        for index in order:
            i, q = candidates[index]
            bits = {(part, b, (value >> b) & 1) for part, value in ((0, i & 0x7FFF), (1, q & 0x7FFF))
                    for b in range(15)}
            gain = len(bits - seen)
            if gain > best_gain and (i, q) not in picks:
                best, best_gain, best_bits = (i, q), gain, bits
        seen |= best_bits
        picks.append(best)
    return picks


def saturations(symbol):
    """Components and directions in which the corrections of a symbol saturate."""
    found = set()
    for k in range(rmc.BINS):
        if rmc.neighbour_class(symbol.flags, k) != "edge":
            continue
        _, i, q = symbol.bins[k]
        acc_re = acc_im = 0
        for j in range(rmc.TAPS):
            b_i, b_q = rmc.blocker_value(symbol.bins, symbol.flags, k + 3 - j)
            tap_re, tap_im = symbol.taps[j]
            acc_re += tap_re * b_i - tap_im * b_q
            acc_im += tap_re * b_q + tap_im * b_i
        for part, value in (("i", i - ((acc_re + (1 << 13)) >> 14)), ("q", q - ((acc_im + (1 << 13)) >> 14))):
            if value > 16383:
                found.add(part + "+")
            if value < -16384:
                found.add(part + "-")
    return found


def regularization_reaches_words(result, tag, bits=range(16)):
    """Flipping any of these bits of the tag's regularization changes the words of its symbols."""
    kernel = next((k for k in result.kernels if k["tag"] == tag and k["rows"]), None)
    symbols = [s for s in result.symbols if s.tag == tag and s.output is not None and not s.uncorrected]
    if kernel is None or not symbols:
        return False
    for bit in bits:
        taps, _ = rmc.solve(kernel["sums"], kernel["regularization"] ^ (1 << bit))
        if all(rmc.correct_symbol(s.bins, s.flags, taps) == s.output for s in symbols):
            return False
    return True


def strong_symbol(rng):
    """Words of a symbol with leakage of 0.85 into the next bin, and the bins that test it.

    The kernel is estimated from single-bin blockers in the guard band whose power lies
    just above the threshold, and those just below it stay unflagged. Full-scale blockers
    among the data push their next bin past full scale in both directions of i and q.
    Returns the words, the replaced bins and the near-threshold bins with their values.
    """
    above = [near_threshold(rng, 8, True) for _ in range(4)]
    below = [near_threshold(rng, 4, False) for _ in range(4)]
    close = []
    for j in range(8):
        close.append((1650 + 40 * j, [complex(*above[n][j]) for n in range(4)]))
    for j in range(4):
        close.append((1990 + 40 * j, [complex(*below[n][j]) for n in range(4)]))
    full = [(300, (16383, 0), (-4000, 100)), (500, (-16383, 0), (4000, -100)),
            (700, (0, 16383), (100, -4000)), (900, (0, -16383), (-100, 4000))]
    strong = [Blocker(k, 1, 1.0, values=[1.0], gains=values) for k, values in close]
    strong += [Blocker(k, 1, 1.0, values=[1.0], gains=[complex(*b)] * 4) for k, b, _ in full]
    words = synth_symbol(rng, layout(), strong, {1: 0.85})

    # Exact values on the blockers, and a data bin beside each full-scale one that the
    # leakage would otherwise have flagged.
    replace = {}
    for n in range(4):
        for k, values in close:
            replace[(n, k)] = rmc.make_bin(rmc.TYPE_NULL, int(values[n].real), int(values[n].imag))
        for k, b, edge in full:
            replace[(n, k)] = rmc.make_bin(rmc.TYPE_DATA, *b)
            replace[(n, k + 1)] = rmc.make_bin(rmc.TYPE_DATA, *edge)
    return words, replace, close


def case_asymmetric():
    case = Case("asymmetric", 303)
    rng = case.rng
    blockers = [Blocker(1800, 4, 12000.0), Blocker(2200, 6, 10000.0), Blocker(901, 3, 9000.0)]
    words = synth_symbol(rng, layout(pilot_step=2), blockers, LEAKAGE_RIGHT)
    case.symbol(skewed(FIRST_START), words, bubbles={1: 700})

    # Two symbols of strong leakage follow, under regularizations of 511 and 512. Between
    # them every bit of the regularization is seen set and clear, and each one shows.
    close_bins = []
    for s, regularization in ((1, 511), (2, 512)):
        words, replace, close = strong_symbol(rng)
        close_bins.append(close)
        case.config(FIRST_START + (s - 1) * SHORT_SPACING + rmc.BINS + 300, [(2, regularization)])
        case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words, bubbles={1: 700}, replace=replace)

    def one_sided(result):
        for kernel in result.kernels:
            taps = kernel["taps"]
            left = max(max(abs(re), abs(im)) for re, im in taps[:3])
            right = max(max(abs(re), abs(im)) for re, im in taps[4:])
            if not (left < 25 and right > 300):
                return False
        return True

    def close_calls(result):
        for symbol in result.symbols:
            if symbol.tag == 0:
                continue
            close = close_bins[symbol.tag - 1]
            flagged = [symbol.flags[k] for k, _ in close]
            power = [i * i + q * q - symbol.threshold for _, i, q in (symbol.bins[k] for k, _ in close)]
            if flagged != [True] * 8 + [False] * 4 or max(abs(p) for p in power) > 64:
                return False
            if not {k + 1 for k, _ in close[:8]}.issubset({k for k, _ in symbol.rows}):
                return False
        return True

    case.check("taps one-sided", one_sided)
    case.check("bins within 64 of the threshold on both sides, with rows beside those above",
               close_calls)
    case.check("corrections saturate in i and q both ways on every lane",
               lambda r: all(saturations(s) == {"i+", "i-", "q+", "q-"} for s in r.symbols if s.tag))
    case.check("every bit of the regularization reaches the words, set and clear",
               lambda r: [k["regularization"] for k in r.kernels] == [256, 511, 512]
               and regularization_reaches_words(r, 1) and regularization_reaches_words(r, 2))
    return case


def rank_one(case, start):
    """Two symbols whose Grams have rank 1, under a regularization written as 0.

    Returns a function that picks their kernels from a result.
    """
    # The seed of the run that these symbols once had keeps their words.
    rng = np.random.default_rng(808)
    sparse = layout(pilot_step=12, pilot_phase=0)
    pilots = [int(k) for k in USED if sparse[k] == rmc.TYPE_PILOT]
    case.config(start - 800, [(2, 0)])
    beside = next(k for k in pilots if k > 1200)
    words = synth_symbol(rng, sparse, [Blocker(beside + 1, 3, 12000.0, gains=[1.0] * 4)], LEAKAGE, alike=True)
    case.symbol(skewed(start), words)

    # Clipped tones after every fourth pilot, alike on all antennas, give a
    # rank-1 Gram whose largest diagonal entry is exactly 2^37.
    clipped = [complex(-30000, -30000), complex(30000, -30000), complex(-30000, 30000)]
    comb = [Blocker(k + 1, 3, 0.0, gains=[1.0] * 4, values=clipped) for k in pilots[2::4][:64]]
    words = synth_symbol(rng, sparse, comb, LEAKAGE, alike=True)
    case.symbol(skewed(start + SHORT_SPACING), words)
    return lambda result: [k for k in result.kernels if k["close"] > start]


def case_gaps():
    case = Case("gaps", 404)
    rng = case.rng
    blockers = [
        Blocker(1900, 40, 12900.0, rayleigh=True, dips=(6, 13, 14, 22, 23, 24, 31)),
        Blocker(700, 30, 12900.0, rayleigh=True, dips=(5, 11, 12, 20, 21, 22)),
        Blocker(2300, 5, 10000.0),
    ]
    for s, types in enumerate((layout(pilot_step=2), layout())):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        case.symbol(skewed(FIRST_START + s * SHORT_SPACING), words, bubbles={0: 1000})

    # The two symbols of rank-1 Grams follow in the same run, because the bench takes twelve
    # runs at most.
    pivot_start = FIRST_START + 2 * SHORT_SPACING
    pivot_kernels = rank_one(case, pivot_start)

    def has_gaps(result):
        symbols = [s for s in result.symbols if s.start_time < pivot_start]
        for symbol in symbols:
            kinds = [symbol.bins[k][0] for k in range(rmc.BINS) if rmc.neighbour_class(symbol.flags, k) == "gap"]
            if not any(kind in (rmc.TYPE_NULL, rmc.TYPE_PILOT) for kind in kinds):
                return False
        return any(rmc.neighbour_class(symbol.flags, k) == "gap" and symbol.bins[k][0] == rmc.TYPE_DATA
                   for symbol in symbols for k in range(rmc.BINS))

    def floor_solves(result):
        kernel = pivot_kernels(result)[0]
        return kernel["regularization"] == 16 and kernel["status"] & 0x7 == 0 and kernel["rows"] == 4

    def largest_shift_solves(result):
        kernel = pivot_kernels(result)[1]
        return kernel["trace"]["shift"] == 14 and kernel["status"] & 0x7 == 0 and kernel["rows"] == 256

    case.check("null, pilot and data gap bins", has_gaps)
    case.check("rank-1 Gram with the floor solves", floor_solves)
    case.check("full-scale rank-1 Gram at the largest shift solves", largest_shift_solves)
    return case


def short_symbols(case, symbol_start):
    """Four short symbols without blockers on antennas 1 and 2, the last one left unfinished.

    Started from 6,500 cycles after a symbol on all four antennas, they open the next four
    tags while lane 0 sends that symbol, whose own tag stays busy until its status word.
    """
    for restart in range(4):
        words = synth_symbol(case.rng, layout(), [], LEAKAGE)
        start = symbol_start + 6500 + 2000 * restart
        case.symbol([None, start, start + 5, None], words, stop={1: 1900, 2: 1900})


def case_no_rows():
    case = Case("no_rows", 505)
    rng = case.rng
    blockers = [Blocker(1001, 3, 10000.0), Blocker(3101, 4, 9000.0)]
    starts = [FIRST_START + s * SHORT_SPACING for s in range(3)]
    for s, types in enumerate((layout(pilot_step=2), layout())):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        case.symbol(skewed(starts[s]), words)

    # While lane 0 sends the second symbol (tag 1), the next four tags open.
    short_symbols(case, starts[1])

    # The last short symbol's tag has closed by the deadline long before this symbol cuts
    # it short, so the ends of links 1 and 2 that follow are stale.
    words = synth_symbol(rng, layout(pilot_step=2), [Blocker(101, 3, 10000.0)] + blockers, LEAKAGE)
    case.symbol(skewed(starts[2]), words)

    case.check("second symbol has no rows, the short symbols close on the ends of links 1 and 2, "
               "the unfinished one by the deadline with no end",
               lambda r: [k["status"] for k in r.kernels] == [0xF0, 0xF3, 0x63, 0x63, 0x63, 0x0B, 0xF0])
    case.check("tags of the short symbols",
               lambda r: [s.tag for s in r.symbols if s.lane == 1] == [0, 1, 2, 3, 4, 5, 6])
    case.check("status of the second symbol kept while the next four tags open",
               lambda r: [(w >> 8) & 0x3FFFFF for _, _, w in r.status_words][1] == 0x1000F3)
    case.check("halves reused", lambda r: [s.half for s in r.symbols if s.lane == 0] == [0, 1, 0])
    return case


def case_reset_skew():
    case = Case("reset_skew", 606)
    rng = case.rng
    types = layout(pilot_step=2)
    blockers = [Blocker(1750, 4, 11000.0), Blocker(2250, 3, 9000.0), Blocker(3001, 3, 9000.0)]
    case.config(200, [(2, 5000), (0, 0x1234)])
    skew = (0, 8, 16, 40)
    first = 2000
    case.reset(first - 300, 324)
    for s in range(3):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        case.symbol(skewed(first + s * SHORT_SPACING, skew), words)
    case.check("lane 3 alone on tag 0, then all lanes together",
               lambda r: [(s.lane, s.tag) for s in r.symbols[:5]] == [(3, 0), (0, 1), (1, 1), (2, 1), (3, 1)])
    case.check("tag 0 closed on lane 3's end alone", lambda r: r.kernels[0]["status"] & 0xF8 == 0x80)
    case.check("reset values used", lambda r: all(k["regularization"] == 256 for k in r.kernels))
    return case


def case_silent_antenna():
    case = Case("silent_antenna", 707)
    rng = case.rng
    blockers = [Blocker(1750, 4, 11000.0), Blocker(2300, 5, 9000.0), Blocker(3001, 3, 9000.0)]
    for s in range(4):
        types = layout(pilot_step=2) if s in (0, 3) else layout()
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        starts = skewed(FIRST_START + s * SHORT_SPACING)
        stop = None
        if s == 1:
            stop = {2: 2000}
        if s == 2:
            starts[2] = None
        case.symbol(starts, words, stop=stop)

    # The next four tags open while lane 0 sends the last symbol.
    short_symbols(case, FIRST_START + 3 * SHORT_SPACING)

    case.check("status shows lane 2 missing in symbols 1 and 2, and the last symbol's record kept",
               lambda r: [((w >> 24) & 0xF, (w >> 16) & 0xF) for _, _, w in within(r, 0, RESTARTERS).status_words]
               == [(0, 0), (4, 4), (4, 4), (0, 0)])
    case.check("last status word with its own kernel status",
               lambda r: (within(r, 0, RESTARTERS).status_words[-1][2] >> 8) & 0xFF == 0xF0
               and within(r, 0, RESTARTERS).status_words[-1][1] == 3)

    # Then two antennas restart beside a healthy pair, the input of the fault that the tags held
    # by a lane mend. The bench takes twelve runs at most and tag_rules has no room left for it
    # in its stimulus files, so it plays here, once the first part is over.
    case.rng = np.random.default_rng(1316)
    first = len(case.checks)
    two_restarters(case, RESTARTERS)
    case.checks[first:] = [(f"two_restarters: {text}", lambda r, p=predicate: p(within(r, RESTARTERS, math.inf)))
                           for text, predicate in case.checks[first:]]
    return case


# Start of the restarting antennas' part of silent_antenna, after its first part is over.
RESTARTERS = 110000


def early_rows(symbol, flags=None, bins=None):
    """Rows of bins 3 to 8, which the lane builds from a window loaded with bins 0 to 5."""
    flags = symbol.flags if flags is None else flags
    bins = symbol.bins if bins is None else bins
    return [rmc.observation_row(bins, symbol.pilots, flags, k) for k in range(3, 9)]


def stale_start_shows(first, second):
    """Every flag of bins 0 to 5, and every type of bins 3 to 5, taken from the symbol before changes a row."""
    rows = early_rows(second)
    for m in range(6):
        flags = list(second.flags)
        flags[m] = first.flags[m]
        if early_rows(second, flags=flags) == rows:
            return False
    for m in range(3, 6):
        bins = list(second.bins)
        bins[m] = (first.bins[m][0],) + tuple(second.bins[m][1:])
        if early_rows(second, bins=bins) == rows:
            return False
    return True


def case_wrap():
    case = Case("wrap", 909)
    rng = case.rng
    others = [Blocker(1850, 4, 9000.0), Blocker(2250, 3, 9000.0)]

    # Bins 0 to 5 carry opposite masks in the two symbols, and bins 3 to 5 opposite types.
    first_types = layout(pilot_step=2)
    first_types[4] = rmc.TYPE_DATA
    second_types = layout(pilot_step=2)
    second_types[[3, 5]] = rmc.TYPE_NULL
    first = synth_symbol(rng, first_types, [Blocker(3, 3, 11000.0)] + others, LEAKAGE)
    second = synth_symbol(rng, second_types, [Blocker(4094, 5, 11000.0)] + others, LEAKAGE)

    # Rows 3 to 5 of the second symbol get residuals well off the leakage, so that losing
    # one of them moves the kernel by more than its rounding.
    offsets = {3: (700, -500), 4: (-600, 650), 5: (550, 720)}
    replace = {}
    for n in range(4):
        for k, (di, dq) in offsets.items():
            kind, i, q = rmc.split_bin(second[n][k][0])
            replace[(n, k)] = rmc.make_bin(kind, i + di, q + dq)

    # The second symbol follows each antenna's last bin at once, so that its row 3 comes
    # straight after the end that merges with the first symbol's row 2.
    following = case.symbol(skewed(FIRST_START), first, bubbles={3: 900})
    case.symbol(following, second, bubbles={3: 900}, replace=replace)

    # Once both halves are free again, a symbol on all four antennas is followed at once
    # by one on antennas 0 to 2. Its early rows wait at the link heads through the solve
    # of the tag before, so its own tag opens in the first idle cycle after that solve,
    # and it closes on the ends of its three members.
    later_start = FIRST_START + 3 * SHORT_SPACING
    full = synth_symbol(rng, layout(pilot_step=2), others + [Blocker(3001, 3, 10000.0)], LEAKAGE)
    three = synth_symbol(rng, layout(pilot_step=2), [Blocker(5, 3, 11000.0)] + others, LEAKAGE)
    following = case.symbol(skewed(later_start), full)
    case.symbol(following[:3] + [None], three)

    def pairs(result):
        for lane in range(4):
            earlier, later = [s for s in result.symbols if s.lane == lane][:2]
            yield earlier, later

    def reopened_without_lane3(result):
        before, after = result.kernels[-2:]
        starts = [s.start_time for s in result.symbols if s.tag == after["tag"]]
        return (before["status"] & 0xF8 == 0xF0 and after["status"] & 0xF8 == 0x70
                and len(starts) == 3 and max(starts) < before["close"]
                and (result.status_words[-1][2] >> 8) & 0xF8 == 0x70)

    case.check("row 2 last in the first symbol, rows 3 to 5 and 4092 in the second",
               lambda r: all(f.rows[-1][0] == 2 and f.rows_queued < rmc.ROW_CAP
                             and {3, 4, 5, 4092}.issubset({k for k, _ in s.rows}) for f, s in pairs(r)))
    case.check("second symbol right after the first",
               lambda r: all(s.start_time == f.last_bin_time + 1 for f, s in pairs(r)))
    case.check("a stale flag or type on bins 0 to 5 changes a row",
               lambda r: all(stale_start_shows(f, s) for f, s in pairs(r)))
    case.check("the last tag starts before the one before closes, and lane 0's status word shows "
               "only the ends of lanes 0 to 2", reopened_without_lane3)
    return case


def case_config():
    case = Case("config", 1010)
    rng = case.rng
    types = layout(pilot_step=2)
    blockers = [Blocker(1750, 4, 11000.0), Blocker(2200, 3, 5200.0), Blocker(3001, 3, 9000.0),
                Blocker(601, 3, 5200.0)]
    skew = (0, 12, 25, 40)
    base = [FIRST_START + s * SHORT_SPACING for s in range(4)]
    # A large odd regularization, whose upper bits all show in the words.
    case.config(base[0] + 4100, [(2, 0xFC01), (9, 0x5A5A), (0, 0x0000)])
    case.config(base[1] + 4300, [(3, 0)])
    case.config(base[2] + 4300, [(3, 1), (1, 0x0200), (0, 0x0000)])
    config_word = rmc.make_config(2, 7)
    for s in range(4):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        replace = {(0, 100): config_word} if s == 3 else None
        case.symbol([b + x for b, x in zip([base[s]] * 4, skew)], words, replace=replace)
    case.check("regularization per tag",
               lambda r: [k["regularization"] for k in r.kernels] == [256, 0xFC01, 0xFC01, 0xFC01])
    case.check("bits 10 to 15 of the regularization reach the words",
               lambda r: regularization_reaches_words(r, 1, range(10, 16)))
    case.check("cfg_error in the first and last status words",
               lambda r: [(w >> 7) & 1 for _, _, w in r.status_words] == [1, 0, 0, 1])
    case.check("enable 0 on the third symbol",
               lambda r: [(w >> 24) & 0xF for _, _, w in r.status_words] == [0, 0, 0xF, 0])
    case.check("threshold raised on the last symbol",
               lambda r: {s.threshold for s in r.symbols if s.tag == 3} == {1 << 25})
    return case


def case_reset_mid():
    case = Case("reset_mid", 1111)
    rng = case.rng
    types = layout(pilot_step=2)
    blockers = [Blocker(1750, 4, 11000.0), Blocker(2250, 3, 9000.0), Blocker(3001, 3, 9000.0)]
    s0 = FIRST_START
    s1 = s0 + SHORT_SPACING
    s2 = s1 + SHORT_SPACING
    case.reset(s1 + 1500, 16)
    case.config(s1 + 4500, [(2, 4000), (1, 0x0200)])
    release = s2 + 4400 + 16
    case.reset(s2 + 4400, 16)
    s3 = release
    s4 = s3 + SHORT_SPACING
    for start in (s0, s1, s2, s3, s4):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        case.symbol(skewed(start, (0, 5, 9, 20)), words)
    case.check("start in the release cycle opens tag 0",
               lambda r: [(s.tag, s.start_time) for s in r.symbols if s.lane == 0][-2][0] == 0)
    case.check("configuration back to reset values",
               lambda r: r.kernels[-1]["regularization"] == 256 and r.kernels[-2]["regularization"] == 256)
    return case


def antenna0_ahead(case, start):
    """Antenna 0 runs ahead until lane 0 drops a symbol, then a later tag's rows wait for an
    earlier tag, and a symbol on lane 0 waits for the tags of three stopped antennas.

    Returns the start cycles of the parts, keyed by name, for the checks.
    """
    rng = case.rng
    types = layout(pilot_step=2)
    blockers = [Blocker(1750, 4, 11000.0), Blocker(2300, 5, 9000.0)]
    cycles = {}

    # A symbol with enable 0 on antenna 0 alone, sent as soon as it is in.
    case.config(start - 600, [(3, 0)])
    cycles["first"] = start
    case.symbol([start, None, None, None], synth_symbol(rng, types, blockers, LEAKAGE))
    case.config(start + 5000, [(3, 1)])

    # The next one goes to half 1 and is still waiting for its kernel when the start after
    # it takes half 0 with enable 0. A blocker on bin 4093 alone makes bin 0 an edge bin.
    second = start + 17000
    cycles["second"] = second
    words = synth_symbol(rng, types, [Blocker(4093, 1, 11000.0)] + blockers, LEAKAGE)
    case.symbol([second, None, None, None], words)
    case.config(second + rmc.BINS + 50, [(3, 0)])

    # All four start with enable 0. Lane 0 writes half 0 while it sends half 1, and the
    # gaps on antenna 0 move its writes through every phase of the reads.
    disabled = second + rmc.BINS + 600
    cycles["disabled"] = disabled
    case.symbol([disabled] * 4, synth_symbol(rng, types, [], LEAKAGE), bubbles={0: 250})
    case.config(disabled + rmc.BINS + 300, [(3, 1)])

    # All four start again while both of lane 0's halves are busy. Lane 0 holds their two
    # tags, so its start takes the newer one again without a window, and it drops the symbol.
    # The tag of lanes 1 to 3 stays open for their later rows, which come more than 1,000
    # cycles after their early ones.
    cycles["dropped"] = disabled + 7300
    spread = [Blocker(12, 3, 11000.0), Blocker(40, 3, 10000.0), Blocker(2300, 5, 9000.0),
              Blocker(3001, 3, 10000.0), Blocker(3501, 3, 9000.0)]
    case.symbol([cycles["dropped"]] * 4, synth_symbol(rng, types, spread, LEAKAGE))

    # Antennas 1 and 2 take a tag with rows from bin 2,297 on, and antenna 3 takes the next
    # one 100 cycles later with rows from bin 9 on. Antenna 3's rows wait at its link's head
    # until the estimator has closed the earlier tag.
    swapped = cycles["dropped"] + 30500
    cycles["swapped"] = swapped
    late = synth_symbol(rng, types, spread[2:], LEAKAGE)
    early = synth_symbol(rng, types, spread[:2], LEAKAGE)
    case.symbol([None, swapped, swapped, swapped + 100], late[:3] + early[3:])

    # Antenna 3 sends one bin and starts again 500 cycles later, so its end closes a tag
    # without rows 520 cycles before the deadline. The tag's zero kernel comes 2 cycles after
    # the close, more than 500 cycles after the first start. That second start and one bin
    # each on antennas 1 and 2, all left unfinished, take three tags with nothing sent to the
    # estimator, and each closes by the deadline in turn. Antenna 0 then gets the next
    # tag, late enough for its kernel to come before the lane deadline.
    stopped = swapped + 27000
    cycles["stopped"] = stopped
    cycles["waiting"] = stopped + 8000
    words = synth_symbol(rng, types, blockers, LEAKAGE)
    case.symbol([None, None, None, stopped], words, stop={3: 1})
    case.symbol([None, stopped + 1100, stopped + 1200, stopped + 500], words, stop={1: 1, 2: 1, 3: 1})
    case.symbol([cycles["waiting"], None, None, None], words)
    return cycles


def started_at(result, lane, cycle):
    return next(s for s in result.symbols
                if s.lane == lane and s.start_time == cycle + rmc.NOMINAL_TIMING["input"])


def sum_rows(rows):
    sums = rmc.empty_sums()
    for row in rows:
        rmc.accumulate(sums, row)
    return sums


def tag_kernel(result, symbol):
    return next(k for k in result.kernels if k["tag"] == symbol.tag and k["close"] > symbol.start_time)


def half_enable_shows(result, cycles):
    """Half 1 waits for a kernel that changes its words while half 0 takes a symbol with enable 0."""
    waiting = started_at(result, 0, cycles["second"])
    taker = started_at(result, 0, cycles["disabled"])
    return (waiting.half == 1 and not waiting.uncorrected and waiting.output != waiting.words
            and taker.half == 0 and not taker.enable and taker.start_time < waiting.taps_time)


def wrap_edge_shows(result, cycles):
    """Bin 0 of the second symbol is corrected from bin 4093, and bin 1 of the first is unflagged."""
    symbol = started_at(result, 0, cycles["second"])
    flags = list(symbol.flags)
    flags[4093] = False
    return (symbol.flags[4093] and not started_at(result, 0, cycles["first"]).flags[1]
            and rmc.correct_symbol(symbol.bins, flags, symbol.taps)[0] != symbol.output[0])


def write_meets_read(result, cycles):
    """Lane 0 starts to send half 1 before the last 1,024 bins of the symbol that it writes into half 0."""
    reading = started_at(result, 0, cycles["second"])
    writing = started_at(result, 0, cycles["disabled"])
    return writing.half == 0 and writing.start_time < reading.output_start < writing.last_bin_time - 1024


def dropped_as_intended(result, cycles):
    """Lane 0 drops the symbol at a start that finds it full, and the tag of lanes 1 to 3 stays open
    until their ends.

    A kernel from the rows of the first 100 bins alone would change their words.
    """
    symbols = [started_at(result, n, cycles["dropped"]) for n in range(4)]
    if not symbols[0].dropped or any(s.dropped for s in symbols[1:]):
        return False
    kernel = tag_kernel(result, symbols[1])
    if ((cycles["dropped"], 0, symbols[0].tag) not in result.hidden or symbols[0].tag == symbols[1].tag
            or kernel["status"] & 0xF8 != 0xE0 or kernel["rows"] != sum(s.rows_queued for s in symbols[1:])):
        return False
    early = [row for s in symbols[1:] for k, row in s.rows if k < 100]
    taps, _ = rmc.solve(sum_rows(early), kernel["regularization"])
    return (all(not s.uncorrected for s in symbols[1:])
            and all(rmc.correct_symbol(s.bins, s.flags, taps) != s.output for s in symbols[1:]))


def in_order_as_intended(result, cycles):
    """Antenna 3's tag opens after that of lanes 1 and 2, and its early rows wait until that tag closes.

    The two tags close on their own ends, and every one of the three symbols is corrected.
    """
    ahead = started_at(result, 3, cycles["swapped"] + 100)
    behind = [started_at(result, n, cycles["swapped"]) for n in (1, 2)]
    first, second = tag_kernel(result, behind[0]), tag_kernel(result, ahead)
    return (ahead.tag == (behind[0].tag + 1) % rmc.TAGS and max(k for k, _ in ahead.rows) < 100
            and second["open"] > first["close"] > ahead.start_time + 2000
            and first["status"] & 0xF8 == 0x60 and second["status"] & 0xF8 == 0x80
            and second["rows"] == ahead.rows_queued
            and all(not s.uncorrected and s.output != s.words for s in behind + [ahead]))


def stopped_as_intended(result, cycles):
    """The tags of the stopped antennas close by the deadline in turn, then lane 0's tag on its end.

    Lane 0's symbol waits in half 1 and gets its kernel before the lane deadline.
    """
    symbol = started_at(result, 0, cycles["waiting"])
    solved = [(k["tag"], k["status"]) for k in result.kernels if k["close"] > cycles["stopped"]]
    tags = [s.tag for s in result.symbols if s.start_time >= cycles["stopped"]]
    return (symbol.half == 1 and not symbol.uncorrected and symbol.output != symbol.words
            and tags == [6, 7, 0, 1, 2]
            and solved == [(6, 0x83), (7, 0x0B), (0, 0x0B), (1, 0x0B), (2, 0x10)])


def case_misaligned():
    case = Case("misaligned", 1212)
    rng = case.rng
    types = layout(pilot_step=2)
    blockers = [Blocker(101, 3, 11000.0), Blocker(801, 4, 9000.0), Blocker(3001, 3, 10000.0)]
    base = FIRST_START + 1000
    for s in range(3):
        words = synth_symbol(rng, types, blockers, LEAKAGE)
        starts = skewed(base + s * SHORT_SPACING)
        starts[2] -= 1000
        case.symbol(starts, words)
    cut = base + 3 * SHORT_SPACING
    words = synth_symbol(rng, types, blockers, LEAKAGE)
    case.symbol(skewed(cut), words, stop={n: 2500 for n in range(4)})
    words = synth_symbol(rng, types, blockers, LEAKAGE)
    case.symbol(skewed(cut + 2500), words)
    ahead = cut + 2500 + SHORT_SPACING
    cycles = antenna0_ahead(case, ahead)
    case.check("lane 2 on tags of its own",
               lambda r: [s.tag for s in r.symbols if s.lane == 2][:3] == [0, 2, 4]
               and [s.tag for s in r.symbols if s.lane == 0][:3] == [1, 3, 5])
    case.check("all four cut short together, the next symbol corrected",
               lambda r: (r.status_words[3][2] >> 8) & 0xFFFFF == 0xF0 and r.status_words[3][1] == 7
               and (r.status_words[3][2] >> 28) & 3 == 3)
    case.check("misaligned symbols corrected on every lane",
               lambda r: not [t for _, _, t in r.uncorrected_starts if t < ahead])
    case.check("lane 0, full at its start, drops a symbol, and the tag of lanes 1 to 3 waits for their later rows",
               lambda r: dropped_as_intended(r, cycles))
    case.check("half 0 taken with enable 0 while half 1 waits for its kernel",
               lambda r: half_enable_shows(r, cycles))
    case.check("bin 0 corrected from bin 4093 alone", lambda r: wrap_edge_shows(r, cycles))
    case.check("half 0 written while half 1 is sent", lambda r: write_meets_read(r, cycles))
    case.check("tags solved in the order they opened, the later tag's rows waiting",
               lambda r: in_order_as_intended(r, cycles))
    case.check("stopped antennas' tags close by the deadline in turn, and the last symbol waits in half 1 "
               "for its kernel", lambda r: stopped_as_intended(r, cycles))
    return case


CASES = [case_workload, case_full_scale, case_asymmetric, case_gaps, case_no_rows, case_reset_skew,
         case_silent_antenna, case_wrap, case_config, case_reset_mid, case_misaligned]


# CHECKS AND FILES
ALTERNATIVE_TIMING = [
    {"solve": 400, "output": 20, "link": 2, "row": 2, "start_view": 2, "bin_view": 2, "busy": 0},
    {"solve": 2600, "output": 90, "link": 8, "row": 6, "station": 3, "start_view": 6, "bin_view": 7, "busy": 5},
]


# Antennas that restart every few cycles bring their own windows, ends, turns, kernels and full
# lanes within a few cycles of a threshold all the time. Their symbols are cut short and never
# sent, so these margins decide only which tags they and the healthy starts beside them take. A
# span of such restarts keeps the other kinds of margin, the window and lane_full margins of its
# healthy starts, and the comparison of words at other latencies.
RESTARTER_MARGINS = ("window_expired", "window_join", "lane_full", "lane_own", "tag_busy", "tag_free",
                     "end_hold", "turn", "end_room", "end_saturated", "close_vs_discard", "kernel_vs_start",
                     "turn_made", "turn_end")
HEALTHY_MARGINS = ("window_expired", "window_join", "lane_full")


def restarter_margin(case, kind, time):
    """The margin is one of a span's restarts, not the window or lane_full margin of a healthy start."""
    if kind not in RESTARTER_MARGINS:
        return False
    for start, end, healthy in case.restarter_spans:
        if start <= time < end:
            return kind not in HEALTHY_MARGINS or all(time - cycle not in (0, 1) for cycle in healthy)
    return False


def margin_problems(case, result):
    problems = []
    margins = result.margins
    # While a case holds a lane's link, no entry leaves that lane's queue, so the queue's
    # room does not depend on latencies. One free entry is enough for a row, and an end
    # may wait or be lost.
    held = [(start, end) for _, start, end in case.held_links]
    worst = {}
    for kind, margin, time in margins:
        if restarter_margin(case, kind, time):
            continue
        if kind in ("queue_room", "end_room") and any(start <= time <= end for start, end in held):
            if kind == "queue_room" and margin < 1:
                problems.append(f"{kind} margin {margin} at cycle {time} on a held link")
        elif kind not in worst or margin < worst[kind][0]:
            worst[kind] = (margin, time)
    for kind, (margin, time) in sorted(worst.items()):
        if kind.startswith("window"):
            need = MARGIN_WINDOW
        elif kind in ("turn_wait", "turn_made"):
            need = MARGIN_TURN
        elif kind in ("queue_room", "end_room", "turn_end"):
            need = MARGIN_QUEUE
        else:
            need = MARGIN
        if margin < need:
            problems.append(f"{kind} margin {margin} at cycle {time}")
    return problems


def write_hex(path, tokens, digits):
    with open(path, "w") as handle:
        for token in tokens:
            handle.write(f"{token:0{digits}x}\n")


def write_case(case, result, cycles):
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    entries = [cycles, len(case.resets)]
    for cycle, length in sorted(case.resets):
        entries += [cycle, length]
    entries.append(1 if case.figures else 0)
    write_hex(os.path.join(folder, "case.hex"), [len(entries)] + entries, 8)
    for n, stream in enumerate(case.streams):
        tokens = [len(stream)]
        tokens += [(cycle << 68) | (int(sos) << 64) | (word << 32) | pilot for cycle, sos, word, pilot in stream]
        write_hex(os.path.join(folder, f"stim_{n}.hex"), tokens, 25)
    for n, words in enumerate(result.expected()):
        tokens = [len(words)] + [(int(sos) << 32) | word for sos, word in words]
        write_hex(os.path.join(folder, f"expect_{n}.hex"), tokens, 9)


def summary(case, result, cycles):
    rows = []
    for symbol in result.symbols:
        if symbol.lane == 0:
            group = [s for s in result.symbols if s.tag == symbol.tag and abs(s.start_time - symbol.start_time) < 2000]
            rows.append("/".join(str(s.rows_queued) for s in sorted(group, key=lambda s: s.lane)))
    sent = [k for k in result.kernels if "valid" in k]
    statuses = [f"{k['tag']}:{k['status']:02X}" for k in sent]
    if len(statuses) > 80:
        statuses = statuses[:80] + [f"and {len(statuses) - 80} more"]
    statuses = " ".join(statuses)
    first = sent[0]["taps"] if sent else []
    taps = " ".join(f"{re:+d}{im:+d}j" for re, im in first)
    # Runs with thousands of restarts print their first symbols only.
    if len(rows) > 40:
        rows = rows[:40] + [f"and {len(rows) - 40} more"]
    return (f"{case.name:15s} {case.symbol_count} symbols, {cycles} cycles; rows {' '.join(rows)}; "
            f"kernel status {statuses}; first taps {taps}")


def build(factory):
    case = factory()
    for stream in case.streams:
        stream.sort(key=lambda entry: entry[0])
        cycles = [entry[0] for entry in stream]
        assert len(cycles) == len(set(cycles)), f"{case.name}: two words in one cycle"
        assert not cycles or cycles[0] >= 0
    result = rmc.Model().run(case.streams, case.resets)
    problems = margin_problems(case, result)
    expected = result.expected()
    for timing in ALTERNATIVE_TIMING:
        if case.longest_solve is not None and timing["solve"] > case.longest_solve:
            print(f"  note: {case.name}: held to solves of {case.longest_solve} cycles at most, "
                  f"not run at {timing['solve']}")
            continue
        other = rmc.Model(timing=timing).run(case.streams, case.resets)
        if other.expected() != expected:
            problems.append(f"outcome depends on latencies {timing}")
    for conv_units in (1, 3):
        other = rmc.Model(conv_units=conv_units).run(case.streams, case.resets)
        if other.expected() != expected:
            note = f"outcome differs at CONV_UNITS = {conv_units}"
            if case.name == "workload" or conv_units == 3:
                problems.append(note)
            else:
                print(f"  note: {case.name}: {note}")
    for kernel in result.kernels:
        if kernel["rows"] and kernel["status"] & 0b101 == 0b001:
            problems.append(f"a solved kernel of tag {kernel['tag']} rounds to zero")
    for text, predicate in case.checks:
        if not predicate(result):
            problems.append(f"intent not met: {text}")
    last_input = max(stream[-1][0] for stream in case.streams if stream)
    cycles = max(last_input, result.last_output_time()) + WATCHDOG_MARGIN
    return case, result, cycles, problems


def main(names=None):
    failed = False
    total_cycles = 0
    for factory in CASES:
        name = factory.__name__[len("case_"):]
        if names and name not in names:
            continue
        case, result, cycles, problems = build(factory)
        total_cycles += cycles
        write_case(case, result, cycles)
        print(summary(case, result, cycles))
        for problem in problems:
            print(f"  PROBLEM {case.name}: {problem}")
            failed = True
    print(f"total cycles {total_cycles}")
    return 1 if failed else 0


# CASES OF THE TAG AND CLOSE RULES
# One run plays the scenarios of the tag and close rules in turn, with no reset between them,
# because the bench takes twelve runs at most. The scenarios of the faults before the repair
# reproduce stimulus that was found at the ports, whose cycles count from the first cycle of
# the 20-cycle power-up reset. The vectors count from its release instead.
POWER_UP = 20


def port(cycle):
    return cycle - POWER_UP


def flanked(rng, blockers, level=10000.0):
    """Words of a symbol with one-bin blockers given as (bin, rows).

    Of the six bins beside each blocker, `rows` are null or pilot and give a row each, and
    the others are data.
    """
    types = layout()
    for k, rows in blockers:
        beside = [(k + m) % rmc.BINS for m in (-3, -2, -1, 1, 2, 3)]
        observed = set(rng.choice(beside, rows, replace=False).tolist())
        for j in beside:
            if j not in observed:
                types[j] = rmc.TYPE_DATA
            else:
                types[j] = rmc.TYPE_PILOT if rng.random() < 0.5 else rmc.TYPE_NULL
    return synth_symbol(rng, types, [Blocker(k, 1, level) for k, _ in blockers], LEAKAGE)


def queued_rows(symbols):
    return [row for s in symbols for _, row in s.rows[:s.rows_queued]]


def opening(result, symbol):
    """Symbols that took the same tag as `symbol` within its skew window."""
    return [s for s in result.symbols
            if s.tag == symbol.tag and abs(s.start_time - symbol.start_time) < rmc.SKEW_WINDOW]


def corrected_from(result, symbol, rows):
    """The symbol leaves corrected with the taps of its tag's kernel, which was solved from these rows."""
    kernel = next((k for k in result.kernels if k["tag"] == symbol.tag and k["close"] > symbol.start_time), None)
    return (kernel is not None and rows and kernel["rows"] == len(rows)
            and kernel["sums"] == sum_rows(rows) and not symbol.uncorrected
            and symbol.taps == kernel["taps"] and symbol.output != symbol.words)


def own_rows_everywhere(result):
    """Every symbol of every antenna is corrected with a kernel solved from its own rows alone."""
    symbols = [s for s in result.symbols if s.count == rmc.BINS]
    return len(symbols) == 8 and all(corrected_from(result, s, queued_rows([s])) for s in symbols)


def both_halves_busy(case, antenna, start, blockers):
    """Two symbols back to back on one antenna, so that its lane sends the first while the
    second waits for the output engine. Returns the cycle after the second symbol's last bin.
    """
    following = [None] * 4
    for symbol in range(2):
        starts = [None] * 4
        starts[antenna] = start if symbol == 0 else following[antenna]
        words = flanked(case.rng, blockers)
        following = case.symbol(starts, [words[n] if n == antenna else None for n in range(4)])
    return following[antenna]


def window_found(result, symbol):
    """The symbol's start opened its tag, or joined the window that a start opened less than
    64 cycles before it, rather than taking the newest tag with every tag busy.
    """
    cycle = symbol.start_time - rmc.NOMINAL_TIMING["input"]
    return any(tag == symbol.tag and 0 <= cycle - opened < rmc.SKEW_WINDOW for opened, tag in result.open_tags)


def tag_opened_by(result, symbol):
    """The symbol's start opened its tag at the sequencer."""
    return (symbol.start_time - rmc.NOMINAL_TIMING["input"], symbol.tag) in result.open_tags


# SCENARIOS
# Each scenario places its stimulus from cycle `base` on and adds its own checks.
def owed_end(case, base):
    rng = case.rng

    # A link's late end of a tag must never count for the tag's next use. Under the earlier
    # owed-end rule, with bit 1 of the link's view_tag stuck at 0 where `owed` compared it
    # (drawn on link 2, and links 1 and 3 failed alike), the estimator took the stale end as
    # the link's end of tag 1 and left its rows out. The tag rule now keeps the stopped tag
    # busy until the estimator has taken the cut ends. The scenario plays first, because it
    # was written for a stopped tag with bit 1 set.
    #
    # Short symbols on antenna 0 take tags 0 and 1, antennas 1 to 3 open tag 2 with 300 bins
    # each and stop, and more short symbols on antenna 0 take tags 3 to 7 and 0. Each short
    # symbol is cut by the next, and the last comes once tag 0 is free at every solve time.
    # Tag 2 closes by the deadline, so links 1 to 3 owe its end.
    #
    # Lane 0 is full while it holds the tag of its symbol in progress and that of a cut symbol
    # whose end the estimator has not taken. Each start therefore comes 500 cycles or more after
    # the tag of the symbol before the cut one is freed, and early enough for the cut symbol's
    # tag to close on its end 500 cycles before its deadline. The end of the symbol from 1,500
    # waits behind tag 2, so the next start waits for tag 2's close at about 2,530.
    stopped = [base + 1000, base + 1010, base + 1020]
    case.symbol([None] + stopped, flanked(rng, []), stop={1: 300, 2: 300, 3: 300})
    for start in (600, 900, 1500, 2800, 3400, 4000, 4600, 5200):
        case.symbol([base + start, None, None, None], flanked(rng, []), stop={0: 250})

    # Antenna 0 opens tag 1 again, which antennas 1 to 3 join, so their starts cut the stopped
    # symbols short. Antenna 0 starts again 600 cycles later and opens tag 2 again. It started
    # a cycle after the join while the owed-end rule held, and would now find tag 2 busy a few
    # cycles before the estimator takes the cut ends and frees it.
    reopen = base + 19000
    blockers = [(400, 5), (1300, 4), (2500, 5), (3600, 5)]
    case.symbol([reopen] + [reopen + 30] * 3, flanked(rng, blockers), stop={0: 31})
    case.symbol([reopen + 630, None, None, None], flanked(rng, []), stop={0: 250})

    def owed_ends_discarded(result):
        first = [started_at(result, n, s) for n, s in zip((1, 2, 3), stopped)]
        joined = [started_at(result, n, reopen + 30) for n in (1, 2, 3)]
        opener = started_at(result, 0, reopen)
        reopened = started_at(result, 0, reopen + 630)
        kernel = tag_kernel(result, joined[0])
        rows = queued_rows(joined)
        freed = [(when, cause) for when, tag, busy, cause in getattr(result, "busy_changes", ())
                 if tag == first[0].tag and not busy and first[0].start_time < when < reopened.start_time]
        if not (first[0].tag in (2, 3, 6, 7) and all(s.tag == first[0].tag and s.cut_short for s in first)
                and tag_kernel(result, first[0])["status"] == 0x0B
                and [cause for _, cause in freed] == ["end"] and freed[0][0] > joined[0].start_time
                and reopened.tag == first[0].tag and tag_opened_by(result, reopened)
                and all(s.tag == opener.tag for s in joined) and kernel["status"] == 0xF0
                and not result.refusals and all(corrected_from(result, s, rows) for s in joined)):
            return False

        # A kernel without the rows of any one of these links changes the words.
        for n in (1, 2, 3):
            others = queued_rows([s for s in joined if s.lane != n])
            taps, _ = rmc.solve(sum_rows(others), kernel["regularization"])
            if all(rmc.correct_symbol(s.bins, s.flags, taps) == s.output for s in joined):
                return False
        return True

    case.check("antennas 1 to 3 stop on a tag with bit 1 set, which closes by the deadline and stays busy until "
               "their cut ends are taken after they join the tag before, antenna 0 opens it again with no tag "
               "found busy, and they are corrected with the kernel of all their rows, each link's rows showing "
               "in the words", owed_ends_discarded)


def tag_reuse(case, base):
    rng = case.rng

    # Before the repair the estimator told openings apart by a two-bit tag alone, and a tag
    # value used again made it discard the rows of a new symbol.
    #
    # Four antennas out of step at the nominal period, each on a tag of its own. The rows
    # of every symbol are built before bin 210.
    #
    # The estimator solves the four tags one after the other from antenna 0's end on, so
    # antenna 3's kernel comes after four solves and the passes of antennas 1 to 3. Two rows
    # a blocker keep it 500 cycles ahead of antenna 3's lane deadline at the model's nominal
    # latencies. With five, as in the stimulus found at the ports, the model would send
    # antenna 3 uncorrected and the lanes would not. No row count holds a solve of 2,600
    # cycles, so the long set of latencies, which would send antennas 2 and 3 uncorrected,
    # is left out. The words hold up to a solve of 1,400 cycles, against the design's 745.
    for period in range(2):
        for n in range(4):
            starts = [None] * 4
            starts[n] = port(base + 600 + 100 * n + period * SYMBOL_SPACING)
            case.symbol(starts, flanked(rng, [(20, 2), (80, 2), (140, 2), (200, 2)]))
    case.check("every symbol corrected with the kernel of its own rows", own_rows_everywhere)


def tag_reuse_short(case, base):
    rng = case.rng

    # The fault of tag_reuse, after two antennas stop in mid-symbol.
    #
    # Antenna 3 stops after 300 bins and 11 rows, antenna 0 after 50 bins. Antennas 1 and 2
    # start full symbols, then antenna 0 starts one with 13 rows. Each tag waits for the
    # solve of the one before, so a solve of 2,600 cycles would send antennas 2 and 0
    # uncorrected. The words hold up to 1,600. Antenna 3's symbol stays unfinished until the
    # next scenario cuts it short, long after its tag has closed by the deadline.
    stopped = flanked(rng, [(60, 4), (150, 4), (240, 3)])
    case.symbol([None, None, None, port(base + 600)], [None] * 3 + stopped[3:], stop={3: 300})
    case.symbol([port(base + 1100), None, None, None], flanked(rng, []), stop={0: 50})
    case.symbol([None, port(base + 1200), port(base + 1300), None],
                flanked(rng, [(1000, 5), (2000, 5), (3000, 5)]))
    case.symbol([port(base + 1400), None, None, None], flanked(rng, [(400, 5), (1500, 4), (3200, 4)]))

    def healthy_antenna0(result):
        symbol = started_at(result, 0, port(base + 1400))
        rows = queued_rows([symbol])
        return len(rows) == 13 and corrected_from(result, symbol, rows)

    case.check("antenna 0's full symbol corrected with the kernel of all its 13 rows", healthy_antenna0)


def late_rows(case, base):
    rng = case.rng

    # Before the repair the close deadline started when any link ended, and it cut off rows
    # that lanes in step built later.
    #
    # Antennas 0 to 2 share a tag whose rows come from one blocker near bin 10 and five
    # from bin 2,500 on. Antenna 3 follows out of step, with rows before bin 210.
    spread = [(10, 6)] + [(2500 + 120 * m, 5) for m in range(5)]
    case.symbol([port(base + 600), port(base + 605), port(base + 610), None], flanked(rng, spread))
    case.symbol([None, None, None, port(base + 700)], flanked(rng, [(20, 5), (80, 5), (140, 5), (200, 5)]))

    # Later, antenna 1 stops after 500 bins of a symbol whose rows all lie from bin 3,000 on,
    # and starts again while the others are still sending theirs. The other three symbols
    # have 27, 27 and 26 rows.
    later = base + 28000
    tail = [(3000 + 120 * m, 5) for m in range(5)]
    words = [flanked(rng, [(k, rows + (m < extra)) for m, (k, rows) in enumerate(tail)])[n]
             for n, extra in enumerate((2, 0, 2, 1))]
    case.symbol([port(later + 600), port(later + 610), port(later + 620), port(later + 630)], words,
                stop={1: 500})
    case.symbol([None, port(later + 2100), None, None], flanked(rng, tail))

    def all_rows(result, cycles, lanes):
        symbols = [started_at(result, n, port(cycle)) for n, cycle in zip(lanes, cycles)]
        rows = queued_rows(symbols)
        return all(corrected_from(result, s, rows) for s in symbols)

    case.check("antennas 0 to 2 corrected with all the rows of their tag, antenna 3 with its own",
               lambda r: all_rows(r, (base + 600, base + 605, base + 610), (0, 1, 2))
               and all_rows(r, (base + 700,), (3,)))
    case.check("antennas 0, 2 and 3 corrected with all their 80 rows though antenna 1 stopped",
               lambda r: all_rows(r, (later + 600, later + 620, later + 630), (0, 2, 3))
               and len(queued_rows([started_at(r, n, port(later + 600 + 10 * n)) for n in (0, 2, 3)])) == 80)


def kept_taps(case, base):
    rng = case.rng

    # Before the repair a later kernel overwrote the taps of a waiting half that already had
    # its kernel.
    #
    # Symbol W on antenna 0 alone, then X in the cycle after W's bin 4095, which antennas 1
    # to 3 join. Antenna 2 stops after 2,000 bins.
    case.symbol([port(base + 600), None, None, None], flanked(rng, [(300, 5), (1200, 5), (2900, 5)]))
    x_start = port(base + 4696)
    x_blockers = [(300, 5), (900, 4), (1500, 5), (2500, 4), (3500, 4)]
    case.symbol([x_start, port(base + 4706), port(base + 4706), port(base + 4716)], flanked(rng, x_blockers),
                stop={2: 2000})

    # Antenna 1 restarts within its own skew window, and antenna 2 starts again while X
    # still waits for lane 0's output engine. Lane 1 holds its symbol's tag until the symbol's
    # output starts, about 11,160 cycles in, and would be full at a restart before it, so
    # antenna 1 restarts 1,200 cycles later than at the ports.
    case.symbol([None, port(base + 11796), None, None], flanked(rng, []), stop={1: 50})
    case.symbol([None, port(base + 11846), None, None], flanked(rng, [(700, 5), (2200, 5)]))
    case.symbol([None, None, port(base + 12596), None], flanked(rng, [(700, 5), (2200, 5)]))

    def kept(result):
        symbol = started_at(result, 0, x_start)
        return corrected_from(result, symbol, queued_rows(opening(result, symbol)))

    case.check("X corrected with the taps solved from the rows of its own tag", kept)


def status_record(case, base):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # Before the repair lane 0's status word reported another symbol when the tag value of
    # lane 0's symbol opened again before the word.
    #
    # Antenna 0 sends one symbol alone. Antenna 1 stops after 3,000 bins, and the later
    # starts take new tags while lane 0 still sends its symbol.
    case.symbol([port(base + 600), None, None, None], flanked(rng, blockers))
    case.symbol([None, port(base + 4900), None, None], flanked(rng, blockers), stop={1: 3000})
    case.symbol([None, None, port(base + 9200), None], flanked(rng, blockers))
    case.symbol([None, None, None, port(base + 13500)], flanked(rng, blockers))
    case.symbol([None, port(base + 14600), None, None], flanked(rng, blockers))

    # The word carries the tag's two low bits, which depend on where the scenario plays.
    def own_record(result):
        symbol = started_at(result, 0, port(base + 600))
        kernel = tag_kernel(result, symbol)
        return (kernel["status"] == 0x10
                and [w for _, _, w in result.status_words]
                == [0xCE0E0000 | (symbol.tag & 3) << 28 | kernel["status"] << 8])

    case.check("lane 0's status word shows lanes 1 to 3 missing and the kernel status of its own tag (0x10)",
               own_record)


def join_dropped(case, base):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # The tag that a dropped symbol's start opens must wait for its 64-cycle window. A
    # window that is always over ('window_age == SKEW_WINDOW' stuck at 1 in window_over)
    # closes the tag on the dropping lane's end before antenna 1 joins, and antenna 1 leaves
    # with other words.
    #
    # Lane 2 sends one symbol while the next waits, so it drops the third at its start and
    # queues its end at once. Lane 2 lets its first symbol go at its output start, so it holds
    # one tag and that start opens a tag, which antenna 1 joins 30 cycles later. Lane 0 would
    # hold the tags of both its halves, and its start would take the second one's tag again.
    # The start comes 3,000 cycles after the second symbol, so that the estimator has solved
    # that symbol's tag and takes the new one as soon as it opens, at every solve time.
    dropped_start = both_halves_busy(case, 2, base + 600, blockers) + 3000
    joined_start = dropped_start + 30
    words = flanked(rng, [(500, 5), (1700, 4), (2600, 5), (3400, 4)])
    case.symbol([None, joined_start, dropped_start, None], words)

    def joined(result):
        dropped = started_at(result, 2, dropped_start)
        symbol = started_at(result, 1, joined_start)
        kernel = tag_kernel(result, symbol)
        return (dropped.dropped and tag_opened_by(result, dropped) and symbol.tag == dropped.tag
                and kernel["status"] == 0x60 and kernel["open"] < symbol.start_time
                and corrected_from(result, symbol, queued_rows([symbol])))

    case.check("lane 2 drops the symbol whose start opens a tag, the estimator opens the tag before antenna 1 "
               "joins it 30 cycles later, and the tag closes on both ends with antenna 1 corrected with the "
               "kernel of its own rows", joined)


def member_dropped(case, base):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # A lane that drops a symbol must still send its end. With the lane's event_dropped
    # stuck at 0 no end comes, the tag closes by the deadline and lane 0's status word shows
    # kernel status 0xD8 instead of 0xF0.
    #
    # Lane 1 sends one symbol while the next waits, so it drops the symbol that all four
    # antennas start next. The other three lanes take it.
    start = both_halves_busy(case, 1, base + 600, blockers) + 500
    case.symbol(skewed(start), flanked(rng, [(500, 5), (1700, 4), (2600, 5), (3400, 4)]))

    def dropped_shown(result):
        symbols = [started_at(result, n, s) for n, s in enumerate(skewed(start))]
        kernel = tag_kernel(result, symbols[0])
        rows = queued_rows(symbols)
        word = next(w for _, tag, w in result.status_words if tag == symbols[0].tag)
        return ([s.dropped for s in symbols] == [False, True, False, False]
                and kernel["status"] == 0xF0 and (word >> 16) & 0xF == 0x2 and (word >> 8) & 0xFF == 0xF0
                and all(corrected_from(result, symbols[n], rows) for n in (0, 2, 3)))

    case.check("lane 1 drops a symbol of lane 0's tag, its end is taken, and lane 0's status word shows "
               "the drop with the kernel status of all four ends", dropped_shown)


def late_bins(case, antenna, first, last):
    """Valid data bins without a start on one antenna in every cycle from first to last."""
    for cycle in range(first, last + 1):
        i, q = (int(value) for value in case.rng.integers(-1500, 1500, 2))
        case.streams[antenna].append((cycle, False, rmc.make_bin(rmc.TYPE_DATA, i, q), 0))


def full_lane_queue(case, antenna, start, cuts, held):
    """Symbols on one antenna from start + 100 while another tag holds the estimator, each cut
    short by the next start, which the caller sends at the last of `cuts`.

    The first symbol queues 64 rows, and the ends of the others, which have no rows, fill the
    queue, the lane's link register, the station and the register of a waiting end, so the
    fourth end is lost. The link is taken as held up to start + held.
    """
    starts = [None] * 4
    for first, following in zip([100] + list(cuts), cuts):
        starts[antenna] = port(start + first)
        blockers = [(8 + 9 * m, 5) for m in range(40)] if first == 100 else []
        words = flanked(case.rng, blockers)
        case.symbol(starts, [words[n] if n == antenna else None for n in range(4)],
                    stop={antenna: following - first})
    case.held_links.append((antenna, port(start + 100), port(start + held)))


def late_after_lost_end(case, base):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # Before the repair every bin that an antenna passed after a start of the open tag
    # restarted the close deadline, late bins after bin 4095 included.
    #
    # Antenna 3 holds the estimator with a symbol sent in runs of 300 bins, 900 cycles apart,
    # until its last bin at 16,495. Antenna 1 sends U, V, W and the whole symbol X, each cut
    # short by the next, so X's end is lost, and then late bins until 40,599. The three
    # healthy antennas start at 20,606.
    #
    # In the stimulus found at the ports V's first row filled the queue. The model's queue
    # takes no row once it holds 64 transfers, so W, without rows, adds the end instead.
    #
    # Lane 1 holds U's tag until the estimator takes U's end, and would hold V's too, so that
    # X would take V's tag again and that tag would close on V's end. Z, a symbol with rows
    # that U cuts short, makes lane 1 full at V and W instead, so that they take U's tag again.
    # Z's tag is solved before antenna 3's and frees lane 1 with its kernel, about 1,300 cycles
    # after U's start, and X starts 500 cycles after that and opens a tag of its own. U, V and
    # W therefore start 3,000 cycles later than at the ports, X 4,470 later and antenna 3
    # 100 later.
    case.symbol([None, port(base + 600), None, None], flanked(rng, blockers), stop={1: 3000})
    case.symbol([None, None, None, port(base + 700)], flanked(rng, []), bubbles={3: 300}, pause=900)
    full_lane_queue(case, 1, base + 3600, (500, 515, 530), 6200)
    x_start = port(base + 5600)
    case.symbol([None, x_start, None, None], flanked(rng, []))
    late_bins(case, 1, port(base + 9696), port(base + 40599))
    healthy = [port(base + 20606), None, port(base + 20609), port(base + 20612)]
    case.symbol(healthy, flanked(rng, blockers))

    def closed_in_time(result):
        lost = started_at(result, 1, x_start)
        kernel = tag_kernel(result, lost)
        symbols = [started_at(result, n, healthy[n]) for n in (0, 2, 3)]
        rows = queued_rows(symbols)
        return (lost.end_lost and tag_opened_by(result, lost) and kernel["status"] & 0x08
                and kernel["close"] - kernel["open"] < 1100 and all(corrected_from(result, s, rows) for s in symbols))

    case.check("X's end is lost, the tag that it opens closes by the deadline within 1,100 cycles of opening "
               "though late bins follow, and antennas 0, 2 and 3 are corrected with the kernel of their tag's rows",
               closed_in_time)


def two_on_one_tag(case, base):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # Before the repair the first status word of two lane-0 symbols on one tag freed the tag.
    #
    # Antenna 3 holds the estimator with a symbol sent in runs of 152 bins, 900 cycles apart,
    # and six 60-bin symbols on antennas 1 and 2 and a symbol on antenna 1 sent in runs of 111
    # bins come next. At the ports they took every tag, so that X1 and X2 on antenna 0 took the
    # newest. Now lanes 1 and 2 hold two tags each after their first two 60-bin symbols, and
    # the later starts take those tags again. Y, a 60-bin symbol on antenna 0 that X1 cuts
    # short, keeps its tag busy at link 0 until the estimator comes to it, so lane 0 holds
    # Y's and X1's tags at X2's start and X2 takes X1's tag again. Eight windows open after
    # X1's status word and before X2's, so that the search for a free tag passes X1's tag.
    #
    # The stimulus found at the ports sent X2 in the cycle after X1, which leaves X2's output
    # start next to X1's status word and its transfers next to the tag's close. Here X2 starts
    # while lane 0 still sends X1 and comes in runs of 216 bins, with its rows near bin 4,000,
    # so it takes the kernel while it fills and leaves well after X1. X1's tag is solved after
    # the tags before it, so X1 leaves uncorrected. Antenna 3 came in runs of 164 bins. The
    # tags without rows before X1's now give their kernels 2 cycles after their closes, so
    # antenna 3's runs are shorter, and X1's end and kernel come after X1's status word at
    # every solve time that the generator tries. The eight windows were a whole symbol on
    # antenna 3, which held the estimator, and seven 60-bin symbols on antennas 1 and 2, 200
    # cycles apart. Held ends would make lanes 1 and 2 full, so all eight are 60-bin symbols
    # on antennas 1 and 2, 275 cycles apart, whose tags are freed in turn.
    case.symbol([None, None, None, port(base + 600)], flanked(rng, [(10, 5), (40, 5), (70, 5)]),
                bubbles={3: 152}, pause=900)
    for m in range(6):
        starts = [None] * 4
        starts[1 + m % 2] = port(base + 1000 + 100 * m)
        case.symbol(starts, flanked(rng, []), stop={1: 60, 2: 60})
    case.symbol([None, port(base + 1600), None, None], flanked(rng, blockers), bubbles={1: 111}, pause=900)
    x1, x2 = port(base + 1800), port(base + 20000)
    case.symbol([x1, None, None, None], flanked(rng, blockers))
    case.symbol([x2, None, None, None], flanked(rng, [(4000, 5), (4060, 5)]), bubbles={0: 216}, pause=900)
    for m in range(8):
        starts = [None] * 4
        starts[1 + m % 2] = port(base + 40200 + 275 * m)
        case.symbol(starts, flanked(rng, []), stop={1: 60, 2: 60})
    case.symbol([port(base + 1700), None, None, None], flanked(rng, []), stop={0: 60})

    def second_word(result):
        first, second = started_at(result, 0, x1), started_at(result, 0, x2)
        kernel = tag_kernel(result, first)
        low = (first.tag & 3) << 28
        later = [tag for cycle, tag in result.open_tags if port(base + 40200) <= cycle]
        return (second.tag == first.tag and tag_opened_by(result, first)
                and (x2, 0, first.tag) in result.hidden and kernel["status"] == 0x10 and not second.uncorrected
                and len(later) == 8 and first.tag not in later and (first.tag + 1) % rmc.TAGS in later[-1:]
                and [w for _, _, w in result.status_words] == [0xCF0F0000 | low, 0xCE0E1000 | low])

    case.check("X1 and X2 take one tag, X2 at a start that finds lane 0 full, and X2's status word shows its own "
               "record (lane 0 sent, kernel status 0x10) after eight more windows open and the last one skips "
               "that tag", second_word)


def lost_end_rounds(case, base):
    rng = case.rng
    blockers = [(300, 2), (1200, 2), (2900, 2)]

    # Before the repair a lane-0 symbol whose end was lost kept its tag busy until reset.
    #
    # In each of four rounds antenna 3 holds the estimator with a whole symbol, and antenna 0
    # sends A, B, C and E, each cut short by the next, so E's end is lost. D stops after 100
    # bins and is cut short by the next round. A whole D would end while the link is still
    # held at the model's nominal latencies and not at the short ones, so its end would be
    # lost at some latencies only. The estimator discards the previous D's end just after A's
    # start, and B starts 550 cycles after A, so that lane 0 holds A's tag alone and B opens a
    # tag. Lane 0 then holds A's and B's tags, so C, E and D take B's tag again.
    for start in (600, 25600, 50600, 75600):
        case.symbol([None, None, None, port(base + start)], flanked(rng, []))
        full_lane_queue(case, 0, base + start, (650, 665, 680, 690), 790)
        case.symbol([port(base + start + 690), None, None, None], flanked(rng, []), stop={0: 100})

    # Six windows out of step in each of two symbol periods. Antenna 1 stops twice after 500
    # bins and then sends a whole symbol. Before the repair each round loses B's tag for good,
    # four tags in all, and these windows need six. Each tag's kernel waits for the solves of
    # the tags before it, so the starts are spread over 7,300 cycles, and each blocker gives
    # two rows, to keep every kernel 500 cycles ahead of its lane deadline. Lane 1 holds the
    # tags of both stopped symbols until the first one's kernel, about 6,780 cycles into the
    # period, so the whole symbol starts 500 cycles after that.
    whole = []
    for period in (120600, 158546):
        for offset in (100, 1900):
            case.symbol([None, port(base + period + offset), None, None], flanked(rng, blockers), stop={1: 500})
        for offset, antenna in ((0, 0), (700, 2), (1300, 3), (7300, 1)):
            starts = [None] * 4
            starts[antenna] = port(base + period + offset)
            whole.append((antenna, starts[antenna]))
            case.symbol(starts, flanked(rng, blockers))

    def own_kernels(result):
        lost = [s for s in result.symbols if s.lane == 0 and s.end_lost]
        symbols = [started_at(result, antenna, cycle) for antenna, cycle in whole]
        return (len(lost) == 4 and all(s.cut_short for s in lost)
                and all(corrected_from(result, s, queued_rows([s])) for s in symbols))

    case.check("lane 0 loses the ends of four symbols that it cuts short, and each whole symbol of the last "
               "two periods is corrected with a kernel of its own rows", own_kernels)


def reopen_after_lost_end(case, base, antenna, beside):
    rng = case.rng

    # Before the repair a link whose end of a tag was lost still owed that end once the tag
    # closed by the deadline, so the estimator discarded the link's rows and end of the tag's
    # next use.
    #
    # Antenna 3 holds the estimator with H until its last bin at 26,596. The lane sends P1 with
    # 64 rows, Q, P2 and Y, each after the one before, and Y's end is lost behind P2's end,
    # which waits. Y's tag closes by the deadline with no transfer. 60-bin symbols on the
    # antenna beside Z take the other seven tags, and Z and Z2 then open Y's tag again.
    #
    # The stimulus found at the ports differs as follows. P2 had one row, which filled the
    # queue behind P1's end. The model's queue takes no row once it holds 64 transfers, so Q,
    # one bin cut short by P2, adds an end instead. H came in runs of 300 bins and ended at
    # 16,695, so the kernel of P1's tag came while P2 waited behind P1's output. In runs of 170
    # bins H ends late enough for that kernel to come after P2's output starts at every latency
    # set, and for P1's end to reach the estimator 900 cycles after P1's status word.
    #
    # The lane holds P1's tag until the estimator takes P1's end, so Y would open a tag of its
    # own only if Q and P2 took P1's tag. O, one of the lane's symbols, and W, a whole symbol
    # with rows on antenna 1, therefore open a tag together at 780, which the estimator solves
    # before H's. P1 cuts O short, and the lane holds O's tag until that tag's kernel, about
    # 6,190 cycles in, so Q and P2 find the lane full and take P1's tag again, and Y opens one.
    # At the ports P2 was whole and the lane dropped Y. P2 would then leave right after P1 on
    # P1's tag, and its output start would land in that tag's record next to P1's status word,
    # so P2 stops after 4,000 bins here and Y, a whole symbol, cuts it short.
    #
    # The 60-bin symbols after 22,700 and Z started from 22,800 to 25,000. They now start after
    # Y's status word at CONV_UNITS = 2 (44,340), because Y holds its tag until that word,
    # and one more of them takes P1's tag. The lane beside Z holds the tags of its two 60-bin
    # symbols before the estimator comes to them, so the third takes the second one's tag
    # again, and the later ones come 550 cycles apart, so that each finds the tag of the one
    # before the last freed 500 cycles before and the last one's tag still open for its end.
    # They came on an antenna that sent nothing later, and now come on the antenna beside Z,
    # whose start cuts the last one short, so that no stopped symbol holds a tag into the next
    # scenario.
    early = [None] * 4
    early[antenna] = early[1] = port(base + 780)
    words = flanked(rng, [(300, 5), (1200, 5), (2900, 5)])
    case.symbol(early, words, stop={antenna: 100})
    case.symbol([None, None, None, port(base + 900)], flanked(rng, []), bubbles={3: 170}, pause=900)
    cycles = {}
    for name, start, blockers, stop in (("P1", 1000, [(8 + 9 * m, 5) for m in range(40)], None),
                                        ("Q", 5096, [], 1), ("P2", 5097, [], 4000), ("Y", 9193, [], None)):
        starts = [None] * 4
        starts[antenna] = cycles[name] = port(base + start)
        words = flanked(rng, blockers)
        case.symbol(starts, [words[n] if n == antenna else None for n in range(4)],
                    stop=None if stop is None else {antenna: stop})
    case.held_links.append((antenna, cycles["P1"], cycles["Y"] + rmc.BINS + 100))

    for start in (22500, 22600, 22700, 44700, 45250, 45800, 46350, 46900):
        starts = [None] * 4
        starts[beside] = port(base + start)
        case.symbol(starts, flanked(rng, []), stop={beside: 60})
    reopen = port(base + 47450)
    starts = [None] * 4
    starts[antenna] = starts[beside] = reopen
    case.symbol(starts, flanked(rng, [(300, 6), (1200, 6), (2900, 5)]))

    def both_ends(result):
        lost = started_at(result, antenna, cycles["Y"])
        symbols = [started_at(result, n, reopen) for n in (antenna, beside)]
        rows = queued_rows(symbols)
        lane0 = symbols[0] if antenna == 0 else symbols[1]
        word = next((w for time, _, w in result.status_words if time == lane0.free_time + 2), None)
        members = (1 << antenna) | (1 << beside)
        others = 0xF & ~members
        return (lost.end_lost and tag_opened_by(result, lost)
                and tag_kernel(result, lost)["status"] == 0x0B
                and symbols[0].tag == lost.tag and tag_opened_by(result, symbols[0])
                and all(s.rows_queued for s in symbols)
                and tag_kernel(result, lane0)["status"] == members << 4
                and all(corrected_from(result, s, rows) for s in symbols)
                and word == 0xC0000000 | (lane0.tag & 3) << 28 | others << 24 | others << 16 | members << 12)

    case.check("Y opens a tag and its end is lost, the tag closes by the deadline, and Z and Z2 open it again "
               "and are corrected with the kernel of all their rows (34 at the frozen mask), their tag closed on "
               "both ends, as lane 0's status word shows", both_ends)


def lost_end_reopened(case, base):
    reopen_after_lost_end(case, base, 0, 2)


def lost_end_reopened_lane2(case, base):
    reopen_after_lost_end(case, base, 2, 0)


def cut_end_after_reopen(case, base, antenna, beside, fillers):
    rng = case.rng
    blockers = [(300, 5), (1200, 5), (2900, 5)]

    # Before the repair the late end of a tag's earlier use landed in the tag's new status
    # record once the lane had started a symbol with the tag again.
    #
    # The lane sends S1, whose rows pass the cap, and stops after 3,000 bins, so the tag that it
    # shares with the other antennas closes by the deadline without S1's end. Six 60-bin
    # symbols take the next six tags. S2 cuts S1 short at 12,000 and takes the eighth, which
    # antenna 3 joins with a symbol that keeps the estimator on it until about 41,100. S3
    # starts two cycles after S2, before S1's cut end reaches the top, and leaves uncorrected
    # by the lane deadline.
    #
    # The stimulus found at the ports differs as follows. S1's blockers were nine bins apart,
    # which leaves only 4 free entries in the queue while the estimator takes the rows, so they
    # are 60 apart here. Antenna 3 came in runs of 200 bins and ended at about 36,100, before
    # the model sends S3's status word at CONV_UNITS = 2 (38,921), so its runs are 160 bins
    # long here. The 60-bin symbols started at 10,000 on two antennas that sent nothing later.
    # They now come on antennas that start again in the scenario, so that no stopped symbol
    # holds a tag into the next one, and from 9,900, so that the first one's tag is free 500
    # cycles before S3 takes it.
    first = port(base + 600)
    starts = [first if n != beside else None for n in range(4)]
    stopped = flanked(rng, [(8 + 60 * m, 6 if m < 21 else 5) for m in range(50)])
    others = flanked(rng, blockers)
    case.symbol(starts, [stopped[n] if n == antenna else others[n] for n in range(4)], stop={antenna: 3000})
    for filler, cycle in fillers:
        starts = [None] * 4
        starts[filler] = port(base + cycle)
        case.symbol(starts, flanked(rng, []), stop={filler: 60})

    starts = [None] * 4
    starts[antenna] = port(base + 12000)
    words = flanked(rng, [])
    case.symbol(starts, [words[n] if n == antenna else None for n in range(4)], stop={antenna: 2})
    case.symbol([None, None, None, port(base + 12001)], flanked(rng, blockers), bubbles={3: 160}, pause=1000)
    reopen = port(base + 12600)
    starts = [None] * 4
    starts[antenna] = reopen
    if beside is not None:
        starts[beside] = reopen
    case.symbol(starts, flanked(rng, blockers))

    def own_record(result):
        cut = started_at(result, antenna, first)
        lane0 = started_at(result, 0, reopen)
        word = next((w for time, _, w in result.status_words if time == lane0.free_time + 2), None)
        return (cut.cut_short and cut.rows_queued == 64 and cut.rows_dropped > 0
                and tag_kernel(result, cut)["status"] & (0x08 | 1 << 4 + antenna) == 0x08
                and lane0.uncorrected and word == 0xCF0F0000 | (lane0.tag & 3) << 28)

    case.check("S1's tag closes by the deadline without its end, and lane 0's status word of S3's tag shows "
               "the symbol uncorrected, no end and no dropped rows", own_record)


def late_cut_end(case, base):
    # All six 60-bin symbols come on antenna 3, 550 cycles apart, so that each finds the tag of
    # the one before the last freed 500 cycles before and the last one's tag still open for its
    # end.
    fillers = [(3, 8700 + 550 * m) for m in range(6)]
    cut_end_after_reopen(case, base, 0, None, fillers)


def late_cut_end_lane2(case, base):
    # The 60-bin symbols alternate between antennas 0 and 3, 275 cycles apart.
    fillers = [((0, 3)[m % 2], 9500 + 275 * m) for m in range(6)]
    cut_end_after_reopen(case, base, 2, 0, fillers)


def two_restarters(case, base):
    rng = case.rng

    # Before the repair a lane that kept four tags busy opened no window, and the ends of two
    # antennas that restart every few cycles could keep every tag busy, so that the pair at
    # 39,678 left with other words.
    #
    # Antenna 0 starts a 9-bin symbol every 10 cycles from 2,090 to 114,430 and antenna 3 a
    # 60-bin symbol every 100 cycles, each cut short by the next. Antennas 1 and 2 start whole
    # symbols together at 2,424, 39,678 and 78,492. Neither restarter holds more than two tags,
    # so every pair finds a free tag. Antenna 3 opens a window whenever it holds one tag at its
    # start, and a pair may join that window or see antenna 3 join its own. The restarters'
    # symbols have no rows, so each pair is still corrected with the kernel of its own rows.
    #
    # One draw of words serves each 100-cycle period, antenna 3's symbol and antenna 0's ten,
    # to keep the generator fast. Their bins are never sent.
    last_restart = 114430
    for period in range(2090, last_restart + 1, 100):
        words = flanked(rng, [])
        case.symbol([None, None, None, port(base + period)], [None, None, None, words[3]], stop={3: 60})
        for cycle in range(period, min(period + 100, last_restart + 1), 10):
            case.symbol([port(base + cycle), None, None, None], [words[0], None, None, None], stop={0: 9})

    pairs = []
    for cycle, blockers in ((2424, [(300, 5), (1200, 5), (2900, 5)]),
                            (39678, [(400, 6), (1500, 5), (3200, 5)]),
                            (78492, [(500, 6), (1700, 6), (2600, 6)])):
        pairs.append(port(base + cycle))
        case.symbol([None, pairs[-1], pairs[-1], None], flanked(rng, blockers))

    def own_rows(result):
        timing = rmc.NOMINAL_TIMING
        for cycle in pairs:
            symbols = [started_at(result, n, cycle) for n in (1, 2)]
            kernel = tag_kernel(result, symbols[0])
            rows = queued_rows(symbols)
            if not (symbols[1].tag == symbols[0].tag and window_found(result, symbols[0])
                    and {1, 2} <= set(kernel["members"]) and kernel["status"] & 0x68 == 0x60
                    and all(corrected_from(result, s, rows) for s in symbols)):
                return False
            for s in symbols:
                first_bin = s.output_start + timing["output"] + 1
                if first_bin - (s.last_bin_time - timing["input"]) > 7000:
                    return False
        return True

    case.check("each pair of antennas 1 and 2 opens a tag or joins an open window, whose tag closes on the ends "
               "of its members, lanes 1 and 2 among them, and both are corrected with the kernel of their own rows, "
               "the first bin within 7,000 cycles of the last input bin", own_rows)

    span = (port(base + 2090), port(base + last_restart + 5000))

    def restarters_full(result):
        held = [count for when, _, count in result.held_changes if span[0] <= when < span[1]]
        hidden = {lane for cycle, lane, _ in result.hidden if span[0] <= cycle < span[1]}
        return max(held) == 2 and hidden == {0, 3}

    case.check("no lane holds more than two tags, and some of the starts of lanes 0 and 3 find them full",
               restarters_full)
    case.restarter_spans.append(span + (pairs,))


# COMPOSITE RUN
# Scenarios start 80,000 cycles apart unless SPANS gives another span. Of the first ten,
# tag_reuse sends its last word latest, about 65,000 cycles after its start, and about 77,000
# at CONV_UNITS = 1. lost_end_rounds takes 200,000 cycles. The last words of lost_end_reopened
# and late_cut_end come about 68,600 and 58,800 cycles after their starts. two_restarters
# restarts until 114,430 cycles after its start, and its last kernel comes about 1,050 later.
SCENARIO_SPACING = 80000
SCENARIOS = [(owed_end, 1308), (tag_reuse, 1301), (tag_reuse_short, 1302), (late_rows, 1303),
             (kept_taps, 1304), (status_record, 1305), (join_dropped, 1306), (member_dropped, 1307),
             (late_after_lost_end, 1309), (two_on_one_tag, 1310), (lost_end_rounds, 1311),
             (lost_end_reopened, 1312), (lost_end_reopened_lane2, 1313), (late_cut_end, 1314),
             (late_cut_end_lane2, 1315)]
SPANS = {lost_end_rounds: 200000, lost_end_reopened: 80000, lost_end_reopened_lane2: 80000, late_cut_end: 70000,
         late_cut_end_lane2: 70000}


def within(result, low, high):
    """The result with only the symbols, kernels, status words and openings from cycle low to high."""
    part = copy.copy(result)
    part.symbols = [s for s in result.symbols if low <= s.start_time < high]
    part.kernels = [k for k in result.kernels if low <= k["close"] < high]
    part.status_words = [w for w in result.status_words if low <= w[0] < high]
    part.open_tags = [o for o in result.open_tags if low <= o[0] < high]
    part.refusals = [r for r in result.refusals if low <= r[0] < high]
    part.uncorrected_starts = [u for u in result.uncorrected_starts if low <= u[2] < high]
    return part


def finished(result, low, high):
    """Every tag opened from cycle low on has its kernel, and every symbol started then has left
    with its status word, before cycle high.
    """
    kernels = [k for k in result.kernels if low <= k["open"] < high]
    if any("valid" not in k or k["valid"] + rmc.NOMINAL_TIMING["broadcast"] >= high for k in kernels):
        return False
    opened = [tag for cycle, tag in result.open_tags if low <= cycle < high]
    if sorted(opened) != sorted(k["tag"] for k in kernels):
        return False
    symbols = [s for s in result.symbols if low <= s.start_time < high]
    return all(s.free_time is None or s.free_time + 2 < high for s in symbols)


def case_tag_rules():
    case = Case("tag_rules", SCENARIOS[0][1])

    # Each scenario keeps the seed of the run that it once was, so its words stay the same.
    # tag_reuse and tag_reuse_short hold their words up to solves of 1,400 and 1,600 cycles,
    # so the run is held to the smaller.
    case.longest_solve = 1400
    high = 0
    for scenario, seed in SCENARIOS:
        low = high
        high = low + SPANS.get(scenario, SCENARIO_SPACING)
        case.rng = np.random.default_rng(seed)
        first = len(case.checks)
        scenario(case, low)
        name = scenario.__name__
        case.checks[first:] = [(f"{name}: {text}", lambda r, p=predicate, a=low, b=high: p(within(r, a, b)))
                               for text, predicate in case.checks[first:]]
        case.check(f"{name}: kernels, words and status words over before cycle {high}",
                   lambda r, a=low, b=high: finished(r, a, b))
    return case


CASES += [case_tag_rules]


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
