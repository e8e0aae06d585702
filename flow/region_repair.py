# ===========================================================================
# region_repair.py  Held block RAMs and multipliers back into their boxes
# ===========================================================================

# Run by nextpnr-ecp5 with --pre-route, after placement. The annealing
# refinement of the placer swaps two cells and checks the region of the cell
# it moves, not of the cell it displaces, so a held block RAM or multiplier
# can end outside its box where two boxes overlap. Each one is moved to the
# nearest free site of its box, or swapped with a cell of its box that may
# take its place, before routing starts. The moves are written to the file
# that REGION_REPAIR_OUT names.

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from region_check import MACRO_TYPES, run_floorplan  # noqa: E402

floorplan = os.environ.get("FLOORPLAN", "flow/floorplan.py")
report = os.environ.get("REGION_REPAIR_OUT")
if not report:
    raise RuntimeError("region_repair: REGION_REPAIR_OUT names no report file")

design = {}
for name, cell in ctx.cells:
    design[name] = {"type": str(cell.type)}
plan = run_floorplan(floorplan, design)


def inside(loc, box):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


def box_of(name):
    region = plan.held.get(name)
    return plan.boxes[region] if region else None


def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


sites = {kind: [] for kind in MACRO_TYPES}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        sites[kind].append((bel, ctx.getBelLocation(bel)))

lines = []
for name in sorted(plan.held):
    cell = ctx.cells[name]
    here = ctx.getBelLocation(cell.bel)
    box = box_of(name)
    if inside(here, box):
        continue
    old = cell.bel
    choices = []
    for bel, loc in sites[str(cell.type)]:
        if not inside(loc, box):
            continue
        other = ctx.getBoundBelCell(bel)
        if other is None:
            choices.append((0, distance(loc, here), str(bel), bel, None))
        elif str(other.name) != name:
            other_box = box_of(str(other.name))
            if other_box is None or inside(here, other_box):
                choices.append((1, distance(loc, here), str(bel), bel, other))
    if not choices:
        raise RuntimeError(f"region_repair: no site of {plan.held[name]} can take {name}")
    _, _, _, bel, other = min(choices, key=lambda choice: choice[:3])

    ctx.unbindBel(old)
    if other is not None:
        ctx.unbindBel(bel)
        ctx.bindBel(old, other, STRENGTH_STRONG)
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    for site in (bel, old):
        if not ctx.isBelLocationValid(site, False):
            raise RuntimeError(f"region_repair: {site} is not valid after moving {name}")
    moved = f"{name}: {old} -> {bel}"
    if other is not None:
        moved += f", {other.name}: {bel} -> {old}"
    lines.append(moved)

with open(report, "w") as out:
    out.write(f"region_repair: {len(plan.held)} held cells, {len(lines)} moved into their box\n")
    for line in lines:
        out.write(line + "\n")
