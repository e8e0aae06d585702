#!/usr/bin/env python3
# ===========================================================================
# handoff_tables.py  Generated tables of the hand-off document
# ===========================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_report  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "bf_top"

SEED_NOTE = re.compile(r"^(seed_\d+): (.+)$")
SEED_HEADER = re.compile(r"^Run\s+Worst setup slack ns\s+Hold\s+Errors\s+Result$")
SEED_RULE = re.compile(r"^-+(\s+-+)*$")
SEED_ROW = re.compile(r"^(seed_\d+)\s+(-|[+-]\d+\.\d+)\s+(.+?)\s+(\d+)\s+(PASS|FAIL)$")
SEED_VERDICT = re.compile(r"^timing_report: (.+): (PASS|FAIL)$")

VERSION_LINES = {
    "yosys":    re.compile(r"^Yosys \S.*$"),
    "nextpnr":  re.compile(r"^nextpnr-ecp5 -- .*\(Version [^)]+\)$"),
    "ecppack":  re.compile(r"^Project Trellis ecppack Version \S+$"),
    "synth":    re.compile(r"^synth_ecp5\b.*$"),
    "sites":    re.compile(r"^MACRO_SITES=(\S+)$"),
    "pnr":      re.compile(r"^nextpnr-ecp5 --85k .*--seed (\d+)\s*$"),
    "status":   re.compile(r"^nextpnr exit status (\d+)$"),
}

STAT_SKIP = [
    re.compile(r"^\d+\. Printing statistics\.$"),
    re.compile(r"^\s+\+-+Local Count, excluding submodules\.$"),
    re.compile(r"^\s+\|\s*$"),
]
STAT_MODULE = re.compile(r"^=== (\S+) ===$")
STAT_COUNT = re.compile(r"^\s+(\d+) (wires|wire bits|public wires|public wire bits|ports|port bits|"
                        r"memories|memory bits|processes|cells)$")
STAT_CELL = re.compile(r"^\s+(\d+)\s+(\$?[A-Za-z_][A-Za-z0-9_$]*)$")

PLACE_TIME = re.compile(r"^Info: (?:HeAP Placer Time: |SA placement time )([\d.]+)s$")
ROUTE_TIME = re.compile(r"^Info: Router[12] time ([\d.]+)s$")
SYNTH_TIME = re.compile(r"^End of script\. .*\btime: ([\d.]+)s")
HASH_LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")
TEXT_LINE = re.compile(r"^text  (.*)$")


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ===========================================================================
# Run records
# ===========================================================================

def read_seeds(path):
    """Seed rows, verdict and per-seed notes of the make seeds summary."""
    rows, before, after = {}, {}, {}
    header = verdict = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if SEED_HEADER.match(line):
            header = number
            continue
        if header is not None and verdict is None and SEED_RULE.match(line):
            continue
        found = SEED_ROW.match(line)
        if found and header is not None and verdict is None:
            seed, worst, hold, errors, result = found.groups()
            rows[seed] = {"worst": worst, "hold": hold, "errors": int(errors), "result": result}
            continue
        found = SEED_VERDICT.match(line)
        if found and header is not None:
            verdict = found.group(1) + ": " + found.group(2)
            continue
        found = SEED_NOTE.match(line)
        if found:
            notes = after if verdict is not None else before
            notes.setdefault(found.group(1), []).append(found.group(2))
            continue
        raise InputError(f"{where}: unparsed line: {line}")
    if header is None or verdict is None or not rows:
        raise InputError(f"{path}: no seed table with its verdict line")
    for seed in set(before) | set(after):
        if seed not in rows:
            raise InputError(f"{path}: note for {seed}, which has no row")
    return list(rows), rows, before, after, verdict


def read_versions(path):
    found = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        for key, pattern in VERSION_LINES.items():
            match = pattern.match(line)
            if match:
                if key in found:
                    raise InputError(f"{path}:{number}: second '{key}' line")
                found[key] = (line.strip(), match)
                break
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    missing = [key for key in VERSION_LINES if key not in found]
    if missing:
        raise InputError(f"{path}: no line for {', '.join(missing)}")
    return found


def read_stat(path):
    module, totals, cells = None, {}, []
    in_cells = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            in_cells = False
            continue
        if in_cells:
            found = STAT_CELL.match(line)
            if not found:
                raise InputError(f"{where}: unparsed cell line: {line}")
            cells.append((found.group(2), int(found.group(1))))
            continue
        if any(pattern.match(line) for pattern in STAT_SKIP):
            continue
        found = STAT_MODULE.match(line)
        if found:
            if module is not None:
                raise InputError(f"{where}: second module {found.group(1)}, expected {TOP} alone")
            module = found.group(1)
            continue
        found = STAT_COUNT.match(line)
        if found and module is not None:
            totals[found.group(2)] = int(found.group(1))
            in_cells = found.group(2) == "cells"
            continue
        raise InputError(f"{where}: unparsed line: {line}")
    if module != TOP or "cells" not in totals or not cells:
        raise InputError(f"{path}: no cell list of {TOP}")
    if sum(count for _, count in cells) != totals["cells"]:
        raise InputError(f"{path}: cell counts add up to {sum(c for _, c in cells)}, not {totals['cells']}")
    return totals, cells


def read_stamp(path):
    files, texts = {}, []
    lines = need(path).read_text().splitlines()
    if not lines or not re.fullmatch(r"[0-9a-f]{64}", lines[0]):
        raise InputError(f"{path}:1: no stamp hash")
    for number, line in enumerate(lines[1:], 2):
        found = HASH_LINE.match(line)
        if found:
            files[found.group(2)] = found.group(1)
            continue
        found = TEXT_LINE.match(line)
        if found:
            texts.append(found.group(1).strip())
            continue
        raise InputError(f"{path}:{number}: unparsed line: {line}")
    return files, texts


def log_times(path):
    place = route = None
    for line in need(path).read_text().splitlines():
        found = PLACE_TIME.match(line)
        if found:
            place = (place or 0.0) + float(found.group(1))
        found = ROUTE_TIME.match(line)
        if found:
            route = float(found.group(1))
    return place, route


def synth_time(path):
    for line in reversed(need(path).read_text().splitlines()):
        found = SYNTH_TIME.match(line)
        if found:
            return float(found.group(1))
    raise InputError(f"{path}: no 'End of script' line with its run time")


def checkout_commit():
    """HEAD of the checkout, read from the Git metadata."""
    dot_git = ROOT / ".git"
    if dot_git.is_file():
        text = dot_git.read_text().strip()
        if not text.startswith("gitdir: "):
            raise InputError(f"{dot_git}: not a gitdir line")
        git_dir = (ROOT / text[len("gitdir: "):]).resolve()
    elif dot_git.is_dir():
        git_dir = dot_git
    else:
        raise InputError(f"{dot_git}: missing, give the run's commit with --commit")
    common = git_dir
    if (git_dir / "commondir").is_file():
        common = (git_dir / (git_dir / "commondir").read_text().strip()).resolve()
    head = need(git_dir / "HEAD").read_text().strip()
    if re.fullmatch(r"[0-9a-f]{40}", head):
        return head
    if not head.startswith("ref: "):
        raise InputError(f"{git_dir / 'HEAD'}: unparsed: {head}")
    ref = head[len("ref: "):]
    for folder in (git_dir, common):
        if (folder / ref).is_file():
            return (folder / ref).read_text().strip()
    packed = common / "packed-refs"
    if packed.is_file():
        for line in packed.read_text().splitlines():
            if line.endswith(" " + ref):
                return line.split()[0]
    raise InputError(f"{ref}: not found under {git_dir} or {common}")


# ===========================================================================
# Seeds
# ===========================================================================

def seed_number(seed):
    return int(seed.split("_")[1])


def analyse_seed(folder, clock_list):
    rows, utilization, errors, hold = timing_report.analyse(folder, clock_list)
    row, _, cause = timing_report.seed_summary(folder, clock_list)
    return {
        "rows": rows, "utilization": utilization, "errors": errors, "hold": hold, "cause": cause,
        "summary": {"worst": row[1], "hold": row[2], "errors": row[3], "result": row[4]},
    }


def seed_cells(result, clock_list):
    """Setup and hold cell of every clock for one seed."""
    setup = {row[0]: row for row in result["rows"]}
    hold = {row[0]: row for row in result["hold"]["rows"]} if result["hold"] else {}
    cells = {}
    for name, _, _ in clock_list:
        row = setup.get(name)
        if row is None:
            raise InputError(f"clock {name} missing from the timing analysis")
        if row[5] == "no path":
            setup_cell = "no path"
        elif row[3] == "-":
            setup_cell = row[5].lower()
        else:
            setup_cell = f"{row[3]}, {row[4]}, {row[5]}"
        hold_row = hold.get(name)
        if hold_row is None:
            hold_cell = "not read"
        elif hold_row[6] in ("PASS", "FAIL"):
            hold_cell = f"{hold_row[6]}, {hold_row[3]}" if hold_row[6] == "PASS" else f"FAIL, {hold_row[5]}"
        else:
            hold_cell = hold_row[6]
        cells[name] = (setup_cell, hold_cell)
    return cells


# ===========================================================================
# RST output
# ===========================================================================

def rst_table(header, rows):
    rows = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def block(name, text):
    return f".. begin {name}\n\n{text.rstrip()}\n\n.. end {name}\n"


def minutes(seconds):
    return "-" if seconds is None else f"{seconds / 60:.0f}"


def main():
    parser = argparse.ArgumentParser(description="Tables of the hand-off document from a full-device run.")
    parser.add_argument("--build", default="build", help="build folder of the run (read only)")
    parser.add_argument("--runs", default="runs/full_device", help="run record folder")
    parser.add_argument("--clocks", default="flow/clocks.txt")
    parser.add_argument("--seeds", help="expected seeds, committed first, for example '2 1 3 4'")
    parser.add_argument("--commit", help="commit of the run's sources, when it is not the checkout's")
    parser.add_argument("--output", default="runs/full_device/handoff_tables.rst")
    args = parser.parse_args()

    try:
        text = generate(args)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"handoff_tables: ERROR: {error}", file=sys.stderr)
        print("handoff_tables: FAIL, nothing written", file=sys.stderr)
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    temporary = output.with_name(output.name + ".tmp")
    temporary.write_text(text)
    temporary.replace(output)
    print(f"handoff_tables: wrote {output}")
    return 0


def generate(args):
    build = Path(args.build)
    runs = Path(args.runs)
    clock_list = timing_report.read_clock_list(need(Path(args.clocks)))

    # ---- run records -------------------------------------------------------
    seeds_file = runs / "seeds.txt"
    versions_file = runs / "versions.txt"
    stat_file = runs / "stat.txt"
    order, seed_rows, _, seed_notes, verdict = read_seeds(seeds_file)
    versions = read_versions(versions_file)
    totals, cells = read_stat(stat_file)

    committed = order[0]
    if args.seeds is not None:
        expected = [f"seed_{s}" for s in args.seeds.split()]
        if expected != order:
            raise InputError(f"{seeds_file}: seeds {' '.join(order)}, the flow expects {' '.join(expected)}")
    pnr_seed = versions["pnr"][1].group(1)
    if f"seed_{pnr_seed}" != committed:
        raise InputError(f"{versions_file}: run on seed {pnr_seed}, {seeds_file} commits {committed}")

    # ---- provenance --------------------------------------------------------
    synth_dir = build / "synth" / TOP
    netlist = synth_dir / f"{TOP}.json"
    netlist_hash = sha256(netlist)
    synth_files, synth_texts = read_stamp(synth_dir / "inputs.sha256")
    if (synth_dir / "stat.txt").read_bytes() != stat_file.read_bytes():
        raise InputError(f"{stat_file} differs from {synth_dir / 'stat.txt'}, the netlist of the build folder")
    if versions["yosys"][0] not in synth_texts:
        raise InputError(f"{synth_dir / 'inputs.sha256'}: synthesized with another Yosys than {versions_file}")
    synthesis_seconds = synth_time(synth_dir / "yosys.log")

    sources = dict(synth_files)
    for seed in order:
        stamp = build / "seeds" / seed / "inputs.sha256"
        files, texts = read_stamp(stamp)
        stamped_netlist = [h for p, h in files.items() if p.endswith(f"synth/{TOP}/{TOP}.json")]
        if stamped_netlist != [netlist_hash]:
            raise InputError(f"{stamp}: placed another netlist than {netlist}")
        if versions["nextpnr"][0] not in texts:
            raise InputError(f"{stamp}: placed with another nextpnr than {versions_file}")
        for path, digest in files.items():
            if not path.startswith("build/"):
                if sources.setdefault(path, digest) != digest:
                    raise InputError(f"{stamp}: {path} differs from the other seeds")
    changed = sorted(path for path, digest in sources.items()
                     if not (ROOT / path).is_file() or sha256(ROOT / path) != digest)
    if args.commit is None:
        if changed:
            raise InputError("the checkout differs from the run's sources in " + ", ".join(changed))
        commit = checkout_commit()
        origin = (f"The tables come from the full-device run of commit {commit}. Every one of its "
                  f"{len(sources)} source, constraint and flow files equals the input of the run.")
    else:
        commit = args.commit
        origin = f"The tables come from the full-device run of commit {commit}."
        if changed:
            origin += (" The checkout they were generated in differs from the run's sources in "
                       + ", ".join(f"``{path}``" for path in changed) + ".")
    origin += (f" The netlist has the SHA-256 ``{netlist_hash}``, and seed {seed_number(committed)} "
               "is the committed seed.")

    # ---- seeds -------------------------------------------------------------
    results = {}
    for seed in order:
        folder = build / "seeds" / seed
        need(folder / "nextpnr.log")
        result = analyse_seed(folder, clock_list)
        if result["summary"] != seed_rows[seed]:
            raise InputError(f"{seeds_file}: {seed} reads {seed_rows[seed]}, the build folder gives "
                             f"{result['summary']}")
        result["routed"] = (folder / "routed.json").is_file() and (folder / "report.json").is_file()
        result["place"], result["route"] = log_times(folder / "nextpnr.log")
        result["notes"] = seed_notes.get(seed, [])
        if result["routed"]:
            if result["route"] is None:
                raise InputError(f"{folder / 'nextpnr.log'}: routed, but no router time in the log")
            result["cells"] = seed_cells(result, clock_list)
        else:
            result["notes"] = [result["cause"]] + [n for n in result["notes"] if n != result["cause"]]
        results[seed] = result

    committed_result = results[committed]
    if not committed_result["routed"]:
        raise InputError(f"committed {committed} has no routed design, so no bitstream or utilization")

    # ---- bitstream ---------------------------------------------------------
    seed_dir = build / "seeds" / committed
    bitstream = seed_dir / f"{TOP}.bit"
    bit_hash = sha256(bitstream)
    bit_files, bit_texts = read_stamp(seed_dir / "bit.sha256")
    config_hash = [h for p, h in bit_files.items() if p.endswith(f"{committed}/{TOP}.config")]
    if config_hash != [sha256(seed_dir / f"{TOP}.config")]:
        raise InputError(f"{seed_dir / 'bit.sha256'}: the bitstream was packed from another configuration")
    if versions["ecppack"][0] not in bit_texts:
        raise InputError(f"{seed_dir / 'bit.sha256'}: packed with another ecppack than {versions_file}")

    errors = []
    utilization = timing_report.utilization_rows(committed_result["utilization"], errors)
    if errors:
        raise InputError("; ".join(errors))

    # ---- fragment ----------------------------------------------------------
    # The build folder is named as the flow names it, wherever it was read.
    seed_list = ",".join(str(seed_number(s)) for s in order)
    sources_read = [str(seeds_file), str(versions_file), str(stat_file),
                    f"build/synth/{TOP}/ and build/seeds/seed_{{{seed_list}}}/"]
    text = [".. Generated by flow/handoff_tables.py from " + ", ".join(sources_read[:-1])
            + " and " + sources_read[-1] + ". Do not edit.", ""]
    text.append(block("run", origin))

    release_rows = [
        ["Bitstream", f"``build/seeds/{committed}/{TOP}.bit``, {bitstream.stat().st_size:,} bytes"],
        ["SHA-256", f"``{bit_hash}``"],
        ["Synthesis", versions["yosys"][0]],
        ["Place and route", versions["nextpnr"][0]],
        ["Packing", versions["ecppack"][0]],
        ["Synthesis command", f"``{versions['synth'][0]}``"],
        ["Place and route command", f"``{versions['sites'][0]} {versions['pnr'][0]}``"],
        ["nextpnr exit status", versions["status"][1].group(1)],
    ]
    text.append(block("release", "The bitstream of the committed seed and the tools that built it are "
                      "listed below.\n\n" + rst_table(["Item", "Value"], release_rows)))

    headings = [f"Seed {seed_number(s)}" + (" (committed)" if s == committed else "") for s in order]
    setup_rows, hold_rows = [], []
    for name, target, _ in clock_list:
        setup_row, hold_row = [name, f"{target:.1f}"], [name]
        for seed in order:
            result = results[seed]
            setup_cell, hold_cell = result["cells"][name] if result["routed"] else ("not routed", "not routed")
            setup_row.append(setup_cell)
            hold_row.append(hold_cell)
        setup_rows.append(setup_row)
        hold_rows.append(hold_row)

    summary_rows = []
    for seed, heading in zip(order, headings):
        result, row = results[seed], seed_rows[seed]
        summary_rows.append([heading, "yes" if result["routed"] else "no", minutes(result["place"]),
                             minutes(result["route"]), row["worst"], row["hold"], row["errors"], row["result"]])
    timing = [
        "The setup timing of every clock on every seed is listed below. Each cell gives the achieved "
        "frequency in MHz, the setup slack in ns and the result against the target.",
        "", rst_table(["Clock", "Target MHz"] + headings, setup_rows), "",
        "The hold result of every clock is listed below, with the least hold margin in ns as "
        "``flow/timing_report.py`` computes it, or the worst hold slack of a failing clock.",
        "", rst_table(["Clock"] + headings, hold_rows), "",
        "The seeds are summarized below. Times are in minutes from the nextpnr log, and a seed fails "
        "on any error of ``flow/timing_report.py``.",
        "", rst_table(["Seed", "Routed", "Placement", "Routing", "Worst setup ns", "Hold", "Errors", "Result"],
                      summary_rows), "",
        f"The verdict of ``make seeds`` is \"{verdict}\". The notes that the run adds for each seed "
        "are listed below.", "",
    ]
    for seed in order:
        for note in results[seed]["notes"]:
            timing.append(f"* Seed {seed_number(seed)}: ``{note}``")
    timing += ["", "The errors behind each failed seed are listed below.", ""]
    for seed in order:
        for error in results[seed]["errors"]:
            error = error.replace(f"{build}/", "build/")
            timing.append(f"* Seed {seed_number(seed)}: ``{error}``")
    text.append(block("timing", "\n".join(timing)))

    resources = [
        f"Synthesis took {synthesis_seconds / 60:.0f} minutes and gave the cells below "
        f"({totals['cells']:,} in all, {totals.get('port bits', 0)} port bits).", "",
        rst_table(["Cell", "Count"], [[f"``{name}``", f"{count:,}"] for name, count in cells]), "",
        f"The utilization of the placed design on seed {seed_number(committed)} is listed below. "
        "LUT4 is the logic cell count of nextpnr, which also holds the carry chains and distributed RAM.", "",
        rst_table(["Resource", "Used", "Available", "Share"],
                  [[label, f"{used:,}", f"{available:,}", share] for label, used, available, share in utilization]),
    ]
    text.append(block("resources", "\n".join(resources)))
    return "\n".join(text)


if __name__ == "__main__":
    sys.exit(main())
