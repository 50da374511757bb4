# Release 1.4: the patched RTL of release 1.1 with the gate-accept, wedge-number and
# tap-leak repairs, built again from synthesis
#
# The source is a copy of the project with eco/tap_rule.patch and eco/release_1_4.patch
# applied in that order. The floorplan, pins, outline, grid, finishing and views are
# release 1.0's scripts, placement, the clock tree and the routing repairs release 1.2's,
# and the scan-enable port buffer and its hold repair release 1.3's, run on the routed
# block as they were run on release 1.2's.

R14_PATCHES = eco/tap_rule.patch eco/release_1_4.patch
R14_BUILD = build/r14
R14_SRC = $(R14_BUILD)/src
R14_BASE = $(R14_BUILD)/base
R14_SRC_SYNTH = $(R14_SRC)/build/flow/synth.v
R14_SYNTH = $(R14_BASE)/synth.v
R14_FINAL = $(R14_BUILD)/final.odb
R14_CONFIG = signoff/sdm_lane_1_4.toml
R14_SIGNOFF_DIR = build/signoff/r14
R12_FLOW = $(FLOW_DIR)/release_1_2
R13_FLOW = $(FLOW_DIR)/release_1_3
SDC_SHIFT_1_3 = constraints/$(DESIGN)_1_3.shift.sdc
export SDC_SHIFT_1_3

R14_PLACE_RUN = FLOW_BUILD=$(R14_BASE) $(OPENROAD)
R14_ROUTE_RUN = FLOW_BUILD=$(R14_BASE) NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE)
R14_DETAIL_ROUTE = FLOW_BUILD=$(R14_BASE) NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE)
R14_SE_RUN = FLOW_BUILD=$(R14_BUILD) NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE)
R14_SE_DETAIL_ROUTE = FLOW_BUILD=$(R14_BUILD) NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE)

.PHONY: r14-src r14-cases r14-synth r14-floorplan r14-place r14-cts r14-global-route r14-route \
    r14-route-repair r14-route-hold r14-base r14-se-slow r14-se-fast r14 r14-views r14-image r14-checks \
    r14-handoff r14-scan-enable-loads r14-model-run

# Copy the project and apply both patches, again whenever a tracked file or a patch changes
r14-src:
	bash scripts/eco_copy.sh $(R14_PATCHES) $(R14_SRC)

# Design description that sign-off reads, pointing into the copy, whose vectors
# r14-src has written
r14-cases: r14-src
	python3 scripts/eco_design.py $(R14_SRC) --out $(R14_BUILD)/design.json

r14-synth: r14-src
	$(MAKE) --no-print-directory -C $(R14_SRC) synth

# Take the copy's netlist, replacing the build's only when its content changed
$(R14_SYNTH): r14-synth
	@mkdir -p $(R14_BASE)
	cmp -s $(R14_SRC_SYNTH) $@ || cp $(R14_SRC_SYNTH) $@

# Stages rebuild on the content of their inputs
R14_STAGE_INPUTS = $(R12_FLOW)/settings.tcl $(STAGE_INPUTS)
R14_FLOORPLAN_INPUTS = $(R14_SYNTH) $(FLOORPLAN_INPUTS)
R14_PLACE_INPUTS = $(R12_FLOW)/place.tcl $(R12_FLOW)/settings.tcl $(FLOW_DIR)/lib/common.tcl $(PLACE_TCL) \
    $(FLOW_DIR)/$(DESIGN)/scan.tcl $(FLOW_DIR)/lib/scan_stitch.tcl $(SDC_FUNC)
R14_CTS_INPUTS = $(R14_BASE)/place.odb $(R12_FLOW)/cts.tcl $(FLOW_DIR)/lib/scan_stitch.tcl \
    $(FLOW_DIR)/lib/repeaters.tcl $(R14_STAGE_INPUTS)
R14_GLOBAL_ROUTE_INPUTS = $(R12_FLOW)/route.tcl $(FLOW_DIR)/lib/repeaters.tcl \
    $(FLOW_DIR)/$(DESIGN)/rro_pin_via.lef $(R14_STAGE_INPUTS)
R14_ROUTE_INPUTS = $(R14_GLOBAL_ROUTE_INPUTS)
R14_ROUTE_ECO_INPUTS = $(R12_FLOW)/route_eco.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(R14_STAGE_INPUTS)
R14_ROUTE_HOLD_INPUTS = $(R12_FLOW)/route_hold.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(R14_STAGE_INPUTS)
R14_FINAL_INPUTS = $(FLOW_DIR)/lib/finish.tcl $(STAGE_INPUTS)
R14_SE_SLOW_INPUTS = $(R14_BASE)/final.odb $(R14_BASE)/final.spef $(R13_FLOW)/scan_enable.tcl \
    $(R12_FLOW)/settings.tcl $(SDC_SHIFT_1_3) $(STAGE_INPUTS)
R14_SE_FAST_INPUTS = $(R13_FLOW)/scan_enable.tcl $(R12_FLOW)/settings.tcl $(SDC_SHIFT_1_3) $(STAGE_INPUTS)
R14_CHECK_INPUTS = $(R13_FLOW)/check.tcl $(SDC_FUNC) $(SDC_SHIFT_1_3) $(STAGE_INPUTS)

$(R14_BASE)/%.inputs: FORCE
	+@mkdir -p $(R14_BASE)
	+@sha256sum $(R14_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "1.4 $*: inputs changed"; fi

$(R14_BUILD)/%.inputs: FORCE
	+@mkdir -p $(R14_BUILD)
	+@sha256sum $(R14_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "1.4 $*: inputs changed"; fi

$(R14_BASE)/floorplan.inputs: | $(R14_SYNTH)
$(R14_BASE)/cts.inputs: | $(R14_BASE)/place.odb
$(R14_BUILD)/se_slow.inputs: | $(R14_BASE)/final.odb

# Synthesis to the routed and repaired block, by release 1.2's stages
$(R14_BASE)/floorplan.odb: $(R14_BASE)/floorplan.inputs
	$(R14_PLACE_RUN) -log $(R14_BASE)/floorplan.log $(FLOW_DIR)/lib/floorplan.tcl

$(R14_BASE)/place.odb: $(R14_BASE)/floorplan.odb $(R14_BASE)/place.inputs
	$(R14_PLACE_RUN) -log $(R14_BASE)/place.log $(R12_FLOW)/place.tcl

$(R14_BASE)/cts.odb: $(R14_BASE)/cts.inputs
	$(R14_ROUTE_RUN) -log $(R14_BASE)/cts.log $(R12_FLOW)/cts.tcl

$(R14_BASE)/global_route.odb: $(R14_BASE)/cts.odb $(R14_BASE)/global_route.inputs
	ROUTE_STEP=global $(R14_ROUTE_RUN) -log $(R14_BASE)/global_route.log $(R12_FLOW)/route.tcl

$(R14_BASE)/route.odb: $(R14_BASE)/global_route.odb $(R14_BASE)/route.inputs
	ROUTE_STEP=detail $(R14_DETAIL_ROUTE) -log $(R14_BASE)/route.log $(R12_FLOW)/route.tcl

$(R14_BASE)/route_repair.odb: $(R14_BASE)/route.odb $(R14_BASE)/route_eco.inputs
	$(R14_DETAIL_ROUTE) -log $(R14_BASE)/route_eco.log $(R12_FLOW)/route_eco.tcl
	mv $(R14_BASE)/route_eco.spef $(R14_BASE)/route_repair.spef
	mv $(R14_BASE)/route_eco_unchecked.odb $@

$(R14_BASE)/route_eco.odb: $(R14_BASE)/route_repair.odb $(R14_BASE)/route_hold.inputs
	$(R14_DETAIL_ROUTE) -log $(R14_BASE)/route_hold.log $(R12_FLOW)/route_hold.tcl
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(R14_ROUTE_RUN) -log $(R14_BASE)/route_eco_$$corner.log \
	        $(FLOW_DIR)/lib/route_eco_check.tcl || exit 1; \
	done
	mv $(R14_BASE)/route_eco_unchecked.odb $@

$(R14_BASE)/final.odb: $(R14_BASE)/route_eco.odb $(R14_BASE)/final.inputs
	FINISH_FROM=route_eco $(R14_ROUTE_RUN) -log $(R14_BASE)/final.log $(FLOW_DIR)/lib/finish.tcl

$(R14_BASE)/final.spef: $(R14_BASE)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< to finish again"; exit 1; }

# Port buffer on scan_en and hold repair of its paths at SS, then at FF, by release
# 1.3's stage on the finished block and its wires
$(R14_BUILD)/se_slow.odb: $(R14_BUILD)/se_slow.inputs
	SE_STEP=slow SE_START_ODB=$(R14_BASE)/final.odb SE_START_SPEF=$(R14_BASE)/final.spef $(R14_SE_DETAIL_ROUTE) \
	    -log $(R14_BUILD)/se_slow.log $(R13_FLOW)/scan_enable.tcl

$(R14_BUILD)/se_fast.odb: $(R14_BUILD)/se_slow.odb $(R14_BUILD)/se_fast.inputs
	SE_STEP=fast SE_START_ODB=$(R14_BUILD)/se_slow.odb SE_START_SPEF=$(R14_BUILD)/se_slow.spef $(R14_SE_DETAIL_ROUTE) \
	    -log $(R14_BUILD)/se_fast.log $(R13_FLOW)/scan_enable.tcl

# Judge func at SS and FF and shift at every corner, one session each
$(R14_BUILD)/route_eco.odb: $(R14_BUILD)/se_fast.odb $(R14_BUILD)/check.inputs
	for check in func:slow func:fast shift:slow shift:typical shift:fast; do \
	    mode=$${check%:*}; corner=$${check#*:}; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(R14_SE_RUN) -log $(R14_BUILD)/check_$${mode}_$$corner.log \
	        $(R13_FLOW)/check.tcl || exit 1; \
	done
	cp $(R14_BUILD)/se_fast.spef $(R14_BUILD)/route_eco.spef
	cp $(R14_BUILD)/se_fast.odb $@

# Fill, database, DEF and GDS
$(R14_FINAL): $(R14_BUILD)/route_eco.odb $(R14_BUILD)/final.inputs
	FINISH_FROM=route_eco $(R14_SE_RUN) -log $(R14_BUILD)/final.log $(FLOW_DIR)/lib/finish.tcl

$(R14_BUILD)/final.def $(R14_BUILD)/final.gds $(R14_BUILD)/final.spef: $(R14_FINAL)
	@test -f $@ || { echo "$@ is missing: remove $(R14_FINAL) to finish again"; exit 1; }

r14-floorplan: $(R14_BASE)/floorplan.odb
r14-place: $(R14_BASE)/place.odb
r14-cts: $(R14_BASE)/cts.odb
r14-global-route: $(R14_BASE)/global_route.odb
r14-route: $(R14_BASE)/route.odb
r14-route-repair: $(R14_BASE)/route_repair.odb
r14-route-hold: $(R14_BASE)/route_eco.odb
r14-base: $(R14_BASE)/final.odb
r14-se-slow: $(R14_BUILD)/se_slow.odb
r14-se-fast: $(R14_BUILD)/se_fast.odb
r14: $(R14_FINAL) r14-cases

# Views of release 1.4, by the 1.0 view scripts
R14_VIEWS = $(R14_BUILD)/views
R14_VIEWS_INPUTS = $(R14_FINAL) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC) $(SDC_VIEWS)
R14_VIEWS_RUN = FLOW_BUILD=$(R14_BUILD) $(OPENROAD)
R14_VIEWS_PHYSICAL = $(addprefix $(R14_VIEWS)/$(DESIGN),.lef .v .sdc)
R14_VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(R14_VIEWS)/$(DESIGN).$(corner).spef)
R14_VIEWS_LIB_FUNC = $(foreach corner,$(VIEWS_CORNERS),$(R14_VIEWS)/$(DESIGN).$(corner).lib)
R14_VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(R14_VIEWS)/$(DESIGN).shift.$(corner).lib)
R14_VIEWS_LIB = $(R14_VIEWS_LIB_FUNC) $(R14_VIEWS_LIB_SHIFT)
R14_VIEWS_SCAN = $(R14_VIEWS)/$(DESIGN).scan_chains.txt
R14_VIEWS_ALL = $(R14_VIEWS)/$(DESIGN).gds $(R14_VIEWS_PHYSICAL) $(R14_VIEWS_SPEF) $(R14_VIEWS_LIB) $(R14_VIEWS_SCAN)

r14-views: $(R14_VIEWS_ALL)
	@ls -l $^

$(R14_BUILD)/views.inputs: | $(R14_FINAL)

$(R14_VIEWS)/$(DESIGN).gds: $(R14_BUILD)/final.gds
	@mkdir -p $(R14_VIEWS)
	cp $< $@

$(R14_VIEWS_PHYSICAL) &: $(R14_BUILD)/views.inputs
	VIEWS_STEP=physical $(R14_VIEWS_RUN) -log $(R14_BUILD)/views_physical.log $(FLOW_DIR)/lib/views.tcl

$(R14_VIEWS_SPEF) &: $(R14_BUILD)/views.inputs
	VIEWS_STEP=extract $(R14_VIEWS_RUN) -log $(R14_BUILD)/views_extract.log $(FLOW_DIR)/lib/views.tcl

# One session for each mode and corner
$(R14_VIEWS_LIB_FUNC): $(R14_VIEWS)/$(DESIGN).%.lib: $(R14_BUILD)/views.inputs $(R14_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* $(R14_VIEWS_RUN) -log $(R14_BUILD)/views_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R14_VIEWS_LIB_SHIFT): $(R14_VIEWS)/$(DESIGN).shift.%.lib: $(R14_BUILD)/views.inputs $(R14_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* $(R14_VIEWS_RUN) -log $(R14_BUILD)/views_shift_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R14_VIEWS_SCAN): $(R14_FINAL) scripts/write_scan_chains.py
	@mkdir -p $(R14_VIEWS)
	python3 scripts/write_scan_chains.py $(R14_FINAL) --out $@ --work $(R14_BUILD)/scan_chains

# Picture of the routed block with its clock tree and scan-enable distribution
r14-image: $(R14_FINAL)
	IMAGE_CLASSES=1 IMAGE_ODB=$(R14_FINAL) IMAGE_SHAPES=$(R14_BUILD)/final.shapes FLOW_BUILD=$(R14_BUILD) \
	    $(OPENROAD) $(FLOW_DIR)/lib/image.tcl > $(R14_BUILD)/route_image.log
	python3 $(FLOW_DIR)/lib/image.py $(R14_BUILD)/final.shapes $(R14_BUILD)/final.png 1400 classes

# Release 1.4 views kept in the repository
r14-handoff: $(R14_VIEWS)/$(DESIGN).lef $(R14_VIEWS_LIB)
	@mkdir -p views/1.4
	cp $^ views/1.4/
	@ls -l views/1.4

# Every load of scan_en with its kind and slack, at SS and FF in shift
r14-scan-enable-loads:
	@test -f $(R14_FINAL) || { echo "$(R14_FINAL) is missing"; exit 1; }
	@mkdir -p $(R14_BUILD)/checks
	for corner in SS FF; do \
	    SE_ODB=$(R14_FINAL) SE_SPEF=$(R14_BUILD)/final.spef SE_CORNER=$$corner SE_SDC=$(SDC_SHIFT_1_3) \
	        SE_REPORT=$(R14_BUILD)/checks/scan_enable_loads_$$corner.txt \
	        openroad -exit -no_init -no_splash scripts/scan_enable_loads.tcl || exit 1; \
	done

# Revolutions of stored wedges on the 1.4 model, each beside the run that reloads the
# firmware's word before every wedge on the same samples
r14-model-run: r14-src
	@mkdir -p $(R14_BUILD)/model
	set -o pipefail; cd $(R14_SRC) && python3 model/tap_drift.py --revolution | tee ../model/revolution.txt

# Whole-die DRC of release 1.4, since sign-off's drc reads some windows of the die:
# the kit's deck unchanged on 32 pieces of the GDS, each cut 1 um wider than its own
# area, then the spacing at the short edges of M1 to M3, whose classes the deck drops
R14_DRC = $(R14_BUILD)/checks/drc_whole_die
DRC_PIECES ?= 8x4
.PHONY: r14-drc
r14-drc: $(STOCK_MARKERS) $(STOCK_SHORT_EDGE)
	@test -f $(R14_BUILD)/final.gds || { echo "$(R14_BUILD)/final.gds is missing"; exit 1; }
	@mkdir -p $(R14_DRC)
	status=0; \
	python3 scripts/drc_whole_die.py $(R14_BUILD)/final.gds --work $(R14_DRC) --stock $(STOCK_MARKERS) \
	    --pieces $(DRC_PIECES) --jobs $(ROUTE_CORES) || status=1; \
	python3 scripts/short_edge_spacing.py $(R14_BUILD)/final.gds --report $(R14_DRC)/short_edge.txt \
	    --stock $(STOCK_SHORT_EDGE) || status=1; \
	exit $$status

# Own checks on release 1.4
r14-checks:
	status=0; \
	$(SUBMAKE) r14-drc || status=1; \
	$(SUBMAKE) own-checks LAYOUT_ODB=$(R14_FINAL) CLOCKS_ODB=$(R14_FINAL) \
	    CLOCKS_SPEF=$(R14_BUILD)/final.spef XPROP_NETLIST=$(R14_SRC_SYNTH) CHECKS_BUILD=$(R14_BUILD)/checks || status=1; \
	python3 scripts/scan_shift.py $(R14_FINAL) --work $(R14_BUILD)/scan_shift_final || status=1; \
	python3 scripts/scan_capture.py $(R14_FINAL) --work $(R14_BUILD)/scan_capture || status=1; \
	python3 scripts/check_view_arcs.py --lef $(R14_VIEWS)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) $(R14_VIEWS_LIB) || status=1; \
	$(SUBMAKE) port-hold readback LAYOUT_ODB=$(R14_FINAL) PORT_HOLD_SPEF=$(R14_BUILD)/final.spef \
	    PORT_HOLD_REPORT=$(R14_BUILD)/checks/port_hold_ff.txt READBACK_VIEWS=$(R14_VIEWS) \
	    READBACK_BUILD=$(R14_BUILD)/readback || status=1; \
	$(SUBMAKE) supply-hookup HOOKUP_LEF=$(R14_VIEWS)/$(DESIGN).lef HOOKUP_BUILD=$(R14_BUILD)/hookup || status=1; \
	$(SUBMAKE) scan-enable-timing LAYOUT_ODB=$(R14_FINAL) SCAN_ENABLE_SPEF=$(R14_BUILD)/final.spef \
	    CHECKS_BUILD=$(R14_BUILD)/checks || status=1; \
	$(SUBMAKE) r14-scan-enable-loads || status=1; \
	python3 scripts/check_lef_pins.py $(R14_VIEWS)/$(DESIGN).lef views/$(DESIGN).lef || status=1; \
	$(ODB_PYTHON) scripts/area_power_classes.py $(R14_FINAL) --synth $(R14_SRC_SYNTH) \
	    --power $(R14_SIGNOFF_DIR)/power/instances.tsv --label 1.4 || status=1; \
	$(SUBMAKE) r14-model-run || status=1; \
	exit $$status
