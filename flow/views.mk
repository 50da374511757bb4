# Servo lane hand-off views

ifndef FINAL_ODB
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk
endif

VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_CORNERS = ss ff
VIEWS_GDS = $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_PHYSICAL = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .sdc)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib)

# Take the timing models from the extracted SPEF. Set VIEWS_PARASITICS=placement only
# for a database without detailed wires, whose models are then estimates.
VIEWS_PARASITICS ?= spef
export VIEWS_PARASITICS

# Views rebuild on content, as the stages do
VIEWS_INPUTS = $(FINAL_ODB) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC)

.PHONY: views views-physical views-spef views-lib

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

# One session for each corner
$(VIEWS_DIR)/$(DESIGN).%.lib: $(FLOW_BUILD)/views.inputs $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/$(DESIGN).%.spef)
	VIEWS_STEP=timing VIEWS_CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/views_$*.log $(FLOW_DIR)/lib/views.tcl
