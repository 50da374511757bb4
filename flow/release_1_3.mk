# Release 1.3: scan-enable hold repair, an ECO on release 1.2's routed block
#
# Release 1.3 is release 1.2 with a port buffer on scan_en and hold repair of the
# paths from scan_en, timed by release 1.3's shift constraints, which give scan_en the
# shift budget instead of holding it at 1. The repair runs one corner at a time on
# 1.2's final database and wires, SS first, and routes only the nets that it changes.
# Finishing and the views are release 1.0's scripts.

R13_BUILD = build/r13
R13_FLOW = $(FLOW_DIR)/release_1_3
R13_FINAL = $(R13_BUILD)/final.odb
SDC_SHIFT_1_3 = constraints/$(DESIGN)_1_3.shift.sdc
export SDC_SHIFT_1_3
R13_ROUTE_RUN = FLOW_BUILD=$(R13_BUILD) NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE)
R13_DETAIL_ROUTE = FLOW_BUILD=$(R13_BUILD) NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE)
R13_SIGNOFF_DIR = build/signoff/r13

.PHONY: r13-se-slow r13-se-fast r13-route-eco r13 r13-views r13-image r13-checks r13-handoff r13-scan-enable-loads

# Stages rebuild on the content of their inputs
R13_SE_SLOW_INPUTS = $(R12_FINAL) $(R12_BUILD)/final.spef $(R13_FLOW)/scan_enable.tcl \
    $(R12_FLOW)/settings.tcl $(SDC_SHIFT_1_3) $(STAGE_INPUTS)
R13_SE_FAST_INPUTS = $(R13_FLOW)/scan_enable.tcl $(R12_FLOW)/settings.tcl $(SDC_SHIFT_1_3) $(STAGE_INPUTS)
R13_CHECK_INPUTS = $(R13_FLOW)/check.tcl $(SDC_FUNC) $(SDC_SHIFT_1_3) $(STAGE_INPUTS)
R13_FINAL_INPUTS = $(FLOW_DIR)/lib/finish.tcl $(STAGE_INPUTS)

$(R13_BUILD)/%.inputs: FORCE
	+@mkdir -p $(R13_BUILD)
	+@sha256sum $(R13_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "1.3 $*: inputs changed"; fi

# Hash the start database only once it is built
$(R13_BUILD)/se_slow.inputs: | $(R12_FINAL)

# Port buffer and hold repair at SS, on release 1.2's final database and wires
$(R13_BUILD)/se_slow.odb: $(R13_BUILD)/se_slow.inputs
	SE_STEP=slow SE_START_ODB=$(R12_FINAL) SE_START_SPEF=$(R12_BUILD)/final.spef $(R13_DETAIL_ROUTE) \
	    -log $(R13_BUILD)/se_slow.log $(R13_FLOW)/scan_enable.tcl

# Hold repair at FF on the result
$(R13_BUILD)/se_fast.odb: $(R13_BUILD)/se_slow.odb $(R13_BUILD)/se_fast.inputs
	SE_STEP=fast SE_START_ODB=$(R13_BUILD)/se_slow.odb SE_START_SPEF=$(R13_BUILD)/se_slow.spef $(R13_DETAIL_ROUTE) \
	    -log $(R13_BUILD)/se_fast.log $(R13_FLOW)/scan_enable.tcl

# Judge func at SS and FF and shift at every corner, one session each, then hand the
# database on. Sign-off times TT as well, which no repair step loads.
$(R13_BUILD)/route_eco.odb: $(R13_BUILD)/se_fast.odb $(R13_BUILD)/check.inputs
	for check in func:slow func:fast shift:slow shift:typical shift:fast; do \
	    mode=$${check%:*}; corner=$${check#*:}; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(R13_ROUTE_RUN) -log $(R13_BUILD)/check_$${mode}_$$corner.log \
	        $(R13_FLOW)/check.tcl || exit 1; \
	done
	cp $(R13_BUILD)/se_fast.spef $(R13_BUILD)/route_eco.spef
	cp $(R13_BUILD)/se_fast.odb $@

# Fill, database, DEF and GDS
$(R13_FINAL): $(R13_BUILD)/route_eco.odb $(R13_BUILD)/final.inputs
	FINISH_FROM=route_eco $(R13_ROUTE_RUN) -log $(R13_BUILD)/final.log $(FLOW_DIR)/lib/finish.tcl

$(R13_BUILD)/final.def $(R13_BUILD)/final.gds: $(R13_FINAL)
	@test -f $@ || { echo "$@ is missing: remove $(R13_FINAL) to finish again"; exit 1; }

r13-se-slow: $(R13_BUILD)/se_slow.odb
r13-se-fast: $(R13_BUILD)/se_fast.odb
r13-route-eco: $(R13_BUILD)/route_eco.odb
r13: $(R13_FINAL) eco-cases

# Views of release 1.3, by the 1.0 view scripts
R13_VIEWS = $(R13_BUILD)/views
R13_VIEWS_INPUTS = $(R13_FINAL) $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC) $(SDC_VIEWS)
R13_VIEWS_RUN = FLOW_BUILD=$(R13_BUILD) $(OPENROAD)
R13_VIEWS_PHYSICAL = $(addprefix $(R13_VIEWS)/$(DESIGN),.lef .v .sdc)
R13_VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(R13_VIEWS)/$(DESIGN).$(corner).spef)
R13_VIEWS_LIB_FUNC = $(foreach corner,$(VIEWS_CORNERS),$(R13_VIEWS)/$(DESIGN).$(corner).lib)
R13_VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(R13_VIEWS)/$(DESIGN).shift.$(corner).lib)
R13_VIEWS_LIB = $(R13_VIEWS_LIB_FUNC) $(R13_VIEWS_LIB_SHIFT)
R13_VIEWS_SCAN = $(R13_VIEWS)/$(DESIGN).scan_chains.txt
R13_VIEWS_ALL = $(R13_VIEWS)/$(DESIGN).gds $(R13_VIEWS_PHYSICAL) $(R13_VIEWS_SPEF) $(R13_VIEWS_LIB) $(R13_VIEWS_SCAN)

r13-views: $(R13_VIEWS_ALL)
	@ls -l $^

$(R13_BUILD)/views.inputs: | $(R13_FINAL)

$(R13_VIEWS)/$(DESIGN).gds: $(R13_BUILD)/final.gds
	@mkdir -p $(R13_VIEWS)
	cp $< $@

$(R13_VIEWS_PHYSICAL) &: $(R13_BUILD)/views.inputs
	VIEWS_STEP=physical $(R13_VIEWS_RUN) -log $(R13_BUILD)/views_physical.log $(FLOW_DIR)/lib/views.tcl

$(R13_VIEWS_SPEF) &: $(R13_BUILD)/views.inputs
	VIEWS_STEP=extract $(R13_VIEWS_RUN) -log $(R13_BUILD)/views_extract.log $(FLOW_DIR)/lib/views.tcl

$(R13_VIEWS_LIB_FUNC): $(R13_VIEWS)/$(DESIGN).%.lib: $(R13_BUILD)/views.inputs $(R13_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* $(R13_VIEWS_RUN) -log $(R13_BUILD)/views_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R13_VIEWS_LIB_SHIFT): $(R13_VIEWS)/$(DESIGN).shift.%.lib: $(R13_BUILD)/views.inputs $(R13_VIEWS)/$(DESIGN).%.spef
	VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* $(R13_VIEWS_RUN) -log $(R13_BUILD)/views_shift_$*.log \
	    $(FLOW_DIR)/lib/views.tcl

$(R13_VIEWS_SCAN): $(R13_FINAL) scripts/write_scan_chains.py
	@mkdir -p $(R13_VIEWS)
	python3 scripts/write_scan_chains.py $(R13_FINAL) --out $@ --work $(R13_BUILD)/scan_chains

# Picture of the routed block with its clock tree and scan-enable distribution
r13-image: $(R13_FINAL)
	IMAGE_CLASSES=1 IMAGE_ODB=$(R13_FINAL) IMAGE_SHAPES=$(R13_BUILD)/final.shapes FLOW_BUILD=$(R13_BUILD) \
	    $(OPENROAD) $(FLOW_DIR)/lib/image.tcl > $(R13_BUILD)/route_image.log
	python3 $(FLOW_DIR)/lib/image.py $(R13_BUILD)/final.shapes $(R13_BUILD)/final.png 1400 classes

# Release 1.3 views kept in the repository
r13-handoff: $(R13_VIEWS)/$(DESIGN).lef $(R13_VIEWS_LIB)
	@mkdir -p views/1.3
	cp $^ views/1.3/
	@ls -l views/1.3

# Every load of scan_en with its kind and slack, at SS and FF in release 1.3's shift mode
# The database is taken as it stands, as the other own checks take theirs.
r13-scan-enable-loads:
	@test -f $(R13_FINAL) || { echo "$(R13_FINAL) is missing"; exit 1; }
	@mkdir -p $(R13_BUILD)/checks
	for corner in SS FF; do \
	    SE_ODB=$(R13_FINAL) SE_SPEF=$(R13_BUILD)/final.spef SE_CORNER=$$corner SE_SDC=$(SDC_SHIFT_1_3) \
	        SE_REPORT=$(R13_BUILD)/checks/scan_enable_loads_$$corner.txt \
	        openroad -exit -no_init -no_splash scripts/scan_enable_loads.tcl || exit 1; \
	done

# Own checks on release 1.3, as on 1.2
R13_SUBMAKE = $(SUBMAKE)
r13-checks:
	status=0; \
	$(R13_SUBMAKE) own-checks LAYOUT_ODB=$(R13_FINAL) CLOCKS_ODB=$(R13_FINAL) \
	    CLOCKS_SPEF=$(R13_BUILD)/final.spef XPROP_NETLIST=$(ECO_SYNTH) CHECKS_BUILD=$(R13_BUILD)/checks || status=1; \
	python3 scripts/scan_shift.py $(R13_FINAL) --work $(R13_BUILD)/scan_shift_final || status=1; \
	python3 scripts/scan_capture.py $(R13_FINAL) --work $(R13_BUILD)/scan_capture || status=1; \
	python3 scripts/check_view_arcs.py --lef $(R13_VIEWS)/$(DESIGN).lef --clock $(VIEWS_CLOCK) \
	    --allow $(VIEWS_ALLOW) $(R13_VIEWS_LIB) || status=1; \
	$(R13_SUBMAKE) port-hold readback LAYOUT_ODB=$(R13_FINAL) PORT_HOLD_SPEF=$(R13_BUILD)/final.spef \
	    PORT_HOLD_REPORT=$(R13_BUILD)/checks/port_hold_ff.txt READBACK_VIEWS=$(R13_VIEWS) \
	    READBACK_BUILD=$(R13_BUILD)/readback || status=1; \
	$(R13_SUBMAKE) supply-hookup HOOKUP_LEF=$(R13_VIEWS)/$(DESIGN).lef HOOKUP_BUILD=$(R13_BUILD)/hookup || status=1; \
	$(R13_SUBMAKE) scan-enable-timing LAYOUT_ODB=$(R13_FINAL) SCAN_ENABLE_SPEF=$(R13_BUILD)/final.spef \
	    CHECKS_BUILD=$(R13_BUILD)/checks || status=1; \
	$(R13_SUBMAKE) r13-scan-enable-loads || status=1; \
	python3 scripts/check_lef_pins.py $(R13_VIEWS)/$(DESIGN).lef views/$(DESIGN).lef || status=1; \
	$(ODB_PYTHON) scripts/area_power_classes.py $(R13_FINAL) --synth $(ECO_SYNTH) \
	    --power $(R13_SIGNOFF_DIR)/power/instances.tsv --label 1.3 || status=1; \
	exit $$status
