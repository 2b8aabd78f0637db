# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

PYTHON          ?= python3
MODEL_PATH      := PYTHONPATH=model
SEED            ?= 1
GRADE           ?= 8
SEEDS           ?= 1 2 3 4
NETLIST_TIMEOUT ?= 1200

.PHONY: test model-test lint docs constraints units tb tb-four-state synth synth-check netlist-smoke \
        handoff crossing-faults mutants full release coverage cases weights physics rates

# ============================================================================
# Continuous integration
# ============================================================================
# The targets are independent, so make -j runs them side by side. Synthesis
# is listed first because it takes longest and must start at once, and the
# netlist smoke test follows it.
test: synth-check netlist-smoke model-test lint docs constraints units tb tb-four-state handoff crossing-faults mutants

model-test:
	$(MODEL_PATH) $(PYTHON) -m pytest -q model/tests

lint:
	$(PYTHON) scripts/lint.py

docs:
	$(PYTHON) scripts/check_docs.py --self-test
	$(PYTHON) scripts/check_docs.py

constraints:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_pins.py --self-test
	$(PYTHON) scripts/check_clocks.py

units:
	$(PYTHON) scripts/run_units.py

tb:
	$(PYTHON) tb/top/run.py --known-misses tb/top/known_misses.txt

tb-four-state:
	$(PYTHON) tb/top/run.py --sim icarus --short

synth:
	flow/synth.sh build/synth

synth-check: synth
	$(PYTHON) scripts/check_regions.py build/synth/rouen.json
	$(PYTHON) scripts/check_netlist_crossings.py build/synth/rouen.json --crossings flow/crossings.txt \
	  --fixed-phase flow/fixed_phase.txt
	nextpnr-ecp5 --85k --package CABGA756 --speed $(GRADE) --json build/synth/rouen.json \
	  --lpf constraints/rouen.lpf --pack-only --log build/synth/pack.log > /dev/null

# The smoke case configured over the RGMII pins, because synthesis folds the
# register bus that the other tests drive directly into the host bridge.
netlist-smoke: synth
	tb/netlist/write_netlist.sh build/synth build/netlist/rouen_netlist.v
	$(PYTHON) tb/top/run.py --netlist build/netlist/rouen_netlist.v --build build/netlist/tb \
	  --timeout $(NETLIST_TIMEOUT) --known-misses tb/netlist/known_misses.txt host_path

handoff:
	flow/handoff.sh build/handoff
	flow/planted_crossing.sh build/planted_crossing

crossing-faults:
	$(PYTHON) scripts/crossing_faults.py

mutants:
	$(PYTHON) scripts/mutants.py check

# ============================================================================
# Full-size runs, outside continuous integration
# ============================================================================
full:
	flow/full.sh $(SEED) $(GRADE) build/full

coverage:
	$(PYTHON) tb/top/run.py --coverage --build build/coverage --known-misses tb/top/known_misses.txt
	$(PYTHON) scripts/coverage.py build/coverage/verilator_coverage/*/coverage.dat --annotate build/coverage/annotated

release:
	flow/synth.sh build/full
	for seed in $(SEEDS); do flow/full.sh $$seed $(GRADE) build/full & done; wait

RATE_EVENTS  ?= 1000
RATE_OPTIONS ?=

rates:
	$(PYTHON) tb/top/run_rates.py --events $(RATE_EVENTS) $(RATE_OPTIONS)

# ============================================================================
# Model products
# ============================================================================
weights:
	$(PYTHON) model/scripts/fit_weights.py

physics:
	$(PYTHON) model/scripts/physics_figures.py

cases:
	$(PYTHON) model/scripts/write_cases.py
	$(PYTHON) tb/top/make_cases.py
