# ===========================================================================
# schedule.py  Ping schedule, commit timing and card dropouts
# ===========================================================================

from . import params as P
from .config import CaseError, check_limits

# Longest time one timed host access may take, in card samples. Bounds the
# spread between an "at N" command's trigger and the moment it acts.
ACCESS_SAMPLES = 4
# A soft reset command takes the CONTROL write, the STATUS polls until the
# reset has ended and the interrupt service after it, beside its own accesses.
RESET_SAMPLES = 24
# Clearance between a reset and a ping event whose outcome it would decide
RESET_MARGIN = 16
# Queue words that the host reads in one card sample at 50 MHz, rounded down
QUEUE_WORDS_PER_SAMPLE = 2
# A reconfiguration holds clk_ctl in its power-on reset for 25.6 us
POWER_ON_SAMPLES = 64
# A card's capture domain is released 1,023 clk_dp cycles after its clock
# returns, about 20 card samples
CAPTURE_RELEASE_SAMPLES = 24
# Resets after which the timebase starts again from 0
EPOCH_RESETS = ("pll", "ctl")
# The host's queue reads resume within this many card samples after a stall
STALL_SLACK = 16
# A clk_dp reset whose CONTROL write ends this many picoseconds after the
# downlink frame of a cut-off index lands between the cut-off answer and the
# descriptor's arrival in clk_dp (measured in the traces of runs/tb/)
DESCRIPTOR_LOSS_PS = (20000, 80000)
# A clk_dl reset placed the same way 0 to 20 ns after a cut-off index lands
# after the cut-off has been taken in clk_ctl and before the answer has
# reached clk_dl, so the answer is lost and the cut-off stays open.
ANSWER_LOSS_PS = (0, 20000)
# The apply timer, 4,096 clk_ctl cycles, in card samples
APPLY_TIMER_SAMPLES = 4096 * 25e-9 * P.FS
# A commit at 12 to 28 card samples before a cut-off writes COMMIT before the
# cut-off, and its copy (30.7 card samples) still runs at the cut-off.
CLOSE_COMMIT = (12, 28)


class Ping:
    def __init__(self, number, ms, config, commit_count, index=None):
        self.number = number
        self.index = number if index is None else index
        self.ms = ms
        self.config = config
        self.commit_count = commit_count
        self.drop = [None] * P.CARDS        # card sample where the card drops
        self.abort = None                   # (fewest, most) cell records before
        self.markers = []                   # expected.txt lines before the ping
        self.lost = False                   # descriptor lost in a clk_dp reset
        self.dropped = False                # no room in the result queue

    @property
    def ns(self):
        return 4 * self.ms

    @property
    def mw(self):
        r = self.config.registers
        return self.ms + r["TX_LENGTH"] + r["BLANKING"]

    @property
    def window_end(self):
        """Card sample index of the end of the receive window."""
        return 4 * (self.mw + self.config.window_length)

    @property
    def next_ms(self):
        return self.ms + self.config.registers["PERIOD"]

    @property
    def header_due(self):
        """Card sample at which the header leaves the beam units."""
        return 4 * (self.mw + P.READ_LAG)

    def cell_due(self, cell):
        """Card sample at which the last beam output of a cell is due."""
        r = self.config.registers
        return 4 * (self.mw + r["CELL_LENGTH"] * (cell + 1) - 1 + P.READ_LAG)

    def trailer_drops(self):
        """Recorded drop index of every card, or None."""
        out = []
        for n in self.drop:
            out.append(n - self.ns if n is not None and n < self.window_end else None)
        return out

# ---------------------------------------------------------------------------
# Commits and pings
# ---------------------------------------------------------------------------


def command_samples(command):
    """Card samples that the host may spend on one timed command."""
    if "samples" in command:
        return command["samples"]
    if "run" in command:
        writes = 2 if command.get("start_index") is not None else 1
        return (ACCESS_SAMPLES * writes + (RESET_SAMPLES if "reset" in command else 0) +
                placed_samples(command))
    if "reset" in command:
        extra = {"pll": -(-command.get("outage", 0) * 24 // 10000),
                 "ctl": POWER_ON_SAMPLES}.get(command["reset"], 0)
        return (RESET_SAMPLES + extra + ACCESS_SAMPLES * len(command.get("during") or []) +
                placed_samples(command))
    if "queue" in command:
        return ACCESS_SAMPLES + -(-command["queue"] // QUEUE_WORDS_PER_SAMPLE)
    return ACCESS_SAMPLES


def placed_samples(command):
    """Card samples that a reset placed by time waits before its write."""
    offset = command.get("offset_ps")
    return 0 if offset is None else int(offset / P.SAMPLE_PS) + 1


def timed_spans(commands):
    """Earliest start and latest end of every timed command, in card samples."""
    return [(early, late) for early, _, late in command_windows(commands)]


def command_windows(commands):
    """Earliest start, latest start and latest end of every timed command."""
    windows = []
    early = late = None
    for command in commands:
        at = command["at"]
        early = at if early is None else max(at, early)
        start = at if late is None else max(at, late)
        # a bounded wait may last until its bound
        late = max(start, command.get("until") or start) + command_samples(command)
        windows.append((early, start, late))
    return windows


def overlaps(first, last, low, high):
    return first <= high and low <= last


class Reset:
    """A soft reset as the model times it, in card samples.

    The reset acts between early and acts (the end of the CONTROL write)
    and STATUS shows it ended by end.
    """

    def __init__(self, index, command, window):
        self.index = index
        self.domain = command["reset"]
        self.at = command["at"]
        self.offset_ps = command.get("offset_ps")
        self.early = window[0]
        self.acts = window[1] + ACCESS_SAMPLES
        self.end = window[2]
        if self.offset_ps is not None:
            # the write ends at a known time after the index
            self.early = self.at + int(self.offset_ps / P.SAMPLE_PS)
            self.acts = self.early + 1
            self.end = self.acts + RESET_SAMPLES

    def meets(self, low, high):
        return overlaps(self.early - RESET_MARGIN, self.end + RESET_MARGIN, low, high)


def resets_of(commands):
    windows = command_windows(commands)
    return [Reset(k, c, w) for k, (c, w) in enumerate(zip(commands, windows)) if "reset" in c]


def build_pings(initial, start_index, pings, commands, commit_count=1, commits_made=1):
    """Ping list with the configuration and commit count each one runs.

    initial is the configuration committed before RUN, with commit_count, and
    commits_made commits have been accepted before the first command.
    commands are timed updates in file order, each with "at", "config"
    (the snapshot a commit would copy, or None for writes only) and "commit".
    """
    problems = check_limits(initial.registers)
    if problems:
        raise CaseError("initial configuration outside the limits: %s" % ", ".join(problems))

    spans = timed_spans(commands)
    commits = []
    count = commits_made
    last_commit = None
    for position, (command, (early, late)) in enumerate(zip(commands, spans)):
        # A clk_dl reset or a RUN change decides nothing before the first
        # cut-off, so it may come while the downlink is still idle.
        idle_ok = command.get("reset") == "dl" or "run" in command
        if early < 4 * start_index and not idle_ok:
            raise CaseError("timed command at %d comes before the first ping start %d"
                            % (command["at"], 4 * start_index))
        if not command["commit"]:
            if command.get("table") and last_commit is not None \
                    and early - last_commit < P.COMMIT_MARGIN:
                raise CaseError("table write at %d may meet the copy of the commit before it"
                                % command["at"])
            continue
        problems = check_limits(command["config"].registers)
        if problems:
            raise CaseError("commit at %d outside the limits (CONFIG_ERROR is not modelled): %s"
                            % (command["at"], ", ".join(problems)))
        if last_commit is not None and early - last_commit < P.COMMIT_MARGIN:
            raise CaseError("commits at %d and %d are closer than %d card samples"
                            % (last_commit, early, P.COMMIT_MARGIN))
        last_commit = late
        count += 1
        commits.append({"early": early, "late": late, "count": count,
                        "config": command["config"], "at": command["at"], "index": position})

    # The host runs its commands in file order, so a commit never meets a
    # reset, and a commit that comes before a clk_dp reset in the file and
    # has not been taken at a cut-off is lost with the snapshot.
    resets = resets_of(commands)
    windows = command_windows(commands)
    run_changes = [(c, w) for c, w in zip(commands, windows) if "run" in c]

    out = []
    ms = start_index
    config = initial
    pending = list(commits)
    issued = 0
    passed = set()
    running = True
    last_started = None
    open_answer = None
    while len(out) < pings:
        cutoff = 4 * (ms - P.CUTOFF)
        ns = 4 * ms

        # RUN changes that act before this cut-off. A clear stops the
        # schedule, and a set restarts it at its START_INDEX.
        restarted = False
        while run_changes and run_changes[0][1][2] + RESET_MARGIN < cutoff:
            command, (early, _, late) = run_changes.pop(0)
            if command["run"]:
                if not running:
                    ms = restart_start(command, late, last_started)
                    restarted = True
                running = True
            else:
                running = False
        if restarted:
            continue
        if not running:
            if not any(c["run"] for c, _ in run_changes):
                raise CaseError("RUN stays clear after %d pings of %d" % (len(out), pings))
            command, (early, _, late) = run_changes.pop(0)
            while not command["run"]:
                command, (early, _, late) = run_changes.pop(0)
            ms = restart_start(command, late, last_started)
            running = True
            continue

        # A clk_dl reset restarts the ping number, and a clk_dp reset
        # discards a snapshot that no cut-off has taken yet. A clk_dp reset
        # placed just after a cut-off loses that ping's descriptor, and a
        # clk_dl reset placed there loses its answer.
        lost = None
        answer_lost = False
        for k, reset in enumerate(resets):
            if reset.domain == "dl" and reset.offset_ps is not None and reset.early == cutoff:
                low, high = ANSWER_LOSS_PS
                residual = reset.offset_ps - (cutoff - reset.at) * P.SAMPLE_PS
                if not low <= residual <= high:
                    raise CaseError("clk_dl reset at %d +%d ps ends its write %d ps after the "
                                    "cut-off, outside the %d to %d ps that lose the answer"
                                    % (reset.at, reset.offset_ps, residual, low, high))
                answer_lost = True
                continue
            if reset.domain == "dp" and reset.offset_ps is not None and reset.early == cutoff \
                    and k not in passed:
                low, high = DESCRIPTOR_LOSS_PS
                residual = reset.offset_ps - (cutoff - reset.at) * P.SAMPLE_PS
                if not low <= residual <= high:
                    raise CaseError("clk_dp reset at %d +%d ps ends its write %d ps after the "
                                    "cut-off, outside the %d to %d ps that lose the descriptor"
                                    % (reset.at, reset.offset_ps, residual, low, high))
                lost = k
                passed.add(k)
                continue
            if reset.domain == "dl" and reset.meets(cutoff, ns):
                raise CaseError("clk_dl reset at %d meets the cut-off or the start of ping %d"
                                % (reset.at, len(out)))
            if reset.domain == "dp" and reset.meets(cutoff, ns + P.COMMIT_DEFER):
                raise CaseError("clk_dp reset at %d meets the cut-off or the swap of ping %d"
                                % (reset.at, len(out)))
            if k in passed or reset.domain not in ("dp", "dl") or reset.end >= cutoff:
                continue
            passed.add(k)
            if reset.domain == "dl":
                issued = 0
            else:
                pending = [c for c in pending if c["index"] > reset.index]

        for commit in pending:
            if commit["early"] >= cutoff and commit["early"] <= ns + P.COMMIT_DEFER:
                # COMMIT answers busy from the cut-off until the swap has been
                # acknowledged, and the host repeats it until it is taken.
                commit["late"] = max(commit["late"], ns + P.COMMIT_DEFER)
            elif CLOSE_COMMIT[0] <= cutoff - commit["at"] <= CLOSE_COMMIT[1] and \
                    commit["early"] == commit["at"]:
                # copy still running at the cut-off, eligible from the next
                commit["late"] = cutoff - P.COMMIT_MARGIN
            elif commit["late"] >= cutoff - P.COMMIT_MARGIN and commit["early"] < cutoff:
                raise CaseError("commit at %d is within %d card samples before the cut-off %d "
                                "of ping %d" % (commit["at"], P.COMMIT_MARGIN, cutoff, len(out)))

        # A RUN change between a lost answer's cut-off and its ping start
        # only decides where the schedule restarts.
        for command, (early, _, late) in run_changes:
            if placed_index(command) == cutoff or answer_lost:
                continue
            if overlaps(early - RESET_MARGIN, late + RESET_MARGIN, cutoff, ns):
                raise CaseError("RUN change at %d meets the cut-off or the start of the ping at "
                                "ms %d" % (command["at"], ms))

        # A cut-off that finds one still open repeats its answer and takes
        # no snapshot. The apply timer closes an open cut-off otherwise.
        repeat = False
        if open_answer is not None:
            age = cutoff - open_answer["cutoff"]
            if abs(age - APPLY_TIMER_SAMPLES) < RESET_MARGIN:
                raise CaseError("cut-off at %d comes near the end of the apply timer of the "
                                "cut-off at %d" % (cutoff, open_answer["cutoff"]))
            repeat = age < APPLY_TIMER_SAMPLES
            if repeat:
                answer, answer_count = open_answer["config"], open_answer["count"]
            open_answer = None
        taken = [] if repeat else [c for c in pending if c["late"] + P.COMMIT_MARGIN < cutoff]
        if not repeat:
            answer, answer_count = config, commit_count
        if taken:
            answer = taken[-1]["config"]
            answer_count = taken[-1]["count"]
            pending = [c for c in pending if c not in taken]
        ping = Ping(issued & 0xFFFF, ms, answer, answer_count, len(out))
        out.append(ping)
        issued += 1
        if answer_lost:
            # The answer never reaches clk_dl, so no ping runs, the schedule
            # moves on by the running PERIOD and the cut-off stays open. A
            # snapshot that the lost answer took stays eligible.
            ping.lost = True
            open_answer = {"cutoff": cutoff, "config": answer, "count": answer_count}
            pending = sorted(pending + taken, key=lambda c: c["index"])
            ms += config.registers["PERIOD"]
            continue
        last_started = ping
        if lost is not None:
            # The sequencer runs the ping on the downlinks with the answered
            # PERIOD, clk_dp never sees it, and the snapshot is discarded, so
            # the applied configuration stays.
            ping.lost = True
            pending = [c for c in pending if c["index"] > resets[lost].index]
        else:
            config, commit_count = answer, answer_count
        ms += answer.registers["PERIOD"]
    return out


def placed_index(command):
    """Cut-off index that a command placed by time aims at, or None."""
    offset = command.get("offset_ps")
    return None if offset is None else command["at"] + int(offset / P.SAMPLE_PS)


def restart_start(command, late, last_started):
    """START_INDEX of a RUN set, checked against the late rules."""
    start = command["start_index"]
    if start is None:
        raise CaseError("RUN set at %d without a START_INDEX" % command["at"])
    if 4 * (start - P.CUTOFF) <= late + RESET_MARGIN:
        raise CaseError("START_INDEX %d at %d is late or too close to its cut-off"
                        % (start, command["at"]))
    if last_started is not None:
        r = last_started.config.registers
        clear = last_started.ms + r["TX_LENGTH"] + r["BLANKING"] + \
            last_started.config.window_length + P.PERIOD_MARGIN
        if start < clear:
            raise CaseError("START_INDEX %d at %d is late, it comes before %d"
                            % (start, command["at"], clear))
    return start

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------


def ping_at(pings, n):
    for ping in pings:
        if ping.ns <= n < 4 * ping.next_ms:
            return ping
    return None


def apply_resets(pings, commands):
    """Markers and aborts of the soft resets, and the lock losses they cause.

    Returns the runs [start, end) in which every card has lost lock.
    """
    lock_losses = []
    for reset in resets_of(commands):
        if reset.domain in ("est", "host"):
            # The queue is flushed and its writer discards until the next
            # header, so the first ping whose header comes after the reset is
            # the first one read whole.
            for ping in pings:
                if reset.meets(ping.header_due, ping.header_due):
                    raise CaseError("%s reset at %d meets the header of ping %d"
                                    % (reset.domain, reset.at, ping.index))
            after = [p for p in pings if p.header_due > reset.end]
            if not after:
                raise CaseError("%s reset at %d has no ping after it" % (reset.domain, reset.at))
            after[0].markers.append("resync %s" % reset.domain)

        elif reset.domain == "dp":
            lock_losses.append((reset.early, reset.end))
            ping = ping_at(pings, reset.early)
            if ping is None or ping_at(pings, reset.end) is not ping:
                raise CaseError("clk_dp reset at %d is not inside one ping" % reset.at)
            cells = ping.config.registers["CELLS"]
            last_due = ping.cell_due(cells - 1)
            if reset.early >= last_due + RESET_MARGIN:
                continue
            if reset.early < ping.header_due + RESET_MARGIN:
                raise CaseError("clk_dp reset at %d comes before the header of ping %d is "
                                "written" % (reset.at, ping.index))

            # Cells due well before the reset are in the queue, and cells due
            # after the CONTROL write cannot be.
            fewest = sum(1 for c in range(cells) if ping.cell_due(c) + RESET_MARGIN <= reset.early)
            most = sum(1 for c in range(cells) if ping.cell_due(c) <= reset.acts)
            if most >= cells:
                raise CaseError("clk_dp reset at %d may come after the last cell of ping %d"
                                % (reset.at, ping.index))
            ping.abort = (P.BEAMS * fewest, P.BEAMS * most)
            ping.markers.append("abort %d %d" % ping.abort)
    return lock_losses

# ---------------------------------------------------------------------------
# Restarts of the timebase
# ---------------------------------------------------------------------------


def split_epochs(commands):
    """Timed commands of each timebase epoch, and the resets between them.

    A PLL lock loss or a reconfiguration starts the timebase again from 0, so
    the commands after it count from 0. Accesses at the index of the reset run
    right after it and stay with it.
    """
    epochs = [[]]
    breaks = []
    for command in commands:
        if len(breaks) == len(epochs) and command["at"] != breaks[-1]["at"]:
            epochs.append([])
        if len(breaks) == len(epochs) and (command["commit"] or "write" in command or
                                           "run" in command):
            raise CaseError("writes at %d run after a restart of the timebase, so they need "
                            "an index of the new timebase" % command["at"])
        epochs[-1].append(command)
        if command.get("reset") in EPOCH_RESETS:
            if len(breaks) == len(epochs):
                raise CaseError("two restarts of the timebase at %d" % command["at"])
            breaks.append(command)
    if len(breaks) == len(epochs):
        epochs.append([])
    return epochs, breaks


def cut_epoch(pings, commands, initial, commits_made):
    """Pings of an epoch up to its restart, and the state that the next starts from.

    The pings whose header is written before the reset are kept, the last of
    them cut short in the queue flush. A reconfiguration starts again from the
    initial setup, which the host writes and commits again. After a PLL lock
    loss the applied configuration runs on, and a commit that no ping has
    applied yet is lost with the snapshot.
    """
    reset = [r for r in resets_of(commands) if r.domain in EPOCH_RESETS][-1]
    for ping in pings:
        if reset.meets(ping.header_due, ping.header_due):
            raise CaseError("%s reset at %d meets the header of ping %d"
                            % (reset.domain, reset.at, ping.index))
    kept = [p for p in pings if p.header_due < reset.early]
    if not kept or len(kept) == len(pings):
        raise CaseError("%s reset at %d needs a ping before it and one after it"
                        % (reset.domain, reset.at))
    if reset.domain == "ctl":
        return kept, initial, 1, 1
    for ping in pings:
        if reset.meets(4 * (ping.ms - P.CUTOFF), ping.ns + P.COMMIT_DEFER):
            raise CaseError("PLL lock loss at %d meets the cut-off or the swap of ping %d"
                            % (reset.at, ping.index))
    applied = [p for p in pings if not p.lost and p.ns + P.COMMIT_DEFER < reset.early]
    made = commits_made + sum(1 for c in commands if c["commit"])
    if not applied:
        return kept, initial, 1, made
    return kept, applied[-1].config, applied[-1].commit_count, made


def schedule_pings(initial, start_index, count, commands, faults, absent=()):
    """Pings of a case over every timebase epoch, with resets, dropouts and stalls.

    Every scheduled ping is returned, also one whose descriptor or answer a
    reset lost (lost) and one that found no room in the queue (dropped).
    """
    epochs, breaks = split_epochs(commands)
    out = []
    config, applied, made = initial, 1, 1
    for k, epoch in enumerate(epochs):
        pings = build_pings(config, start_index, count - len(out), epoch, applied, made)
        lock_losses = apply_resets(pings, epoch)
        if k:
            # every card hunts again from the start of the timebase
            lock_losses.append((-1, 0))
        else:
            check_seq_faults(faults, pings[0].ns, lock_losses)
        apply_faults(pings, faults, lock_losses, absent)
        if k < len(breaks):
            pings, config, applied, made = cut_epoch(pings, epoch, initial, made)
        apply_stalls(pings, epoch)
        if k:
            pings[0].markers.insert(0, "resync %s" % breaks[k - 1]["reset"])
        for ping in pings:
            ping.index += len(out)
        out += pings
    if len(out) != count:
        raise CaseError("%d pings scheduled, the case asks for %d" % (len(out), count))
    return out


def check_card_releases(commands, faults):
    """Time each wait for the end of a card's capture reset.

    The host must begin to wait while the card's clock is stopped or its
    capture domain still held, and the wait ends about 20 card samples after
    the clock returns.
    """
    for command in commands:
        if "release" not in command:
            continue
        card, at = command["release"], command["at"]
        stops = [f for f in faults if f["type"] == "clock" and f["card"] == card
                 and f["n"] + 1 <= at <= f["n"] + f["count"] + RESET_MARGIN - ACCESS_SAMPLES]
        if not stops:
            raise CaseError("release of card %d at %d does not fall inside a clock stop of "
                            "that card" % (card, at))
        end = stops[0]["n"] + stops[0]["count"] + CAPTURE_RELEASE_SAMPLES
        command["samples"] = end - at + ACCESS_SAMPLES

# ---------------------------------------------------------------------------
# Dropouts
# ---------------------------------------------------------------------------


FAULT_TYPES = ("crc", "check", "silent", "clock", "seq")
LANE_FAULTS = ("check", "seq")


def fault_frames(fault):
    """Frames [start, end) that a fault makes missing."""
    kind = fault["type"]
    if kind not in FAULT_TYPES:
        raise CaseError("unknown fault type %r" % kind)
    if kind == "crc":
        return fault["n"], fault["n"] + 1
    if fault["count"] < 1:
        raise CaseError("fault %s needs a count of at least 1" % kind)
    if kind == "clock" and fault["count"] < P.UNLOCK_FRAMES:
        raise CaseError("a clock fault shorter than %d samples may or may not lose "
                        "lock" % P.UNLOCK_FRAMES)
    # The frame before a clock stop never leaves the capture pipeline,
    # whose registers need card clock edges after its last bit.
    first = fault["n"] - 1 if kind == "clock" else fault["n"]
    return first, fault["n"] + fault["count"]


def merge_runs(runs):
    merged = []
    for start, end in sorted(runs):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(end, merged[-1][1]))
        else:
            merged.append((start, end))
    return merged


def missing_runs(faults, card, lane=None):
    """Merged runs [start, end) of missing frames of one card, or of one lane."""
    runs = []
    for fault in faults:
        if fault["card"] != card:
            continue
        if lane is not None and fault["type"] in LANE_FAULTS and fault["lane"] != lane:
            continue
        runs.append(fault_frames(fault))
    return merge_runs(runs)


def unlocking_runs(faults, card):
    """Runs of each lane long enough to unlock it, both lanes together.

    A lane unlocks after 4 consecutive bad frames of its own, so bad checks
    split between the lanes unlock neither.
    """
    runs = []
    for lane in range(2):
        runs += [r for r in missing_runs(faults, card, lane) if r[1] - r[0] >= P.UNLOCK_FRAMES]
    return sorted(set(runs))


def check_seq_faults(faults, first_start, lock_losses=()):
    """Refuse a seq fault that the model cannot follow.

    A locked lane takes the index of a good frame from its seq when the seq
    continues that of the lane's last good frame, so a wrong seq next to
    another bad frame of its lane, or two in a row, can move the lane onto
    the wrong count. A lane that hunts or relocks slips on a wrong seq.
    """
    for fault in faults:
        if fault["type"] != "seq":
            continue
        card, lane, n = fault["card"], fault["lane"], fault["n"]
        if fault["count"] != 1:
            raise CaseError("seq fault on card %d at %d: one frame at a time" % (card, n))
        if n < first_start:
            raise CaseError("seq fault on card %d at %d comes before the first ping start, "
                            "when the lane may still be hunting" % (card, n))
        for other in faults:
            if other is fault or other["card"] != card:
                continue
            if other["type"] in LANE_FAULTS and other["lane"] != lane:
                continue
            start, end = fault_frames(other)
            if start <= n + 1 and n - 1 < end:
                raise CaseError("seq fault on card %d lane %d at %d: the frames on either "
                                "side must be good" % (card, lane, n))
        runs = unlocking_runs(faults, card) + list(lock_losses)
        if any(start <= n < end + P.RELOCK_BOUND for start, end in runs):
            raise CaseError("seq fault on card %d at %d falls in an unlock or relock"
                            % (card, n))


def apply_faults(pings, faults, lock_losses=(), absent=()):
    """Set ping.drop for every card from the faults.

    lock_losses are runs [start, end) in which every card loses lock, as a
    clk_dp reset makes them do. An absent card never locks, so it drops at
    the start of every ping.
    """
    for fault in faults:
        if not 0 <= fault["card"] < P.CARDS:
            raise CaseError("fault card %d out of range" % fault["card"])
        if fault["card"] in absent:
            raise CaseError("fault on absent card %d" % fault["card"])
    for card in range(P.CARDS):
        if card in absent:
            for ping in pings:
                ping.drop[card] = ping.ns
            continue
        runs = missing_runs(faults, card)
        unlocking = unlocking_runs(faults, card) + list(lock_losses)
        for ping in pings:
            start = ping.ns
            end = 4 * ping.next_ms
            unlocked = False
            for run_start, run_end in unlocking:
                if run_start >= start:
                    continue

                # a run of lock loss before this ping: relocked in time?
                gap = start - run_end
                if gap >= P.RELOCK_BOUND:
                    continue
                if gap > P.RELOCK_MIN:
                    raise CaseError("card %d loses lock %d card samples before the start of "
                                    "ping %d, so its relock time decides the result"
                                    % (card, gap, ping.index))
                unlocked = True
            if unlocked:
                ping.drop[card] = start
                continue
            first = [max(s, start) for s, e in runs if s < end and e > start]
            if first:
                ping.drop[card] = min(first)

# ---------------------------------------------------------------------------
# Queue room
# ---------------------------------------------------------------------------


def ping_words_due(ping):
    """(card sample, words) at which each record of a ping is written."""
    r = ping.config.registers
    out = [(ping.header_due, P.RECORD_WORDS)]
    out += [(ping.cell_due(c), P.BEAMS * P.RECORD_WORDS) for c in range(r["CELLS"])]
    out.append((ping.cell_due(r["CELLS"] - 1), P.RECORD_WORDS))
    return out


def unread_words(admitted, now, stalls, writes_early, reads_fast):
    """Queue words written by now and not yet read, with a bound on each side.

    The host reads QUEUE_WORDS_PER_SAMPLE words per card sample outside a
    stall (or without limit when reads_fast), and none inside one.
    """
    events = []
    for ping in admitted:
        for due, words in ping_words_due(ping):
            time = due if writes_early else due + RESET_MARGIN
            if time <= now:
                events.append((time, words))
    events.sort()
    unread = 0
    clock = events[0][0] if events else now
    for time, words in events + [(now, 0)]:
        idle = [s for s in stalls if overlaps(s[0], s[1], clock, time)]
        if reads_fast:
            if not any(low <= clock and time <= high for low, high in idle):
                unread = 0
        else:
            free = time - clock
            for low, high in idle:
                free -= min(time, high) - max(clock, low)
            unread = max(0, unread - QUEUE_WORDS_PER_SAMPLE * max(0, free))
        unread += words
        clock = time
    return unread


def apply_stalls(pings, commands):
    """Mark the pings that find no room in the queue at their header.

    The write side admits a ping only if the whole ping fits, so a host that
    stops reading makes whole pings drop. The decision must come out the
    same for the earliest and the latest timing of the host, otherwise the
    case is refused.
    """
    windows = command_windows(commands)
    long_stalls = []
    short_stalls = []
    for command, (early, start, late) in zip(commands, windows):
        if "stall" not in command:
            continue
        long_stalls.append((early, command["stall"] + STALL_SLACK))
        short_stalls.append((late, command["stall"]))
    if not long_stalls:
        return
    admitted = []
    for ping in pings:
        if ping.lost:
            continue
        header = ping.header_due
        for low, high in long_stalls:
            if overlaps(low - RESET_MARGIN, low + RESET_MARGIN, header, header) or \
                    overlaps(high - 2 * STALL_SLACK, high + RESET_MARGIN, header, header):
                raise CaseError("the header of ping %d is due near the start or end of a stall"
                                % ping.index)
        r = ping.config.registers
        need = (2 + P.BEAMS * r["CELLS"]) * P.RECORD_WORDS
        most = unread_words(admitted, header, long_stalls, True, False)
        least = unread_words(admitted, header, short_stalls, False, True)
        fits_least = P.QUEUE_WORDS - most >= need
        fits_most = P.QUEUE_WORDS - least >= need
        if fits_least != fits_most:
            raise CaseError("ping %d may or may not find room in the queue (%d to %d words "
                            "unread, %d needed)" % (ping.index, least, most, need))
        if fits_least:
            admitted.append(ping)
        else:
            ping.dropped = True
