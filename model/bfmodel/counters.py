# ===========================================================================
# counters.py  Card counters and card fields of STATUS
# ===========================================================================

from . import params as P
from .config import CaseError
from .schedule import FAULT_TYPES, fault_frames, missing_runs

# A frame is released LINK_LAG card samples after its index, and the
# counters reach clk_ctl through a mirror refreshed every 1,024 clk_dp
# cycles (about 20 card samples). A read within this many card samples after
# an event may see the counter before or after it.
COUNTER_SETTLE = P.LINK_LAG + 32
# The dropped bits of STATUS follow the release, LINK_LAG card samples
# behind TIMEBASE, give or take this many samples.
RELEASE_SLACK = 4

WIDTHS = (16, 8, 8)


class LaneSpan:
    """A lane unlocked from its unlocking frame to its relock."""

    def __init__(self, start, end):
        self.starts = [start]
        self.unlock = start + P.UNLOCK_FRAMES - 1
        self.end = end

    def state(self, n):
        """True while surely unlocked, None while the relock may have come."""
        if n <= self.unlock:
            return False
        if n < self.end + P.RELOCK_MIN:
            return True
        if n < self.end + P.RELOCK_BOUND:
            return None
        return False


class CardTimeline:
    """Lock state and counter events of one card, from the case's faults."""

    def __init__(self, faults, card, absent):
        self.card = card
        self.absent = card in absent
        mine = [f for f in faults if f["card"] == card]
        for fault in mine:
            if fault["type"] not in FAULT_TYPES:
                raise CaseError("unknown fault type %r" % fault["type"])
        self.check_frames = [self.bad_checks(mine, lane) for lane in range(2)]
        self.seq_frames = [self.bad_seqs(mine, lane) for lane in range(2)]
        clocks = [fault_frames(f) for f in mine if f["type"] == "clock"]
        for lane in range(2):
            for start, end in clocks:
                if any(start - P.UNLOCK_FRAMES < n < end + P.UNLOCK_FRAMES
                       for n in self.check_frames[lane] + self.seq_frames[lane]):
                    raise CaseError("card %d: bad frames next to a clock stop are not "
                                    "counted by the model" % card)
        self.spans = [self.lane_spans(mine, lane) for lane in range(2)]

    @staticmethod
    def bad_checks(faults, lane):
        frames = set()
        for fault in faults:
            if fault["type"] in ("clock", "seq") or fault.get("lane", lane) != lane:
                continue
            frames.update(range(*fault_frames(fault)))
        return sorted(frames)

    @staticmethod
    def bad_seqs(faults, lane):
        """Frames with a good check and a wrong seq, which count as bad
        frames toward an unlock but not as check errors."""
        frames = set()
        for fault in faults:
            if fault["type"] == "seq" and fault["lane"] == lane:
                frames.update(range(*fault_frames(fault)))
        return sorted(frames)

    def lane_spans(self, faults, lane):
        """Unlocked spans of a lane. A run that starts while the lane relocks
        moves its relock on, and one in the uncertain part is refused."""
        spans = []
        for start, end in missing_runs(faults, self.card, lane):
            if end - start < P.UNLOCK_FRAMES:
                continue
            if spans:
                state = spans[-1].state(start)
                if state is None:
                    raise CaseError("card %d lane %d: a fault at %d meets the relock, so its "
                                    "counters are not known" % (self.card, lane, start))
                if state:
                    spans[-1].starts.append(start)
                    spans[-1].end = max(spans[-1].end, end)
                    continue
            spans.append(LaneSpan(start, end))
        return spans

    def lane_locked(self, lane, n):
        """Lock of a lane at frame n, None when the model cannot tell."""
        if self.absent:
            return False
        locked = True
        for span in self.spans[lane]:
            state = span.state(n)
            if state is None:
                return None
            if state:
                locked = False
        return locked

    def card_locked(self, n):
        states = [self.lane_locked(lane, n) for lane in range(2)]
        if None in states:
            return None
        return all(states)

    def events(self):
        """Card samples at which a counter or the lock state moves."""
        out = [n for frames in self.check_frames + self.seq_frames for n in frames]
        out += [n for spans in self.spans for span in spans for n in span.starts]
        return out

    def check_errors(self, before):
        """Failed checks of locked lanes in frames before a card sample."""
        count = 0
        for lane in range(2):
            for n in self.check_frames[lane]:
                if n >= before:
                    continue
                locked = self.lane_locked(lane, n)
                if locked is None:
                    raise CaseError("card %d lane %d: bad frame %d meets the relock"
                                    % (self.card, lane, n))
                count += locked
        return count

    def lock_losses(self, before):
        """Falls of the card lock. Lanes that unlock at once, or while the
        other relocks, count once."""
        count = 0
        unlocks = sorted({span.unlock for spans in self.spans for span in spans})
        for n in unlocks:
            if n >= before:
                continue
            locked = self.card_locked(n)
            if locked is None:
                raise CaseError("card %d: lock loss at %d meets the relock" % (self.card, n))
            count += locked
        return count


def refuse_near(what, at, low, high, events, settle):
    for n in events:
        if low <= n + settle and n <= high:
            raise CaseError("%s at %d comes within %d card samples after the event at %d, "
                            "so the model cannot tell its value" % (what, at, settle, n))


def card_counters(case, card, low, high):
    """CARD_COUNTERS[card] read between card samples low and high."""
    check_reads(case, low, high)
    timeline = CardTimeline(case.faults, card, case.absent)
    running = [p for p in case.schedule if not p.lost]
    trailers = [p.window_end for p in running]
    refuse_near("CARD_COUNTERS[%d] read" % card, low, low, high,
                timeline.events() + trailers, COUNTER_SETTLE)
    dropped = sum(1 for p in running
                  if p.window_end < low and p.trailer_drops()[card] is not None)
    fields = (timeline.check_errors(low), timeline.lock_losses(low), dropped)
    word = 0
    for shift, (value, width) in zip((0, 16, 24), zip(fields, WIDTHS)):
        word |= min(value, (1 << width) - 1) << shift
    return word


def card_status(case, low, high):
    """STATUS bits 31:16, cards dropped and cards locked, read between card
    samples low and high."""
    check_reads(case, low, high)
    running = [p for p in case.schedule if not p.lost]
    locked = dropped = 0
    for card in range(P.CARDS):
        timeline = CardTimeline(case.faults, card, case.absent)
        refuse_near("STATUS read", low, low, high, timeline.events(), COUNTER_SETTLE)
        state = {timeline.card_locked(n) for n in (low, high)}
        if len(state) != 1 or None in state:
            raise CaseError("STATUS read at %d meets the relock of card %d" % (low, card))
        locked |= int(state.pop()) << card

        # the tracker's flags follow the released frame
        first, last = low - P.LINK_LAG - RELEASE_SLACK, high - P.LINK_LAG + RELEASE_SLACK
        edges = [p.ns for p in running] + [4 * p.next_ms for p in running]
        edges += [p.drop[card] for p in running if p.drop[card] is not None]
        if any(first <= n <= last for n in edges):
            raise CaseError("STATUS read at %d meets a ping edge or a drop of card %d"
                            % (low, card))
        ping = next((p for p in running if p.ns <= first < 4 * p.next_ms), None)
        if ping is not None and ping.drop[card] is not None and ping.drop[card] <= first:
            dropped |= 1 << card
    return (dropped << 24) | (locked << 16)


def check_reads(case, low, high):
    """A modelled read must come after the first ping start and before the
    end of the last ping, because the sequencer runs on after it, and the
    faults must come after the first ping start."""
    for command in case.commands:
        if command.get("reset") in ("dp", "pll", "ctl"):
            raise CaseError("counters and card status are not modelled across a reset that "
                            "clears them or unlocks the cards")
    running = [p for p in case.schedule if not p.lost]
    if low < running[0].ns or high >= 4 * running[-1].next_ms:
        raise CaseError("modelled read at %d lies outside the pings of the case" % low)

    # the cards may still be locking before the first ping
    if any(fault["n"] - 1 < running[0].ns for fault in case.faults):
        raise CaseError("a fault before the first ping start leaves the counters unknown")
