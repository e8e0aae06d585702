# ===========================================================================
# floorplan_sides.py  nextpnr regions per side (run D), kept for comparison
# ===========================================================================

# Run by nextpnr-ecp5 with --pre-place. The card links and demodulators of
# each side stay beside their banks, and the beam units, the generator, the
# element bus and the dropout tracker in the centre, so that no clk_dp path
# crosses more than half the die in one cycle.

LEFT   = (1, 1, 38, 94)
CENTRE = (39, 1, 86, 94)
RIGHT  = (87, 1, 125, 94)

GROUPS = {
    "left":   [f"{block}[{k}]." for block in ("card", "front", "card_feed", "card_reset", "clock_card")
               for k in range(4)],
    "right":  [f"{block}[{k}]." for block in ("card", "front", "card_feed", "card_reset", "clock_card")
               for k in range(4, 8)],
    "centre": ["beam[", "beam_feed[", "beam_reset[", "generator.", "bus.", "drops."],
}

ctx.createRectangularRegion("left", *LEFT)
ctx.createRectangularRegion("centre", *CENTRE)
ctx.createRectangularRegion("right", *RIGHT)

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
