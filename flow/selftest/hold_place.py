# ===========================================================================
# hold_place.py  Places the capture clock buffer near or far
# ===========================================================================

# Run by nextpnr-ecp5 with --pre-place. HOLD_CAPTURE=far puts the capture
# clock buffer 80 rows away from the two flops, so that the capture clock
# arrives about 3 ns after the launch clock. HOLD_CAPTURE=near keeps it
# beside them.
import os

placement = os.environ.get("HOLD_CAPTURE", "")
if placement not in ("near", "far"):
    raise RuntimeError(f"hold_place: HOLD_CAPTURE must be near or far, not '{placement}'")

ctx.createRectangularRegion("flops", 60, 2, 70, 6)
ctx.createRectangularRegion("far", 60, 85, 70, 92)

constrained = 0
found = False
for name, cell in ctx.cells:
    if name == "capture_buffer":
        ctx.constrainCellToRegion(name, "far" if placement == "far" else "flops")
        found = True
    elif cell.type in ("TRELLIS_COMB", "TRELLIS_FF") and not name.startswith("$"):
        ctx.constrainCellToRegion(name, "flops")
    else:
        continue
    constrained += 1
if not found:
    raise RuntimeError("hold_place: no cell capture_buffer")
print(f"hold_place: {constrained} cells constrained, capture buffer {placement}")
