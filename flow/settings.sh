# ============================================================================
# settings.sh : device and tool settings of the flow scripts
# ============================================================================

# device
device="--85k --package CABGA756"

# place and route
placer="--placer static"

# region constraints, see flow/floorplan.py
floorplan="--pre-place flow/floorplan.py"
