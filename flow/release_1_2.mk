# Release 1.2: the patched RTL of release 1.1 built again from synthesis
#
# The netlist is the one that the ECO's copy synthesizes from the patched RTL. The
# floorplan, pins, outline, grid and finishing are release 1.0's scripts. Placement,
# the clock tree and the routing repairs are the scripts in flow/release_1_2, which
# size the scan-enable tree and the clock-tree leaves for their loads.

R12_BUILD = build/r12
R12_FLOW = $(FLOW_DIR)/release_1_2
R12_SYNTH = $(R12_BUILD)/synth.v
R12_FINAL = $(R12_BUILD)/final.odb
R12_PLACE_RUN = FLOW_BUILD=$(R12_BUILD) $(OPENROAD)
R12_ROUTE_RUN = FLOW_BUILD=$(R12_BUILD) NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE)
R12_DETAIL_ROUTE = FLOW_BUILD=$(R12_BUILD) NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE)
R12_SIGNOFF_DIR = build/signoff/r12

.PHONY: r12-synth r12-floorplan r12-place r12-cts r12-global-route r12-route r12-route-repair r12-route-eco r12 \
    r12-views r12-image r12-checks r12-handoff

# Take the ECO copy's netlist, replacing the copy only when its content changed
$(R12_SYNTH): eco-synth
	@mkdir -p $(R12_BUILD)
	cmp -s $(ECO_SYNTH) $@ || cp $(ECO_SYNTH) $@

# Stages rebuild on the content of their inputs, as the 1.0 stages do
R12_STAGE_INPUTS = $(R12_FLOW)/settings.tcl $(STAGE_INPUTS)
R12_FLOORPLAN_INPUTS = $(R12_SYNTH) $(FLOORPLAN_INPUTS)
R12_PLACE_INPUTS = $(R12_FLOW)/place.tcl $(R12_FLOW)/settings.tcl $(FLOW_DIR)/lib/common.tcl $(PLACE_TCL) \
    $(FLOW_DIR)/$(DESIGN)/scan.tcl $(FLOW_DIR)/lib/scan_stitch.tcl $(SDC_FUNC)
R12_CTS_INPUTS = $(R12_BUILD)/place.odb $(R12_FLOW)/cts.tcl $(FLOW_DIR)/lib/scan_stitch.tcl \
    $(FLOW_DIR)/lib/repeaters.tcl $(R12_STAGE_INPUTS)
R12_GLOBAL_ROUTE_INPUTS = $(R12_FLOW)/route.tcl $(FLOW_DIR)/lib/repeaters.tcl \
    $(FLOW_DIR)/$(DESIGN)/rro_pin_via.lef $(R12_STAGE_INPUTS)
R12_ROUTE_INPUTS = $(R12_GLOBAL_ROUTE_INPUTS)
R12_ROUTE_ECO_INPUTS = $(R12_FLOW)/route_eco.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(R12_STAGE_INPUTS)
R12_ROUTE_HOLD_INPUTS = $(R12_FLOW)/route_hold.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(R12_STAGE_INPUTS)
R12_FINAL_INPUTS = $(FLOW_DIR)/lib/finish.tcl $(STAGE_INPUTS)

$(R12_BUILD)/%.inputs: FORCE
	+@mkdir -p $(R12_BUILD)
	+@sha256sum $(R12_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "1.2 $*: inputs changed"; fi

$(R12_BUILD)/floorplan.inputs: | $(R12_SYNTH)
$(R12_BUILD)/cts.inputs: | $(R12_BUILD)/place.odb

$(R12_BUILD)/floorplan.odb: $(R12_BUILD)/floorplan.inputs
	$(R12_PLACE_RUN) -log $(R12_BUILD)/floorplan.log $(FLOW_DIR)/lib/floorplan.tcl

$(R12_BUILD)/place.odb: $(R12_BUILD)/floorplan.odb $(R12_BUILD)/place.inputs
	$(R12_PLACE_RUN) -log $(R12_BUILD)/place.log $(R12_FLOW)/place.tcl

$(R12_BUILD)/cts.odb: $(R12_BUILD)/cts.inputs
	$(R12_ROUTE_RUN) -log $(R12_BUILD)/cts.log $(R12_FLOW)/cts.tcl

$(R12_BUILD)/global_route.odb: $(R12_BUILD)/cts.odb $(R12_BUILD)/global_route.inputs
	ROUTE_STEP=global $(R12_ROUTE_RUN) -log $(R12_BUILD)/global_route.log $(R12_FLOW)/route.tcl

$(R12_BUILD)/route.odb: $(R12_BUILD)/global_route.odb $(R12_BUILD)/route.inputs
	ROUTE_STEP=detail $(R12_DETAIL_ROUTE) -log $(R12_BUILD)/route.log $(R12_FLOW)/route.tcl

# Repair the last misses on the routed database, then hold at FF alone, and judge
# the result one corner at a time
$(R12_BUILD)/route_repair.odb: $(R12_BUILD)/route.odb $(R12_BUILD)/route_eco.inputs
	$(R12_DETAIL_ROUTE) -log $(R12_BUILD)/route_eco.log $(R12_FLOW)/route_eco.tcl
	mv $(R12_BUILD)/route_eco.spef $(R12_BUILD)/route_repair.spef
	mv $(R12_BUILD)/route_eco_unchecked.odb $@

$(R12_BUILD)/route_eco.odb: $(R12_BUILD)/route_repair.odb $(R12_BUILD)/route_hold.inputs
	$(R12_DETAIL_ROUTE) -log $(R12_BUILD)/route_hold.log $(R12_FLOW)/route_hold.tcl
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(R12_ROUTE_RUN) -log $(R12_BUILD)/route_eco_$$corner.log \
	        $(FLOW_DIR)/lib/route_eco_check.tcl || exit 1; \
	done
	mv $(R12_BUILD)/route_eco_unchecked.odb $@

# Fill, database, DEF and GDS, the DEF and GDS kept with the database as in route.mk
$(R12_FINAL): $(R12_BUILD)/route_eco.odb $(R12_BUILD)/final.inputs
	FINISH_FROM=route_eco $(R12_ROUTE_RUN) -log $(R12_BUILD)/final.log $(FLOW_DIR)/lib/finish.tcl

$(R12_BUILD)/final.def $(R12_BUILD)/final.gds: $(R12_FINAL)
	@test -f $@ || { echo "$@ is missing: remove $(R12_FINAL) to finish again"; exit 1; }

r12-synth: $(R12_SYNTH)
r12-floorplan: $(R12_BUILD)/floorplan.odb
r12-place: $(R12_BUILD)/place.odb
r12-cts: $(R12_BUILD)/cts.odb
r12-global-route: $(R12_BUILD)/global_route.odb
r12-route: $(R12_BUILD)/route.odb
r12-route-repair: $(R12_BUILD)/route_repair.odb
r12-route-eco: $(R12_BUILD)/route_eco.odb
r12: $(R12_FINAL) eco-cases

# Views of release 1.2, by the 1.0 view scripts
R12_VIEWS = $(R12_BUILD)/views
R12_VIEWS_INPUTS = $(R12_FINAL) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC) $(SDC_VIEWS)
R12_VIEWS_RUN = FLOW_BUILD=$(R12_BUILD) $(OPENROAD)
R12_VIEWS_PHYSICAL = $(addprefix $(R12_VIEWS)/$(DESIGN),.lef .v .sdc)
R12_VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(R12_VIEWS)/$(DESIGN).$(corner).spef)
R12_VIEWS_LIB_FUNC = $(foreach corner,$(VIEWS_CORNERS),$(R12_VIEWS)/$(DESIGN).$(corner).lib)
R12_VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(R12_VIEWS)/$(DESIGN).shift.$(corner).lib)
R12_VIEWS_LIB = $(R12_VIEWS_LIB_FUNC) $(R12_VIEWS_LIB_SHIFT)
R12_VIEWS_SCAN = $(R12_VIEWS)/$(DESIGN).scan_chains.txt
R12_VIEWS_ALL = $(R12_VIEWS)/$(DESIGN).gds $(R12_VIEWS_PHYSICAL) $(R12_VIEWS_SPEF) $(R12_VIEWS_LIB) $(R12_VIEWS_SCAN)

r12-views: $(R12_VIEWS_ALL)
	@ls -l $^

$(R12_BUILD)/views.inputs: | $(R12_FINAL)

$(R12_VIEWS)/$(DESIGN).gds: $(R12_BUILD)/final.gds
	@mkdir -p $(R12_VIEWS)
	cp $< $@

$(R12_VIEWS_PHYSICAL) &: $(R12_BUILD)/views.inputs
	VIEWS_STEP=physical $(R12_VIEWS_RUN) -log $(R12_BUILD)/views_physical.log $(FLOW_DIR)/lib/views.tcl

$(R12_VIEWS_SPEF) &: $(R12_BUILD)/views.inputs
	VIEWS_STEP=extract $(R12_VIEWS_RUN) -log $(R12_BUILD)/views_extract.log $(FLOW_DIR)/lib/views.tcl

$(R12_VIEWS_LIB_FUNC): $(R12_VIEWS)/$(DESIGN).%.lib: $(R12_BUILD)/views.inputs $(R12_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* $(R12_VIEWS_RUN) -log $(R12_BUILD)/views_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R12_VIEWS_LIB_SHIFT): $(R12_VIEWS)/$(DESIGN).shift.%.lib: $(R12_BUILD)/views.inputs $(R12_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* $(R12_VIEWS_RUN) -log $(R12_BUILD)/views_shift_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R12_VIEWS_SCAN): $(R12_FINAL) scripts/write_scan_chains.py
	@mkdir -p $(R12_VIEWS)
	python3 scripts/write_scan_chains.py $(R12_FINAL) --out $@ --work $(R12_BUILD)/scan_chains

# Picture of the routed block with its clock tree and scan-enable distribution
r12-image: $(R12_FINAL)
	IMAGE_CLASSES=1 IMAGE_ODB=$(R12_FINAL) IMAGE_SHAPES=$(R12_BUILD)/final.shapes FLOW_BUILD=$(R12_BUILD) \
	    $(OPENROAD) $(FLOW_DIR)/lib/image.tcl > $(R12_BUILD)/route_image.log
	python3 $(FLOW_DIR)/lib/image.py $(R12_BUILD)/final.shapes $(R12_BUILD)/final.png 1400 classes

# Release 1.2 views kept in the repository
r12-handoff: $(R12_VIEWS)/$(DESIGN).lef $(R12_VIEWS_LIB)
	@mkdir -p views/1.2
	cp $^ views/1.2/
	@ls -l views/1.2

# Own checks on release 1.2, as on 1.1, with the area and power by class of cell
R12_SUBMAKE = $(SUBMAKE)
r12-checks:
	status=0; \
	$(R12_SUBMAKE) own-checks LAYOUT_ODB=$(R12_FINAL) CLOCKS_ODB=$(R12_FINAL) \
	    CLOCKS_SPEF=$(R12_BUILD)/final.spef XPROP_NETLIST=$(ECO_SYNTH) CHECKS_BUILD=$(R12_BUILD)/checks || status=1; \
	python3 scripts/scan_shift.py $(R12_FINAL) --work $(R12_BUILD)/scan_shift_final || status=1; \
	python3 scripts/check_view_arcs.py --lef $(R12_VIEWS)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) $(R12_VIEWS_LIB) || status=1; \
	$(R12_SUBMAKE) port-hold readback LAYOUT_ODB=$(R12_FINAL) PORT_HOLD_SPEF=$(R12_BUILD)/final.spef \
	    PORT_HOLD_REPORT=$(R12_BUILD)/checks/port_hold_ff.txt READBACK_VIEWS=$(R12_VIEWS) \
	    READBACK_BUILD=$(R12_BUILD)/readback || status=1; \
	$(R12_SUBMAKE) supply-hookup HOOKUP_LEF=$(R12_VIEWS)/$(DESIGN).lef HOOKUP_BUILD=$(R12_BUILD)/hookup || status=1; \
	$(R12_SUBMAKE) scan-enable-timing LAYOUT_ODB=$(R12_FINAL) SCAN_ENABLE_SPEF=$(R12_BUILD)/final.spef \
	    CHECKS_BUILD=$(R12_BUILD)/checks || status=1; \
	python3 scripts/check_lef_pins.py $(R12_VIEWS)/$(DESIGN).lef views/$(DESIGN).lef || status=1; \
	$(ODB_PYTHON) scripts/area_power_classes.py $(R12_FINAL) --synth $(ECO_SYNTH) \
	    --power $(R12_SIGNOFF_DIR)/power/instances.tsv --label 1.2 || status=1; \
	exit $$status
