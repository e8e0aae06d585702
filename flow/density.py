# ===========================================================================
# density.py  Per-tile placement counts, written before routing
# ===========================================================================

# Run by nextpnr-ecp5 with --pre-route. Writes one line per tile with its
# LUT and flip-flop counts and the three units with most cells there, to
# DENSITY_OUT (default density.csv), for flow/heat_summary.py.

import collections
import os

out = os.environ.get("DENSITY_OUT", "density.csv")
comb = collections.Counter()
flops = collections.Counter()
owners = collections.defaultdict(collections.Counter)

for name, cell in ctx.cells:
    if cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    loc = ctx.getBelLocation(cell.bel)
    tile = (loc.x, loc.y)
    if cell.type == "TRELLIS_COMB":
        comb[tile] += 1
    else:
        flops[tile] += 1
    owners[tile][".".join(name.split(".")[:2])] += 1

with open(out, "w") as handle:
    handle.write("x,y,comb,ff,top\n")
    for tile in sorted(set(comb) | set(flops)):
        top = ";".join(f"{unit}:{count}" for unit, count in owners[tile].most_common(3))
        handle.write(f"{tile[0]},{tile[1]},{comb[tile]},{flops[tile]},{top}\n")

print(f"density: {len(comb)} tiles with logic written to {out}")
