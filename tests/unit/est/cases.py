# ===========================================================================
# cases.py  Stimulus and expected queue words of the est_top tests
# ===========================================================================

import numpy as np

import golden
from golden import Ping, RATIOS

BURSTS_MIXED = [(1, 1), (7, 7), (3, 3), (5, 2), (9, 4), (13, 13), (2, 1), (28, 28),
                (4, 0), (6, 5), (64, 64), (17, 11)]


class Case:
    """Builds the stim.txt and expected.txt of one test."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.expected = []
        self.number = 0

    def ping(self, cells, cell_length, window, code_length, lag_ratio, **options):
        ping = Ping(self.rng, self.number, cells, cell_length, window, code_length, lag_ratio,
                    **options)
        self.number += 1
        return ping

    def random_ping(self, max_cells=40):
        code_length = int(self.rng.integers(1, 65))
        lag_ratio = int(self.rng.integers(0, 4))
        while code_length * RATIOS[lag_ratio] > 512:
            lag_ratio -= 1
        return self.ping(int(self.rng.integers(1, max_cells + 1)), int(self.rng.integers(4, 65)),
                         int(self.rng.integers(1, 257)), code_length, lag_ratio)

    def command(self, text):
        self.lines.append(text)

    def bursts(self, bursts):
        for peek, commit in bursts:
            self.command(f"burst {peek} {commit}")

    def feed(self, ping, first=0, last=None, header=True, trailer=True):
        """Stream words of one ping, samples first to last - 1."""
        last = ping.n if last is None else last
        if header:
            for k in range(7):
                self.words([(1 << 34) | ping.header[k]] * 4)
        for i in range(first, last):
            self.words([ping.sample_word(b, i) for b in range(4)])
        if trailer:
            for k in range(7):
                self.words([(2 << 34) | ping.trailer[k]] * 4)

    def words(self, words, mask=0xF):
        text = " ".join(f"{w:09x}" for w in words)
        self.command(f"w {text}" if mask == 0xF else f"wm {mask:x} {text}")

    def header_words(self, ping, counts):
        """Header words of one ping, counts[b] of them into beam b."""
        for k in range(7):
            mask = sum(1 << b for b in range(4) if counts[b] > k)
            if mask:
                self.words([(1 << 34) | ping.header[k]] * 4, mask)

    def expect(self, words):
        self.expected += words

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.txt").write_text("\n".join(self.lines + ["end"]) + "\n")
        (folder / "expected.txt").write_text("".join(f"{w:08x}\n" for w in self.expected))


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def case_configs(bad):
    """Random data over the corners of W, C, Ls, LAG_RATIO and CELLS."""
    case = Case(11)
    case.bursts(BURSTS_MIXED)
    case.command("host 1")
    pings = [
        case.ping(3, 4, 1, 1, 0),
        case.ping(14, 64, 256, 64, 3),
        case.ping(20, 10, 100, 13, 1),
        case.ping(5, 64, 256, 7, 2, extreme=True),
        case.ping(8, 4, 5, 2, 3, amplitude=3),
        case.ping(6, 5, 3, 4, 0, amplitude=0),
        case.ping(256, 4, 37, 11, 2),
    ] + [case.random_ping() for _ in range(4)]
    for ping in pings:
        case.command(f"gap {int(case.rng.integers(0, 30))}")
        case.feed(ping)
        case.expect(ping.words())
    if bad:
        # a rounding that truncates instead of rounding half up
        case.expected[9] ^= 1
    case.command(f"drain {len(case.expected)}")
    case.command(f"expect_complete {len(pings)}")
    return case


def case_start_rule(bad):
    """A ping after a long one gives the cells of a fresh run."""
    case = Case(12)
    case.bursts([(64, 64)])
    case.command("host 1")
    first = case.ping(128, 8, 50, 20, 3)
    second = case.ping(40, 8, 50, 20, 3)
    assert first.n == 1024
    case.feed(first)
    case.feed(second)
    case.expect(first.words())
    if bad:
        history = [(first.re[b], first.im[b]) for b in range(4)]
        case.expect(second.words(histories=history))
    else:
        case.expect(second.words())
    case.command(f"drain {len(case.expected)}")
    return case


def case_drop(bad):
    """Whole pings are dropped when the queue lacks room for them."""
    case = Case(13)
    case.bursts([(64, 64)])
    big = [case.ping(256, 4, 16, 5, 0), case.ping(256, 4, 16, 5, 1)]
    refused = case.ping(72, 4, 16, 5, 2)
    fits = case.ping(71, 4, 16, 5, 3)
    assert 16384 - sum(p.queue_words() for p in big) == refused.queue_words() - 10
    assert 16384 - sum(p.queue_words() for p in big) == fits.queue_words() + 18
    later = case.ping(30, 4, 16, 5, 0)
    case.command("gap 0")
    for ping in big + [refused, fits]:
        case.feed(ping)
    case.command("settle 3000")
    case.command("expect_dropped 1")
    case.command("expect_drop_pulses 1")
    case.command("host 1")
    for ping in big:
        case.expect(ping.words())
    if bad:
        case.expect(refused.words())
    case.expect(fits.words())
    case.command(f"drain {len(case.expected)}")
    case.feed(later)
    case.expect(later.words())
    case.command(f"drain {len(case.expected)}")
    case.command("expect_complete 4")
    case.command("reset ctl")
    case.command("expect_dropped 0")
    return case


def case_queue_reset(bad):
    """After a queue reset mid-ping the rest of that ping is discarded."""
    case = Case(14)
    case.bursts(BURSTS_MIXED)
    first, cut, after = case.ping(10, 8, 20, 6, 1), case.ping(10, 8, 20, 6, 1), \
        case.ping(10, 8, 20, 6, 1)
    case.command("host 1")
    case.feed(first)
    case.expect(first.words())
    case.command(f"drain {len(case.expected)}")
    case.command("host 0")
    case.feed(cut, last=36, trailer=False)
    case.command("settle 2000")
    case.command("reset queue")
    case.feed(cut, first=36, header=False)
    if bad:
        case.expect(cut.words())
    case.feed(after)
    case.expect(after.words())
    case.command("host 1")
    case.command(f"drain {len(case.expected)}")
    case.command("expect_complete 2")
    return case


def case_stream_reset(bad):
    """A beam stream reset mid-window ends the ping with an aborted trailer."""
    case = Case(15)
    case.bursts(BURSTS_MIXED)
    first, cut, after = case.ping(9, 8, 20, 6, 1), case.ping(9, 8, 20, 6, 2), \
        case.ping(9, 8, 20, 6, 3)
    case.command("host 1")
    case.feed(first)
    case.expect(first.words())
    case.feed(cut, last=20, trailer=False)
    case.command("settle 2000")
    case.command("reset dp")
    case.expect(cut.words(cells_written=2, aborted=not bad))
    case.feed(after)
    case.expect(after.words())
    case.command(f"drain {len(case.expected)}")
    case.command("expect_complete 3")
    return case


def case_reset_points(bad):
    """Stream resets while a trailer or the other beams' headers are awaited."""
    case = Case(22)
    case.bursts(BURSTS_MIXED)
    case.command("host 1")
    first, cut_trailer, cut_header, after = [case.ping(6, 4, 9, 3, 1) for _ in range(4)]
    case.feed(first)
    case.expect(first.words())
    case.command(f"drain {len(case.expected)}")

    # the trailer is cut after three words
    case.feed(cut_trailer, trailer=False)
    for k in range(3):
        case.words([(2 << 34) | cut_trailer.trailer[k]] * 4)
    case.command("wait 6000")
    case.command("reset dp")
    if bad:
        case.expect(cut_trailer.words())
    else:
        case.expect(cut_trailer.words(cells_written=cut_trailer.cells, aborted=True))

    # beam 1 has three header words, beams 2 and 3 none
    case.header_words(cut_header, [7, 3, 0, 0])
    case.command("wait 6000")
    case.command("reset dp")
    case.expect(cut_header.words(cells_written=0, aborted=True))

    case.feed(after)
    case.expect(after.words())
    case.command(f"drain {len(case.expected)}")
    case.command("expect_complete 4")
    return case


def case_domain_reset(domain, seed):
    def build(bad):
        """A reset of one domain mid-ping loses that ping and no other."""
        case = Case(seed)
        case.bursts(BURSTS_MIXED)
        first, cut, after = case.ping(10, 8, 20, 6, 1), case.ping(10, 8, 20, 6, 1), \
            case.ping(10, 8, 20, 6, 1)
        case.command("host 1")
        case.feed(first)
        case.expect(first.words())
        case.command(f"drain {len(case.expected)}")
        case.command("host 0")
        case.feed(cut, last=44, trailer=False)
        case.command("settle 2000")
        case.command(f"reset {domain}")
        case.feed(cut, first=44, header=False)
        if bad:
            case.expect(cut.words())
        case.feed(after)
        case.expect(after.words())
        case.command("host 1")
        case.command(f"drain {len(case.expected)}")
        case.command("expect_complete 2")
        return case
    return build


def case_peek_commit(bad):
    """Bursts of 1, 7 and odd lengths with partial commits and restarts."""
    case = Case(17)
    case.bursts([(1, 1), (7, 7), (1, 1), (3, 3), (5, 2), (9, 4), (13, 13), (2, 1),
                 (4, 0), (11, 7), (29, 28)])
    if bad:
        case.command("# the host expects a restart to continue after the last peeked word")
    case.command("host 1")
    for _ in range(4):
        ping = case.ping(12, 4, 9, 3, 0)
        case.feed(ping)
        case.expect(ping.words())
    case.command(f"drain {len(case.expected)}")
    return case


def case_rate(bad):
    """At the real sample rate the shortest cells never back up the streams."""
    case = Case(19)
    case.bursts([(64, 64)])
    case.command("host 1")
    # 200 clk_dp cycles per beam sample, less the push itself
    case.command(f"gap {90 if bad else 198}")
    case.command("real_rate 1")
    ping = case.ping(256, 4, 256, 64, 3, extreme=True)
    case.feed(ping)
    case.expect(ping.words())
    case.command(f"drain {len(case.expected)}")
    return case


class Vectors:
    """vectors.txt of the phase CORDIC test."""

    def __init__(self, rows):
        self.rows = rows

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "vectors.txt").write_text(
            "".join(f"{x & (1 << 48) - 1:012x} {y & (1 << 48) - 1:012x} {p & 0xFFFF:04x}\n"
                    for x, y, p in self.rows))


def case_cordic(bad):
    """Phases at the scaling boundaries, on the axes and at random."""
    rng = np.random.default_rng(20)
    values = [0, 1, -1, 2, -2, 3, (1 << 46) - 1, -(1 << 46), -(1 << 47)]
    for k in range(20, 48):
        for r in (0, 1, 3, (1 << max(k - 22, 0)) - 1, 1 << max(k - 23, 0)):
            values += [(1 << k) - r, -(1 << k) + r, (1 << k) + r, -(1 << k) - r]
    values = [v for v in values if -(1 << 47) <= v < (1 << 47)]
    pairs = [(x, 0) for x in values] + [(0, y) for y in values] + \
        [(x, y) for x in values[::7] for y in values[::5]]
    # negative values just inside a power of two scale by one bit less
    for t in range(4000):
        shift = int(rng.integers(1, 25))
        edge = -(1 << (22 + shift)) + int(rng.integers(1, 1 << shift))
        other = int(rng.integers(-(1 << (22 + shift)), 1 << (22 + shift)))
        pairs.append((edge, other) if t % 2 else (other, edge))
    # the same with bits lost over several steps, so the sticky flag decides
    for t in range(12000):
        shift = int(rng.integers(2, 25))
        edge = -(1 << (22 + shift)) + int(rng.integers(2, 1 << shift))
        other = int(rng.integers(-(1 << (22 + shift)), 1 << (22 + shift)))
        pairs.append((edge, other) if t % 2 else (other, edge))
    for _ in range(3000):
        bits = int(rng.integers(1, 48))
        pairs.append((int(rng.integers(-(1 << bits), 1 << bits)),
                      int(rng.integers(-(1 << bits), 1 << bits))))

    # small sums, scaled up: every pair up to 4, the edges of each octave
    # below 2**22 and random pairs in each of those octaves
    pairs += [(x, y) for x in range(-4, 5) for y in range(-4, 5)]
    for k in range(23):
        edges = [1 << k, (1 << k) - 1, (1 << k) + 1]
        edges = [e for e in edges if 0 < e < (1 << 22)]
        edges += [-e for e in edges]
        pairs += [(e, 0) for e in edges] + [(0, e) for e in edges] + \
            [(e, f) for e in edges for f in edges[::2]]
        for _ in range(150):
            larger = int(rng.integers(1 << k, 1 << (k + 1)))
            other = int(rng.integers(-larger, larger + 1))
            sign = -1 if rng.random() < 0.5 else 1
            pairs.append((sign * larger, other) if rng.random() < 0.5 else (other, sign * larger))

    def phase(x, y):
        if not bad:
            return golden.cordic(x, y)
        # scaling from the shifted value instead of the original magnitude
        shift = 0
        while max(abs(x >> shift), abs(y >> shift)).bit_length() > 22:
            shift += 1
        return golden.cordic(x >> shift, y >> shift)
    return Vectors([(x, y, phase(x, y)) for x, y in pairs])


TESTS = {
    "configs": case_configs,
    "start_rule": case_start_rule,
    "drop": case_drop,
    "queue_reset": case_queue_reset,
    "stream_reset": case_stream_reset,
    "reset_points": case_reset_points,
    "est_reset": case_domain_reset("est", 16),
    "ctl_reset": case_domain_reset("ctl", 18),
    "peek_commit": case_peek_commit,
    "rate": case_rate,
    "cordic": case_cordic,
}

# tests that run on the phase CORDIC bench instead of est_top
CORDIC_TESTS = {"cordic"}

# plusargs that the bad variant of a test adds
BAD_PLUSARGS = {"peek_commit": ["+bad_restart=1"], "configs": ["+bad_trailer=1"]}

# messages that the log of each bad variant must hold
BAD_MESSAGES = {
    "configs": ["expected", "ping_complete with"],
    "start_rule": ["expected"],
    "drop": ["expected"],
    "queue_reset": ["expected"],
    "stream_reset": ["expected"],
    "reset_points": ["expected"],
    "est_reset": ["expected"],
    "ctl_reset": ["expected"],
    "peek_commit": ["expected"],
    "rate": ["backlog"],
    "cordic": ["expected"],
}
