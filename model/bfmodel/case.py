# ===========================================================================
# case.py  Case generator: samples, stimulus and expected results
# ===========================================================================

import argparse
import os
import sys
import textwrap

import yaml

from . import params as P
from .capture import ARM_MARGIN, capture_registers, capture_words, captured_ping
from .chain import trailer_words
from .config import (CaseError, Config, calibration_table, registers_from,
                     weight_table)
from .counters import card_counters, card_status
from .model import SampleArray, ping_words
from .scene import Scene
from .schedule import (ACCESS_SAMPLES, RESET_MARGIN, check_card_releases,
                       command_windows, overlaps, resets_of, schedule_pings)
from .stim import format_number

CASE_KEYS = {
    "description", "start_index", "pings", "n0", "count", "registers", "calibration",
    "weights", "scene", "updates", "faults", "eye", "drift", "latency", "reads", "drain",
    "absent",
}
UPDATE_KEYS = {"at", "registers", "calibration", "calibration_set", "weights",
               "weights_set", "commit", "arm", "reset", "during", "wait", "access", "window",
               "read", "queue", "first_access", "outage", "release_card", "offset_ps", "run",
               "start_index", "stall", "counters", "card_status", "irq_n"}
DOMAINS = ("dp", "est", "dl", "host", "pll", "ctl")

# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------


class Case:
    """A parsed case: configurations, timed commands, pings and scene."""

    def __init__(self, spec, name="case"):
        unknown = set(spec) - CASE_KEYS
        if unknown:
            raise CaseError("unknown case keys: %s" % ", ".join(sorted(unknown)))
        self.name = name
        self.description = str(spec.get("description", "")).strip()
        self.start_index = int(spec["start_index"])
        self.scheduled = int(spec["pings"])
        if self.scheduled < 1:
            raise CaseError("a case needs at least one ping")

        # configuration committed before RUN
        registers = registers_from(spec.get("registers"))
        self.initial = Config(registers, calibration_table(spec.get("calibration")),
                              weight_table(spec.get("weights")))

        # timed updates
        self.commands = []
        shadow = self.initial.copy()
        for update in spec.get("updates") or []:
            unknown = set(update) - UPDATE_KEYS
            if unknown:
                raise CaseError("unknown update keys: %s" % ", ".join(sorted(unknown)))
            previous = shadow.copy()
            shadow.registers = registers_from(update.get("registers"), shadow.registers)
            if "calibration" in update:
                shadow.calibration = calibration_table(update["calibration"])
            for e, value in (update.get("calibration_set") or {}).items():
                shadow.calibration[int(e)] = value
            if "weights" in update:
                shadow.weights = weight_table(update["weights"])
            for key, value in (update.get("weights_set") or {}).items():
                b, e = (int(v) for v in str(key).split(","))
                shadow.weights[b, e] = value
            at = int(update["at"])
            for address, data in shadow.writes(previous):
                self.commands.append({"at": at, "commit": False, "config": None,
                                      "write": (address, data),
                                      "table": address >= P.CAL_BASE})
            if update.get("commit", False):
                self.commands.append({"at": at, "commit": True, "config": shadow.copy()})
            self.commands += host_accesses(update, at)

        self.faults = [parse_fault(fault) for fault in spec.get("faults") or []]

        self.absent = sorted({int(card) for card in spec.get("absent") or []})
        if any(not 0 <= card < P.CARDS for card in self.absent):
            raise CaseError("absent card out of range")
        self.eye = [list(map(int, line)) for line in spec.get("eye") or []]
        self.drift = [list(line) for line in spec.get("drift") or []]
        self.latency = latency_lines(spec.get("latency"))
        self.reads = [str(v) for v in spec.get("reads") or [P.RECORD_WORDS * 8]]
        self.drain = drain_line(spec.get("drain"))
        self.scene_spec = spec.get("scene") or {}

        # Every ping of the schedule, then the ones that run in clk_dp and the
        # ones that reach the queue. A ping whose descriptor or answer a reset
        # lost, or that the queue had no room for, keeps its number but writes
        # no word.
        check_card_releases(self.commands, self.faults)
        self.schedule_all()

        # A wait lasts until its bound, which depends on the captured ping,
        # so the schedule is built again with the bounds and must agree.
        if any(key in command for command in self.commands for key in ("arm", "wait", "window")):
            plan_captures(self.running, self.commands)
            bounds = [command.get("until") for command in self.commands]
            self.schedule_all()
            plan_captures(self.running, self.commands)
            if bounds != [command.get("until") for command in self.commands]:
                raise CaseError("the wait bounds move the armings after them, so the captured "
                                "pings are not fixed")

        self.model_reads()

        end = max(4 * ping.next_ms for ping in self.schedule)
        n0 = spec.get("n0", "auto")
        self.n0 = 4 * self.start_index if n0 == "auto" else int(n0)
        count = spec.get("count", "auto")
        self.count = end - self.n0 if count == "auto" else int(count)
        if self.count < 1:
            raise CaseError("count must be positive")

    def model_reads(self):
        """Expected values of the CARD_COUNTERS and STATUS reads that the
        model predicts."""
        for command, (early, _, late) in zip(self.commands, command_windows(self.commands)):
            if "model" not in command:
                continue
            address, _, mask = command["read"]
            if command["model"] == "status":
                value = card_status(self, early, late)
            else:
                value = card_counters(self, command["model"], early, late)
            command["read"] = (address, value, mask)

    def schedule_all(self):
        self.schedule = schedule_pings(self.initial, self.start_index, self.scheduled,
                                       self.commands, self.faults, self.absent)
        self.running = [p for p in self.schedule if not p.lost]
        self.pings = []
        carried = []
        for ping in self.schedule:
            if ping.lost or ping.dropped:
                carried += [m for m in ping.markers if m.startswith("resync")]
                continue
            ping.markers[:0] = carried
            carried = []
            self.pings.append(ping)
        if not self.pings:
            raise CaseError("no ping reaches the queue")
        self.ping_count = len(self.pings)

    def transmissions(self):
        # A ping after a restart of the timebase can start at the same index as
        # one before it, and the cards then send the same samples again.
        out = {}
        for ping in self.schedule:
            out.setdefault(ping.ns, {"n_tx": ping.ns, "code": ping.config.code,
                                     "code_length": ping.config.registers["CODE_LENGTH"],
                                     "tx_length": ping.config.registers["TX_LENGTH"]})
        return list(out.values())

    def scene(self):
        return Scene(self.scene_spec, self.transmissions())

    def samples(self):
        return self.scene().samples(self.n0, self.n0 + self.count)

    # ---- stimulus ----------------------------------------------------------

    def stim_lines(self, source_name, samples=None):
        lines = ["# %s" % self.name]
        if self.description:
            lines += ["# " + text for text in textwrap.wrap(self.description, 74)]
        lines += ["# Generated by python3 -m bfmodel.case %s, do not edit by hand" % source_name,
                  "n0 %d" % self.n0,
                  "count %d" % self.count]
        lines += ["eye %d %d %d %d" % tuple(line) for line in self.eye]
        lines += ["drift %d %s" % (int(card), ppm) for card, ppm in self.drift]
        lines += ["latency %d %s" % (card, samples) for card, samples in self.latency]
        lines += ["absent %d" % card for card in self.absent]
        for fault in self.faults:
            if fault["type"] == "crc":
                lines.append("fault crc %d %d" % (fault["card"], fault["n"]))
            elif fault["type"] == "check":
                lines.append("fault check %d %d %d %d" % (fault["card"], fault["lane"],
                                                          fault["n"], fault["count"]))
            elif fault["type"] == "seq":
                lines.append("fault seq %d %d %d %d %d" % (fault["card"], fault["lane"],
                                                           fault["n"], fault["count"],
                                                           fault["offset"]))
            else:
                lines.append("fault %s %d %d %d" % (fault["type"], fault["card"], fault["n"],
                                                    fault["count"]))
        lines.append("reads " + " ".join(self.reads))
        if self.drain:
            lines.append(self.drain)
        lines.append("pings %d" % self.ping_count)

        for address, data in self.initial.writes():
            lines.append("write %s %s" % (format_number(address), format_number(data)))
        lines.append("commit")
        lines.append("run %d" % self.start_index)

        windows = CaptureWindows(self, samples)
        for command in self.commands:
            if "window" in command:
                lines += windows.lines(command)
            else:
                lines += ["at %d %s" % (command["at"], text) for text in command_text(command)]
        return lines

    # ---- expected results --------------------------------------------------

    def expected(self, samples):
        source = SampleArray(self.n0, samples)
        out = []
        for ping in self.pings:
            records, _ = ping_words(source, ping)
            if ping.abort:
                records[-1] = trailer_words(ping.number, [None] * P.CARDS, aborted=True)
            out.append((ping, records))
        return out

# ---------------------------------------------------------------------------
# Faults, resets and register checks
# ---------------------------------------------------------------------------


def parse_fault(spec):
    """A card fault; only a check or seq fault names a lane, and a seq fault
    gives the offset of the seq that it sends."""
    fault = {"type": spec["type"], "card": int(spec["card"]), "n": int(spec["n"]),
             "count": int(spec.get("count", 1))}
    if fault["type"] in ("check", "seq"):
        if int(spec.get("lane", -1)) not in (0, 1):
            raise CaseError("%s fault on card %d needs lane 0 or 1" % (fault["type"],
                                                                      fault["card"]))
        fault["lane"] = int(spec["lane"])
    elif "lane" in spec:
        raise CaseError("a %s fault acts on both lanes and takes no lane" % fault["type"])
    if fault["type"] == "seq":
        offset = int(spec.get("offset", 0))
        if not -256 < offset < 256 or offset % 256 == 0:
            raise CaseError("seq fault on card %d needs an offset of 1 to 255 or -1 to -255"
                            % fault["card"])
        fault["offset"] = offset
    elif "offset" in spec:
        raise CaseError("a %s fault takes no offset" % fault["type"])
    return fault


# The frame of card sample n starts at the pins one card sample after n
# plus the latency and must be stored before its release at n + LINK_LAG,
# which leaves a few samples for the frame, the capture and a slow clock.
LATENCY_RANGE = (0.5, 27.0)


def latency_lines(spec):
    """Per-card delay from the downlink index to the start of its frame."""
    out = []
    for line in spec or []:
        if not isinstance(line, (list, tuple)) or len(line) != 2:
            raise CaseError("a latency line is [card, card samples]")
        card, samples = int(line[0]), float(line[1])
        if not 0 <= card < P.CARDS:
            raise CaseError("latency of card %d out of range" % card)
        if not LATENCY_RANGE[0] <= samples <= LATENCY_RANGE[1]:
            raise CaseError("latency of card %d must lie in %.1f to %.1f card samples"
                            % ((card,) + LATENCY_RANGE))
        out.append((card, "%g" % samples))
    return out


def host_accesses(update, at):
    """Timed commands of an update beside its writes and commit.

    They run in the order arming, RUN change or reset, accesses during the
    reset, wait, other accesses, window read, stall, register reads, IRQ_N
    pin check, queue read.
    """
    out = []
    if ("during" in update or "first_access" in update) and "reset" not in update:
        raise CaseError("update at %d has accesses during a reset but no reset" % at)
    if "offset_ps" in update and "reset" not in update:
        raise CaseError("update at %d places a write by time without a reset" % at)
    if "start_index" in update and "run" not in update:
        raise CaseError("update at %d writes START_INDEX without a RUN change" % at)
    if update.get("arm", False):
        out.append({"at": at, "commit": False, "arm": True, "again": arm_kind(update["arm"], at)})
    if ("outage" in update) != (update.get("reset") == "pll"):
        raise CaseError("update at %d: a PLL lock loss needs its outage in ns, and only "
                        "it takes one" % at)
    if "run" in update:
        # RUN and a reset bit in one CONTROL word
        run = bool(update["run"])
        domain = update.get("reset")
        if domain not in (None, "dl") or "during" in update or "first_access" in update:
            raise CaseError("update at %d: a RUN change combines with a plain clk_dl reset "
                            "only" % at)
        offset = update.get("offset_ps")
        command = {"at": at, "commit": False, "run": run,
                   "start_index": update.get("start_index"),
                   "offset_ps": None if offset is None else int(offset)}
        if domain:
            command.update({"reset": domain, "during": [], "first": False, "outage": 0})
        out.append(command)
    elif "reset" in update:
        domain = update["reset"]
        if domain not in DOMAINS:
            raise CaseError("unknown reset domain %r" % domain)
        during, inside = [], None
        for item in update.get("during") or []:
            if isinstance(item, dict) and set(item) == {"arm"}:
                # an arming inside the reset, a CONTROL write that must be accepted
                if domain != "est" or inside is not None:
                    raise CaseError("update at %d: one arming inside a clk_est reset is "
                                    "modelled, and no other" % at)
                inside = arm_kind(item["arm"], at)
                during.append((P.REGISTERS["CONTROL"], 0x00, CONTROL_RUN | CONTROL_CAPTURE))
            else:
                during.append(probe(item, at))
        offset = update.get("offset_ps")
        first = bool(update.get("first_access", False))
        if offset is not None and (int(offset) < 0 or during or first or domain in ("pll", "ctl")):
            raise CaseError("update at %d: a placed reset is a soft reset with a positive "
                            "offset and no accesses inside it" % at)
        command = {"at": at, "commit": False, "reset": domain, "during": during,
                   "first": first, "outage": int(update.get("outage", 0)),
                   "offset_ps": None if offset is None else int(offset)}
        if inside is not None:
            command["arm_inside"] = inside
        out.append(command)
    if "release_card" in update:
        out.append({"at": at, "commit": False, "release": int(update["release_card"])})
    if "wait" in update:
        if update["wait"] != "capture":
            raise CaseError("wait at %d: only 'capture' is known" % at)
        # the wait, then CAPTURE_PING and CAPTURE_COMMIT
        out.append({"at": at, "commit": False, "wait": "capture", "until": None,
                    "identity": None, "samples": 4 * ACCESS_SAMPLES})
    for item in update.get("access") or []:
        address, status, data = probe(item, at)
        out.append({"at": at, "commit": False, "access": (address, status, data),
                    "samples": ACCESS_SAMPLES * (1 if data is None else 4)})
    if "window" in update:
        out.append(window_command(update["window"], at))
    if "stall" in update:
        until = int(update["stall"])
        if until <= at:
            raise CaseError("stall at %d must end after it begins" % at)
        out.append({"at": at, "commit": False, "stall": until})
    for item in update.get("read") or []:
        unknown = set(item) - {"address", "expect", "mask"}
        if unknown or "address" not in item or "expect" not in item:
            raise CaseError("read at %d needs address and expect, and takes a mask" % at)
        out.append({"at": at, "commit": False,
                    "read": (int(item["address"]), int(item["expect"]),
                             int(item.get("mask", 0xFFFFFFFF)))})
    if update.get("card_status", False):
        out.append({"at": at, "commit": False, "model": "status",
                    "read": (P.REGISTERS["STATUS"], None, CARD_STATUS_MASK)})
    counters = update.get("counters") or []
    for card in range(P.CARDS) if counters == "all" else counters:
        if not 0 <= int(card) < P.CARDS:
            raise CaseError("counters at %d: card %s out of range" % (at, card))
        out.append({"at": at, "commit": False, "model": int(card),
                    "read": (P.CARD_COUNTERS + 4 * int(card), None, 0xFFFFFFFF)})
    if "irq_n" in update:
        level = {"low": 0, "high": 1}.get(update["irq_n"])
        if level is None:
            raise CaseError("irq_n at %d must be low or high" % at)
        out.append({"at": at, "commit": False, "irq_n": level, "samples": 1})
    if "queue" in update:
        words = int(update["queue"])
        if not 1 <= words <= P.QUEUE_WORDS:
            raise CaseError("queue read at %d of %d words" % (at, words))
        out.append({"at": at, "commit": False, "queue": words})
    return out


def arm_kind(value, at):
    """True for an arming written as arm: again, which may meet an earlier one."""
    if value is True:
        return False
    if value == "again":
        return True
    raise CaseError("arming at %d must be true or again" % at)


def drain_line(spec):
    """stim.txt line of the interrupt drain, {burst: WORDS, threshold: WORDS}."""
    if spec is None:
        return None
    if not isinstance(spec, dict) or set(spec) != {"burst", "threshold"}:
        raise CaseError("drain takes burst and threshold, both in words")
    burst, threshold = int(spec["burst"]), int(spec["threshold"])
    if not 1 <= burst <= P.QUEUE_WORDS or not 0 <= threshold < 1 << 15:
        raise CaseError("drain burst %d or threshold %d out of range" % (burst, threshold))
    return "drain irq %d %d" % (burst, threshold)


def probe(item, at):
    """An access with its expected status: (address, status, data or None)."""
    if set(item) == {"read", "status"}:
        return (int(item["read"]), int(item["status"]), None)
    if set(item) == {"write", "data", "status"}:
        return (int(item["write"]), int(item["status"]), int(item["data"]))
    raise CaseError("access at %d must be {read, status} or {write, data, status}" % at)


def command_text(command):
    """stim.txt commands, without their "at N", of one timed command."""
    if command["commit"]:
        return ["commit"]
    if "arm" in command:
        return ["write %s %s" % (format_number(P.REGISTERS["CONTROL"]),
                                 format_number(CONTROL_RUN | CONTROL_CAPTURE))]
    if "wait" in command:
        ping, commit = command["identity"]
        return ["wait %s %s %s %d" % (format_number(P.REGISTERS["STATUS"]),
                                      format_number(STATUS_CAPTURE_DONE),
                                      format_number(STATUS_CAPTURE_DONE), command["until"]),
                "read %s %s" % (format_number(P.REGISTERS["CAPTURE_PING"]), format_number(ping)),
                "read %s %s" % (format_number(P.REGISTERS["CAPTURE_COMMIT"]),
                                format_number(commit))]
    if "run" in command:
        lines = []
        if command["start_index"] is not None:
            lines.append("write %s %s" % (format_number(P.REGISTERS["START_INDEX"]),
                                          format_number(int(command["start_index"]))))
        data = int(command["run"]) | (0x40 if command.get("reset") == "dl" else 0)
        text = "write %s %s" % (format_number(P.REGISTERS["CONTROL"]), format_number(data))
        if command.get("offset_ps") is not None:
            text += " +%d" % command["offset_ps"]
        return lines + [text]
    if "stall" in command:
        return ["stall %d" % command["stall"]]
    if "access" in command:
        address, status, data = command["access"]
        text = "expect_status %s 0x%02X" % (format_number(address), status)
        return [text if data is None else text + " " + format_number(data)]
    if "write" in command:
        address, data = command["write"]
        return ["write %s %s" % (format_number(address), format_number(data))]
    if "release" in command:
        return ["release card %d" % command["release"]]
    if "reset" in command:
        domain = command["reset"]
        if command.get("offset_ps") is not None:
            return ["reset %s +%d" % (domain, command["offset_ps"])]
        start = {"pll": "unlock %d" % command["outage"], "ctl": "reconfigure"}.get(
            domain, "reset %s" % domain)
        if not command["during"] and not command["first"]:
            return [start]
        lines = [start + " hold"]
        for address, status, data in command["during"]:
            text = "expect_status %s 0x%02X" % (format_number(address), status)
            lines.append(text if data is None else text + " " + format_number(data))
        return lines + ["release %s" % domain if command["first"] else "settle"]
    if "irq_n" in command:
        return ["irq_n %d" % command["irq_n"]]
    if "read" in command:
        address, expect, mask = command["read"]
        text = "read %s %s" % (format_number(address), format_number(expect))
        return [text if mask == 0xFFFFFFFF else text + " " + format_number(mask)]
    return ["queue %d" % command["queue"]]


# ---------------------------------------------------------------------------
# Beam capture
# ---------------------------------------------------------------------------

CONTROL_RUN         = 0x1
CONTROL_CAPTURE     = 0x2
STATUS_CAPTURE_DONE = 0x40
CARD_STATUS_MASK    = 0xFFFF0000
DATA_WORDS_PER_LINE = 8

# CAPTURE_DONE must read 1 within this many card samples after the last
# captured output is due, for the beam stream, the autocorrelator's pop and
# the report crossing.
CAPTURE_SETTLE = 16


def capture_length(ping):
    return min(ping.config.window_length, P.CAPTURE_DEPTH)


def capture_due(ping):
    """Card sample at which the last captured output of a ping is due."""
    return 4 * (ping.mw + capture_length(ping) - 1 + P.READ_LAG)


def burst_samples(words):
    """Card samples of one window burst: a word is 8 SCK periods, 0.384 samples."""
    return ACCESS_SAMPLES + -(-words * 384 // 1000)


def beam_words(length):
    """Window word indices below length in every beam."""
    return {P.CAPTURE_DEPTH * b + i for b in range(P.BEAMS) for i in range(length)}


def window_command(spec, at):
    """A window read: every word, the words the model knows, or ranges."""
    words = P.BEAMS * P.CAPTURE_DEPTH
    command = {"at": at, "commit": False, "window": spec, "words": None}
    if spec in ("all", "known"):
        # at most two runs of known words per beam
        command["samples"] = burst_samples(words) + (2 * P.BEAMS - 1) * ACCESS_SAMPLES
        return command
    if not isinstance(spec, list) or not spec:
        raise CaseError("window at %d must be all, known or a list of {word, count}" % at)
    ranges = []
    for item in spec:
        if not isinstance(item, dict) or "word" not in item or set(item) - {"word", "count"}:
            raise CaseError("window at %d: a range is {word, count}, count optional" % at)
        first, count = int(item["word"]), int(item.get("count", 1))
        if count < 1 or first < 0 or first + count > words:
            raise CaseError("window at %d: range %d + %d outside the window" % (at, first, count))
        ranges.append((first, count))
    command["ranges"] = ranges
    command["samples"] = sum(burst_samples(count) for _, count in ranges)
    return command


def first_header(pings, early):
    """The first ping whose header an event at card sample early can precede."""
    for ping in pings:
        if ping.header_due >= early - ARM_MARGIN:
            return ping
    raise CaseError("no ping header follows card sample %d" % early)


def plan_captures(pings, commands):
    """The ping that each arming captures and the words each window read checks.

    Sets "ping" of every arming and wait, "until" and "identity" (the
    expected CAPTURE_PING and CAPTURE_COMMIT) of every wait, and "chain"
    (the pings captured so far) and "words" of every window read.
    A capture becomes known only at a wait for it, because the interface
    guarantees the words after CAPTURE_DONE alone. While a capture may be
    writing, only the words beyond the longest ping that it can write are
    known. A clk_est reset during a capture loses it, leaves its words
    unknown until a later capture overwrites them, and the arming then
    takes the first ping whose header follows the reset.

    An arming written as "again" may come before the wait for the one
    before it. If both take the same ping, there is one capture. If the
    earlier capture has begun, it completes without being reported and is
    followed by the capture of the later arming, so the wait finds both in
    the chain, the earlier one first. An arming inside a clk_est reset takes
    the first ping whose header follows the reset.
    """
    resets = {reset.index: reset for reset in resets_of(commands)}
    chain, torn, active = [], set(), None

    def arm(early, late, at, again):
        p = captured_ping(pings, early, late)
        first = first_header(pings, early)
        lengths = [capture_length(q) for q in pings[pings.index(first):p + 1]]
        armed = {"ping": p, "from": first.header_due - ARM_MARGIN, "at": at,
                 "written": beam_words(max(lengths)), "completing": []}
        if active is None:
            return armed
        if not again:
            raise CaseError("arming at %d before the wait for the capture armed at %d is "
                            "refused unless it is written as arm: again" % (at, active["at"]))
        armed["from"] = min(armed["from"], active["from"])
        armed["written"] |= active["written"]
        armed["completing"] = list(active["completing"])
        if p != active["ping"]:
            armed["completing"].append(active["ping"])
        return armed

    for index, (command, (early, start, late)) in enumerate(zip(commands,
                                                                command_windows(commands))):
        at = command["at"]
        if "arm" in command:
            active = arm(early, late, at, command["again"])
            command["ping"] = active["ping"]

        elif "reset" in command and command["reset"] == "est":
            reset = resets[index]
            if active is not None:
                for q in active["completing"]:
                    if reset.early - RESET_MARGIN <= capture_due(pings[q]) + CAPTURE_SETTLE:
                        raise CaseError("clk_est reset at %d meets the unreported capture of "
                                        "ping %d" % (at, pings[q].index))
                captured = pings[active["ping"]]
                due = capture_due(captured)
                if overlaps(reset.early - RESET_MARGIN, reset.end + RESET_MARGIN,
                            due, due + CAPTURE_SETTLE):
                    raise CaseError("clk_est reset at %d meets the end of the capture of ping %d"
                                    % (at, captured.index))
                if reset.end >= active["from"] and reset.early < due:
                    torn |= active["written"]
                    completing = active["completing"]
                    active, lost = None, active
                    active = arm(reset.early, reset.end, lost["at"], False)
                    active["completing"] = completing
            if "arm_inside" in command:
                active = arm(reset.early, reset.end, at, command["arm_inside"])
                command["ping"] = active["ping"]

        elif "wait" in command:
            if active is None:
                raise CaseError("wait at %d without an armed capture" % at)
            captured = pings[active["ping"]]
            until = capture_due(captured) + CAPTURE_SETTLE
            if start > until:
                raise CaseError("wait at %d may start at %d, after its bound %d"
                                % (at, start, until))
            command["until"] = until
            command["ping"] = active["ping"]
            command["identity"] = capture_registers(pings, active["ping"])
            for p in active["completing"] + [active["ping"]]:
                chain.append(p)
                torn -= beam_words(capture_length(pings[p]))
            active = None

        elif "window" in command:
            unknown = set(torn)
            if active is not None and late >= active["from"]:
                unknown |= active["written"]
            everything = range(P.BEAMS * P.CAPTURE_DEPTH)
            if command["window"] == "known":
                words = [w for w in everything if w not in unknown]
            elif command["window"] == "all":
                words = list(everything)
            else:
                words = [w for first, count in command["ranges"]
                         for w in range(first, first + count)]
            open_words = sorted(set(words) & unknown)
            if open_words:
                raise CaseError("window read at %d asks for %d words that a capture may be "
                                "writing, the first is word %d"
                                % (at, len(open_words), open_words[0]))
            if not words:
                raise CaseError("window read at %d has no word that the model knows" % at)
            command["words"] = words
            command["chain"] = list(chain)


class CaptureWindows:
    """Expected window words after the captures of a case, and their bursts."""

    def __init__(self, case, samples):
        self.case = case
        self.samples = samples
        self.cache = {(): None}

    def window(self, chain):
        chain = tuple(chain)
        if chain not in self.cache:
            if self.samples is None:
                self.samples = self.case.samples()
            source = SampleArray(self.case.n0, self.samples)
            before = self.window(chain[:-1])
            self.cache[chain] = capture_words(source, self.case.running, chain[-1], before)
        words = self.cache[chain]
        return [0] * (P.BEAMS * P.CAPTURE_DEPTH) if words is None else words

    def lines(self, command):
        """One burst per run of consecutive words, with its data lines."""
        words = self.window(command["chain"])
        captured = [str(self.case.running[p].index) for p in command["chain"]]
        if not captured:
            out = ["# window at power-on"]
        else:
            out = ["# window after the capture of ping%s %s"
                   % ("s" if len(captured) > 1 else "", ", ".join(captured))]
        runs = []
        for w in command["words"]:
            if runs and w == runs[-1][0] + runs[-1][1]:
                runs[-1][1] += 1
            else:
                runs.append([w, 1])
        for first, count in runs:
            out.append("at %d burst %s %d" % (command["at"],
                                              format_number(P.CAPTURE_BASE + 4 * first), count))
            values = words[first:first + count]
            for k in range(0, count, DATA_WORDS_PER_LINE):
                out.append("data " + " ".join("%08X" % v
                                              for v in values[k:k + DATA_WORDS_PER_LINE]))
        return out


def load(path):
    with open(path) as handle:
        spec = yaml.safe_load(handle)
    if not isinstance(spec, dict):
        raise CaseError("%s: not a case mapping" % path)
    return Case(spec, os.path.splitext(os.path.basename(path))[0])


def write_case(case, outdir, source_name):
    os.makedirs(outdir, exist_ok=True)
    samples = case.samples()
    samples.astype("<i2").tofile(os.path.join(outdir, "samples.bin"))

    with open(os.path.join(outdir, "stim.txt"), "w") as handle:
        handle.write("\n".join(case.stim_lines(source_name, samples)) + "\n")

    lines = ["# %s expected result queue words" % case.name]
    for ping, records in case.expected(samples):
        lines.append("# ping %d ms %d commit %d" % (ping.number, ping.ms, ping.commit_count))
        lines += ping.markers
        for record in records:
            lines += ["%08X" % word for word in record]
    with open(os.path.join(outdir, "expected.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return samples


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfmodel.case")
    parser.add_argument("case", help="tests/cases/NAME.yaml")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    try:
        case = load(args.case)
        write_case(case, args.outdir, args.case)
    except CaseError as error:
        print("%s: case refused: %s" % (args.case, error), file=sys.stderr)
        return 2
    print("%s: %d pings, %d card samples from %d, written to %s"
          % (case.name, case.ping_count, case.count, case.n0, args.outdir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
