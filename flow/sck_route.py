# ===========================================================================
# sck_route.py  Routed delay from the SCK pad to its clock buffer
# ===========================================================================

# Run by nextpnr-ecp5 with --run on a routed design loaded with --no-place
# --no-route, which keeps the routing of the written design. The timing
# report leaves out nets that end on a clock input, so the SCK route is read
# here and written to the JSON file that SCK_ROUTE_OUT names.

import json
import os

NET = "qspi_sck$TRELLIS_IO_IN"

out_path = os.environ.get("SCK_ROUTE_OUT", "")
if not out_path:
    raise RuntimeError("sck_route: SCK_ROUTE_OUT names no output file")

if NET not in ctx.nets:
    raise RuntimeError(f"sck_route: net {NET} is not in the design")
net = ctx.nets[NET]
driver = net.driver
if driver.cell is None:
    raise RuntimeError(f"sck_route: net {NET} has no driver")
loads = list(net.users)
if len(loads) != 1 or loads[0].cell.type != "DCCA":
    found = ", ".join(f"{load.cell.name} ({load.cell.type})" for load in loads) or "none"
    raise RuntimeError(f"sck_route: net {NET} must have one DCCA load, has {found}")
load = loads[0]

# The wire map's iterator has no __iter__, so a comprehension cannot take it
routing = {}
for entry in net.wires:
    routing[entry.first] = entry.second.pip
if not routing:
    raise RuntimeError(f"sck_route: net {NET} is not routed")

# Walk back from the load
# The ECP5 architecture puts every delay on the pips and none on the wires,
# so the sum over the pips is the route delay.
source = ctx.getBelPinWire(driver.cell.bel, driver.port)
wire = ctx.getBelPinWire(load.cell.bel, load.port)
longest = shortest = 0
pips = 0
while wire != source:
    pip = routing.get(wire)
    if not pip:
        raise RuntimeError(f"sck_route: net {NET} has no route to {load.cell.name} at wire {wire}")
    delay = ctx.getPipDelay(pip)
    longest += delay.maxDelay()
    shortest += delay.minDelay()
    pips += 1
    if pips > len(routing):
        raise RuntimeError(f"sck_route: net {NET} has a loop in its routing")
    wire = ctx.getPipSrcWire(pip)

# Cross-check against nextpnr's own route delay
reported = ctx.getNetinfoRouteDelay(net, load)
if reported != longest:
    raise RuntimeError(f"sck_route: pip sum {longest} against route delay {reported} of nextpnr")

result = {
    "net": NET,
    "driver": driver.cell.name,
    "load": load.cell.name,
    "load_bel": load.cell.bel,
    "pips": pips,
    "max_ns": ctx.getDelayNS(longest),
    "min_ns": ctx.getDelayNS(shortest),
}
with open(out_path, "w") as out:
    json.dump(result, out, indent=2)
    out.write("\n")
print(f"sck_route: {NET} to {load.cell.name} at {load.cell.bel}, {pips} pips, "
      f"{result['min_ns']:.3f} to {result['max_ns']:.3f} ns")
