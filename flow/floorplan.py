# ============================================================================
# floorplan.py : region constraints of the whole design, run by nextpnr-ecp5
#                before placement (flow/full.sh, --pre-place)
# ============================================================================
# The LFE5U-85F has its 156 MULT18X18D in three rows (Y 10, 34 and 58) of 52
# sites each, spread over the whole width of the device, and each engine
# uses 39 of them. Placed without constraints, the multipliers of all four
# engines were mixed along the three rows, so that one engine spread over
# most of the width of the device and its weight and product nets crossed
# it (full run 8). Each engine is instead held in a vertical stripe that
# holds 13 multiplier columns, 39 sites over the three rows, widened by four
# columns on each side for its logic. The stripes end at row 72, below the
# last multiplier row and the third block-RAM row, which leaves the bottom
# of the device to the other units; with stripes over the whole height the
# same netlist and seed left router1 about 45% more arcs to route after 46
# minutes. The other units are not constrained.
#
# Builder pair p serves lanes p and p + 2, so lanes 0 and 2 take the two
# left stripes and lanes 1 and 3 the two right ones, and each pair can sit
# between its two engines.
#
# The host_clk logic of the host port takes the rows above the first
# multiplier row, under the bank 1 pins at Y 0, X 71 to 89, and the stripes
# of lanes 1 and 3 start below it. Its block RAMs are left free, because no
# block-RAM row lies above Y 22, and so are its I/O registers, which sit in
# the pins' own I/O logic. The register side in reg_clk is not constrained.
import re

# first and last X of the multiplier columns of stripes 0 to 3, left to right
STRIPES = [(4, 31), (32, 58), (59, 88), (91, 119)]
# stripe of each lane
LANE_STRIPE = [0, 2, 1, 3]
MARGIN = 4
BOTTOM = 72
DEVICE_X = 126

# host region, and the first row of the stripes below it
HOST = (63, 1, 111, 9)
BELOW_HOST = 10
HOST_LANES = (1, 3)
HOST_CELL = re.compile(r"^bridge\.(?!bus_master\.)")
HOST_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

stripes = {}
for lane in range(4):
    x0, x1 = STRIPES[LANE_STRIPE[lane]]
    top = BELOW_HOST if lane in HOST_LANES else 0
    stripes[lane] = (max(0, x0 - MARGIN), top, min(DEVICE_X, x1 + MARGIN), BOTTOM)


def tiles(box):
    return {(x, y) for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)}


shared = {lane: tiles(box) & tiles(HOST) for lane, box in stripes.items()}
shared = {lane: found for lane, found in shared.items() if found}
if shared:
    raise SystemExit("floorplan: tiles given to the host region and a stripe: %s" %
                     "; ".join("lane %d, %d tiles from %s" % (lane, len(found), min(found))
                               for lane, found in sorted(shared.items())))

for lane, box in stripes.items():
    ctx.createRectangularRegion("engine%d" % lane, *box)
ctx.createRectangularRegion("host", *HOST)

engine = re.compile(r"^lanes\.lane_gen\[(\d)\]\.lane_engine\.")
counts = [0, 0, 0, 0]
multipliers = [0, 0, 0, 0]
for name, cell in ctx.cells:
    found = engine.match(name)
    if found is None:
        continue
    lane = int(found.group(1))
    ctx.constrainCellToRegion(name, "engine%d" % lane)
    counts[lane] += 1
    if cell.type == "MULT18X18D":
        multipliers[lane] += 1

print("floorplan: cells held in the stripe of each engine %s" % counts)

# A renamed hierarchy would leave the engines unconstrained without notice.
if multipliers != [39, 39, 39, 39]:
    raise SystemExit("floorplan: expected 39 multipliers in each engine, found %s" % multipliers)

# A DPR16X4 takes slices A and B of a tile for its storage and the RAMW
# site of slice C for its write port, so the region holds one per logic tile.
host = {kind: 0 for kind in HOST_TYPES}
for name, cell in ctx.cells:
    if HOST_CELL.match(name) and str(cell.type) in HOST_TYPES:
        ctx.constrainCellToRegion(name, "host")
        host[str(cell.type)] += 1
sites = {kind: 0 for kind in HOST_TYPES}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        if HOST[0] <= loc.x <= HOST[2] and HOST[1] <= loc.y <= HOST[3]:
            sites[kind] += 1
print("floorplan: host region X %d to %d, Y %d to %d, host_clk logic %s in sites %s"
      % (HOST[0], HOST[2], HOST[1], HOST[3], host, sites))
if host["TRELLIS_COMB"] == 0:
    raise SystemExit("floorplan: no host_clk logic found under bridge.")
if any(host[kind] > sites[kind] for kind in HOST_TYPES):
    raise SystemExit("floorplan: the host_clk logic does not fit its region")
