import heapq
import math
from bisect import bisect_right
from collections import deque

# SYMBOL AND FORMATS
BINS = 4096
TAPS = 7
ROW_CAP = 64
QUEUE_DEPTH = 64
LINK_ENTRIES = 2   # the lane's link register and the top's station
ENTRIES = 35
SUM_WIDTH = 40
TYPE_DATA, TYPE_PILOT, TYPE_NULL, TYPE_CONFIG = 0, 1, 2, 3
TAG_BITS = 3
TAGS = 1 << TAG_BITS
COUNT_MAX = 3      # the top's two-bit counts of each lane and tag
LANE_TAGS = 2      # tags held by one lane that make its starts take their own tags

# DEADLINES AND WINDOWS
SKEW_WINDOW = 64
CLOSE_WAIT = 1024
KERNEL_WAIT = 6400
PASS_CYCLES = 35
EMPTY_SOLVE = 2     # close to kernel_valid of a tag without rows
IDLE_WAIT = 255     # empty station cycles in a row that turn a lane's end counts
TAKEN_WAIT = 96     # transfers taken from the station that do the same

# CONFIGURATION
THRESHOLD_RESET = 1 << 24
LAMBDA_RESET = 256
LAMBDA_FLOOR = 16
ENABLE_RESET = 1

SEED = {2: 7502999, 3: 6341192, 4: 5592405, 5: 5058521, 6: 4653163, 7: 4331859}

# Latencies that the cases must not depend on, which the case generator checks by
# running other sets. The specification fixes the solve at 745 cycles, but the cases
# hold from 400 to 2,600, so only the bench's kernel latency check relies on it.
NOMINAL_TIMING = {
    "input": 2,        # port to lane
    "row": 3,          # last bin of a row's window to the queue
    "link": 3,         # queue to the estimator's link head
    "station": 2,      # one transfer every other cycle
    "solve": 1300,     # close to kernel_valid of a tag with rows
    "broadcast": 3,    # kernel_valid to the tap registers
    "output": 40,      # start of output to the first bin at the lane
    "start_view": 3,   # port to the estimator's view of a start and its tag
    "bin_view": 3,     # port to the estimator's view of a bin
    "busy": 1,         # a busy bit's set or clear to the sequencer
}


# ARITHMETIC
def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if value < low else high if value > high else value


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def shift_left(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def wrap(value, width=SUM_WIDTH):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def conj_mul(u, v):
    return (u[0] * v[0] + u[1] * v[1], u[0] * v[1] - u[1] * v[0])


def mul(u, v):
    return (u[0] * v[0] - u[1] * v[1], u[0] * v[1] + u[1] * v[0])


# WORDS
def split_bin(word):
    return (word >> 30) & 3, signed(word >> 15, 15), signed(word, 15)


def make_bin(kind, i, q):
    return (kind << 30) | ((i & 0x7FFF) << 15) | (q & 0x7FFF)


def split_pilot(word):
    return signed(word >> 16, 16), signed(word, 16)


def make_pilot(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def make_config(address, data):
    return (TYPE_CONFIG << 30) | ((address & 0xF) << 26) | (data & 0xFFFF)


# DETECTOR, MASK AND ROWS
ROW_ORDER = list(range(3, BINS - 3)) + [4093, 4094, 4095, 0, 1, 2]


def blocker_flag(i, q, threshold):
    return i * i + q * q > threshold


def neighbour_class(flags, k):
    """Return 'edge', 'gap' or None for bin k of a symbol's mask."""
    if flags[k]:
        return None
    left = flags[(k - 1) % BINS] or flags[(k - 2) % BINS] or flags[(k - 3) % BINS]
    right = flags[(k + 1) % BINS] or flags[(k + 2) % BINS] or flags[(k + 3) % BINS]
    if left and right:
        return "gap"
    if left or right:
        return "edge"
    return None


def blocker_value(bins, flags, n):
    n %= BINS
    if flags[n]:
        return bins[n][1], bins[n][2]
    return 0, 0


def observation_row(bins, pilots, flags, k):
    """Row slots 0 to 7 of bin k as (i, q) pairs, or None when k gives no row."""
    if neighbour_class(flags, k) != "edge":
        return None
    kind, i, q = bins[k]
    if kind == TYPE_NULL:
        residual = (i, q)
    elif kind == TYPE_PILOT:
        pilot_i, pilot_q = pilots[k]
        residual = (sat(i - pilot_i, 16), sat(q - pilot_q, 16))
    else:
        return None
    return [residual] + [blocker_value(bins, flags, k + 3 - j) for j in range(TAPS)]


def symbol_rows(bins, pilots, flags):
    """Candidate rows of a whole symbol in row order, as (k, row)."""
    rows = []
    for k in ROW_ORDER:
        row = observation_row(bins, pilots, flags, k)
        if row is not None:
            rows.append((k, row))
    return rows


# LANE CONVOLUTION
def correct_symbol(bins, flags, taps):
    words = []
    for k in range(BINS):
        kind, i, q = bins[k]
        if neighbour_class(flags, k) == "edge":
            acc_re = acc_im = 0
            for j in range(TAPS):
                b_i, b_q = blocker_value(bins, flags, k + 3 - j)
                tap_re, tap_im = taps[j]
                acc_re += tap_re * b_i - tap_im * b_q
                acc_im += tap_re * b_q + tap_im * b_i
            i = sat(i - ((acc_re + (1 << 13)) >> 14), 15)
            q = sat(q - ((acc_im + (1 << 13)) >> 14), 15)
        words.append(make_bin(kind, i, q))
    return words


# ESTIMATOR ARITHMETIC
GRAM_INDEX = {}
for _j in range(TAPS):
    for _l in range(_j, TAPS):
        GRAM_INDEX[(_j, _l)] = len(GRAM_INDEX)
CROSS_BASE = len(GRAM_INDEX)


def empty_sums():
    return [[0, 0] for _ in range(ENTRIES)]


def accumulate(sums, row):
    residual, x = row[0], row[1:]
    for (j, l), index in GRAM_INDEX.items():
        re, im = conj_mul(x[j], x[l])
        sums[index][0] = wrap(sums[index][0] + re)
        sums[index][1] = wrap(sums[index][1] + im)
    for j in range(TAPS):
        re, im = conj_mul(x[j], residual)
        sums[CROSS_BASE + j][0] = wrap(sums[CROSS_BASE + j][0] + re)
        sums[CROSS_BASE + j][1] = wrap(sums[CROSS_BASE + j][1] + im)


def rsqrt(d):
    e = 24 - d.bit_length()
    if e % 2:
        e -= 1
    big_d = shift_left(d, e)
    y = SEED[big_d >> 21]
    for _ in range(4):
        t1 = (y * y) >> 22
        t2 = (big_d * t1) >> 24
        y = (y * (3 * (1 << 22) - t2)) >> 23
    return y, e // 2


def scale(z, y, p, width):
    return sat(shift_right(sat(z, 32) * y, 22 - p), width)


ZERO_KERNEL = [(0, 0)] * TAPS


def solve(sums, regularization, trace=None):
    """Taps and the solve's status bits (0 zero, 2 pivot) from the 35 sums.

    trace, when a dict, receives the pivots, the threshold and the shift.
    """
    lambda_eff = regularization << 16
    gram = {}
    for (j, l), index in GRAM_INDEX.items():
        re, im = sums[index]
        if j == l:
            re += lambda_eff
        gram[(j, l)] = (re, im)
    largest = max(gram[(j, j)][0] for j in range(TAPS))
    s = largest.bit_length() - 24
    a = {key: (sat(shift_right(re, s), 26), sat(shift_right(im, s), 26))
         for key, (re, im) in gram.items()}
    cross = [(sat(shift_right(sums[CROSS_BASE + j][0], s), 32),
              sat(shift_right(sums[CROSS_BASE + j][1], s), 32)) for j in range(TAPS)]
    thr = shift_right(lambda_eff, s) >> 1
    if trace is not None:
        trace.update(shift=s, thr=thr, pivots=[])

    def full(i, j):
        if i <= j:
            return a[(i, j)]
        re, im = a[(j, i)]
        return re, -im

    # CHOLESKY
    lower = {}
    roots = []
    for j in range(TAPS):
        acc = full(j, j)[0] << 24
        for k in range(j):
            re, im = lower[(j, k)]
            acc -= re * re + im * im
        d = acc >> 24
        if trace is not None:
            trace["pivots"].append(d)
        if d <= 0 or d < thr:
            return list(ZERO_KERNEL), 0b101
        y, p = rsqrt(d)
        roots.append((y, p))
        for i in range(j + 1, TAPS):
            re, im = full(i, j)
            acc_re, acc_im = re << 24, im << 24
            for k in range(j):
                prod = mul(lower[(i, k)], (lower[(j, k)][0], -lower[(j, k)][1]))
                acc_re -= prod[0]
                acc_im -= prod[1]
            lower[(i, j)] = (scale(acc_re >> 24, y, p, 26), scale(acc_im >> 24, y, p, 26))

    # FORWARD SUBSTITUTION
    forward = []
    for j in range(TAPS):
        acc_re, acc_im = cross[j][0] << 24, cross[j][1] << 24
        for k in range(j):
            prod = mul(lower[(j, k)], forward[k])
            acc_re -= prod[0]
            acc_im -= prod[1]
        y, p = roots[j]
        forward.append((scale(acc_re >> 24, y, p, 32), scale(acc_im >> 24, y, p, 32)))

    # BACK SUBSTITUTION
    t = [None] * TAPS
    for j in range(TAPS - 1, -1, -1):
        acc_re, acc_im = forward[j][0] << 24, forward[j][1] << 24
        for k in range(j + 1, TAPS):
            prod = conj_mul(lower[(k, j)], t[k])
            acc_re -= prod[0]
            acc_im -= prod[1]
        y, p = roots[j]
        t[j] = (scale(acc_re >> 24, y, p, 32), scale(acc_im >> 24, y, p, 32))

    taps = [(sat((re + (1 << 9)) >> 10, 16), sat((im + (1 << 9)) >> 10, 16)) for re, im in t]
    # Bit 0 is read as "every tap is zero", whatever the cause.
    status = 0b001 if all(tap == (0, 0) for tap in taps) else 0
    return taps, status


# TIMING SIMULATION
class Transfer:
    __slots__ = ("lane", "tag", "eos", "row", "fields", "ready", "head", "taken", "symbol")

    def __init__(self, lane, tag, eos, row, fields, ready, symbol):
        self.lane = lane
        self.tag = tag
        self.eos = eos
        self.row = row
        self.fields = fields
        self.ready = ready
        self.head = None
        self.taken = None
        self.symbol = symbol


class Symbol:
    def __init__(self, lane, tag, threshold, enable, start_time, sequence):
        self.lane = lane
        self.tag = tag
        self.threshold = threshold
        self.enable = enable
        self.start_time = start_time
        self.sequence = sequence
        self.half = None
        self.state = "filling"
        self.count = 0
        self.bins = [None] * BINS
        self.pilots = [None] * BINS
        self.words = [None] * BINS
        self.flags = [False] * BINS
        self.rows = []
        self.rows_queued = 0
        self.rows_dropped = 0
        self.cut_short = False
        self.dropped = False
        self.late_bins = False
        self.end_lost = False
        self.complete_time = None
        self.last_bin_time = None
        self.taps = None
        self.taps_time = None
        self.ignored_kernels = 0
        self.output_start = None
        self.free_time = None
        self.uncorrected = None
        self.output = None

    def end_fields(self):
        value = self.rows_queued | (min(self.rows_dropped, 4095) << 7)
        value |= self.cut_short << 19
        value |= self.dropped << 20
        value |= (not self.enable) << 21
        value |= self.late_bins << 22
        return value


class Lane:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.reset()

    def reset(self):
        self.halves = [None, None]
        self.current = None
        self.last_half = 1
        self.after_reset = True
        self.late_bins = False
        self.queue = deque()
        self.last_take = -10
        self.engine_free = -1
        self.sequence = 0

    # INPUT
    def half_free(self, h, t):
        symbol = self.halves[h]
        if symbol is None:
            return True
        return symbol.state == "sending" and symbol.free_time <= t

    def start(self, t, tag, threshold, enable):
        model = self.model
        reuse = None
        current = self.current
        if current is not None and current.count < BINS:
            if current.half is not None:
                current.cut_short = True
                current.state = "cut"
                reuse = current.half
                self.halves[reuse] = None
                self.push_end(t, current)
        self.sequence += 1
        symbol = Symbol(self.index, tag, threshold, enable, t, self.sequence)
        symbol.late_bins = self.late_bins
        self.late_bins = False
        self.after_reset = False
        self.current = symbol
        model.symbols.append(symbol)
        for delivery in model.deliveries.get(tag, ()):
            model.start_margins.append((symbol, abs(delivery - t), t))
        if reuse is None:
            for h in (0, 1):
                held = self.halves[h]
                if held is not None and held.state == "sending":
                    model.margin("half_free", abs(t - held.free_time), t)
            free = [h for h in (0, 1) if self.half_free(h, t)]
            if len(free) == 2:
                reuse = 1 - self.last_half
            elif free:
                reuse = free[0]
        if reuse is None:
            # The end of a dropped symbol is queued at its start, because none
            # of its bins are kept.
            symbol.dropped = True
            symbol.state = "dropped"
            self.push_end(t, symbol)
        else:
            symbol.half = reuse
            self.halves[reuse] = symbol
            self.last_half = reuse
        return symbol

    def take_bin(self, t, word, pilot):
        symbol = self.current
        if symbol is None or symbol.count >= BINS:
            if not self.after_reset:
                self.late_bins = True
            return
        n = symbol.count
        symbol.count += 1
        if n == BINS - 1:
            self.model.busy.last_input_bin(t, self.index, symbol)
        if symbol.dropped:
            return
        kind, i, q = split_bin(word)
        symbol.bins[n] = (kind, i, q)
        symbol.words[n] = word
        symbol.pilots[n] = split_pilot(pilot)
        symbol.flags[n] = blocker_flag(i, q, symbol.threshold)
        push_time = t + self.model.timing["row"]
        if n >= 6:
            self.try_row(symbol, n - 3, push_time)
        if n == BINS - 1:
            for offset, k in enumerate((4093, 4094, 4095, 0, 1, 2)):
                self.try_row(symbol, k, push_time + 1 + offset)
            symbol.complete_time = t
            symbol.last_bin_time = t
            symbol.state = "waiting"
            self.push_end(push_time + 7, symbol)

    def try_row(self, symbol, k, t):
        row = observation_row(symbol.bins, symbol.pilots, symbol.flags, k)
        if row is None:
            return
        symbol.rows.append((k, row))
        if symbol.rows_queued >= ROW_CAP:
            symbol.rows_dropped += 1
            return
        room = QUEUE_DEPTH - len(self.queue)
        self.model.margin("queue_room", room, t)
        if room <= 0:
            symbol.rows_dropped += 1
            return
        symbol.rows_queued += 1
        self.push(Transfer(self.index, symbol.tag, False, row, None, t + self.model.timing["link"], symbol))

    def push_end(self, t, symbol):
        # An end that finds the queue, the link register and the station full waits in a
        # register of its own, and a second end that comes while one waits is lost.
        room = QUEUE_DEPTH + LINK_ENTRIES - len(self.queue)
        self.model.margin("end_room", room, t)
        if room < 0:
            symbol.end_lost = True
            return
        self.push(Transfer(self.index, symbol.tag, True, None, symbol.end_fields(),
                           t + self.model.timing["link"], symbol))

    def push(self, transfer):
        if not self.queue:
            transfer.head = max(transfer.ready, self.last_take + self.model.timing["station"])
            self.model.estimator.head_arrived(self.index, transfer)
        self.queue.append(transfer)

    def pop(self, t):
        transfer = self.queue.popleft()
        transfer.taken = t
        self.last_take = t
        self.model.busy.taken(t, self.index, transfer)
        if self.queue:
            following = self.queue[0]
            following.head = max(following.ready, t + self.model.timing["station"])
            self.model.estimator.head_arrived(self.index, following)
        return transfer

    # KERNEL
    def take_kernel(self, t, tag, taps):
        model = self.model
        for symbol in self.halves:
            if symbol is None or symbol.tag != tag:
                continue
            # A half that is still filling takes every kernel of its tag, and a
            # waiting half only its first, so later kernels leave written taps alone.
            if symbol.state == "filling" or (symbol.state == "waiting" and symbol.taps is None):
                symbol.taps = taps
                symbol.taps_time = t
                if symbol.enable and symbol.state == "waiting":
                    model.margin("kernel_vs_deadline", symbol.last_bin_time + KERNEL_WAIT - t, t)
            elif symbol.state == "waiting":
                symbol.ignored_kernels += 1
                model.margin("kernel_vs_last_bin", t - symbol.complete_time, t)
            elif symbol.state == "sending" and symbol.enable:
                # A symbol with enable 0 leaves unchanged whenever its kernel comes.
                model.margin("kernel_vs_output", abs(t - symbol.output_start), t)

    # OUTPUT
    def ready_time(self, symbol):
        # A half that is still waiting after its deadline, behind the engine,
        # takes a kernel that arrives before its output starts.
        start = max(symbol.complete_time, self.engine_free)
        other = self.halves[1 - symbol.half]
        if other is not None and other.sequence < symbol.sequence:
            if other.state == "waiting":
                return math.inf
            if other.state == "sending":
                start = max(start, other.free_time + 1)
        if symbol.taps is not None:
            return max(start, symbol.taps_time)
        if not symbol.enable:
            return start
        return max(start, symbol.last_bin_time + KERNEL_WAIT)

    def next_time(self):
        best = math.inf
        for symbol in self.halves:
            if symbol is not None and symbol.state == "waiting":
                best = min(best, self.ready_time(symbol))
        return best

    def step(self, t):
        for symbol in sorted((s for s in self.halves if s is not None and s.state == "waiting"),
                             key=lambda s: s.sequence):
            if self.ready_time(symbol) <= t:
                self.start_output(symbol, t)

    def start_output(self, symbol, t):
        model = self.model
        symbol.state = "sending"
        symbol.output_start = t
        # A symbol with enable 0 leaves unchanged and is flagged like one
        # without taps, because both leave without their kernel. Its rows are
        # still queued and solved.
        symbol.uncorrected = not (symbol.enable and symbol.taps is not None)
        if symbol.uncorrected:
            model.uncorrected_starts.append((self.index, symbol.tag, t))
        if symbol.enable and symbol.taps is not None:
            words = correct_symbol(symbol.bins, symbol.flags, symbol.taps)
        else:
            words = list(symbol.words)
        symbol.output = words
        interval = model.bin_interval
        first = t + model.timing["output"]
        symbol.free_time = first + (BINS - 1) * interval
        self.engine_free = symbol.free_time + 1
        port = model.outputs[self.index]
        for n, word in enumerate(words):
            port.append((first + n * interval + 1, n == 0, word))
        model.pending_starts.append((first + 1, self.index, symbol))
        # Lanes 1 to 3 let the tag go as the symbol starts to leave, in the cycle before out_sos.
        # Lane 0 keeps it until its last bin, where the status word is captured.
        model.busy.left(symbol.free_time if self.index == 0 else first, self.index, symbol.tag)
        if self.index == 0:
            model.schedule_status(symbol.free_time + 2, symbol)


class Estimator:
    """Row intake, tag order, passes, closes and solves.

    The estimator learns of starts, joins and bins from the sequencer's lane-input
    registers, `start_view` and `bin_view` cycles after the port.
    """

    def __init__(self, model):
        self.model = model
        self.regularization = [LAMBDA_RESET] * TAGS
        self.reset()

    def reset(self):
        # SEQUENCER VIEW
        self.announcements = deque()
        self.order = deque()                  # outstanding tags in the order they opened
        self.outstanding = set()
        self.members = [set() for _ in range(TAGS)]
        self.opened_at = [None] * TAGS
        self.newest = None
        self.bins = [[] for _ in range(4)]    # (tag, view times) for each start

        # WORK ON ONE TAG
        self.current = None
        self.is_open = False
        self.open_time = None
        self.ended = [False] * 4
        self.end_times = [None] * 4
        self.count_from = None
        self.credit = 0
        self.idle_since = None
        self.end_mask = 0
        self.has_rows = False
        self.sums = empty_sums()
        self.open_rows = []
        self.pass_end = -1
        self.solving = None
        self.time = -1
        self.watch = [None] * 4
        self.last_closed = None
        self.close_time = None
        self.live_at_close = set()            # members that had not ended at the last close

    # SEQUENCER INPUTS
    def announce(self, view, antennas, tag, opened):
        self.announcements.append((view, tuple(antennas), tag, opened))
        for antenna in antennas:
            self.bins[antenna].append((tag, []))

    def bin_seen(self, antenna, view):
        # Only bins 0 to 4095 of the antenna's symbol count for its tag: the start is the
        # first bin of its own symbol, and late bins after bin 4095 count for no tag.
        if self.bins[antenna] and len(self.bins[antenna][-1][1]) < BINS:
            self.bins[antenna][-1][1].append(view)

    def take_announcements(self, t):
        while self.announcements and self.announcements[0][0] <= t:
            view, antennas, tag, opened = self.announcements.popleft()
            if opened:
                self.order.append(tag)
                self.outstanding.add(tag)
                self.members[tag] = set(antennas)
                self.opened_at[tag] = view
                self.newest = tag
            elif tag in self.outstanding:
                self.members[tag] |= set(antennas)

    def last_member_bin(self, low, high):
        """Latest view time in (low, high] of a bin that restarts the deadline of the open tag."""
        tag = self.current
        best = None
        for antenna in self.members[tag]:
            limit = high
            if self.ended[antenna]:
                limit = min(high, self.end_times[antenna] - 1)
            for symbol_tag, times in reversed(self.bins[antenna]):
                if not times:
                    continue
                if times[-1] <= low:
                    break
                if symbol_tag != tag:
                    continue
                index = bisect_right(times, limit) - 1
                if index >= 0 and times[index] > low:
                    best = times[index] if best is None else max(best, times[index])
                    break
        return best

    # LINK HEADS
    def head(self, n, t):
        queue = self.model.lanes[n].queue
        if queue and queue[0].head <= t:
            return queue[0]
        return None

    def head_arrived(self, n, transfer):
        model = self.model
        model.busy.arrival(n, transfer)
        if transfer.eos:
            model.pending_ends.append((transfer.head, n, transfer))
        if self.watch[n] is not None:
            model.margin("close_vs_late_link", transfer.head - self.watch[n], transfer.head)
            self.watch[n] = None

    # EVENTS
    def next_time(self):
        if self.solving is not None:
            return self.solving[0]
        candidates = [math.inf]
        if self.announcements:
            candidates.append(self.announcements[0][0])
        if self.pass_end > self.time:
            candidates.append(self.pass_end)
        if self.is_open:
            if self.idle_since is not None:
                deadline = self.idle_since + CLOSE_WAIT - self.credit
                restart = self.last_member_bin(max(self.count_from, self.time), deadline)
                candidates.append(max(self.time + 1, deadline if restart is None else restart))
            window_end = self.opened_at[self.current] + SKEW_WINDOW
            if window_end > self.time:
                candidates.append(window_end)
        for lane in self.model.lanes:
            if lane.queue and lane.queue[0].head > self.time:
                candidates.append(lane.queue[0].head)
        return min(candidates)

    def count(self, t):
        # The deadline count restarts on every bin that a member which has not ended
        # passes to its lane, and otherwise counts idle cycles.
        restart = self.last_member_bin(self.count_from, t)
        if restart is not None:
            self.count_from = restart
            self.credit = 0 if self.idle_since is None else t - max(self.idle_since, restart)
        elif self.idle_since is not None:
            self.credit += t - self.idle_since
        self.idle_since = None

    def step(self, t):
        model = self.model
        self.time = t
        self.take_announcements(t)
        if self.is_open:
            self.count(t)
        if self.solving is not None:
            if t < self.solving[0]:
                return
            _, tag, taps, status = self.solving
            self.solving = None
            model.kernel_out(t, tag, taps, status)
            self.is_open = False

        # STALE TRANSFERS
        # A transfer of a tag that is not outstanding is discarded. Its tag stays busy at the
        # sequencer until then, so the transfer is always of the tag's earlier use.
        for n in range(4):
            transfer = self.head(n, t)
            if transfer is not None and transfer.tag not in self.outstanding:
                model.lanes[n].pop(t)
                # A member that had ended keeps its later transfers at its head until the close,
                # so only a live member's transfer depends on when the close came.
                if self.close_time is not None and transfer.tag == self.last_closed and n in self.live_at_close:
                    model.margin("close_vs_discard", transfer.head - self.close_time, t)

        # OPEN
        # Tags are worked on in the order in which they opened, whatever reaches the links first.
        if not self.is_open:
            if not self.order:
                return
            self.open_tag(self.order[0], t)
        tag = self.current
        members = self.members[tag]

        # ENDS
        # A transfer of a later tag at a member's head means that its end of this tag was lost.
        for n in range(4):
            if self.ended[n] or n not in members:
                continue
            transfer = self.head(n, t)
            if transfer is None:
                continue
            if transfer.tag == tag and transfer.eos:
                self.check_use(transfer, t)
                model.lanes[n].pop(t)
                self.end_mask |= 1 << n
                self.mark_ended(n, t)
            elif transfer.tag != tag:
                self.mark_ended(n, t)

        # CLOSE
        if self.pass_end <= t:
            all_ended = all(self.ended[n] for n in members)
            window_end = self.opened_at[tag] + SKEW_WINDOW
            if all_ended and (tag != self.newest or t >= window_end):
                self.close(t, False)
                return
            if self.credit >= CLOSE_WAIT:
                self.close(t, True)
                return

        # PASS
        if self.pass_end <= t:
            taken = []
            for n in sorted(members):
                if self.ended[n]:
                    continue
                transfer = self.head(n, t)
                if transfer is not None and transfer.tag == tag and not transfer.eos:
                    taken.append(model.lanes[n].pop(t))
            if taken:
                for transfer in taken:
                    self.check_use(transfer, t)
                    accumulate(self.sums, transfer.row)
                    self.open_rows.append(transfer)
                self.has_rows = True
                self.pass_end = t + PASS_CYCLES

        # IDLE
        # The deadline counts only cycles with no pass and no row of the open tag
        # waiting, so a healthy backlog is never cut off.
        if self.pass_end <= t and not self.row_waiting(t):
            self.idle_since = t

    def row_waiting(self, t):
        for n in self.members[self.current]:
            if self.ended[n]:
                continue
            transfer = self.head(n, t)
            if transfer is not None and transfer.tag == self.current and not transfer.eos:
                return True
        return False

    def check_use(self, transfer, t):
        # A transfer taken for the open tag must come from a symbol of its present use.
        timing = self.model.timing
        opening = self.opened_at[self.current] - timing["start_view"]
        if transfer.symbol.start_time - timing["input"] < opening:
            self.model.margin("stale_transfer", 0, t)

    def mark_ended(self, n, t):
        self.ended[n] = True
        self.end_times[n] = t

    def open_tag(self, tag, t):
        self.current = tag
        self.is_open = True
        self.open_time = t
        self.ended = [False] * 4
        self.end_times = [None] * 4
        self.count_from = t
        self.credit = 0
        self.idle_since = None
        self.end_mask = 0
        self.has_rows = False
        self.sums = empty_sums()
        self.open_rows = []
        self.watch = [None] * 4

    def close(self, t, by_deadline):
        model = self.model
        tag = self.current
        if by_deadline:
            for transfer in self.open_rows:
                model.margin("close_vs_row", t - transfer.taken, t)
            for n in self.members[tag]:
                if not self.ended[n]:
                    queue = model.lanes[n].queue
                    if queue and queue[0].head is not None and queue[0].head <= t:
                        model.margin("close_vs_late_link", 0, t)
                    else:
                        self.watch[n] = t
        else:
            model.margin("close_vs_deadline", CLOSE_WAIT - self.credit, t)
        if self.has_rows:
            trace = {}
            taps, status = solve(self.sums, self.regularization[tag], trace)
        else:
            taps, status, trace = list(ZERO_KERNEL), 0b011, {}
        status |= by_deadline << 3
        status |= self.end_mask << 4
        model.kernels.append({
            "tag": tag, "close": t, "taps": taps, "status": status, "rows": len(self.open_rows),
            "regularization": self.regularization[tag], "trace": trace, "sums": [list(e) for e in self.sums],
            "row_lanes": [r.lane for r in self.open_rows], "members": sorted(self.members[tag]),
            "open": self.open_time,
        })
        self.outstanding.discard(tag)
        self.order.popleft()
        self.last_closed = tag
        self.close_time = t
        self.live_at_close = {n for n in self.members[tag] if not self.ended[n]}
        self.idle_since = None
        # A tag without rows skips the solver and gives its zero kernel at once.
        delay = model.timing["solve"] if self.has_rows else EMPTY_SOLVE
        self.solving = (t + delay, tag, taps, status)


# Replay order of the events of one cycle. Clears go ahead of sets, so a set wins, and a
# lane's turn acts between them: it follows the end taken in its cycle and precedes the end
# made in it. The station's own transfers act last, since a turn looks at earlier cycles only.
CLEAR, TURN, SET, STATION = 0, 1, 2, 3


class LaneEnds:
    """One lane's end counts in their two generations, and its station's idle run and takes."""

    def __init__(self, origin):
        self.new = [0] * TAGS
        self.old = [0] * TAGS
        self.new_full = [None] * TAGS       # when the count reached COUNT_MAX
        self.old_full = [None] * TAGS
        self.coming = []                    # (when, symbol) of the ends made and still to come
        self.holding = False                # the station holds a transfer
        self.idle_from = origin             # first cycle of the idle run
        self.taken = 0
        self.last_take = None
        self.turned = None                  # when of the last turn
        self.idle_turn = None               # cycle of an idle turn that matters, whose run has not ended
        self.pinned_end = None              # when of the last end since the turn that only a turn clears
        self.closest_run = None             # (margin, when) of the closest idle run since the last idle turn
        self.pinned = False                 # some count waits for the turns

    def next_turn(self):
        cycle = self.idle_from + IDLE_WAIT if not self.holding else math.inf
        if self.taken == TAKEN_WAIT:
            cycle = min(cycle, self.last_take + 1)
        return cycle

    def counted(self):
        return any(self.old) or any(self.new)

    def turn_matters(self):
        # With no transfer taken since the last turn and every count following the ends still
        # to come, a turn changes nothing that a later busy bit depends on.
        return self.taken != 0 or self.pinned

    def held_by_turns(self):
        """Some count is cleared by a turn only, because it is saturated or counts a lost end."""
        coming = [0] * TAGS
        for _, symbol in self.coming:
            coming[symbol.tag] += 1
        return any(old == COUNT_MAX or new == COUNT_MAX or old + new != count
                   for old, new, count in zip(self.old, self.new, coming))


class TagBusy:
    """The status unit's busy bits of each tag and the tags that each lane holds, as the
    sequencer sees them. A lane holds a tag while its counts of the tag are not 0, and while
    the tag's kernel is due after a shown start of the lane took the tag.

    Events are logged with the cycle in which they act and replayed in time
    order up to each decision, `busy` cycles late. Each lane's turns are found
    during the replay, from its row station's transfers.
    """

    def __init__(self, model):
        self.model = model
        self.changes = []                     # (cycle, tag, busy, cause) at each change
        self.reset()

    def reset(self, time=None, origin=0):
        if time is not None:
            self.changes += [(time, tag, False, "reset") for tag in range(TAGS) if self.busy(tag)]
            self.full_changes += [(time, lane, False) for lane in range(4) if len(self.held_now[lane]) >= LANE_TAGS]
            self.held_changes += [(time, lane, 0) for lane in range(4) if self.held_now[lane]]
        else:
            self.full_changes = []                # (cycle, lane, full) at each change of the held count's side
            self.held_changes = []                # (cycle, lane, tags held) at each change
        self.held_now = [set() for _ in range(4)]     # tags held by each lane after the last replayed cycle
        self.let_go = [[-math.inf] * TAGS for _ in range(4)]    # when each lane last let each tag go
        self.releases = [[] for _ in range(4)]    # cycles at which a latency-bound event let a tag go
        self.watching = [[] for _ in range(4)]    # [decision, releases still to come] of full lanes
        self.member = [[False] * TAGS for _ in range(4)]    # a shown start of the lane took the tag
        self.events = []
        self.order = 0
        self.kernel_due = [False] * TAGS
        self.half_count = [[0] * TAGS for _ in range(4)]     # symbols of the tag that have not left
        self.ends = [LaneEnds(origin) for _ in range(4)]
        self.cycle = None                     # (when, busy bits before it) of the cycle being replayed
        self.causes = {}
        self.free_at = [-math.inf] * TAGS
        self.freed_by = [None] * TAGS
        self.refused = [[] for _ in range(TAGS)]

    def busy(self, tag):
        return (self.kernel_due[tag] or any(counts[tag] for counts in self.half_count)
                or any(ends.old[tag] or ends.new[tag] for ends in self.ends))

    def held(self, lane):
        """The tags that the lane holds after the replayed cycles."""
        ends = self.ends[lane]
        return {tag for tag in range(TAGS) if self.half_count[lane][tag] or ends.old[tag] or ends.new[tag]
                or (self.member[lane][tag] and self.kernel_due[tag])}

    def log(self, time, setting, action, *args):
        self.order += 1
        heapq.heappush(self.events, (time + self.model.timing["busy"], setting, self.order, action, args))

    # EVENTS
    def opened(self, time, tag):
        self.log(time, SET, "kernel_due", tag)

    def kernel(self, time, tag):
        self.log(time, CLEAR, "kernel_due", tag)

    def started(self, time, lane, symbol, cut=None, shown=True):
        # A start is counted at once. A start that cuts the lane's symbol short takes that one
        # off the halves, since it is never sent, and makes its end. A start that the lane drops
        # leaves the halves and makes its end a cycle later.
        if cut is not None:
            self.log(time, CLEAR, "half", lane, cut.tag)
            self.log(time, SET, "made", lane, cut)
        self.log(time, SET, "half", lane, symbol.tag)
        if shown:
            self.log(time, SET, "member", lane, symbol.tag)
        if symbol.dropped:
            self.log(time + 1, CLEAR, "half", lane, symbol.tag)
            self.log(time + 1, SET, "made", lane, symbol)

    def last_input_bin(self, time, lane, symbol):
        if not symbol.dropped:
            self.log(time, SET, "made", lane, symbol)

    def left(self, time, lane, tag):
        self.log(time, CLEAR, "left", lane, tag)

    def arrival(self, lane, transfer):
        self.log(transfer.head, STATION, "arrival", lane)

    def taken(self, time, lane, transfer):
        self.log(time, STATION, "take", lane)
        if transfer.eos:
            # The top registers the estimator's take, so it counts a cycle later.
            self.log(time + 1, CLEAR, "end", lane, transfer.symbol)

    # REPLAY
    def apply(self, when, setting, action, args):
        if action == "kernel_due":
            # An opening clears every lane's membership of its tag.
            self.kernel_due[args[0]] = setting == SET
            if setting == SET:
                for member in self.member:
                    member[args[0]] = False
        elif action == "member":
            lane, tag = args
            self.member[lane][tag] = True
        elif action == "half":
            lane, tag = args
            self.half_count[lane][tag] += 1 if setting == SET else -1
            assert 0 <= self.half_count[lane][tag] <= COUNT_MAX
        elif action == "left":
            lane, tag = args
            self.half_count[lane][tag] -= 1
            assert self.half_count[lane][tag] >= 0
        elif action == "made":
            self.add_end(when, *args)
        elif action == "end":
            self.take_end(when, *args)
        elif action == "arrival":
            self.arrive(when, *args)
        else:
            self.take(when, *args)
        if action in ("made", "end"):
            self.check_pinned(args[0])

    def add_end(self, when, lane, symbol):
        ends = self.ends[lane]
        tag = symbol.tag
        if not symbol.end_lost:
            ends.coming.append((when, symbol))
        if ends.new[tag] < COUNT_MAX:
            ends.new[tag] += 1
            if ends.new[tag] == COUNT_MAX:
                ends.new_full[tag] = when
        if symbol.end_lost or ends.new[tag] == COUNT_MAX:
            # Only a turn clears this end, and the generation it joins depends on the turn next to it.
            if ends.turned is not None:
                self.model.margin("turn_made", when - ends.turned, when)
            ends.pinned_end = when

    def take_end(self, when, lane, symbol):
        ends = self.ends[lane]
        tag = symbol.tag
        old, new = ends.old[tag], ends.new[tag]
        assert old or new, f"lane {lane} took an end of tag {tag} with none counted"
        ends.coming = [entry for entry in ends.coming if entry[1] is not symbol]
        self.causes[tag] = "end"
        # Older ends come off first. Such an end must be taken before the station's takes
        # turn the lane and clear its generation, and the margin counts the takes to spare.
        if old:
            self.model.margin("turn_end", TAKEN_WAIT - ends.taken, when)
            if old < COUNT_MAX:
                ends.old[tag] -= 1
            else:
                self.model.margin("end_saturated", when - ends.old_full[tag], when)
        elif new < COUNT_MAX:
            ends.new[tag] -= 1
        else:
            # Had this take come before the end that saturated the count, it would have counted.
            self.model.margin("end_saturated", when - ends.new_full[tag], when)

    def arrive(self, when, lane):
        ends = self.ends[lane]
        cycle = when - self.model.timing["busy"]
        assert not ends.holding
        if ends.idle_turn is not None:
            self.note_run(lane, cycle - ends.idle_turn, when)
            ends.idle_turn = None
        run = cycle - ends.idle_from
        if run >= 0 and ends.turn_matters():
            self.note_run(lane, IDLE_WAIT - 1 - run, when)
        ends.holding = True

    def take(self, when, lane):
        # A take in the cycle of a turn is not counted.
        ends = self.ends[lane]
        cycle = when - self.model.timing["busy"]
        ends.holding = False
        ends.idle_from = cycle + 1
        if ends.turned != when:
            ends.taken += 1
            ends.last_take = cycle

    def note_run(self, lane, margin, when):
        # An idle run decides the turns that follow it until the next idle turn, so the
        # closest one since then is logged once a count waits for the turns.
        ends = self.ends[lane]
        if ends.closest_run is None or margin < ends.closest_run[0]:
            ends.closest_run = (margin, when)
        if ends.pinned:
            self.model.margin("turn_wait", margin, when)

    def check_pinned(self, lane):
        ends = self.ends[lane]
        pinned = ends.held_by_turns()
        if pinned and not ends.pinned and ends.closest_run is not None:
            margin, when = ends.closest_run
            self.model.margin("turn_wait", margin, when)
        ends.pinned = pinned

    def turn(self, when, lane):
        # The older generation is cleared and the newer one takes its place.
        ends = self.ends[lane]
        cycle = when - self.model.timing["busy"]
        if not ends.holding and cycle == ends.idle_from + IDLE_WAIT:
            if ends.idle_turn is not None:
                self.note_run(lane, cycle - ends.idle_turn, when)
            ends.idle_turn = cycle if ends.turn_matters() else None
            ends.closest_run = None
        if ends.pinned_end is not None:
            self.model.margin("turn_made", when - ends.pinned_end, when)
        # An end made before the previous turn and still to come loses its count here.
        previous = ends.turned
        if previous is not None and any(made < previous for made, _ in ends.coming):
            self.model.margin("turn_early", 0, when)
        for tag in range(TAGS):
            if ends.old[tag]:
                self.causes[tag] = "turn"
        ends.old, ends.new = ends.new, [0] * TAGS
        ends.old_full, ends.new_full = ends.new_full, [None] * TAGS
        ends.turned = when
        ends.taken = 0
        ends.idle_from = cycle + 1
        ends.pinned_end = None
        self.check_pinned(lane)

    def released(self, when, lane, count):
        # Starts, drops, cuts and last input bins reach the counts a fixed number of cycles
        # after the ports, and they only add tags. Output starts, the estimator's takes, turns
        # and kernels let tags go at times that latencies move, so these are kept for the margins.
        for _ in range(count):
            self.releases[lane] = self.releases[lane][-LANE_TAGS:] + [when]
            for watch in self.watching[lane]:
                watch[1] -= 1
                if watch[1] == 0:
                    self.model.margin("lane_full", when - watch[0] - 1, when)
            self.watching[lane] = [watch for watch in self.watching[lane] if watch[1] > 0]

    def settle(self):
        # Every change of one cycle is applied before the busy bits are compared, so a tag
        # that passes from one hold to another in a cycle stays busy.
        if self.cycle is None:
            return
        when, before = self.cycle
        self.cycle = None
        for tag in range(TAGS):
            busy = self.busy(tag)
            cause = self.causes.get(tag)
            if before[tag] and not busy:
                self.free_at[tag] = when
                self.freed_by[tag] = cause
                for refused in self.refused[tag]:
                    self.model.margin(self.margin_kind(tag, "tag_busy"), when - refused, when)
                self.refused[tag] = []
                self.changes.append((when, tag, False, cause))
            elif busy and not before[tag]:
                self.free_at[tag] = None
                self.changes.append((when, tag, True, cause))
        for lane in range(4):
            held = self.held(lane)
            before = self.held_now[lane]
            if held == before:
                continue
            for tag in before - held:
                self.let_go[lane][tag] = when
            if len(held) < len(before):
                self.released(when, lane, len(before) - len(held))
            if (len(held) >= LANE_TAGS) != (len(before) >= LANE_TAGS):
                self.full_changes.append((when, lane, len(held) >= LANE_TAGS))
            if len(held) != len(before):
                self.held_changes.append((when, lane, len(held)))
            self.held_now[lane] = held

    def margin_kind(self, tag, other):
        # A decision next to an end's take or a turn is logged apart from the other holds.
        return {"end": "end_hold", "turn": "turn"}.get(self.freed_by[tag], other)

    def replay(self, time):
        """Apply every event and turn up to this cycle."""
        delay = self.model.timing["busy"]
        while True:
            event = self.events[0] if self.events and self.events[0][0] <= time else None
            turns = []
            for ends in self.ends:
                # Past the last event, a turn matters only while the lane counts an end.
                quiet = event is None and time == math.inf and not ends.counted()
                turns.append(math.inf if quiet else ends.next_turn() + delay)
            soonest = min(turns)
            if event is not None and (event[0], event[1]) < (soonest, TURN):
                self.begin(event[0])
                heapq.heappop(self.events)
                self.apply(event[0], event[1], event[3], event[4])
            elif soonest <= time and soonest != math.inf:
                self.begin(soonest)
                self.turn(soonest, turns.index(soonest))
            else:
                self.settle()
                return

    def begin(self, when):
        if self.cycle is None or self.cycle[0] != when:
            self.settle()
            self.cycle = (when, [self.busy(tag) for tag in range(TAGS)])
            self.causes = {}

    def held_seen(self, time, lane, taken=()):
        """The tags that the lane holds for a decision at this time. The starts taken since
        the replayed counts are added, as the top adds the start of the previous cycle.
        """
        self.replay(time)
        return self.held_now[lane] | set(taken)

    def watch_full(self, time, lane, held):
        # A full lane would not be if its next release came before the decision. One that is
        # not full would be if enough of its earlier releases came after it.
        if len(held) >= LANE_TAGS:
            self.watching[lane].append([time, len(held) - LANE_TAGS + 1])
            return
        count = LANE_TAGS - len(held)
        if len(self.releases[lane]) >= count:
            self.model.margin("lane_full", time - self.releases[lane][-count], time)

    def free_tag(self, first, held=()):
        """The first free tag from `first` on, with nothing replayed or logged."""
        for offset in range(TAGS):
            tag = (first + offset) % TAGS
            if not self.busy(tag) and tag not in held:
                return tag
        return None

    def first_free(self, first, time, held=()):
        """The first free tag from `first` on, for a start that the sequencer takes at this time."""
        self.replay(time)
        for offset in range(TAGS):
            tag = (first + offset) % TAGS
            if self.busy(tag) or tag in held:
                self.refused[tag].append(time)
                continue
            if self.free_at[tag] != -math.inf:
                self.model.margin(self.margin_kind(tag, "tag_free"), time - self.free_at[tag], time)
            return tag
        return None


class TagRecord:
    def __init__(self, open_time):
        self.open_time = open_time
        self.ends = [None] * 4
        self.kernel_status = None
        self.started = [None] * 4


class Result:
    def __init__(self, model):
        self.outputs = model.outputs
        self.kernels = model.kernels
        self.symbols = model.symbols
        self.status_words = model.status_words
        self.margins = model.margins
        self.last_release = model.last_release
        self.uncorrected_starts = model.uncorrected_starts
        self.open_tags = model.open_tags
        self.refusals = model.refusals
        self.busy_changes = model.busy.changes
        self.hidden = model.hidden
        self.full_changes = model.busy.full_changes
        self.held_changes = model.busy.held_changes

    def expected(self):
        """Words of each output from its first sos after the last reset release."""
        streams = []
        for port in self.outputs:
            words = [(sos, word) for time, sos, word in port if time >= self.last_release]
            first = next((n for n, (sos, _) in enumerate(words) if sos), len(words))
            streams.append(words[first:])
        return streams

    def last_output_time(self):
        return max((port[-1][0] for port in self.outputs if port), default=0)

    def worst_margins(self):
        worst = {}
        for kind, margin, time in self.margins:
            if kind not in worst or margin < worst[kind][0]:
                worst[kind] = (margin, time)
        return worst


class Model:
    """The whole block at the top's ports.

    Every decision that depends on a deadline, a window, a busy tag, a full lane or the
    queue's room is logged in `margins` as (kind, distance from the threshold, cycle).
    A start's lane_full margin counts the cycles to the nearest release that would move the
    lane's held tags across LANE_TAGS.
    """

    def __init__(self, conv_units=2, timing=None):
        self.conv_units = conv_units
        self.bin_interval = -(-TAPS // conv_units)
        self.timing = dict(NOMINAL_TIMING)
        if timing:
            self.timing.update(timing)

    # TOP STATE
    def reset_top(self):
        self.staged_threshold_low = THRESHOLD_RESET & 0xFFFF
        self.staged_threshold_high = THRESHOLD_RESET >> 16
        self.staged_lambda = LAMBDA_RESET
        self.staged_enable = ENABLE_RESET
        self.threshold = THRESHOLD_RESET
        self.enable = ENABLE_RESET
        self.window_start = None
        self.joined = set()
        self.next_tag = 0
        self.window_tag = 0
        self.taken = []                       # (cycle, lane, tag) of the latest starts
        self.newest = [None] * 4              # tag of each lane's newest start
        self.shown = set()
        self.ant0_inside = False
        self.ant0_count = 0
        self.records = [None] * TAGS
        self.cfg_error_times = []
        self.last_status_time = -math.inf
        self.pending_status = []
        self.pending_kernels = []
        self.pending_ends = []
        self.pending_starts = []

    def run(self, stimulus, resets=()):
        self.outputs = [[] for _ in range(4)]
        self.kernels = []
        self.symbols = []
        self.status_words = []
        self.margins = []
        self.start_margins = []               # (symbol, cycles from a kernel of its tag, cycle)
        self.deliveries = {}
        self.opens = []
        self.open_tags = []
        self.refusals = []
        self.hidden = []
        self.config_times = []
        self.uncorrected_starts = []
        self.last_release = 0
        self.lanes = [Lane(self, n) for n in range(4)]
        self.estimator = Estimator(self)
        self.busy = TagBusy(self)
        self.reset_top()

        words = sorted((cycle, antenna, sos, word, pilot)
                       for antenna, stream in enumerate(stimulus)
                       for cycle, sos, word, pilot in stream)
        # A word counts when rst_n is high at the port in its cycle, so a start
        # in the first cycle after a reset is taken.
        pending_resets = sorted(resets)
        cycles = {}
        for entry in words:
            cycles.setdefault(entry[0], []).append(entry)
        for cycle in sorted(cycles):
            while pending_resets and pending_resets[0][0] <= cycle:
                self.apply_reset(*pending_resets.pop(0))
            if cycle < self.last_release:
                continue
            self.advance(cycle)
            # Starts of one cycle share one tag, and the commit at an opening
            # takes the staged values from before this cycle's configuration word.
            starters = [antenna for _, antenna, sos, _, _ in cycles[cycle] if sos]
            tags = self.sequence(cycle, starters) if starters else {}
            for _, antenna, sos, word, pilot in cycles[cycle]:
                self.take_word(cycle, antenna, sos, word, pilot, tags.get(antenna))
        while pending_resets:
            self.apply_reset(*pending_resets.pop(0))
        self.advance(math.inf)
        # Replay the busy bits to the end, so that a refusal gets its margin even when no
        # later start looks at its tag.
        self.busy.replay(math.inf)

        for config_time in self.config_times:
            for open_time in self.opens:
                self.margin("config_vs_open", abs(config_time - open_time), config_time)
        # A lane clears a half's taps when it takes the next symbol, so a kernel near the start
        # of a symbol that never leaves the lane changes no word.
        for symbol, value, time in self.start_margins:
            if not (symbol.cut_short or symbol.dropped):
                self.margin("kernel_vs_start", value, time)
        for port in self.outputs:
            port.sort(key=lambda entry: entry[0])
        return Result(self)

    def apply_reset(self, cycle, length):
        self.advance(cycle)
        self.busy.replay(cycle)
        for port in self.outputs:
            port[:] = [entry for entry in port if entry[0] < cycle]
        for lane in self.lanes:
            lane.reset()
        self.estimator.reset()
        self.busy.reset(cycle, cycle + length)
        self.reset_top()
        self.last_release = cycle + length

    def margin(self, kind, value, time):
        self.margins.append((kind, value, time))

    # EVENT LOOP
    def advance(self, t):
        while True:
            times = [self.estimator.next_time()]
            times += [lane.next_time() for lane in self.lanes]
            if self.pending_kernels:
                times.append(min(entry[0] for entry in self.pending_kernels))
            if self.pending_status:
                times.append(min(entry[0] for entry in self.pending_status))
            if self.pending_ends:
                times.append(min(entry[0] for entry in self.pending_ends))
            if self.pending_starts:
                times.append(min(entry[0] for entry in self.pending_starts))
            now = min(times)
            if now > t or now == math.inf:
                return
            self.estimator.step(now)
            due = [entry for entry in self.pending_kernels if entry[0] <= now]
            self.pending_kernels = [entry for entry in self.pending_kernels if entry[0] > now]
            for when, tag, taps in due:
                for lane in self.lanes:
                    lane.take_kernel(when, tag, taps)
            for lane in self.lanes:
                lane.step(now)
            due = [entry for entry in self.pending_ends if entry[0] <= now]
            self.pending_ends = [entry for entry in self.pending_ends if entry[0] > now]
            for _, n, transfer in due:
                self.record_end(n, transfer)
            due = [entry for entry in self.pending_starts if entry[0] <= now]
            self.pending_starts = [entry for entry in self.pending_starts if entry[0] > now]
            for when, n, symbol in due:
                self.record_output_start(n, symbol, when)
            due = [entry for entry in self.pending_status if entry[0] <= now]
            self.pending_status = [entry for entry in self.pending_status if entry[0] > now]
            for when, symbol in due:
                self.send_status(when, symbol)

    # PORT INPUT
    def take_word(self, cycle, antenna, sos, word, pilot, tag):
        kind = word >> 30
        # Antenna 0 is inside a symbol from its start to its 4,096th bin as
        # counted at the port, whatever its lane does with the symbol.
        if antenna == 0:
            if sos:
                self.ant0_inside = True
                self.ant0_count = 0
            if self.ant0_inside:
                if kind == TYPE_CONFIG:
                    self.cfg_error_times.append(cycle)
                self.ant0_count += 1
                if self.ant0_count == BINS:
                    self.ant0_inside = False
            elif kind == TYPE_CONFIG:
                self.write_config(cycle, word)
                return
        lane = self.lanes[antenna]
        t = cycle + self.timing["input"]
        if sos:
            before = lane.current
            symbol = lane.start(t, tag, self.threshold, self.enable)
            cut = before if before is not None and before.cut_short else None
            self.busy.started(t, antenna, symbol, cut, antenna in self.shown)
        self.estimator.bin_seen(antenna, cycle + self.timing["bin_view"])
        lane.take_bin(t, word, pilot)

    def write_config(self, cycle, word):
        self.config_times.append(cycle)
        address = (word >> 26) & 0xF
        data = word & 0xFFFF
        if address == 0:
            self.staged_threshold_low = data
        elif address == 1:
            self.staged_threshold_high = data & 0x3FFF
        elif address == 2:
            self.staged_lambda = max(data, LAMBDA_FLOOR)
        elif address == 3:
            self.staged_enable = data & 1
        else:
            self.cfg_error_times.append(cycle)

    def sequence(self, cycle, antennas):
        """Each start's tag. The starts of full lanes take their own tags, and the others follow
        the window rules among themselves."""
        time = cycle + 1
        # The top counts a start a cycle after the sequencer sees it, so every tag that a start
        # took in the previous cycle counts as busy and as held by its lane. A longer busy
        # latency is bridged the same way.
        recent = cycle - max(1, self.timing["busy"])
        self.taken = [entry for entry in self.taken if entry[0] >= recent]
        held = {tag for _, _, tag in self.taken}
        tags = {}
        for n in antennas:
            lane_held = self.busy.held_seen(time, n, [tag for _, lane, tag in self.taken if lane == n])
            self.busy.watch_full(time, n, lane_held)
            if len(lane_held) >= LANE_TAGS:
                tags[n] = self.own_tag(time, n, lane_held)
                self.hidden.append((cycle, n, tags[n]))
        free = [n for n in antennas if n not in tags]
        self.shown = set(free)
        if free:
            tag = self.window_rules(cycle, free, held)
            tags.update((n, tag) for n in free)
        for n in antennas:
            self.newest[n] = tags[n]
            self.taken.append((cycle, n, tags[n]))
        return tags

    def own_tag(self, time, lane, held):
        # The tag of the lane's newest start while the lane holds it, and otherwise its lowest.
        # The choice then logs lane_own, the cycles since the lane let its newest tag go.
        newest = self.newest[lane]
        if newest in held:
            return newest
        if newest is not None:
            self.margin("lane_own", time - self.busy.let_go[lane][newest], time)
        return min(held)

    def window_rules(self, cycle, antennas, held):
        start = self.window_start
        view = cycle + self.timing["start_view"]
        # Starts 0 to 63 cycles after the opening start join its window, unless
        # one of them starts a second time, which opens a new window for all.
        window_open = start is not None and cycle < start + SKEW_WINDOW
        if window_open and not self.joined & set(antennas):
            self.joined |= set(antennas)
            self.margin("window_join", start + SKEW_WINDOW - cycle, cycle)
            self.estimator.announce(view, antennas, self.window_tag, False)
            return self.window_tag
        if start is not None and cycle >= start + SKEW_WINDOW:
            self.margin("window_expired", cycle - start - SKEW_WINDOW, cycle)

        # A new window takes the first free tag from next_tag on. A start that finds every
        # tag busy opens nothing and commits nothing, and takes the newest tag with the
        # configuration committed for it.
        tag = self.busy.first_free(self.next_tag, cycle + 1, held)
        if tag != self.next_tag:
            taken = self.window_tag if tag is None else tag
            self.refusals.append((cycle, self.next_tag, taken, tag is not None))
        if tag is None:
            return self.take_newest(cycle, antennas, window_open)
        self.next_tag = (tag + 1) % TAGS
        self.busy.opened(cycle + 1, tag)
        self.estimator.announce(view, antennas, tag, True)
        self.window_start = cycle
        self.window_tag = tag
        self.joined = set(antennas)
        self.threshold = (self.staged_threshold_high << 16) | self.staged_threshold_low
        self.enable = self.staged_enable
        self.estimator.regularization[tag] = self.staged_lambda
        self.records[tag] = TagRecord(cycle)
        self.opens.append(cycle)
        self.open_tags.append((cycle, tag))
        return tag

    def take_newest(self, cycle, antennas, window_open):
        # An open window counts the starts as joined, and a closed one stays closed.
        if window_open:
            self.joined |= set(antennas)
        self.estimator.announce(cycle + self.timing["start_view"], antennas, self.window_tag, False)
        return self.window_tag

    # KERNELS AND STATUS
    def kernel_out(self, t, tag, taps, status):
        self.kernels[-1]["valid"] = t
        self.busy.kernel(t + 1, tag)
        delivery = t + self.timing["broadcast"]
        self.pending_kernels.append((delivery, tag, taps))
        self.deliveries.setdefault(tag, []).append(delivery)
        for symbol in self.symbols:
            if symbol.tag == tag:
                self.start_margins.append((symbol, abs(delivery - symbol.start_time), t))
        record = self.records[tag]
        if record is not None:
            record.kernel_status = (t + 1, status)

    def before_opening(self, symbol, record):
        return symbol.start_time - self.timing["input"] < record.open_time

    def record_end(self, n, transfer):
        # Every end lands in its tag's record. A tag opens again only once no lane can send
        # an end of its earlier use, so one that lands from before the opening is a fault.
        record = self.records[transfer.tag]
        if record is None:
            return
        if self.before_opening(transfer.symbol, record):
            self.margin("stale_end", 0, transfer.head)
        record.ends[n] = (transfer.head, transfer.fields, transfer)

    def record_output_start(self, n, symbol, time):
        record = self.records[symbol.tag]
        if record is None:
            return
        if self.before_opening(symbol, record):
            self.margin("stale_output_start", 0, time)
        record.started[n] = (time, symbol.uncorrected)

    def schedule_status(self, time, symbol):
        self.pending_status.append((time, symbol))

    def send_status(self, time, symbol):
        record = self.records[symbol.tag]
        uncorrected = ends_bad = dropped_lanes = dropped_total = 0
        for n in range(4):
            started = record.started[n]
            if started is None or started[0] > time:
                uncorrected |= 1 << n
            else:
                self.margin("status_vs_output_start", time - started[0], time)
                uncorrected |= started[1] << n
            end = record.ends[n]
            if end is not None:
                self.margin("status_vs_end", abs(time - end[0]), time)
                if end[2].taken is not None:
                    self.margin("status_vs_end", abs(time - end[2].taken), time)
            if end is None or end[0] > time:
                ends_bad |= 1 << n
                continue
            fields = end[1]
            if fields & (3 << 19):
                ends_bad |= 1 << n
            rows_dropped = (fields >> 7) & 0xFFF
            if rows_dropped:
                dropped_lanes |= 1 << n
            dropped_total += rows_dropped
        for when, n, transfer in self.pending_ends:
            if transfer.tag == symbol.tag:
                self.margin("status_vs_end", when - time, time)
        for when, n, started in self.pending_starts:
            if started.tag == symbol.tag:
                self.margin("status_vs_output_start", when - time, time)
        kernel_status = 0
        if record.kernel_status is not None:
            self.margin("status_vs_kernel", abs(time - record.kernel_status[0]), time)
            if record.kernel_status[0] <= time:
                kernel_status = record.kernel_status[1]
        errors = [t for t in self.cfg_error_times if self.last_status_time < t <= time]
        for t in self.cfg_error_times:
            self.margin("status_vs_cfg_error", abs(t - time), time)
        # The word has room for the tag's two low bits only.
        word = (TYPE_CONFIG << 30) | ((symbol.tag & 3) << 28) | (uncorrected << 24)
        word |= (dropped_lanes << 20) | (ends_bad << 16) | (kernel_status << 8)
        word |= bool(errors) << 7
        word |= min(dropped_total, 127)
        self.last_status_time = time
        self.outputs[0].append((time, False, word))
        self.status_words.append((time, symbol.tag, word))
