# Servo lane clock tree, routing and finishing

ifndef PLACED_ODB
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

CTS_ODB = $(FLOW_BUILD)/cts.odb
GLOBAL_ROUTE_ODB = $(FLOW_BUILD)/global_route.odb
ROUTED_ODB = $(FLOW_BUILD)/route.odb
ROUTE_ECO_ODB = $(FLOW_BUILD)/route_eco.odb
FINAL_ODB = $(FLOW_BUILD)/final.odb
FINAL_DEF = $(FLOW_BUILD)/final.def
FINAL_GDS = $(FLOW_BUILD)/final.gds
FINISH_FROM ?= route_eco
export FINISH_FROM

# The tree and routing stages run on their own thread count, pinned so that a run
# repeats exactly; placement keeps NUM_CORES, as in CI.
ROUTE_CORES ?= 8
OPENROAD_ROUTE = $(STAGE_TIME) openroad -exit -no_init -threads $(ROUTE_CORES)

# Detailed routing of the whole block takes up to 24 GB, so releases built side by
# side route one at a time. Every session takes the lock around detailed_route alone
# (flow/lib/common.tcl), so the rest of a routing stage runs beside another's router.
# DETAIL_ROUTE marks the stages that route.
ROUTE_LOCK = $(abspath build/.detailed_route.lock)
export ROUTE_LOCK
DETAIL_ROUTE =

# Stages rebuild on content, as in flow.mk. The placed database is hashed too, so that a
# copied start database can be taken with make -o $(PLACED_ODB).
STAGE_INPUTS = $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl \
    $(FLOW_DIR)/$(DESIGN)/route.tcl $(SDC_FUNC)
CTS_INPUTS = $(PLACED_ODB) $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/lib/repeaters.tcl \
    $(STAGE_INPUTS)
GLOBAL_ROUTE_INPUTS = $(FLOW_DIR)/lib/route.tcl $(FLOW_DIR)/lib/repeaters.tcl $(FLOW_DIR)/$(DESIGN)/rro_pin_via.lef \
    $(STAGE_INPUTS)
ROUTE_INPUTS = $(GLOBAL_ROUTE_INPUTS)
ROUTE_ECO_INPUTS = $(FLOW_DIR)/lib/route_eco.tcl $(FLOW_DIR)/lib/route_eco_check.tcl $(STAGE_INPUTS)
FINAL_INPUTS = $(FLOW_DIR)/lib/finish.tcl $(STAGE_INPUTS)

.PHONY: cts global_route route route_eco final gds route-image

cts: $(CTS_ODB)
global_route: $(GLOBAL_ROUTE_ODB)
route: $(ROUTED_ODB)
route_eco: $(ROUTE_ECO_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(FLOW_BUILD)/cts.inputs: | $(PLACED_ODB)

$(CTS_ODB): $(FLOW_BUILD)/cts.inputs
	NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE) -log $(FLOW_BUILD)/cts.log $(FLOW_DIR)/lib/cts.tcl

$(GLOBAL_ROUTE_ODB): $(CTS_ODB) $(FLOW_BUILD)/global_route.inputs
	ROUTE_STEP=global NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE) -log $(FLOW_BUILD)/global_route.log $(FLOW_DIR)/lib/route.tcl

$(ROUTED_ODB): $(GLOBAL_ROUTE_ODB) $(FLOW_BUILD)/route.inputs
	ROUTE_STEP=detail NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE) -log $(FLOW_BUILD)/route.log $(FLOW_DIR)/lib/route.tcl

# Repair the last timing misses on the routed database
# The repair is judged one corner at a time, as sign-off does, and kept only when clean.
$(ROUTE_ECO_ODB): $(ROUTED_ODB) $(FLOW_BUILD)/route_eco.inputs
	NUM_CORES=$(ROUTE_CORES) $(DETAIL_ROUTE) $(OPENROAD_ROUTE) -log $(FLOW_BUILD)/route_eco.log $(FLOW_DIR)/lib/route_eco.tcl
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE) \
	        -log $(FLOW_BUILD)/route_eco_$$corner.log $(FLOW_DIR)/lib/route_eco_check.tcl || exit 1; \
	done
	mv $(FLOW_BUILD)/route_eco_unchecked.odb $@

# The database, the DEF and the GDS come from one session, before extraction drops
# the router's patches.
$(FINAL_ODB): $(FLOW_BUILD)/$(FINISH_FROM).odb $(FLOW_BUILD)/final.inputs
	NUM_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE) -log $(FLOW_BUILD)/final.log $(FLOW_DIR)/lib/finish.tcl

# Keep the DEF and the GDS with the database, so that make -o on the database takes all
# three. In a grouped rule the database's -o made the group out of date, and make
# finished the block again through the GDS (runs/make_rebuild.rst).
$(FINAL_DEF) $(FINAL_GDS): $(FINAL_ODB)
	@test -f $@ || { echo "$@ is missing: remove $(FINAL_ODB) to finish again"; exit 1; }

route-image: $(FINAL_ODB)
	IMAGE_ODB=$(FINAL_ODB) IMAGE_SHAPES=$(FLOW_BUILD)/final.shapes $(OPENROAD) $(FLOW_DIR)/lib/image.tcl > $(FLOW_BUILD)/route_image.log
	python3 $(FLOW_DIR)/lib/image.py $(FLOW_BUILD)/final.shapes $(FLOW_BUILD)/final.png
