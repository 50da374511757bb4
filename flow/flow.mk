# Servo lane physical flow

FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= sdm_lane
FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/$(DESIGN).func.sdc
SDC_SHIFT ?= constraints/$(DESIGN).shift.sdc

SYNTH_NETLIST = $(FLOW_BUILD)/synth.v
FLOORPLAN_ODB = $(FLOW_BUILD)/floorplan.odb
PLACED_ODB = $(FLOW_BUILD)/place.odb
GLOBAL_PLACE_ODB = $(FLOW_BUILD)/global_place_scan.odb

export FLOW_HOME DESIGN FLOW_DIR FLOW_BUILD NUM_CORES SDC_FUNC SDC_SHIFT

.DELETE_ON_ERROR:

# Mark no file intermediate. Under make 4.4 a .SECONDARY without prerequisites marks
# every file so, and a database given with -o was then judged by its own inputs down
# to FORCE, which remade the stages after it (runs/make_rebuild.rst).
.NOTINTERMEDIATE:

FLOORPLAN_TCL = $(addprefix $(FLOW_DIR)/$(DESIGN)/,setup.tcl floorplan.tcl power.tcl pins.tcl)
PLACE_TCL = $(addprefix $(FLOW_DIR)/$(DESIGN)/,setup.tcl clock.tcl eco.tcl)
STAGE_TIMES ?= build/stage_times.tsv
STAGE_TIME = /usr/bin/time -a -o $(STAGE_TIMES) -f "$@\t%e s\t%M kB"
OPENROAD = $(STAGE_TIME) openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan global_place place image check-floorplan-selftest clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
global_place: $(GLOBAL_PLACE_ODB)
place: $(PLACED_ODB)

# Rebuild a stage when the content of its inputs changes, not their dates, because
# a fresh checkout dates every file anew while build/ is kept.
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_DIR)/lib/synth.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl
FLOORPLAN_INPUTS = $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOORPLAN_TCL) $(SDC_FUNC)
GLOBAL_PLACE_INPUTS = $(FLOW_DIR)/lib/global_place.tcl $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/scan_stitch.tcl \
    $(addprefix $(FLOW_DIR)/$(DESIGN)/,setup.tcl clock.tcl scan.tcl) $(SDC_FUNC)
PLACE_INPUTS = $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/common.tcl $(PLACE_TCL) $(SDC_FUNC)

.PHONY: FORCE
FORCE:

# Hash under -n and -q too, so that a dry run lists only the stages whose inputs changed
$(FLOW_BUILD)/%.inputs: FORCE
	+@mkdir -p $(FLOW_BUILD)
	+@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_BUILD)
	@echo "synth: $(words $(RTL_FILES)) files"
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(FLOW_BUILD)/synth.log -c $(FLOW_DIR)/lib/synth.tcl
	@grep -m1 " cells$$" $(FLOW_BUILD)/synth_stat.txt

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(FLOW_BUILD)/floorplan.inputs
	$(OPENROAD) -log $(FLOW_BUILD)/floorplan.log $(FLOW_DIR)/lib/floorplan.tcl

$(PLACED_ODB): $(FLOORPLAN_ODB) $(FLOW_BUILD)/place.inputs
	$(OPENROAD) -log $(FLOW_BUILD)/place.log $(FLOW_DIR)/lib/place.tcl

# Global placement with chains stitched, where CI stops
$(GLOBAL_PLACE_ODB): $(FLOORPLAN_ODB) $(FLOW_BUILD)/global_place.inputs
	$(OPENROAD) -log $(FLOW_BUILD)/global_place.log $(FLOW_DIR)/lib/global_place.tcl

image: $(PLACED_ODB)
	IMAGE_ODB=$(PLACED_ODB) IMAGE_SHAPES=$(FLOW_BUILD)/place.shapes $(OPENROAD) $(FLOW_DIR)/lib/image.tcl > $(FLOW_BUILD)/image.log
	python3 $(FLOW_DIR)/lib/image.py $(FLOW_BUILD)/place.shapes $(FLOW_BUILD)/place.png

clean-flow:
	rm -f $(SYNTH_NETLIST) $(FLOORPLAN_ODB) $(PLACED_ODB)

check-floorplan-selftest: $(PLACED_ODB)
	python3 tests/flow/check_floorplan_selftest.py $(PLACED_ODB)
