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


def test_owed_end_is_discarded_after_its_tag_opens_again():
    # Antenna 3 stops in a symbol of tag 0, which closes by the deadline, and one-bin
    # symbols on antenna 1 take tags 1 to 7. Tag 0 then opens again for antennas 2 and 3.
    # Link 3's end of the earlier tag 0 must not count as its end of the later one.
    bins = null_symbol([(50, 4)])
    parts = [(3, stream(bins, 100)[:200])]
    parts += [one_bin(1, 3000 + 100 * n) for n in range(7)]
    parts += [(2, stream(bins, 12000)), (3, stream(bins, 12010))]
    result = run_streams(parts)
    first, *_, again = result.kernels
    assert (first["tag"], first["status"] & 0xF8) == (0, 0x08)
    assert [k["tag"] for k in result.kernels] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    assert again["members"] == [2, 3] and again["status"] & 0xF8 == 0xC0
    assert again["rows"] == 12 and sorted(set(again["row_lanes"])) == [2, 3]


def test_close_waits_for_the_skew_window():
    # Lane 0 drops its third symbol, whose end comes at once, and antenna 1 joins that
    # tag 40 cycles later. The tag must not close on lane 0's end alone.
    bins = null_symbol([(2000, 4)])
    parts = [(0, stream(bins, 100)), (0, stream(bins, 100 + rmc.BINS)), (0, stream(bins, 10000)),
             (1, stream(bins, 10040))]
    result = run_streams(parts)
    dropped = result.symbols[2]
    joined = result.symbols[3]
    kernel = next(k for k in result.kernels if k["tag"] == dropped.tag)
    assert dropped.dropped and joined.tag == dropped.tag
    assert kernel["members"] == [0, 1] and kernel["status"] & 0xF8 == 0x30
    assert not joined.uncorrected


def test_status_record_keeps_its_own_lanes():
    # Antenna 3 stops after 72 rows of tag 0, eight of them dropped, and its tag closes by
    # the deadline. One-bin symbols on antenna 1 take tags 1 to 7, and tag 0 opens again
    # for antenna 0. Antenna 3 then starts again, and its end of the earlier tag 0 must
    # stay out of lane 0's status word.
    capped = null_symbol([(1000 + 60 * n, 3) for n in range(12)])
    bins = null_symbol([(2000, 4)])
    parts = [(3, stream(capped, 100)[:2000])]
    parts += [one_bin(1, 5000 + 100 * n) for n in range(7)]
    parts += [(0, stream(bins, 12000)), one_bin(3, 12200)]
    result = run_streams(parts)
    assert result.symbols[0].rows_dropped == 8
    (_, tag, word), = result.status_words
    assert tag == 0 and (word >> 16) & 0xFF == 0x0E and word & 0x7F == 0


def test_tag_is_not_reused_while_busy():
    # Lane 0's symbol of tag 0 keeps its tag busy until its status word. One-bin symbols
    # on antenna 1 take tags 1 to 7, and the next start finds every tag busy, so it takes
    # the newest tag without a new window.
    bins = null_symbol([(2000, 4)])
    parts = [(0, stream(bins, 100))]
    parts += [one_bin(1, 5000 + 100 * n) for n in range(8)]

    # Later, tags 1 to 7 are free again and tag 0 is not: a start skips it.
    parts += [one_bin(1, 20000), one_bin(1, 40000)]
    result = run_streams(parts)
    tags = [(s.lane, s.tag) for s in result.symbols]
    assert tags == [(0, 0)] + [(1, n) for n in range(1, 8)] + [(1, 7), (1, 1), (1, 2)]
    assert result.refusals == [(5700, 0, 7, False), (20000, 0, 1, True)]
    status_time = result.status_words[0][0]
    assert 20000 < status_time < 40000
    assert [cycle for cycle, _ in result.open_tags] == [100] + [5000 + 100 * n for n in range(7)] + [20000, 40000]


def test_status_word_carries_two_tag_bits():
    # Four one-bin symbols on antenna 1 take tags 0 to 3, so lane 0's symbol gets tag 4.
    bins = null_symbol([(2000, 4)])
    parts = [one_bin(1, 100 + 100 * n) for n in range(4)] + [(0, stream(bins, 1000))]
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
