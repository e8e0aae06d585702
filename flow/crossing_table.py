#!/usr/bin/env python3
# ===========================================================================
# crossing_table.py  Routed figures of the crossing table
# ===========================================================================

import argparse
import difflib
import re
import sys
from pathlib import Path

BEGIN = ".. begin crossing-table"
END = ".. end crossing-table"
FIGURE_HEADER = ["Endpoints", "Max, ns", "Skew, ns", "Result"]
FIGURE_WIDTHS = [8, 7, 7, 7]

# A bare "-" in a list-table cell would start a bullet list
EMPTY = "\\-"

INTRO = [
    "Bounded crossings. Max is the largest routed arrival at a capturing register, from the",
    "launching clock pin. Skew is that less the smallest arrival over the bits of one bus.",
]
BOUNDED_HEADER = ["Row", "Instance", "From", "To", "Source nets", "Endpoints", "Max ns", "Skew ns",
                  "Bound ns", "Result"]
UNBOUNDED_HEADER = ["Unbounded crossings", "Endpoints", "Max ns"]
SENT_COUNT_NOTE = [
    re.compile(r"^Row \d+ is also held to 10 \+ 25 - [\d.]+ = [\d.]+ ns, so that the count of words$"),
    re.compile(r"^sent reaches clk_ctl less than one clk_ctl period after CS_N\.$"),
]
RULE = re.compile(r"^-+(  -+)*$")
TOTAL = re.compile(r"^(\d+) endpoints between two clocks, (\d+) not in the crossing table\.$")
VERDICT = re.compile(r"^crossing_check: (PASS|FAIL) \((\d+) error\(s\)\)$")
ERROR = re.compile(r"^ERROR: (.+)$")
SEED = re.compile(r"^nextpnr-ecp5 .*--seed (\d+)\s*$")
RUN_LINE = re.compile(r"^The figure columns come from the full-device run of commit (\S+) on seed \d+")
BOUND = re.compile(r"(\d+(?:\.\d+)?) ns")
NUMBER = re.compile(r"^-?\d+\.\d+$")


class InputError(Exception):
    pass


# ===========================================================================
# Run record
# ===========================================================================

def columns(header_line, names):
    """Start of every column, from the header line of a crossing_check table."""
    starts = []
    position = 0
    for name in names:
        found = header_line.find(name, position)
        if found < 0 or (starts and header_line[position:found].strip()):
            raise InputError(f"header without column '{name}': {header_line}")
        starts.append(found)
        position = found + len(name)
    if header_line[position:].strip():
        raise InputError(f"header with an extra column: {header_line}")
    return starts


def split(line, starts):
    cells = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else None
        cells.append(line[start:end].strip())
    if any(line[start - 1:start].strip() for start in starts[1:] if start <= len(line)):
        raise InputError(f"cell runs into the next column: {line}")
    return cells


def read_crossings(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    bounded, unbounded, errors = [], [], []
    total = verdict = None
    state = "intro"
    intro = 0
    starts = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        try:
            if not line.strip():
                if state in ("bounded", "unbounded"):
                    state = "between"
                continue
            found = ERROR.match(line)
            if found:
                errors.append(found.group(1))
                continue
            if state == "intro":
                if line != INTRO[intro]:
                    raise InputError("unparsed line")
                intro += 1
                if intro == len(INTRO):
                    state = "bounded-header"
                continue
            if state == "bounded-header":
                starts = columns(line, BOUNDED_HEADER)
                state = "bounded-rule"
                continue
            if state in ("bounded-rule", "unbounded-rule"):
                if not RULE.match(line):
                    raise InputError("no rule under the table header")
                state = state.split("-")[0]
                continue
            if state == "bounded":
                cells = split(line, starts)
                if not cells[0].isdigit() or not cells[5].isdigit():
                    raise InputError("unparsed row")
                for index in (6, 7, 8):
                    if cells[index] != "-" and not NUMBER.match(cells[index]):
                        raise InputError(f"'{cells[index]}' is not a figure")
                if cells[9] not in ("PASS", "FAIL", "MISSING"):
                    raise InputError(f"result '{cells[9]}'")
                bounded.append({"row": int(cells[0]), "instance": cells[1], "endpoints": int(cells[5]),
                                "max": cells[6], "skew": cells[7], "bound": cells[8], "result": cells[9]})
                continue
            if state == "unbounded":
                cells = split(line, starts)
                if not cells[1].isdigit() or cells[2] != "-" and not NUMBER.match(cells[2]):
                    raise InputError("unparsed row")
                unbounded.append((cells[0], int(cells[1]), cells[2]))
                continue
            if state == "between":
                if any(pattern.match(line) for pattern in SENT_COUNT_NOTE):
                    continue
                if line.startswith(UNBOUNDED_HEADER[0]) and not unbounded:
                    starts = columns(line, UNBOUNDED_HEADER)
                    state = "unbounded-rule"
                    continue
                found = TOTAL.match(line)
                if found and total is None:
                    total = (int(found.group(1)), int(found.group(2)))
                    continue
                found = VERDICT.match(line)
                if found and verdict is None:
                    verdict = (found.group(1), int(found.group(2)))
                    state = "end"
                    continue
            raise InputError("unparsed line")
        except InputError as error:
            raise InputError(f"{where}: {error}: {line}") from None
    missing = [name for name, value in (("bounded table", bounded), ("unbounded table", unbounded),
                                        ("endpoint total", total), ("verdict", verdict)) if not value]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    if verdict[1] != len(errors):
        raise InputError(f"{path}: verdict counts {verdict[1]} errors, the file lists {len(errors)}")
    return bounded, unbounded, total, verdict, errors


def read_seed(path):
    seeds = [m.group(1) for m in map(SEED.match, path.read_text().splitlines()) if m]
    if len(seeds) != 1:
        raise InputError(f"{path}: expected one nextpnr command with --seed, found {len(seeds)}")
    return int(seeds[0])


def row_figures(bounded):
    """Endpoints, largest delay and skew, and result of each table row over its instances."""
    figures = {}
    for item in bounded:
        row = figures.setdefault(item["row"], {"endpoints": 0, "max": None, "skew": None,
                                               "bound": item["bound"], "results": set()})
        if row["bound"] != item["bound"]:
            raise InputError(f"row {item['row']}: bounds {row['bound']} and {item['bound']} in one row")
        row["endpoints"] += item["endpoints"]
        for key in ("max", "skew"):
            if item[key] != "-":
                value = float(item[key])
                row[key] = value if row[key] is None else max(row[key], value)
        row["results"].add(item["result"])
    return figures


# ===========================================================================
# Document table
# ===========================================================================

def parse_list_table(lines):
    """Options and rows of an RST list-table, each cell as its lines of text."""
    options, rows = [], []
    for line in lines:
        if line.startswith("   :"):
            options.append(line)
        elif line.startswith("   * - "):
            rows.append([[line[7:]]])
        elif line.startswith("     - ") and rows:
            rows[-1].append([line[7:]])
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1].append(line[7:])
        elif line.strip():
            raise InputError(f"unparsed list-table line: {line}")
    return options, rows


def table_text(options, rows):
    text = [".. list-table::"] + options + [""]
    for row in rows:
        for index, cell in enumerate(row):
            text.append(("   * - " if index == 0 else "     - ") + cell[0])
            text += ["       " + more for more in cell[1:]]
    return text


def split_block(document):
    lines = document.splitlines()
    begins = [i for i, line in enumerate(lines) if line == BEGIN]
    ends = [i for i, line in enumerate(lines) if line == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise InputError(f"expected one '{BEGIN}' and one '{END}' after it")
    return lines[:begins[0] + 1], lines[begins[0] + 1:ends[0]], lines[ends[0]:]


def block_parts(block):
    """The list-table of the block, and the commit named in its run line."""
    starts = [i for i, line in enumerate(block) if line.startswith(".. list-table::")]
    if len(starts) != 1:
        raise InputError("expected one list-table between the markers")
    end = starts[0] + 1
    while end < len(block) and (not block[end] or block[end].startswith("   ")):
        end += 1
    options, rows = parse_list_table(block[starts[0] + 1:end])
    commit = None
    for line in block:
        found = RUN_LINE.match(line)
        if found:
            commit = found.group(1)
    return options, rows, commit


# ===========================================================================
# Generated block
# ===========================================================================

def generate(options, rows, figures, unbounded, total, verdict, errors, commit, seed):
    header = [cell[0] for cell in rows[0]]
    if "Bound" not in header or header[0] != "No.":
        raise InputError("the table header has no 'No.' and 'Bound' columns")
    kept = header.index("Bound") + 1
    problems = []
    seen = set()
    body = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise InputError(f"row {row[0][0]}: {len(row)} cells, the header has {len(header)}")
        cells = row[:kept]
        number = cells[0][0]
        bound_text = " ".join(cells[kept - 1])
        if number.isdigit() and int(number) in figures:
            figure = figures[int(number)]
            seen.add(int(number))
            written = BOUND.search(bound_text)
            if not written or abs(float(written.group(1)) - float(figure["bound"])) > 0.005:
                problems.append(f"row {number}: bound '{bound_text}' here, {figure['bound']} ns in the run")
            results = figure["results"]
            result = "PASS" if results == {"PASS"} else "MISSING" if "MISSING" in results else "FAIL"
            cells += [[str(figure["endpoints"])],
                      [f"{figure['max']:.3f}" if figure["max"] is not None else EMPTY],
                      [f"{figure['skew']:.3f}" if figure["skew"] is not None else EMPTY],
                      [result]]
        else:
            if bound_text != "none":
                problems.append(f"row {number}: bound '{bound_text}', but no figure in the run")
            cells += [[EMPTY], [EMPTY], [EMPTY], ["no bound"]]
        body.append(cells)
    for number in sorted(set(figures) - seen):
        problems.append(f"row {number} of the run is not in the table")
    if problems:
        raise InputError("; ".join(problems))

    widths = options_widths(options, kept)
    table = table_text(["   :header-rows: 1", widths], [[[c] for c in header[:kept] + FIGURE_HEADER]] + body)
    groups = [[label, f"{count:,}", longest] for label, count, longest in unbounded]
    outcome = ("passed" if verdict[0] == "PASS" else "failed") + f" with {verdict[1]} error" \
        + ("" if verdict[1] == 1 else "s")
    text = [
        "",
        ".. Generated by flow/crossing_table.py from runs/full_device/crossings.txt",
        "   (make crossing-table). The figure columns are rewritten from the run",
        "   and the other columns are kept as edited here.",
        "",
        f"The figure columns come from the full-device run of commit {commit} on seed {seed}.",
        "Endpoints are counted over every instance of a row, and the largest delay",
        "and skew of its instances are given.",
        "",
        *table,
        "",
        "The rows without a bound are counted in two groups, listed below.",
        "",
        *rst_table(["Group", "Endpoints", "Max, ns"], groups),
        "",
        f"Of the {total[0]:,} endpoints between two clocks, {total[1]} are in no row of the table,",
        f"and ``flow/crossing_check.py`` {outcome}.",
    ]
    for error in errors:
        text.append(f"* ``{error}``")
    return text + [""]


def options_widths(options, kept):
    widths = [line for line in options if line.startswith("   :widths:")]
    if widths:
        numbers = widths[0].split()[1:]
        if len(numbers) >= kept:
            return "   :widths: " + " ".join(numbers[:kept] + [str(w) for w in FIGURE_WIDTHS])
    return "   :widths: " + " ".join(["10"] * kept + [str(w) for w in FIGURE_WIDTHS])


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Routed figures of the crossing table from a run record.")
    parser.add_argument("--crossings", default="runs/full_device/crossings.txt")
    parser.add_argument("--versions", default="runs/full_device/versions.txt")
    parser.add_argument("--doc", default="doc/clocks_resets.rst")
    parser.add_argument("--commit", help="commit of the run (write mode)")
    parser.add_argument("--check", action="store_true", help="fail if the document differs from the run")
    args = parser.parse_args()
    if not args.check and not args.commit:
        parser.error("writing the table needs --commit, the commit of the run")

    doc = Path(args.doc)
    try:
        bounded, unbounded, total, verdict, errors = read_crossings(Path(args.crossings))
        seed = read_seed(Path(args.versions))
        before, block, after = split_block(doc.read_text())
        options, rows, written_commit = block_parts(block)
        commit = (written_commit or "unknown") if args.check else args.commit
        new_block = generate(options, rows, row_figures(bounded), unbounded, total, verdict, errors,
                             commit, seed)
    except (InputError, OSError, ValueError) as error:
        print(f"crossing_table: ERROR: {error}", file=sys.stderr)
        print("crossing_table: FAIL", file=sys.stderr)
        return 1

    if args.check:
        if new_block == block:
            print(f"crossing_table: {doc} agrees with {args.crossings}")
            return 0
        for line in difflib.unified_diff(block, new_block, str(doc), args.crossings, n=0, lineterm=""):
            print(line, file=sys.stderr)
        print(f"crossing_table: FAIL, {doc} differs from {args.crossings} (make crossing-table)",
              file=sys.stderr)
        return 1

    doc.write_text("\n".join(before + new_block + after) + "\n")
    print(f"crossing_table: wrote the crossing table of {doc} from {args.crossings}, commit {commit}, "
          f"seed {seed}, crossing_check {verdict[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
