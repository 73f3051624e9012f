import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gen  # noqa: E402
import rmc_model as rmc  # noqa: E402


def null_symbol(blockers, level=10000):
    """Bins of an all-null symbol with constant blockers, as (kind, i, q)."""
    bins = [(rmc.TYPE_NULL, 3, -2)] * rmc.BINS
    for start, width in blockers:
        for n in range(width):
            bins[(start + n) % rmc.BINS] = (rmc.TYPE_NULL, level, -level // 2)
    return bins


def flags_of(bins, threshold=rmc.THRESHOLD_RESET):
    return [rmc.blocker_flag(i, q, threshold) for _, i, q in bins]


def stream(bins, start, pilots=None):
    words = []
    for k, (kind, i, q) in enumerate(bins):
        pilot = 0 if pilots is None else rmc.make_pilot(*pilots[k])
        words.append((start + k, k == 0, rmc.make_bin(kind, i, q), pilot))
    return words


def rows_of(words):
    bins = [rmc.split_bin(word) for word, _ in words]
    pilots = [rmc.split_pilot(pilot) for _, pilot in words]
    return rmc.symbol_rows(bins, pilots, flags_of(bins))


# ESTIMATE
def clean_rows(leakage, seed):
    rng = np.random.default_rng(seed)
    blockers = [gen.Blocker(start, 4, 12000.0) for start in (1700, 1800, 1900, 2000, 2100, 2200, 2300)]
    symbol = gen.synth_symbol(rng, gen.layout(), blockers, leakage, noise=2.0)
    rows = []
    for antenna in symbol:
        rows += [row for _, row in rows_of(antenna)][:rmc.ROW_CAP]
    return rows


def solve_rows(rows, regularization=16):
    sums = rmc.empty_sums()
    for row in rows:
        rmc.accumulate(sums, row)
    return rmc.solve(sums, regularization)


def test_taps_approach_leakage_kernel():
    taps, status = solve_rows(clean_rows(gen.LEAKAGE, 1))
    assert status == 0
    for (re, im), (want_re, want_im) in zip(taps, gen.kernel_taps(gen.LEAKAGE)):
        assert abs(re - want_re) <= 12 and abs(im - want_im) <= 12


def test_one_sided_leakage_keeps_its_side():
    taps, _ = solve_rows(clean_rows(gen.LEAKAGE_RIGHT, 2))
    want = gen.kernel_taps(gen.LEAKAGE_RIGHT)
    for j in range(rmc.TAPS):
        assert abs(taps[j][0] - want[j][0]) <= 12 and abs(taps[j][1] - want[j][1]) <= 12, j


def test_cholesky_matches_numpy_solve():
    rng = np.random.default_rng(3)
    for trial in range(20):
        rows = []
        for _ in range(int(rng.integers(8, 200))):
            x = [(0, 0)] * rmc.TAPS
            side = range(3) if rng.random() < 0.5 else range(4, 7)
            for j in side:
                if rng.random() < 0.8:
                    x[j] = tuple(int(v) for v in rng.integers(-16384, 16384, 2))
            r = tuple(int(v) for v in rng.integers(-2000, 2000, 2))
            rows.append([r] + x)
        regularization = int(rng.choice([16, 256, 5000]))
        sums = rmc.empty_sums()
        for row in rows:
            rmc.accumulate(sums, row)
        taps, status = rmc.solve(sums, regularization)
        assert status & 0b100 == 0
        x = np.array([[complex(*s) for s in row[1:]] for row in rows])
        r = np.array([complex(*row[0]) for row in rows])
        gram = x.conj().T @ x + np.eye(rmc.TAPS) * (regularization << 16)
        want = np.linalg.solve(gram, x.conj().T @ r) * (1 << 14)
        got = np.array([complex(*tap) for tap in taps])
        assert np.max(np.abs(got - want)) <= 2 + 1e-4 * np.max(np.abs(want)), trial


def test_rsqrt_precision():
    for d in list(range(1, 5000, 7)) + [1 << 22, (1 << 24) - 1, 12345678, 8388608]:
        y, p = rmc.rsqrt(d)
        assert abs(y / (1 << 22) * 2.0 ** p * np.sqrt(d / (1 << 24)) - 1) < 2e-6, d


def test_rank_one_gram_with_floor_solves():
    x = [(9000, -4000), (-3000, 7000), (5000, 5000), (0, 0), (0, 0), (0, 0), (0, 0)]
    trace = {}
    sums = rmc.empty_sums()
    for _ in range(4):
        rmc.accumulate(sums, [(120, -40)] + x)
    taps, status = rmc.solve(sums, rmc.LAMBDA_FLOOR, trace)
    assert status == 0
    assert min(trace["pivots"]) >= trace["thr"]
    assert all(tap == (0, 0) for tap in taps[3:])


# ROWS
def test_rows_use_the_wrap():
    bins = null_symbol([(4094, 2)])
    pilots = [(0, 0)] * rmc.BINS
    rows = rmc.symbol_rows(bins, pilots, flags_of(bins))
    assert [k for k, _ in rows] == [4091, 4092, 4093, 0, 1, 2]
    blocker = (10000, -5000)
    by_bin = dict(rows)
    assert by_bin[0][1:] == [(0, 0)] * 4 + [blocker, blocker, (0, 0)]
    assert by_bin[2][1:] == [(0, 0)] * 6 + [blocker]
    assert by_bin[4093][1:] == [(0, 0), blocker, blocker] + [(0, 0)] * 4


def test_correction_uses_the_wrap():
    bins = null_symbol([(4095, 2)])
    taps = [(0, 0), (0, 0), (1 << 12, 0), (0, 0), (1 << 13, 0), (1 << 12, 0), (0, 0)]
    words = rmc.correct_symbol(bins, flags_of(bins), taps)
    changed = [k for k in range(rmc.BINS) if words[k] != rmc.make_bin(*bins[k])]
    assert changed == [1, 2, 4094]
    assert rmc.split_bin(words[1]) == (rmc.TYPE_NULL, 3 - 7500, -2 + 3750)
    assert rmc.split_bin(words[4094]) == (rmc.TYPE_NULL, 3 - 2500, -2 + 1250)


def test_gap_bins_give_no_rows_and_stay_unchanged():
    bins = null_symbol([(1000, 3), (1007, 3)])
    flags = flags_of(bins)
    assert [rmc.neighbour_class(flags, k) for k in range(1003, 1007)] == ["edge", "gap", "gap", "edge"]
    rows = rmc.symbol_rows(bins, [(0, 0)] * rmc.BINS, flags)
    assert [k for k, _ in rows] == [997, 998, 999, 1003, 1006, 1010, 1011, 1012]
    taps = [(1000, 0)] * rmc.TAPS
    words = rmc.correct_symbol(bins, flags, taps)
    assert words[1004] == rmc.make_bin(*bins[1004]) and words[1005] == rmc.make_bin(*bins[1005])


# WHOLE BLOCK
def run_block(bins_per_antenna, starts, resets=(), conv_units=2):
    streams = [stream(bins, start) for bins, start in zip(bins_per_antenna, starts)]
    return rmc.Model(conv_units=conv_units).run(streams, resets)


def test_row_cap_counts_and_reaches_the_status_word():
    blockers = [(1000 + 60 * n, 3) for n in range(12)]
    bins = null_symbol(blockers)
    result = run_block([bins] * 4, [100, 101, 102, 103])
    for symbol in result.symbols:
        assert len(symbol.rows) == 72 and symbol.rows_queued == 64 and symbol.rows_dropped == 8
    assert result.kernels[0]["rows"] == 256
    word = result.status_words[0][2]
    assert (word >> 20) & 0xF == 0xF and word & 0x7F == 32


class HeldLink:
    """An estimator that never takes a lane's head."""

    def head_arrived(self, lane, transfer):
        pass


def test_second_end_while_one_waits_is_lost():
    # The estimator holds the link. 64 rows and two ends fill the queue, the lane's link
    # register and the station, so the third end waits and the fourth is lost.
    model = rmc.Model()
    model.margins = []
    model.estimator = HeldLink()
    model.busy = rmc.TagBusy(model)
    lane = rmc.Lane(model, 0)
    row = rmc.Transfer(0, 0, False, [(0, 0)] * 8, None, 0, None)
    lane.queue.extend([row] * rmc.QUEUE_DEPTH)
    symbols = [rmc.Symbol(0, tag, rmc.THRESHOLD_RESET, True, 0, tag) for tag in range(4)]
    for t, symbol in enumerate(symbols, 10):
        symbol.dropped = True
        lane.push_end(t, symbol)
    assert [s.end_lost for s in symbols] == [False, False, False, True]
    assert [transfer.symbol for transfer in list(lane.queue)[rmc.QUEUE_DEPTH:]] == symbols[:3]

    # Once an entry leaves, the waiting end takes it, and the next end waits again.
    lane.queue.popleft()
    later = rmc.Symbol(0, 0, rmc.THRESHOLD_RESET, True, 20, 5)
    lane.push_end(20, later)
    assert not later.end_lost and lane.queue[-1].symbol is later


def test_lone_antenna_closes_on_its_end():
    bins = null_symbol([(2000, 4)])
    streams = [[], [], [], stream(bins, 100)]
    result = rmc.Model().run(streams)
    assert result.kernels[0]["status"] & 0xF8 == 0x80
    assert len(result.expected()[3]) == rmc.BINS and not result.expected()[0]


def test_waiting_half_with_taps_ignores_a_later_kernel():
    model = rmc.Model()
    model.margins = []
    lane = rmc.Lane(model, 1)
    first, second = [(100, 0)] * rmc.TAPS, [(200, 0)] * rmc.TAPS
    symbol = rmc.Symbol(1, 5, rmc.THRESHOLD_RESET, True, 0, 1)
    symbol.half = 0
    lane.halves[0] = symbol

    # A filling half takes every kernel of its tag, and the last one stays.
    lane.take_kernel(10, 5, first)
    lane.take_kernel(20, 5, second)
    assert symbol.taps == second

    # Once it waits with taps, it keeps them.
    symbol.state = "waiting"
    symbol.complete_time = symbol.last_bin_time = 30
    lane.take_kernel(40, 5, first)
    lane.take_kernel(50, 3, first)
    assert symbol.taps == second and symbol.taps_time == 20 and symbol.ignored_kernels == 1

    # A waiting half without taps takes the first kernel of its tag.
    symbol.taps = symbol.taps_time = None
    lane.take_kernel(60, 5, first)
    lane.take_kernel(70, 5, second)
    assert symbol.taps == first and symbol.ignored_kernels == 2


def one_bin(antenna, cycle):
    word = rmc.make_bin(rmc.TYPE_NULL, 3, -2)
    return (antenna, [(cycle, True, word, 0)])


def run_streams(parts, resets=()):
    streams = [[] for _ in range(4)]
    for antenna, words in parts:
        streams[antenna] += words
    for words in streams:
        words.sort()
    return rmc.Model().run(streams, resets)


def test_later_tag_waits_for_the_earlier_one():
    # Antennas 1 and 2 open tag 0 with rows late in the symbol, and antenna 3 opens
    # tag 1 100 cycles later with rows early in its symbol.
    late = null_symbol([(3000, 4)])
    early = null_symbol([(20, 4)])
    result = run_streams([(1, stream(late, 100)), (2, stream(late, 100)), (3, stream(early, 200))])
    zero, one = result.kernels
    assert (zero["tag"], one["tag"]) == (0, 1)
    assert zero["status"] & 0xF8 == 0x60 and one["status"] & 0xF8 == 0x80
    assert one["open"] == zero["valid"] and one["rows"] == 6 and set(one["row_lanes"]) == {3}
    assert all(not s.uncorrected for s in result.symbols)


def test_tag_without_rows_gives_its_kernel_two_cycles_after_its_close():
    # Antenna 3 sends a symbol without blockers, whose tag closes on its end with no rows, and
    # antenna 2 one with rows 100 cycles later on the next tag. The zero kernel leaves 2 cycles
    # after its close, and the estimator opens the next tag in that cycle. The tag with rows
    # takes the whole solve.
    result = run_streams([(3, stream(null_symbol([]), 100)), (2, stream(null_symbol([(2000, 4)]), 200))])
    empty, solved = result.kernels
    assert (empty["rows"], empty["status"]) == (0, 0x83) and solved["rows"] > 0
    assert empty["valid"] == empty["close"] + rmc.EMPTY_SOLVE == empty["close"] + 2
    assert solved["open"] == empty["valid"]
    assert solved["valid"] == solved["close"] + rmc.NOMINAL_TIMING["solve"]


def test_zero_kernel_frees_its_lane_two_cycles_after_the_close():
    # Antenna 1's one-bin symbols at 1,000 and 2,000 open tags 0 and 1, and the second cuts the
    # first short, so tag 0 closes on that end without rows. Its zero kernel leaves 2 cycles
    # later and the lane lets tag 0 go, so at 2,600 the lane holds tag 1 alone and its start
    # opens tag 2 rather than taking tag 1 again.
    result = run_streams([one_bin(1, 1000), one_bin(1, 2000), one_bin(1, 2600)])
    zero = result.kernels[0]
    assert (zero["tag"], zero["rows"], zero["valid"] - zero["close"]) == (0, 0, 2)
    assert result.open_tags == [(1000, 0), (2000, 1), (2600, 2)] and result.hidden == []
    let_go = next(when for when, lane, full in result.full_changes if lane == 1 and not full)
    assert let_go == zero["valid"] + 1 + rmc.NOMINAL_TIMING["busy"]


def test_deadline_restarts_on_a_members_bin():
    # Antenna 3 pauses twice for 900 cycles: each pause is shorter than the deadline,
    # their sum is not. Its tag closes on its end.
    bins = null_symbol([(2000, 4)])
    words = stream(bins, 100)
    words = words[:1000] + [(c + 900, s, w, p) for c, s, w, p in words[1000:]]
    words = words[:1100] + [(c + 900, s, w, p) for c, s, w, p in words[1100:]]
    result = run_streams([(3, words)])
    assert [k["status"] & 0xF8 for k in result.kernels] == [0x80]

    # A pause of 1,100 cycles closes it by the deadline, whatever another tag's
    # antenna sends meanwhile, and the rest of the symbol is discarded.
    words = stream(bins, 100)
    words = words[:1000] + [(c + 1100, s, w, p) for c, s, w, p in words[1000:]]
    result = run_streams([(3, words), (2, stream(bins, 400))])
    three = next(k for k in result.kernels if k["members"] == [3])
    last = words[999][0] + rmc.NOMINAL_TIMING["bin_view"]
    assert three["status"] & 0xF8 == 0x08 and three["rows"] == 0
    assert rmc.CLOSE_WAIT <= three["close"] - last <= rmc.CLOSE_WAIT + 2


def test_stale_end_never_opens_a_tag():
    # Antenna 3 stops after 100 bins, so its tag closes by the deadline. Its end comes
    # with its next start and is discarded.
    bins = null_symbol([(50, 4)])
    result = run_streams([(3, stream(bins, 100)[:100]), (3, stream(bins, 5000))])
    assert [(k["tag"], k["status"]) for k in result.kernels] == [(0, 0x08), (1, 0x80)]
    assert result.kernels[0]["rows"] == 6
    assert [s.cut_short for s in result.symbols] == [True, False]


def frees(result, tag):
    """Cycles and causes at which the tag's busy bit clears."""
    return [(when, cause) for when, changed, busy, cause in result.busy_changes if changed == tag and not busy]


def test_late_end_keeps_its_tag_busy_until_taken():
    # Antenna 3 stops in a symbol of tag 0, which closes by the deadline. Antenna 2 opens
    # tag 1, and antenna 3 starts again while tag 1 is solved, so the end of its cut symbol
    # waits at the station until the estimator takes and discards it after the solve.
    bins = null_symbol([(50, 4)])
    result = run_streams([(3, stream(bins, 100)[:200]), (2, stream(bins, 3000)), one_bin(3, 7500)])
    zero, one = result.kernels[:2]
    assert (zero["tag"], zero["status"]) == (0, 0x08) and one["tag"] == 1
    assert zero["valid"] < one["close"] < 7500 < one["valid"]
    assert result.symbols[0].cut_short
    assert frees(result, 0) == [(one["valid"] + 1 + rmc.NOMINAL_TIMING["busy"], "end")]


def test_close_waits_for_the_skew_window():
    # Lane 1 drops its third symbol, whose end comes at once, and antenna 2 joins that
    # tag 40 cycles later. The tag must not close on lane 1's end alone. Lane 1 holds only
    # the second symbol's tag at the drop, since the first has started to leave.
    bins = null_symbol([(2000, 4)])
    parts = [(1, stream(bins, 100)), (1, stream(bins, 100 + rmc.BINS)), (1, stream(bins, 10000)),
             (2, stream(bins, 10040))]
    result = run_streams(parts)
    dropped = result.symbols[2]
    joined = result.symbols[3]
    kernel = next(k for k in result.kernels if k["tag"] == dropped.tag)
    assert dropped.dropped and joined.tag == dropped.tag
    assert kernel["members"] == [1, 2] and kernel["status"] & 0xF8 == 0x60
    assert not joined.uncorrected and result.hidden == []


def test_cut_end_lands_in_its_tags_record():
    # Antenna 3 joins lane 0's tag 0 and stops after 72 rows, eight of them dropped, so the
    # tag closes by the deadline. Antenna 3 starts again long after the close, and the end of
    # its cut symbol still lands in tag 0's record before lane 0's status word.
    capped = null_symbol([(1000 + 60 * n, 3) for n in range(12)])
    bins = null_symbol([(2000, 4)])
    result = run_streams([(0, stream(bins, 100)), (3, stream(capped, 110)[:2000]), one_bin(3, 12200)])
    stopped = result.symbols[1]
    assert stopped.tag == 0 and stopped.cut_short and stopped.rows_dropped == 8
    assert result.kernels[0]["status"] & 0xF8 == 0x18
    (_, tag, word), = result.status_words
    assert tag == 0 and (word >> 16) & 0xFF == 0x8E and word & 0x7F == 8


def test_stale_end_and_output_start_are_flagged():
    # A tag opens again only once no lane can send an end or output start of its earlier
    # use, so the model flags one that lands from a symbol started before the opening.
    model = rmc.Model()
    model.margins = []
    model.records = [None] * rmc.TAGS
    model.records[2] = rmc.TagRecord(1000)
    input_delay = rmc.NOMINAL_TIMING["input"]
    for start, stale in ((999, True), (1000, False)):
        symbol = rmc.Symbol(1, 2, rmc.THRESHOLD_RESET, True, start + input_delay, 1)
        symbol.uncorrected = False
        end = rmc.Transfer(1, 2, True, None, 0, 5000, symbol)
        end.head = 5000
        model.margins = []
        model.record_end(1, end)
        model.record_output_start(1, symbol, 5100)
        kinds = [kind for kind, _, _ in model.margins]
        assert kinds == (["stale_end", "stale_output_start"] if stale else [])
        assert model.records[2].ends[1][0] == 5000 and model.records[2].started[1] == (5100, False)


def test_discard_near_a_close_is_a_margin_for_a_live_member_only():
    # Lane 0 sends two symbols back to back and drops a third in the cycle after the second
    # one's last bin. The drop finds the lane full and takes the second one's tag, and its end
    # reaches link 0's head right behind the second one's end, a few cycles after the tag
    # closes on that end. A member that has ended keeps any later transfer at its head until
    # the close, so this discard logs no margin. Antenna 3 stops after 100 bins, so its tag
    # closes by the deadline, and the end that its next start brings is a live member's, whose
    # discard does.
    bins = null_symbol([(2000, 4)])
    parts = [(0, stream(bins, 100)), (0, stream(bins, 100 + rmc.BINS)), one_bin(0, 100 + 2 * rmc.BINS),
             (3, stream(bins, 30000)[:100]), (3, stream(bins, 40000))]
    streams = [sorted(sum((words for antenna, words in parts if antenna == n), [])) for n in range(4)]
    model = rmc.Model()
    heads = {}
    record_end = model.record_end

    def record(lane, transfer):
        heads[transfer.symbol] = transfer.head
        record_end(lane, transfer)

    model.record_end = record
    result = model.run(streams)
    second, dropped, stopped = result.symbols[1:4]
    kernel = next(k for k in result.kernels if k["tag"] == second.tag)
    assert dropped.dropped and dropped.tag == second.tag and result.hidden == [(100 + 2 * rmc.BINS, 0, second.tag)]
    assert kernel["members"] == [0] and heads[second] <= kernel["close"] < heads[dropped] < kernel["close"] + 10
    discards = [time for kind, _, time in result.margins if kind == "close_vs_discard"]
    assert stopped.cut_short and discards == [heads[stopped]]


def test_kernel_near_the_start_of_a_symbol_that_never_leaves_is_no_margin():
    # Antenna 1's one-bin symbol at 1,000 is cut short at 1,100 by a whole symbol, so its tag
    # closes on that end without rows and its zero kernel comes about 110 cycles after its
    # start. The lane clears a half's taps when it takes the next symbol, so only the whole
    # symbol's distances from the kernels of its tag are margins.
    model = rmc.Model()
    result = model.run([[], [(1000, True, rmc.make_bin(rmc.TYPE_NULL, 3, -2), 0)]
                        + stream(null_symbol([(2000, 4)]), 1100), [], []])
    cut, whole = result.symbols
    assert cut.cut_short and not whole.cut_short
    assert min(value for symbol, value, _ in model.start_margins if symbol is cut) < 500
    logged = sorted(value for kind, value, _ in result.margins if kind == "kernel_vs_start")
    assert logged and logged == sorted(value for symbol, value, _ in model.start_margins if symbol is whole)


def test_stale_transfer_is_flagged():
    model = rmc.Model()
    model.margins = []
    estimator = rmc.Estimator(model)
    estimator.current = 4
    estimator.opened_at[4] = 1000 + rmc.NOMINAL_TIMING["start_view"]
    for start, stale in ((999, True), (1000, False)):
        symbol = rmc.Symbol(0, 4, rmc.THRESHOLD_RESET, True, start + rmc.NOMINAL_TIMING["input"], 1)
        model.margins = []
        estimator.check_use(rmc.Transfer(0, 4, False, None, None, 1990, symbol), 2000)
        assert model.margins == ([("stale_transfer", 0, 2000)] if stale else [])


def fillers(antenna, first, count):
    """One-bin symbols on one antenna, 2,000 cycles apart. Each cuts the one before short, whose
    tag is free again before the next start, so that the lane holds one tag at each start.
    """
    return [one_bin(antenna, first + 2000 * n) for n in range(count)]


def test_tag_is_not_reused_while_busy():
    # Lane 0's symbol of tag 0 keeps its tag busy until its status word. One-bin symbols on
    # antenna 1 take tags 1 to 7, so a start of antenna 2 searches from tag 0, skips it and
    # opens tag 1, which is free again. A start 20,000 cycles later opens tag 2.
    bins = null_symbol([(2000, 4)])
    parts = [(0, stream(bins, 2000))] + fillers(1, 5000, 7) + [one_bin(2, 19000), one_bin(2, 39000)]
    result = run_streams(parts)
    tags = [(s.lane, s.tag) for s in result.symbols]
    assert tags == [(0, 0)] + [(1, n + 1) for n in range(7)] + [(2, 1), (2, 2)]
    assert result.refusals == [(19000, 0, 1, True)] and result.hidden == []
    status_time = result.status_words[0][0]
    assert 19000 < status_time < 39000
    assert [cycle for cycle, _ in result.open_tags] == [2000] + [5000 + 2000 * n for n in range(7)] + [19000, 39000]


def test_lane_one_symbol_frees_its_tag_at_its_output_start():
    # Antenna 1 sends a whole symbol on tag 0, whose kernel comes long before the symbol
    # leaves. Tag 0 is free as soon as the lane starts to send the symbol, so once one-bin
    # symbols on antenna 2 have taken tags 1 to 7, a start on antenna 3 opens tag 0 again
    # while the symbol is still being sent.
    bins = null_symbol([(2000, 4)])
    parts = [(1, stream(bins, 100))] + fillers(2, 6000, 7) + [one_bin(3, 20000)]
    result = run_streams(parts)
    symbol = result.symbols[0]
    first = symbol.output_start + rmc.NOMINAL_TIMING["output"]
    assert result.kernels[0]["valid"] < first < 6000 and symbol.free_time > 20000
    assert frees(result, 0)[0] == (first + rmc.NOMINAL_TIMING["busy"], None)
    assert result.refusals == [] and result.open_tags[-1] == (20000, 0)


def held_runs(words, run, pause):
    """The words in runs of `run` bins with `pause` cycles between them."""
    return [(cycle + (n // run) * pause, sos, word, pilot) for n, (cycle, sos, word, pilot) in enumerate(words)]


def test_lost_end_frees_its_tag_at_the_second_turn():
    # Antenna 3 holds the estimator on tag 0 with a symbol sent in runs of 300 bins, 900 cycles
    # apart. Antenna 0 sends A with 64 rows and B, C, D and E, each cutting the one before short.
    # A's rows and the ends of A, B and C fill the link, so D's end is lost. E sends its rows
    # once the link moves, which ends D's tag in the estimator, and then stops. B opens a tag
    # while lane 0 still holds A's, so that its lane is full and C, D and E take B's tag.
    many = null_symbol([(10 + 9 * m, 5) for m in range(40)])
    parts = [(3, held_runs(stream(null_symbol([]), 100), 300, 900)), (0, stream(many, 500)[:400])]
    parts += [one_bin(0, 900), one_bin(0, 1000), one_bin(0, 1100)]
    last = stream(null_symbol([(100, 4)]), 1101)[:200]
    parts += [(0, last[:1] + [(cycle + 18000, sos, word, pilot) for cycle, sos, word, pilot in last[1:]])]
    result = run_streams(parts)
    cut, lost, stopped = result.symbols[3:6]
    assert [entry[1:] for entry in result.hidden] == [(0, cut.tag)] * 3 and lost.tag == stopped.tag == cut.tag
    assert lost.end_lost and not any(s.end_lost for s in result.symbols if s is not lost)
    kernels = {k["tag"]: k for k in result.kernels}
    assert kernels[lost.tag]["status"] == 0x13 and kernels[stopped.tag]["rows"] == 0

    # E holds D's tag, since E is still in progress, so the tag stays busy after D's end has
    # turned out. Lane 0 is full from B's start until A's kernel lets tag 1 go.
    assert frees(result, lost.tag) == []
    full = [change for change in result.full_changes if change[1] == 0]
    assert full == [(900 + 3, 0, True), (kernels[1]["valid"] + 2, 0, False)]


def busy_unit():
    model = rmc.Model()
    model.margins = []
    return model, rmc.TagBusy(model)


def unit_symbol(lane, tag, start, dropped=False, lost=False):
    symbol = rmc.Symbol(lane, tag, rmc.THRESHOLD_RESET, True, start, start)
    symbol.dropped = dropped
    symbol.end_lost = lost
    return symbol


def at_station(busy, lane, symbol, head, taken, eos=True):
    transfer = rmc.Transfer(lane, symbol.tag, eos, None, None, head, symbol)
    transfer.head, transfer.taken = head, taken
    busy.arrival(lane, transfer)
    busy.taken(taken, lane, transfer)


def test_end_is_counted_when_the_lane_makes_it():
    # Lane 2 takes a start of tag 4 at 100, whose end is made at its bin 4095. Until then the
    # half hold keeps the tag busy through the lane's turns. A start at 5000 cuts the next
    # symbol short and makes its end at once, and a dropped start makes its end a cycle later.
    _, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    whole = unit_symbol(2, 4, 100)
    busy.started(100, 2, whole)
    busy.replay(4000)
    assert busy.ends[2].new == [0] * rmc.TAGS and busy.ends[2].turned is not None and busy.busy(4)
    busy.last_input_bin(4195, 2, whole)
    busy.replay(4195 + delay)
    assert busy.ends[2].new[4] == 1

    cut = unit_symbol(2, 1, 4500)
    busy.started(4500, 2, cut)
    busy.started(5000, 2, unit_symbol(2, 2, 5000), cut)
    busy.started(5010, 2, unit_symbol(2, 3, 5010, dropped=True))
    busy.replay(5000 + delay)
    assert busy.ends[2].new[1] == 1 and busy.half_count[2][1] == 0
    busy.replay(5010 + delay)
    assert busy.ends[2].new[3] == 0 and busy.half_count[2][3] == 1
    busy.replay(5011 + delay)
    assert busy.ends[2].new[3] == 1 and busy.half_count[2][3] == 0


def test_taken_transfers_turn_the_generations():
    # Lane 2 loses the end of a dropped start of tag 5, made at 100. Its station then takes a
    # row every other cycle from 110, so it never idles and turns after each TAKEN_WAIT takes.
    # The 96th take is at 300 and turns the lane at 301. A take in the cycle of a turn is not
    # counted, so the next turn comes at 494, not 492, and frees tag 5.
    _, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    busy.started(99, 2, unit_symbol(2, 5, 99, dropped=True, lost=True))
    row = unit_symbol(2, 6, 50)
    for cycle in list(range(110, 301, 2)) + list(range(301, 600, 2)):
        at_station(busy, 2, row, cycle, cycle, eos=False)
    busy.replay(301 + delay)
    assert busy.ends[2].old[5] == 1 and busy.ends[2].new[5] == 0
    busy.replay(493 + delay)
    assert busy.busy(5)
    busy.replay(494 + delay)
    assert not busy.busy(5) and busy.changes[-1] == (494 + delay, 5, False, "turn")


def test_older_generation_loses_the_taken_end_first():
    # Lane 1 loses the end of a dropped start of tag 6, made at 101, which the idle turn at 255
    # moves to the older generation. A second dropped start of tag 6 makes its end at 301, and
    # its take at 320 comes off the older count. The younger count stays until the lane's
    # second turn after the take, at 832.
    model, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    busy.started(100, 1, unit_symbol(1, 6, 100, dropped=True, lost=True))
    second = unit_symbol(1, 6, 300, dropped=True)
    busy.started(300, 1, second)
    at_station(busy, 1, second, 320, 320)
    busy.replay(321 + delay)
    assert (busy.ends[1].old[6], busy.ends[1].new[6]) == (0, 1)
    assert ("turn_end", rmc.TAKEN_WAIT - 1, 321 + delay) in model.margins
    busy.replay(576 + delay)
    assert (busy.ends[1].old[6], busy.ends[1].new[6]) == (1, 0)
    busy.replay(831 + delay)
    assert busy.busy(6)
    busy.replay(832 + delay)
    assert not busy.busy(6) and busy.changes[-1] == (832 + delay, 6, False, "turn")


def test_saturated_end_count_is_cleared_only_by_turns():
    # Four dropped starts of tag 3 on lane 2 saturate its newer count, and their four ends are
    # taken without taking it down. The station is empty after the last take at 130, so the
    # count moves to the older generation at 386 and is cleared at 642.
    model, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    symbols = [unit_symbol(2, 3, start, dropped=True) for start in (10, 20, 30, 40)]
    for symbol in symbols:
        busy.started(symbol.start_time, 2, symbol)
    for symbol, head in zip(symbols, (100, 110, 120, 130)):
        at_station(busy, 2, symbol, head, head)
    busy.replay(200)
    assert busy.ends[2].new[3] == rmc.COUNT_MAX and busy.busy(3)
    assert ("end_saturated", 101 - 31, 101 + delay) in model.margins
    busy.replay(386 + delay)
    assert busy.ends[2].old[3] == rmc.COUNT_MAX and busy.ends[2].new[3] == 0
    busy.replay(641 + delay)
    assert busy.busy(3)
    busy.replay(642 + delay)
    assert not busy.busy(3) and busy.changes[-1] == (642 + delay, 3, False, "turn")


def test_turn_margins_follow_a_lost_end():
    # Lane 3 loses the end of a dropped start of tag 2, made at 101. A row reaches the empty
    # station at 250, four cycles before it would have turned, and the lane then turns at 506
    # and 762. A start at 770 finds tag 2 free eight cycles after the second turn.
    model, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    busy.started(100, 3, unit_symbol(3, 2, 100, dropped=True, lost=True))
    at_station(busy, 3, unit_symbol(3, 0, 50), 250, 250, eos=False)
    assert busy.first_free(2, 770 + delay) == 2
    assert ("turn_wait", rmc.IDLE_WAIT - 1 - 250, 250 + delay) in model.margins
    assert ("turn_made", 506 - 101, 506 + delay) in model.margins
    assert ("turn", 8, 770 + delay) in model.margins


def test_turn_that_clears_an_end_still_to_come_is_flagged():
    # Lane 0 makes the end of a dropped start of tag 1 at 101, which never reaches its station,
    # so the turn at 511 clears it while it is still to come.
    model, busy = busy_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    busy.started(100, 0, unit_symbol(0, 1, 100, dropped=True))
    busy.replay(510 + delay)
    assert not any(kind == "turn_early" for kind, _, _ in model.margins)
    busy.replay(511 + delay)
    assert ("turn_early", 0, 511 + delay) in model.margins and not busy.busy(1)


def test_restarting_lane_still_frees_its_tags():
    # Antenna 1 starts a symbol every 100 cycles and cuts each one short. Its tags' solves hold
    # the link, so many ends are lost, and once the lane holds two tags its starts take the
    # newest of them, whose counts saturate. The lane's turns still free the tags, so windows
    # keep opening.
    bins = null_symbol([(20 + 10 * m, 3) for m in range(8)])
    result = run_streams([(1, stream(bins, 1000 + 100 * n)[:100]) for n in range(400)])
    assert sum(s.end_lost for s in result.symbols) > 100 and len(result.hidden) > 300
    assert any(kind == "end_saturated" for kind, _, _ in result.margins)
    assert max(count for _, _, count in result.held_changes) == rmc.LANE_TAGS
    opens = [cycle for cycle, _ in result.open_tags]
    assert all(any(low <= cycle < low + 10000 for cycle in opens) for low in range(1000, 41000, 10000))


def test_start_on_the_newest_tag_keeps_it_from_opening_next_cycle():
    # Every tag is busy, so a start at 100 takes the newest tag, 7, without a window. Tag 7's
    # kernel leaves in time for the decision of 101, which must still skip it, since the top
    # counts the start of 100 only from 101 on. The start of 101 holds it for 102 in turn, and
    # at 103 it opens.
    model, busy = sequencer_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    for tag in range(rmc.TAGS):
        busy.opened(0, tag)
    model.window_tag, model.next_tag = 7, 7
    assert model.sequence(100, [2]) == {2: 7} and model.open_tags == []
    busy.kernel(102 - delay, 7)
    assert model.sequence(101, [3]) == {3: 7} and model.open_tags == []
    assert model.sequence(103, [1]) == {1: 7} and model.open_tags == [(103, 7)]


def test_tag_of_a_full_lanes_start_is_kept_from_opening_next_cycle():
    # Lane 1 holds tags 3 and 6, so its start at 100 takes tag 6 again. Tag 6's kernel and the
    # lane's counts of it leave for the decision of 101, which must still skip it.
    model, busy = sequencer_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    for tag in (3, 6):
        busy.started(50, 1, unit_symbol(1, tag, 50), shown=False)
    model.newest[1], model.next_tag = 6, 6
    assert model.sequence(100, [1]) == {1: 6} and model.hidden == [(100, 1, 6)]
    busy.log(101 - delay, rmc.CLEAR, "half", 1, 6)
    assert model.sequence(101, [2]) == {2: 7} and model.open_tags == [(101, 7)]


def sequencer_unit():
    """The sequencer and busy unit alone, with every tag free."""
    model, busy = busy_unit()
    model.busy = busy
    model.estimator = rmc.Estimator(model)
    model.lanes = [rmc.Lane(model, n) for n in range(4)]
    model.reset_top()
    model.opens, model.open_tags, model.refusals, model.hidden = [], [], [], []
    return model, busy


def full_lane_parts():
    """Antenna 0 holds the estimator on tag 0 with a whole symbol, so the end of antenna 1's
    one-bin symbol of tag 1, cut short at 1210, waits at link 1. Antenna 2 opens tag 2 at 1200
    and antenna 1 joins it, so that lane 1 holds tags 1 and 2 from 1211 on.
    """
    parts = [(0, stream(null_symbol([(2000, 4)]), 100)), one_bin(1, 1000)]
    return parts + [one_bin(2, 1200), one_bin(1, 1210)]


def test_full_lane_takes_its_own_tag_and_is_hidden():
    # Antenna 1's start at 1220 would restart tag 2's window. Its lane is full, so it takes
    # tag 2 again, its newest, and the estimator is not told of it. Antenna 3 starts in the
    # same cycle and joins the window, as it would alone. Antenna 1 takes tag 2 again at 1250,
    # and antenna 2's restart at 1300 opens tag 3. Tag 2's kernel counts lanes 1, 2 and 3.
    parts = full_lane_parts() + [one_bin(1, 1220), one_bin(3, 1220), one_bin(1, 1250), one_bin(2, 1300)]
    result = run_streams(parts)
    tags = [(s.lane, s.start_time - rmc.NOMINAL_TIMING["input"], s.tag) for s in result.symbols]
    assert tags[2:] == [(2, 1200, 2), (1, 1210, 2), (1, 1220, 2), (3, 1220, 2), (1, 1250, 2), (2, 1300, 3)]
    assert result.open_tags == [(100, 0), (1000, 1), (1200, 2), (1300, 3)] and result.refusals == []
    assert result.hidden == [(1220, 1, 2), (1250, 1, 2)]
    assert {k["tag"]: k["members"] for k in result.kernels}[2] == [1, 2, 3]
    assert [change for change in result.full_changes if change[1] == 1][0] == (1213, 1, True)


def test_start_next_to_a_change_of_lane_full_is_flagged():
    # Lane 1 lets tag 1 go when the estimator takes its end after tag 0's solve. A start of
    # antenna 1 two cycles later opens tag 3, and the generator rejects the decision, since a
    # later take would have left the start on tag 2. One 600 cycles later passes.
    result = run_streams(full_lane_parts())
    (when, _, _), = [change for change in result.full_changes if change[1:] == (1, False)]
    assert when > result.kernels[0]["valid"]
    case = gen.Case("near", 0)
    for offset, problems in ((2, ["lane_full margin 3 at cycle %d" % (when + 3)]), (600, [])):
        result = run_streams(full_lane_parts() + [one_bin(1, when + offset)])
        assert result.open_tags[-1] == (when + offset, 3)
        assert [p for p in gen.margin_problems(case, result) if p.startswith("lane_full")] == problems


def test_lost_end_makes_a_lane_full_until_its_second_turn():
    # Lane 1 has a symbol of tag 3 in progress from 100 and drops a start of tag 5 at 200,
    # whose end is lost. Its station stays empty, so the lane turns at 255 and 511, and only
    # the second turn clears the lost end. The lane is full for 311 cycles, and its start at
    # 300 takes tag 5, its newest. At 600 it holds tag 3 alone, and its start opens tag 0.
    model, busy = sequencer_unit()
    delay = rmc.NOMINAL_TIMING["busy"]
    busy.started(100, 1, unit_symbol(1, 3, 100))
    busy.started(200, 1, unit_symbol(1, 5, 200, dropped=True, lost=True))
    model.newest[1] = 5
    assert model.sequence(300, [1]) == {1: 5} and model.hidden == [(300, 1, 5)]
    assert model.sequence(600, [1]) == {1: 0} and model.open_tags == [(600, 0)]
    assert busy.full_changes == [(200 + delay, 1, True), (511 + delay, 1, False)]
    assert ("lane_full", 511 + delay - 301 - 1, 511 + delay) in model.margins
    assert ("lane_full", 601 - 511 - delay, 601) in model.margins


@pytest.mark.parametrize("interval", [1, 2])
def test_restarting_antenna_leaves_tags_to_the_others(interval):
    # Antennas 0, 2 and 3 send whole symbols 37,946 cycles apart. Antenna 1 starts a one-bin
    # symbol every cycle or every other cycle for 20,000 cycles, twice: from 3,000 cycles before
    # the second symbol and from 11,000 before the third. Every whole symbol is corrected with
    # the kernel of the three antennas' rows alone, and opens a tag of its own.
    bins = null_symbol([(700, 4), (1900, 3), (3100, 4)])
    healthy = [0, 2, 3]
    starts = [1000 + gen.SYMBOL_SPACING * k for k in range(4)]
    word = rmc.make_bin(rmc.TYPE_NULL, 3, -2)
    restarts = []
    for start, lead in ((starts[1], 3000), (starts[2], 11000)):
        restarts += [(start - lead + cycle, True, word, 0) for cycle in range(0, 20000, interval)]
    parts = [(1, restarts)] + [(n, stream(bins, start)) for n in healthy for start in starts]
    streams = [[] for _ in range(4)]
    for antenna, words in parts:
        streams[antenna] += words
    result = rmc.Model().run([sorted(words) for words in streams])
    assert max(count for _, _, count in result.held_changes) == rmc.LANE_TAGS
    for start in starts:
        symbols = [s for s in result.symbols
                   if s.lane in healthy and s.start_time == start + rmc.NOMINAL_TIMING["input"]]
        rows = gen.queued_rows(symbols)
        assert len(symbols) == 3 and all(gen.corrected_from(result, s, rows) for s in symbols), start
        assert gen.tag_opened_by(result, symbols[0]), start


def short_symbols(antenna, first, last, period, length):
    """Quiet symbols of `length` bins, one every `period` cycles from first to last."""
    word = rmc.make_bin(rmc.TYPE_NULL, 3, -2)
    return (antenna, [(start + k, k == 0, word, 0) for start in range(first, last + 1, period)
                      for k in range(length)])


def symbol_words(words, start, count=rmc.BINS, interval=1):
    """One antenna's words of a generated symbol from cycle start, cut after count bins."""
    return [(start + interval * k, k == 0, word, pilot) for k, (word, pilot) in enumerate(words[:count])]


def most_held(result):
    return max(count for _, _, count in result.held_changes)


def test_restarters_beside_a_pair_leave_it_a_tag():
    # Release 1.6 left the pair's symbol at 39,678 uncorrected, every tag busy at its start.
    # Antenna 0 starts a 9-bin symbol every 10 cycles from 2,090 to 114,430 and antenna 3 a
    # 60-bin symbol every 100 cycles from 2,090, and antennas 1 and 2 start whole symbols
    # together at 2,424, 39,678 and 78,492, with 15, 16 and 18 rows each. The cycles are
    # counted from the first cycle of the power-up reset.
    streams = [[] for _ in range(4)]
    for antenna, words in (short_symbols(0, gen.port(2090), gen.port(114430), 10, 9),
                           short_symbols(3, gen.port(2090), gen.port(114430), 100, 60)):
        streams[antenna] += words
    rng = np.random.default_rng(1316)
    pairs = []
    for start, blockers in ((2424, [(300, 5), (1200, 5), (2900, 5)]), (39678, [(400, 6), (1500, 5), (3200, 5)]),
                            (78492, [(500, 6), (1700, 6), (2600, 6)])):
        words = gen.flanked(rng, blockers)
        for n in (1, 2):
            streams[n] += symbol_words(words[n], gen.port(start))
        pairs.append((gen.port(start), sum(rows for _, rows in blockers)))
    result = rmc.Model().run(streams)

    # Every symbol of the pair takes a tag that its start opens, or joins the window that a
    # start of antenna 3 opened just before, and leaves corrected with the kernel of the pair's
    # rows, its first bin within 7,000 cycles of its last input bin.
    for start, rows in pairs:
        symbols = [gen.started_at(result, n, start) for n in (1, 2)]
        queued = gen.queued_rows(symbols)
        assert len(queued) == 2 * rows, start
        for symbol in symbols:
            first = symbol.output_start + rmc.NOMINAL_TIMING["output"] + 1
            last = symbol.last_bin_time - rmc.NOMINAL_TIMING["input"]
            assert gen.window_found(result, symbol) and gen.corrected_from(result, symbol, queued), start
            assert first - last < 7000, start
    assert most_held(result) == rmc.LANE_TAGS and len(result.hidden) > 10000


RESTARTERS = {
    "one": [(1, 1, 30000, 50000)],
    "two": [(1, 10, 20000, 60000), (2, 5000, 10000, 70000)],
    "three": [(1, 1, 36000, 46000), (2, 100, 30000, 50000), (3, 20000, 10000, 90000)],
}


@pytest.mark.parametrize("group", sorted(RESTARTERS))
def test_restarters_leave_the_healthy_antenna_its_tags(group):
    # Antenna 0 sends whole symbols 37,946 cycles apart, and the other antennas restart with
    # one-bin symbols at their own periods, so that its second symbol starts in the midst of
    # their restarts. No lane holds more than two tags, and each of antenna 0's symbols opens
    # a tag, or joins a window that a restart opened, and is corrected with the kernel of its
    # own rows.
    starts = [1000 + gen.SYMBOL_SPACING * k for k in range(3)]
    bins = null_symbol([(700, 4), (1900, 3), (3100, 4)])
    parts = [(0, stream(bins, start)) for start in starts]
    parts += [short_symbols(antenna, first, last, period, 1) for antenna, period, first, last in RESTARTERS[group]]
    result = run_streams(parts)
    assert most_held(result) <= rmc.LANE_TAGS and result.hidden
    for start in starts:
        symbol = gen.started_at(result, 0, start)
        assert gen.window_found(result, symbol), start
        assert gen.corrected_from(result, symbol, gen.queued_rows([symbol])), start


def test_fast_whole_symbols_beside_healthy_antennas():
    # Antenna 1 sends whole symbols every 4,100 cycles, faster than its lane can send them,
    # while antennas 0, 2 and 3 send a bin every 9 cycles. Lane 1 drops symbols and holds two
    # tags for long spells, and the healthy antennas' symbols share a tag that they open and
    # are corrected with the kernel of their rows.
    rng = np.random.default_rng(7)
    words = gen.flanked(rng, [(600, 5), (1800, 5), (3000, 5)])
    skew = {0: 0, 2: 5, 3: 11}
    starts = [1000 + gen.SYMBOL_SPACING * k for k in range(3)]
    streams = [[] for _ in range(4)]
    for start in starts:
        for n, offset in skew.items():
            streams[n] += symbol_words(words[n], start + offset, interval=9)
    for start in range(3000, starts[-1] + 20000, 4100):
        streams[1] += symbol_words(words[1], start)
    result = rmc.Model().run(streams)
    assert most_held(result) == rmc.LANE_TAGS and any(s.dropped for s in result.symbols)
    assert any(lane == 1 for _, lane, _ in result.hidden)
    for start in starts:
        symbols = [gen.started_at(result, n, start + offset) for n, offset in skew.items()]
        rows = gen.queued_rows(symbols)
        assert gen.tag_opened_by(result, symbols[0]) and len({s.tag for s in symbols}) == 1, start
        assert all(gen.corrected_from(result, s, rows) for s in symbols), start


def test_group_cut_short_together_opens_a_new_tag():
    # The four antennas stop after 3,000 bins and start again together 3,200 cycles after
    # their first start, while tag 0's kernel is still due. Each lane holds tag 0 alone, so
    # the restart opens tag 1, and the new symbols are corrected with their own rows.
    bins = null_symbol([(700, 4), (1900, 3), (3100, 4)])
    skew = [0, 3, 7, 12]
    parts = [(n, stream(bins, 1000 + skew[n])[:3000]) for n in range(4)]
    parts += [(n, stream(bins, 4200 + skew[n])) for n in range(4)]
    result = run_streams(parts)
    cut = [gen.started_at(result, n, 1000 + skew[n]) for n in range(4)]
    symbols = [gen.started_at(result, n, 4200 + skew[n]) for n in range(4)]
    rows = gen.queued_rows(symbols)
    assert all(s.cut_short and s.tag == 0 for s in cut) and result.hidden == []
    assert gen.tag_opened_by(result, symbols[0]) and {s.tag for s in symbols} == {1}
    assert all(gen.corrected_from(result, s, rows) for s in symbols)


def test_antenna_that_stops_and_resumes_joins_the_others():
    # Antenna 2 stops after 500 bins of the first symbol and starts again with the others at the
    # next symbol time, 37,946 cycles later. Its lane holds the stopped symbol's tag alone, so
    # the start joins the window that antenna 0 opens 7 cycles before it, and the four symbols
    # share one kernel.
    bins = null_symbol([(700, 4), (1900, 3), (3100, 4)])
    skew = [0, 3, 7, 12]
    second = 1000 + gen.SYMBOL_SPACING
    parts = [(n, stream(bins, start + skew[n])) for n in range(4) for start in (1000, second)]
    parts[4] = (2, stream(bins, 1000 + skew[2])[:500])
    result = run_streams(parts)
    symbols = [gen.started_at(result, n, second + skew[n]) for n in range(4)]
    rows = gen.queued_rows(symbols)
    assert result.hidden == [] and gen.started_at(result, 2, 1000 + skew[2]).cut_short
    assert gen.tag_opened_by(result, symbols[0]) and len({s.tag for s in symbols}) == 1
    assert all(gen.corrected_from(result, s, rows) for s in symbols)


def test_end_taken_with_none_counted_fails():
    _, busy = busy_unit()
    at_station(busy, 0, unit_symbol(0, 1, 10), 50, 52)
    with pytest.raises(AssertionError):
        busy.replay(100)


def test_status_word_carries_two_tag_bits():
    # One-bin symbols on antennas 1, 2, 3 and 1 take tags 0 to 3, so lane 0's symbol gets tag 4.
    bins = null_symbol([(2000, 4)])
    parts = [one_bin(1 + n % 3, 100 + 100 * n) for n in range(4)] + [(0, stream(bins, 1000))]
    result = run_streams(parts)
    (_, tag, word), = result.status_words
    assert tag == 4 and (word >> 28) & 3 == 0


def test_enable_off_and_floor_through_configuration():
    bins = null_symbol([(2000, 4)])
    streams = [stream(bins, 1000 + n) for n in range(4)]
    streams[0] = [(10, False, rmc.make_config(2, 3), 0), (11, False, rmc.make_config(3, 0), 0),
                  (12, False, rmc.make_config(12, 0), 0)] + streams[0]
    result = rmc.Model().run(streams)
    assert result.kernels[0]["regularization"] == rmc.LAMBDA_FLOOR
    word = result.status_words[0][2]
    assert (word >> 24) & 0xF == 0xF and (word >> 7) & 1
    assert [w for _, w in result.expected()[1]] == [rmc.make_bin(*b) for b in bins]


# GENERATED CASES
def read_hex(path):
    with open(path) as handle:
        tokens = [int(line, 16) for line in handle if line.strip()]
    assert tokens[0] == len(tokens) - 1, path
    return tokens[1:]


CASE_NAMES = [factory.__name__[len("case_"):] for factory in gen.CASES]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_the_model(name):
    folder = os.path.join(gen.CASE_DIR, name)
    if not os.path.isdir(folder):
        pytest.fail(f"{folder} is missing; run python3 model/gen_cases.py")
    header = read_hex(os.path.join(folder, "case.hex"))
    resets = [(header[2 + 2 * n], header[3 + 2 * n]) for n in range(header[1])]
    streams = []
    for n in range(4):
        entries = read_hex(os.path.join(folder, f"stim_{n}.hex"))
        streams.append([(e >> 68, bool((e >> 64) & 1), (e >> 32) & 0xFFFFFFFF, e & 0xFFFFFFFF) for e in entries])
    result = rmc.Model().run(streams, resets)
    for n, words in enumerate(result.expected()):
        entries = read_hex(os.path.join(folder, f"expect_{n}.hex"))
        assert entries == [(int(sos) << 32) | word for sos, word in words], (name, n)
    assert result.last_output_time() < header[0]
