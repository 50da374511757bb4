# Servo lane hand-off views

ifndef FINAL_ODB
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk
endif

VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_CORNERS = ss ff
VIEWS_GDS = $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_PHYSICAL = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .sdc)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEWS_LIB_FUNC = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib)
VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).shift.$(corner).lib)
VIEWS_LIB = $(VIEWS_LIB_FUNC) $(VIEWS_LIB_SHIFT)
SDC_VIEWS ?= constraints/$(DESIGN).views.sdc
export SDC_VIEWS

# Take the timing models from the extracted SPEF. Set VIEWS_PARASITICS=placement only
# for a database without detailed wires, whose models are then estimates.
VIEWS_PARASITICS ?= spef
export VIEWS_PARASITICS

# Views rebuild on content, as the stages do
VIEWS_INPUTS = $(FINAL_ODB) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC) $(SDC_VIEWS)

.PHONY: views views-physical views-spef views-lib check-views check-views-selftest

views: $(VIEWS_GDS) $(VIEWS_PHYSICAL) $(VIEWS_SPEF) $(VIEWS_LIB)
	@ls -l $^

views-physical: $(VIEWS_PHYSICAL)
views-spef: $(VIEWS_SPEF)
views-lib: $(VIEWS_LIB)

$(FLOW_BUILD)/views.inputs: | $(FINAL_ODB)

$(VIEWS_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_PHYSICAL) &: $(FLOW_BUILD)/views.inputs
	VIEWS_STEP=physical $(OPENROAD) -log $(FLOW_BUILD)/views_physical.log $(FLOW_DIR)/lib/views.tcl

$(VIEWS_SPEF) &: $(FLOW_BUILD)/views.inputs
	VIEWS_STEP=extract $(OPENROAD) -log $(FLOW_BUILD)/views_extract.log $(FLOW_DIR)/lib/views.tcl

# One session for each mode and corner
VIEWS_LIB_SPEF = $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/$(DESIGN).%.spef)

$(VIEWS_LIB_FUNC): $(VIEWS_DIR)/$(DESIGN).%.lib: $(FLOW_BUILD)/views.inputs $(VIEWS_LIB_SPEF)
	VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/views_$*.log $(FLOW_DIR)/lib/views.tcl

$(VIEWS_LIB_SHIFT): $(VIEWS_DIR)/$(DESIGN).shift.%.lib: $(FLOW_BUILD)/views.inputs $(VIEWS_LIB_SPEF)
	VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/views_shift_$*.log $(FLOW_DIR)/lib/views.tcl

# Every signal pin of the abstract must have an arc in every model. Unread inputs and
# tied outputs have no path, and only those that sign-off allows are let through.
VIEWS_CLOCK = clk
VIEWS_ALLOW = signoff/$(DESIGN).toml

check-views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIB)
	python3 scripts/check_view_arcs.py --lef $(VIEWS_DIR)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) $(VIEWS_LIB)

check-views-selftest: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).ss.lib
	python3 tests/flow/view_arcs_selftest.py --lef $(VIEWS_DIR)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) --work $(FLOW_BUILD)/view_arcs_selftest $(VIEWS_DIR)/$(DESIGN).ss.lib

# Read the views back as the SoC top does, in one session for each corner. The
# folder can point at any views, for example estimated ones.
READBACK_VIEWS ?= $(VIEWS_DIR)
READBACK_BUILD ?= $(FLOW_BUILD)/readback

.PHONY: readback readback-selftest

readback:
	@mkdir -p $(READBACK_BUILD)
	@for corner in $(VIEWS_CORNERS); do \
	    echo "readback: $$corner model from $(READBACK_VIEWS)"; \
	    READBACK_VIEWS=$(READBACK_VIEWS) READBACK_CORNER=$$corner READBACK_WORK=$(READBACK_BUILD) \
	        $(OPENROAD) -no_splash -log $(READBACK_BUILD)/readback_$$corner.log scripts/readback_views.tcl || exit 1; \
	done

# The read-back must fail without an abstract, on a cut model and on overlapping lanes
readback-selftest:
	python3 tests/flow/readback_selftest.py --views $(READBACK_VIEWS) --work $(READBACK_BUILD)/selftest --threads $(NUM_CORES)

# Scan chain definitions for ATPG, traced from the final database
VIEWS_SCAN = $(VIEWS_DIR)/$(DESIGN).scan_chains.txt
SCAN_CHAINS_ODB ?= $(FINAL_ODB)

.PHONY: views-scan views-scan-selftest

views: $(VIEWS_SCAN)
views-scan: $(VIEWS_SCAN)

$(VIEWS_SCAN): $(SCAN_CHAINS_ODB) scripts/write_scan_chains.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/write_scan_chains.py $(SCAN_CHAINS_ODB) --out $@ --work $(FLOW_BUILD)/scan_chains

# The chain writer must refuse a cut chain and a stray latch
views-scan-selftest:
	python3 tests/flow/scan_chains_selftest.py $(SCAN_CHAINS_ODB) --work $(FLOW_BUILD)/scan_chains_selftest

# Hand-off views kept in the repository: the abstract and the four Liberty models of
# the last signed-off build. Sign-off holds them equal to the views just built.
HANDOFF_DIR = views
HANDOFF_VIEWS = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIB)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)
