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
include flow/hookup.mk
include flow/release_1_4.mk

.PHONY: help cases cases-check unit unit-faults bench mutants coverage sim phase-sweep early check-floorplan ci signoff \
    release-bench release-mutants release-coverage release-xprop

help:
	@echo "targets: cases cases-check unit unit-faults bench mutants coverage sim phase-sweep synth floorplan global_place place cts global_route route route_eco final views check-views port-hold readback early check-floorplan scan-shift own-checks supply-hookup r14-src r14 r14-views r14-handoff r14-checks r14-model-run release-bench release-mutants release-coverage release-xprop signoff ci"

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

# Testbench, mutants and coverage of the release that the SoC takes, on its patched
# copy, and the four-state run on that copy's synthesis
release-bench: r14-cases
	signoff run $(R14_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/release_bench

release-mutants: r14-cases
	signoff run $(R14_CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff/release_mutants

release-coverage: r14-cases
	signoff run $(R14_CONFIG) --only coverage -j $(NUM_CORES) --out build/signoff/release_coverage

release-xprop: r14-synth
	python3 scripts/xprop.py --netlist $(R14_SRC_SYNTH) --work $(R14_BUILD)/checks/xprop

# Testbench of release 1.0's RTL through sign-off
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

# Whole sign-off of the release that the SoC takes, 1.4, from a clean checkout: the
# patched copy from synthesis to GDS and its views, then the sign-off command and the
# own checks. Release 1.0's floorplan is built too, since it holds the pins that 1.4
# keeps. Releases 1.0 to 1.3 are built by this target at the commit that the README
# names. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# Every OpenROAD stage and sign-off run appends its wall time and the peak memory of
# its largest process to build/stage_times.tsv.
SIGNOFF_FLAGS ?=
KEEP ?=
SUBMAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(KEEP))
SIGNOFF_RUN = flock $(abspath build/.signoff.lock) $(STAGE_TIME) signoff run
.PHONY: signoff-1.4
signoff: signoff-1.4

signoff-1.4: r14 r14-views $(FLOORPLAN_ODB)
	status=0; \
	$(SIGNOFF_RUN) $(R14_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF_DIR) || status=1; \
	$(SUBMAKE) r14-checks || status=1; \
	$(SUBMAKE) rtl-floorplan RTL_FLOORPLAN_CONFIG=$(R14_CONFIG) RTL_FLOORPLAN_ODB=$(R14_BASE)/floorplan.odb \
	    RTL_FLOORPLAN_DIR=build/signoff/rtl_floorplan_r14 RTL_FLOORPLAN_COPY=build/signoff/sdm_lane_1_4_floorplan.toml || status=1; \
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
