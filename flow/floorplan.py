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
import re

# first and last X of the multiplier columns of stripes 0 to 3, left to right
STRIPES = [(4, 31), (32, 58), (59, 88), (91, 119)]
# stripe of each lane
LANE_STRIPE = [0, 2, 1, 3]
MARGIN = 4
BOTTOM = 72
DEVICE_X = 126

for lane in range(4):
    x0, x1 = STRIPES[LANE_STRIPE[lane]]
    ctx.createRectangularRegion("engine%d" % lane, max(0, x0 - MARGIN), 0,
                                min(DEVICE_X, x1 + MARGIN), BOTTOM)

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
