# ===========================================================================
# case.py  Case generator: samples, stimulus and expected results
# ===========================================================================

import argparse
import os
import sys
import textwrap

import yaml

from . import params as P
from .chain import trailer_words
from .config import (CaseError, Config, calibration_table, registers_from,
                     weight_table)
from .model import SampleArray, ping_words
from .scene import Scene
from .schedule import apply_faults, apply_resets, apply_stalls, build_pings
from .stim import format_number

CASE_KEYS = {
    "description", "start_index", "pings", "n0", "count", "registers", "calibration",
    "weights", "scene", "updates", "faults", "eye", "drift", "reads", "absent",
}
UPDATE_KEYS = {"at", "registers", "calibration", "calibration_set", "weights",
               "weights_set", "commit", "reset", "during", "read", "queue", "offset_ps",
               "run", "start_index", "stall", "access"}
DOMAINS = ("dp", "est", "dl", "host")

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
        self.ping_count = int(spec["pings"])
        if self.ping_count < 1:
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

        self.faults = []
        for fault in spec.get("faults") or []:
            self.faults.append({"type": fault["type"], "card": int(fault["card"]),
                                "n": int(fault["n"]), "count": int(fault.get("count", 1))})

        self.absent = sorted({int(card) for card in spec.get("absent") or []})
        if any(not 0 <= card < P.CARDS for card in self.absent):
            raise CaseError("absent card out of range")
        self.eye = [list(map(int, line)) for line in spec.get("eye") or []]
        self.drift = [list(line) for line in spec.get("drift") or []]
        self.reads = [str(v) for v in spec.get("reads") or [P.RECORD_WORDS * 8]]
        self.scene_spec = spec.get("scene") or {}

        # Every ping of the schedule, then the ones that reach the queue. A
        # ping whose descriptor a clk_dp reset lost, or that the queue had
        # no room for, keeps its number but writes no word.
        self.schedule = build_pings(self.initial, self.start_index, self.ping_count,
                                    self.commands)
        lock_losses = apply_resets(self.schedule, self.commands)
        apply_faults(self.schedule, self.faults, lock_losses, self.absent)
        apply_stalls(self.schedule, self.commands)
        self.pings = [p for p in self.schedule if not p.lost and not p.dropped]
        self.ping_count = len(self.pings)
        if not self.pings:
            raise CaseError("no ping reaches the queue")

        end = 4 * self.schedule[-1].next_ms
        n0 = spec.get("n0", "auto")
        self.n0 = 4 * self.start_index if n0 == "auto" else int(n0)
        count = spec.get("count", "auto")
        self.count = end - self.n0 if count == "auto" else int(count)
        if self.count < 1:
            raise CaseError("count must be positive")

    def transmissions(self):
        return [{"n_tx": ping.ns, "code": ping.config.code,
                 "code_length": ping.config.registers["CODE_LENGTH"],
                 "tx_length": ping.config.registers["TX_LENGTH"]} for ping in self.schedule]

    def scene(self):
        return Scene(self.scene_spec, self.transmissions())

    def samples(self):
        return self.scene().samples(self.n0, self.n0 + self.count)

    # ---- stimulus ----------------------------------------------------------

    def stim_lines(self, source_name):
        lines = ["# %s" % self.name]
        if self.description:
            lines += ["# " + text for text in textwrap.wrap(self.description, 74)]
        lines += ["# Generated by python3 -m bfmodel.case %s, do not edit by hand" % source_name,
                  "n0 %d" % self.n0,
                  "count %d" % self.count]
        lines += ["eye %d %d %d %d" % tuple(line) for line in self.eye]
        lines += ["drift %d %s" % (int(card), ppm) for card, ppm in self.drift]
        lines += ["absent %d" % card for card in self.absent]
        for fault in self.faults:
            if fault["type"] == "crc":
                lines.append("fault crc %d %d" % (fault["card"], fault["n"]))
            else:
                lines.append("fault %s %d %d %d" % (fault["type"], fault["card"], fault["n"],
                                                    fault["count"]))
        lines.append("reads " + " ".join(self.reads))
        lines.append("pings %d" % self.ping_count)

        for address, data in self.initial.writes():
            lines.append("write %s %s" % (format_number(address), format_number(data)))
        lines.append("commit")
        lines.append("run %d" % self.start_index)

        for command in self.commands:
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
# Resets and register checks
# ---------------------------------------------------------------------------


def host_accesses(update, at):
    """Timed commands of an update beside its writes and commit.

    They run in the order RUN change or reset, accesses during the reset,
    other accesses, stall, register reads, queue read.
    """
    out = []
    if "during" in update and "reset" not in update:
        raise CaseError("update at %d has accesses during a reset but no reset" % at)
    if "offset_ps" in update and "reset" not in update:
        raise CaseError("update at %d places a write by time without a reset" % at)
    if "start_index" in update and "run" not in update:
        raise CaseError("update at %d writes START_INDEX without a RUN change" % at)
    if "run" in update:
        # RUN and a reset bit in one CONTROL word
        run = bool(update["run"])
        domain = update.get("reset")
        if domain not in (None, "dl") or "during" in update:
            raise CaseError("update at %d: a RUN change combines with a plain clk_dl reset "
                            "only" % at)
        offset = update.get("offset_ps")
        command = {"at": at, "commit": False, "run": run,
                   "start_index": update.get("start_index"),
                   "offset_ps": None if offset is None else int(offset)}
        if domain:
            command.update({"reset": domain, "during": []})
        out.append(command)
    elif "reset" in update:
        domain = update["reset"]
        if domain not in DOMAINS:
            raise CaseError("unknown reset domain %r" % domain)
        during = [probe(item, at) for item in update.get("during") or []]
        offset = update.get("offset_ps")
        if offset is not None and (int(offset) < 0 or during):
            raise CaseError("update at %d: a placed reset takes a positive offset and no "
                            "accesses inside it" % at)
        out.append({"at": at, "commit": False, "reset": domain, "during": during,
                    "offset_ps": None if offset is None else int(offset)})
    for item in update.get("access") or []:
        address, status, data = probe(item, at)
        out.append({"at": at, "commit": False, "access": (address, status, data)})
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
    if "queue" in update:
        words = int(update["queue"])
        if not 1 <= words <= P.QUEUE_WORDS:
            raise CaseError("queue read at %d of %d words" % (at, words))
        out.append({"at": at, "commit": False, "queue": words})
    return out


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
    if "reset" in command:
        if command.get("offset_ps") is not None:
            return ["reset %s +%d" % (command["reset"], command["offset_ps"])]
        if not command["during"]:
            return ["reset %s" % command["reset"]]
        lines = ["reset %s hold" % command["reset"]]
        for address, status, data in command["during"]:
            text = "expect_status %s 0x%02X" % (format_number(address), status)
            lines.append(text if data is None else text + " " + format_number(data))
        return lines + ["settle"]
    if "read" in command:
        address, expect, mask = command["read"]
        text = "read %s %s" % (format_number(address), format_number(expect))
        return [text if mask == 0xFFFFFFFF else text + " " + format_number(mask)]
    return ["queue %d" % command["queue"]]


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
        handle.write("\n".join(case.stim_lines(source_name)) + "\n")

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
