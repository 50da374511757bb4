# Release 1.1: functional ECO of the equalizer's tap update on the 1.0 routed block
#
# The patch turns a copy of the project into release 1.1 (RTL, model, tests and
# vectors). The copy synthesizes the patched RTL, and the new next-state cones of the
# tap registers replace the old ones in the 1.0 final database. The ECO stages run
# the 1.0 flow scripts with FLOW_BUILD pointing at build/eco.

ECO_PATCH = eco/tap_rule.patch
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_SRC)/build/flow/synth.v
ECO_CONES = $(ECO_BUILD)/cones.json
ECO_REGISTERS = u_equalizer.tap[[]*
ECO_FINAL = $(ECO_BUILD)/final.odb
ECO_ROUTE = FLOW_BUILD=$(ECO_BUILD) NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE)
ECO_DETAIL_ROUTE = FLOW_BUILD=$(ECO_BUILD) NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE)
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
ECO_SIGNOFF_DIR = build/signoff/eco

.PHONY: eco-src eco-cases eco-synth eco eco-views eco-image eco-model-run eco-signoff eco-checks eco-frozen eco-handoff

# Copy the project and apply the patch, again whenever a tracked file or the patch changes
eco-src:
	bash scripts/eco_copy.sh $(ECO_PATCH) $(ECO_SRC)

# Vectors of the patched model, and the design description that sign-off reads from here
eco-cases: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) cases
	python3 scripts/eco_design.py $(ECO_SRC) --out $(ECO_BUILD)/design.json

eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth

$(ECO_CONES): eco-synth
	@mkdir -p $(ECO_BUILD)
	python3 flow/lib/eco_cones.py $(ECO_SYNTH) --lef $(ECO_LEFS) --registers '$(ECO_REGISTERS)' \
	    --prefix eco11_ --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO stages rebuild on the content of their inputs, as the 1.0 stages do
ECO_EDIT_INPUTS = $(FINAL_ODB) $(ECO_CONES) $(FLOW_DIR)/lib/eco_edit.tcl $(STAGE_INPUTS)
ECO_REPAIR_INPUTS = $(FLOW_DIR)/lib/eco_repair.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(STAGE_INPUTS)
ECO_FIX_INPUTS = $(FLOW_DIR)/lib/eco_fix.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(STAGE_INPUTS)
ECO_FINISH_INPUTS = $(FLOW_DIR)/lib/finish.tcl $(STAGE_INPUTS)

$(ECO_BUILD)/%.inputs: FORCE
	+@mkdir -p $(ECO_BUILD)
	+@sha256sum $(ECO_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $*: inputs changed"; fi

# Hash the start database and the cones only once they are built
$(ECO_BUILD)/edit.inputs: | $(FINAL_ODB) $(ECO_CONES)

# Replace the cones, place the new cells, route what changed
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/edit.inputs
	ECO_START=$(FINAL_ODB) ECO_CONES=$(ECO_CONES) $(ECO_DETAIL_ROUTE) -log $(ECO_BUILD)/eco_edit.log \
	    $(FLOW_DIR)/lib/eco_edit.tcl

# Repair timing on the routed ECO with the released cells held
$(ECO_BUILD)/repaired.odb: $(ECO_BUILD)/route.odb $(ECO_BUILD)/repair.inputs
	$(ECO_DETAIL_ROUTE) -log $(ECO_BUILD)/repair.log $(FLOW_DIR)/lib/eco_repair.tcl
	mv $(ECO_BUILD)/route_eco.spef $(ECO_BUILD)/repaired.spef
	mv $(ECO_BUILD)/route_eco_unchecked.odb $@

# Fix what the repair left on its extracted wires, in two rounds, the second judged
# one corner at a time. The first round repairs as the repair stage does and routes
# again the nets of the cells that it sizes, which come out longer than it reckoned:
# in run 28 it estimated +15.5 ps and read -10.1 ps at SS after extraction, on 3
# endpoints. The second round only changes threshold voltages, which keeps every wire.
$(ECO_BUILD)/fixed.odb: $(ECO_BUILD)/repaired.odb $(ECO_BUILD)/fix.inputs
	$(ECO_DETAIL_ROUTE) -log $(ECO_BUILD)/eco_fix.log $(FLOW_DIR)/lib/eco_fix.tcl
	mv $(ECO_BUILD)/route_eco.spef $(ECO_BUILD)/fixed.spef
	mv $(ECO_BUILD)/route_eco_unchecked.odb $@

$(ECO_BUILD)/route_eco.odb: $(ECO_BUILD)/fixed.odb $(ECO_BUILD)/fix.inputs
	FIX_FROM=fixed FIX_MODE=vt $(ECO_ROUTE) -log $(ECO_BUILD)/eco_fix2.log $(FLOW_DIR)/lib/eco_fix.tcl
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(ECO_ROUTE) -log $(ECO_BUILD)/route_eco_$$corner.log \
	        $(FLOW_DIR)/lib/route_eco_check.tcl || exit 1; \
	done
	mv $(ECO_BUILD)/route_eco_unchecked.odb $@

# Fill, database, DEF and GDS of release 1.1, the GDS kept with the database as in route.mk
$(ECO_FINAL): $(ECO_BUILD)/route_eco.odb $(ECO_BUILD)/finish.inputs
	FINISH_FROM=route_eco $(ECO_ROUTE) -log $(ECO_BUILD)/final.log $(FLOW_DIR)/lib/finish.tcl

$(ECO_BUILD)/final.gds: $(ECO_FINAL)
	@test -f $@ || { echo "$@ is missing: remove $(ECO_FINAL) to finish again"; exit 1; }

eco: $(ECO_FINAL) eco-cases

# Views of release 1.1, by the 1.0 view scripts on the ECO's database
# These rules name the ECO's files themselves. A sub-make with FLOW_BUILD set to the
# ECO's folder takes the 1.0 stage rules for that folder too: there the edit's start
# database is the ECO's own final database, the ECO's .inputs rule hashes nothing for
# the 1.0 stages, and make went on to build the 1.0 chain from synthesis in
# build/eco, with or without -o on the ECO's databases (run 28, make --trace).
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEWS_INPUTS = $(ECO_FINAL) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC) $(SDC_VIEWS)
ECO_VIEWS_RUN = FLOW_BUILD=$(ECO_BUILD) $(OPENROAD)
ECO_VIEWS_PHYSICAL = $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef .v .sdc)
ECO_VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/$(DESIGN).$(corner).spef)
ECO_VIEWS_LIB_FUNC = $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/$(DESIGN).$(corner).lib)
ECO_VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/$(DESIGN).shift.$(corner).lib)
ECO_VIEWS_LIB = $(ECO_VIEWS_LIB_FUNC) $(ECO_VIEWS_LIB_SHIFT)
ECO_VIEWS_SCAN = $(ECO_VIEWS)/$(DESIGN).scan_chains.txt
ECO_VIEWS_ALL = $(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS_PHYSICAL) $(ECO_VIEWS_SPEF) $(ECO_VIEWS_LIB) $(ECO_VIEWS_SCAN)

eco-views: $(ECO_VIEWS_ALL)
	@ls -l $^

$(ECO_BUILD)/views.inputs: | $(ECO_FINAL)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS_PHYSICAL) &: $(ECO_BUILD)/views.inputs
	VIEWS_STEP=physical $(ECO_VIEWS_RUN) -log $(ECO_BUILD)/views_physical.log $(FLOW_DIR)/lib/views.tcl

$(ECO_VIEWS_SPEF) &: $(ECO_BUILD)/views.inputs
	VIEWS_STEP=extract $(ECO_VIEWS_RUN) -log $(ECO_BUILD)/views_extract.log $(FLOW_DIR)/lib/views.tcl

# One session for each mode and corner, each on the extracted wires of its corner
$(ECO_VIEWS_LIB_FUNC): $(ECO_VIEWS)/$(DESIGN).%.lib: $(ECO_BUILD)/views.inputs $(ECO_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* $(ECO_VIEWS_RUN) -log $(ECO_BUILD)/views_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(ECO_VIEWS_LIB_SHIFT): $(ECO_VIEWS)/$(DESIGN).shift.%.lib: $(ECO_BUILD)/views.inputs $(ECO_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* $(ECO_VIEWS_RUN) -log $(ECO_BUILD)/views_shift_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(ECO_VIEWS_SCAN): $(ECO_FINAL) scripts/write_scan_chains.py
	@mkdir -p $(ECO_VIEWS)
	python3 scripts/write_scan_chains.py $(ECO_FINAL) --out $@ --work $(ECO_BUILD)/scan_chains

# Picture of the ECO's routed block
eco-image: $(ECO_FINAL)
	IMAGE_ODB=$(ECO_FINAL) IMAGE_SHAPES=$(ECO_BUILD)/final.shapes FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) \
	    $(FLOW_DIR)/lib/image.tcl > $(ECO_BUILD)/route_image.log
	python3 $(FLOW_DIR)/lib/image.py $(ECO_BUILD)/final.shapes $(ECO_BUILD)/final.png

# 512 wedges on one head and zone at each rate on the 1.1 model, and the control that
# reloads the firmware's word every wedge. The control is printed for comparison and
# its own losses do not fail the target; the store run does, through the pipe (in
# run 28 it printed FAIL and the target passed, before pipefail was set here).
eco-model-run: eco-src
	@mkdir -p $(ECO_BUILD)/model
	cd $(ECO_SRC) && python3 model/tap_drift.py --reload > ../model/control.txt; cat ../model/control.txt
	set -o pipefail; cd $(ECO_SRC) && python3 model/tap_drift.py --keep-sums --bound 48 --every-wedge | tee ../model/store.txt

# Frozen table of the release 1.1 sign-off, written from the ECO's cell report
eco-frozen: $(ECO_FINAL)
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_cells.txt --out signoff/sdm_lane_1_1.frozen.toml

# Release 1.1 views kept in the repository
eco-handoff: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS_LIB)
	@mkdir -p views/1.1
	cp $^ views/1.1/
	@ls -l views/1.1

# Own checks on release 1.1, as on 1.0: the databases, the scan shift of every chain,
# the views, their read-back and the supply hookup of two lanes, the model's run of a
# whole revolution, and the rtl stand-in on the floorplan database of the patched copy
ECO_SUBMAKE = $(SUBMAKE)
eco-checks:
	status=0; \
	$(ECO_SUBMAKE) own-checks LAYOUT_ODB=$(ECO_FINAL) CLOCKS_ODB=$(ECO_FINAL) \
	    CLOCKS_SPEF=$(ECO_BUILD)/final.spef XPROP_NETLIST=$(ECO_SYNTH) CHECKS_BUILD=$(ECO_BUILD)/checks || status=1; \
	python3 scripts/scan_shift.py $(ECO_FINAL) --work $(ECO_BUILD)/scan_shift_final || status=1; \
	python3 scripts/check_view_arcs.py --lef $(ECO_VIEWS)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) $(ECO_VIEWS_LIB) || status=1; \
	$(ECO_SUBMAKE) port-hold readback LAYOUT_ODB=$(ECO_FINAL) PORT_HOLD_SPEF=$(ECO_BUILD)/final.spef \
	    PORT_HOLD_REPORT=$(ECO_BUILD)/checks/port_hold_ff.txt READBACK_VIEWS=$(ECO_VIEWS) \
	    READBACK_BUILD=$(ECO_BUILD)/readback || status=1; \
	$(ECO_SUBMAKE) supply-hookup HOOKUP_LEF=$(ECO_VIEWS)/$(DESIGN).lef HOOKUP_BUILD=$(ECO_BUILD)/hookup || status=1; \
	$(ECO_SUBMAKE) eco-model-run || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) rtl-floorplan || status=1; \
	exit $$status
