# sdm_lane block build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

include flow/flow.mk
include flow/scan.mk
include flow/route.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk
include flow/hookup.mk
include flow/release_1_2.mk
include flow/release_1_3.mk

.PHONY: help cases cases-check unit unit-faults bench mutants coverage sim phase-sweep early check-floorplan ci signoff

help:
	@echo "targets: cases cases-check unit unit-faults bench mutants coverage sim phase-sweep synth floorplan global_place place cts global_route route route_eco final views check-views port-hold readback early check-floorplan scan-shift own-checks eco-src eco eco-views eco-handoff eco-frozen eco-checks eco-model-run supply-hookup r12 r12-views r12-checks r13 r13-views r13-checks signoff ci"

# Model and vectors
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

phase-sweep:
	$(PYTHON) model/phase_sweep.py

# Unit tests against the model
unit:
	@for test in tests/unit/*/run.py; do echo "unit: $$test"; $(PYTHON) $$test || exit 1; done

# Control unit test on a gate enabled by the unregistered phase, which must fail
unit-faults:
	$(PYTHON) tests/unit/control/phase_fault.py

# Testbench through sign-off
bench:
	signoff run signoff/sdm_lane.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/sdm_lane.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants

coverage:
	signoff run signoff/sdm_lane.toml --only coverage -j $(NUM_CORES) --out build/signoff/coverage

# Local simulation with the project's own macro models
sim:
	bash tb/run.sh

# Early sign-off on the placed block
early: $(PLACED_ODB)
	signoff run signoff/sdm_lane.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

ci:
	bash .ci/checks.sh

# Whole sign-off of every release: release 1.0 to GDS and its views, the release 1.1
# ECO on the 1.0 database, release 1.2 from the patched RTL's synthesis, and the
# release 1.3 ECO on the 1.2 database, each with its views, then the sign-off command
# and the own checks on each. A failure of one check does not stop the others. The
# releases' sign-offs share no output, so make -j runs them side by side once their
# databases are built, and the stages that run the detailed router take turns
# (flow/route.mk), because each takes up to 24 GB. The sign-off runs take turns as
# well (up to 15 GB each at -j 4), so that a router session, one sign-off run and one
# other stage fit in memory together: make -j3 -k signoff.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
# KEEP names stage databases to take as they stand in the recipe's own makes, as
# make's -o does (which make does not pass down): a run that starts from a copied
# database gives both, make -o build/flow/place.odb signoff KEEP=build/flow/place.odb.
# Without it, the fourth pass's own checks began to rebuild its placement.
# Every OpenROAD stage and sign-off run appends its wall time and the peak memory of
# its largest process to build/stage_times.tsv.
SIGNOFF_DIR = build/signoff/full
SIGNOFF_FLAGS ?=
KEEP ?=
SUBMAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(KEEP))
SIGNOFF_RUN = flock $(abspath build/.signoff.lock) $(STAGE_TIME) signoff run
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

signoff-1.0: final views
	status=0; \
	$(SIGNOFF_RUN) signoff/sdm_lane.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(SUBMAKE) own-checks LAYOUT_ODB=$(FINAL_ODB) CLOCKS_ODB=$(FINAL_ODB) \
	    CLOCKS_SPEF=$(FLOW_BUILD)/final.spef || status=1; \
	$(PYTHON) scripts/scan_shift.py $(FINAL_ODB) --work $(FLOW_BUILD)/scan_shift_final || status=1; \
	$(SUBMAKE) check-views port-hold readback || status=1; \
	$(SUBMAKE) rtl-floorplan || status=1; \
	exit $$status

signoff-1.1: eco eco-views
	status=0; \
	$(SIGNOFF_RUN) signoff/sdm_lane_1_1.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(SUBMAKE) eco-checks || status=1; \
	exit $$status

signoff-1.2: r12 r12-views
	status=0; \
	$(SIGNOFF_RUN) signoff/sdm_lane_1_2.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(R12_SIGNOFF_DIR) || status=1; \
	$(SUBMAKE) r12-checks || status=1; \
	$(SUBMAKE) rtl-floorplan RTL_FLOORPLAN_CONFIG=signoff/sdm_lane_1_2.toml RTL_FLOORPLAN_ODB=$(R12_BUILD)/floorplan.odb \
	    RTL_FLOORPLAN_DIR=build/signoff/rtl_floorplan_r12 RTL_FLOORPLAN_COPY=build/signoff/sdm_lane_1_2_floorplan.toml || status=1; \
	exit $$status

signoff-1.3: r13 r13-views
	status=0; \
	$(SIGNOFF_RUN) signoff/sdm_lane_1_3.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF_DIR) || status=1; \
	$(SUBMAKE) r13-checks || status=1; \
	$(SUBMAKE) rtl-floorplan RTL_FLOORPLAN_CONFIG=signoff/sdm_lane_1_3.toml RTL_FLOORPLAN_ODB=$(R12_BUILD)/floorplan.odb \
	    RTL_FLOORPLAN_DIR=build/signoff/rtl_floorplan_r13 RTL_FLOORPLAN_COPY=build/signoff/sdm_lane_1_3_floorplan.toml || status=1; \
	exit $$status

# Stand-in for sign-off's rtl on the final netlist, which fails on the register
# clones (runs/rtl_check.rst): the same rtl check on the floorplan database, whose
# netlist is the synthesized one with scan flops, while sign-off's equiv proves the
# final netlist equal to the synthesized one. The configuration is a copy whose odb
# points at the floorplan; its own name keeps it clear of the block's pending rows.
RTL_FLOORPLAN_DIR ?= build/signoff/rtl_floorplan
RTL_FLOORPLAN_CONFIG ?= signoff/sdm_lane.toml
RTL_FLOORPLAN_ODB ?= $(FLOORPLAN_ODB)
RTL_FLOORPLAN_COPY ?= build/signoff/sdm_lane_floorplan.toml
.PHONY: rtl-floorplan
rtl-floorplan: $(RTL_FLOORPLAN_ODB)
	@mkdir -p build/signoff
	sed 's#^odb = .*#odb = "$(RTL_FLOORPLAN_ODB)"#' $(RTL_FLOORPLAN_CONFIG) > $(RTL_FLOORPLAN_COPY)
	grep -q '^odb = "$(RTL_FLOORPLAN_ODB)"' $(RTL_FLOORPLAN_COPY)
	signoff run $(RTL_FLOORPLAN_COPY) --only rtl --out $(RTL_FLOORPLAN_DIR)
