# ===========================================================================
# floorplan.py  nextpnr regions for the card fronts and the beams
# ===========================================================================

# Run by nextpnr-ecp5 with --pre-place. The card links and demodulators of
# each side stay beside their banks, and the beam units, the generator, the
# element bus and the dropout tracker in the centre, so that no clk_dp path
# crosses more than half the die in one cycle.

# Each card's blocks stay within reach of its pins (rows from the pin and
# bank plan). Each beam gets one multiplier row and the block RAM row
# beside it, so that its pipeline does not spread over the height of the
# die. Beams 0 and 1 use multiplier row 10 and block RAM row 22, beams 2
# and 3 multiplier row 34 and block RAM row 46. With beams 2 and 3 on row
# 58 that row held 42 of its 52 multipliers (with four demodulators, the
# estimator and the generator), and router2's congestion map of seed 1
# peaked over it at columns 80 to 88, where router1 stalled on two seeds.

import os

REGIONS = {
    "card0":  (1, 26, 30, 58),
    "card1":  (1, 10, 30, 46),
    "card2":  (1, 36, 30, 68),
    "card3":  (1, 46, 30, 82),
    "card4":  (96, 26, 125, 58),
    "card5":  (96, 10, 125, 46),
    "card6":  (96, 36, 125, 68),
    "card7":  (96, 46, 125, 82),
    "beam0":  (31, 1, 62, 30),
    "beam1":  (63, 1, 92, 30),
    "beam2":  (31, 31, 62, 52),
    "beam3":  (63, 31, 92, 52),
    "centre": (39, 1, 86, 94),
    "readout": (76, 44, 112, 94),
}

GROUPS = {f"card{k}": [f"card[{k}].", f"front[{k}]."] for k in range(8)}
GROUPS.update({f"beam{b}": [f"beam[{b}]."] for b in range(4)})
GROUPS["centre"] = ["generator.", "bus.", "drops."]
GROUPS["readout"] = ["estimator.queue.", "estimator.capture.", "host."]

for region, box in REGIONS.items():
    ctx.createRectangularRegion(region, *box)

# Every block RAM and multiplier is bound to the site that the site table
# gives it, and the placer does not move a bound cell. A region alone did not
# keep them in: the annealing refinement after the static placer swaps two
# cells and checks the region of the cell it moves, not of the cell it
# displaces, so where two boxes overlap a card's block RAM could push a
# readout block RAM out of the readout box (runs/full_device, round 13).
# MACRO_SITES=none leaves them to the placer and to flow/region_repair.py,
# for a run that writes a new table.
MACRO_TYPES = ("DP16KD", "MULT18X18D")
SITES = os.environ.get("MACRO_SITES", "flow/macro_sites.txt")

sites = {}
if SITES != "none":
    for line in open(SITES):
        if line.startswith("#") or not line.strip():
            continue
        cell_name, site, _region = line.rstrip("\n").split("\t")
        sites[cell_name] = site

counts = {name: 0 for name in GROUPS}
bound = 0
for name, cell in ctx.cells:
    # Only the block RAMs and multipliers are pinned to a region. The logic
    # follows them, and constraining logic cells too left carry chains that
    # the packer had renamed without a legal place.
    if cell.type not in MACRO_TYPES:
        continue
    held = None
    for region, prefixes in GROUPS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            held = region
            break
    if SITES == "none":
        continue
    site = sites.pop(name, None)
    if site is None:
        raise RuntimeError(f"floorplan: {name} has no site in {SITES}")
    if held:
        x, y = (int(part[1:]) for part in site.split("/")[:2])
        x0, y0, x1, y1 = REGIONS[held]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            raise RuntimeError(f"floorplan: site {site} of {name} lies outside {held}")
    cell.setAttr("BEL", site)
    bound += 1

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
if SITES != "none":
    if sites:
        raise RuntimeError(f"floorplan: {len(sites)} cells of {SITES} are not in the design, "
                           f"first {sorted(sites)[0]}")
    print(f"floorplan: {bound} block RAMs and multipliers bound to the sites of {SITES}")
