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

counts = {name: 0 for name in GROUPS}
for name, cell in ctx.cells:
    # Only the block RAMs and multipliers are pinned to a region. The logic
    # follows them, and constraining logic cells too left carry chains that
    # the packer had renamed without a legal place.
    if cell.type not in ("DP16KD", "MULT18X18D"):
        continue
    for region, prefixes in GROUPS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
