# Own sign-off checks

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
NUM_CORES ?= 4
LAYOUT_ODB ?= $(FLOW_BUILD)/final.odb
CLOCKS_ODB ?= $(FLOW_BUILD)/cts.odb
# Extracted parasitics for a routed CLOCKS_ODB; empty means placement estimates
CLOCKS_SPEF ?=
XPROP_NETLIST ?= $(FLOW_BUILD)/synth.v
SELFTEST_ODB ?= $(FLOW_BUILD)/place.odb
ODB_PYTHON = openroad -python -exit -no_splash

# The checks take the databases as they stand and fail on a missing one, so build the
# stage first (make final, make cts) or point the variables at another run.
.PHONY: own-checks check-utilization check-slvt check-sinks check-clocks xprop port-hold
.PHONY: own-checks-selftest check-utilization-selftest check-slvt-selftest check-sinks-selftest \
    check-clocks-selftest xprop-selftest

own-checks:
	@failed=""; \
	for target in check-utilization check-slvt check-sinks check-clocks xprop; do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	[ -z "$$failed" ]

check-utilization:
	$(ODB_PYTHON) scripts/check_utilization.py $(LAYOUT_ODB)

check-slvt:
	$(ODB_PYTHON) scripts/check_slvt.py $(LAYOUT_ODB)

check-sinks:
	$(ODB_PYTHON) scripts/check_sinks.py $(LAYOUT_ODB)

check-clocks:
	python3 scripts/check_clocks.py $(CLOCKS_ODB) $(if $(CLOCKS_SPEF),--spef $(CLOCKS_SPEF)) \
	    --work $(CHECKS_BUILD)/clocks --threads $(NUM_CORES)

xprop:
	python3 scripts/xprop.py --netlist $(XPROP_NETLIST) --work $(CHECKS_BUILD)/xprop

# Control-port hold at FF on the routed block, one corner loaded
PORT_HOLD_REPORT ?= $(CHECKS_BUILD)/port_hold_ff.txt
PORT_HOLD_SPEF ?= $(FLOW_BUILD)/final.spef
port-hold:
	@mkdir -p $(dir $(PORT_HOLD_REPORT))
	PORT_HOLD_ODB=$(LAYOUT_ODB) PORT_HOLD_SPEF=$(PORT_HOLD_SPEF) PORT_HOLD_REPORT=$(PORT_HOLD_REPORT) \
	    openroad -exit -no_init -no_splash scripts/report_port_hold.tcl

# Scan-enable timing in shift, with the case analysis lifted, at SS and FF
SCAN_ENABLE_SPEF ?= $(FLOW_BUILD)/final.spef
.PHONY: scan-enable-timing
scan-enable-timing:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	for corner in SS FF; do \
	    SE_ODB=$(LAYOUT_ODB) SE_SPEF=$(SCAN_ENABLE_SPEF) SE_CORNER=$$corner SE_REPORT=$(CHECKS_BUILD)/scan_enable_$$corner.txt \
	        openroad -exit -no_init -no_splash scripts/report_scan_enable.tcl || status=1; \
	done; \
	exit $$status

# Self-tests
own-checks-selftest:
	@failed=""; \
	for target in check-utilization-selftest check-slvt-selftest check-sinks-selftest check-clocks-selftest xprop-selftest; do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	echo "own check self-tests failed:$${failed:- none}"; \
	[ -z "$$failed" ]

check-utilization-selftest check-slvt-selftest check-sinks-selftest: check-%-selftest:
	python3 tests/flow/own_checks_selftest.py $* $(SELFTEST_ODB) --work $(CHECKS_BUILD)/selftest

check-clocks-selftest:
	python3 tests/flow/own_checks_selftest.py clocks $(CLOCKS_ODB) --placed $(SELFTEST_ODB) --work $(CHECKS_BUILD)/selftest

xprop-selftest:
	python3 tests/flow/own_checks_selftest.py xprop $(XPROP_NETLIST) --work $(CHECKS_BUILD)/selftest

# A stock block for the whole-die DRC: the platform's own gcd design through the
# platform's own flow, in a build folder of its own. The lane's whole-die DRC and
# short-edge spacing do not judge a class of marker that this block has too.
STOCK_BUILD = build/stock
STOCK_GDS = $(STOCK_BUILD)/results/asap7/gcd/base/6_final.gds
STOCK_MARKERS = $(STOCK_BUILD)/drc/markers.txt
STOCK_SHORT_EDGE = $(STOCK_BUILD)/drc/short_edge.txt
.PHONY: stock-drc
stock-drc: $(STOCK_MARKERS) $(STOCK_SHORT_EDGE)

$(STOCK_GDS):
	@mkdir -p $(STOCK_BUILD)
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=./designs/asap7/gcd/config.mk \
	    WORK_HOME=$(abspath $(STOCK_BUILD)) NUM_CORES=$(NUM_CORES) > $(STOCK_BUILD)/flow.log 2>&1 \
	    || { tail -20 $(STOCK_BUILD)/flow.log; exit 1; }

$(STOCK_MARKERS): $(STOCK_GDS) scripts/drc_whole_die.py
	python3 scripts/drc_whole_die.py $< --work $(STOCK_BUILD)/drc --baseline

$(STOCK_SHORT_EDGE): $(STOCK_GDS) scripts/short_edge_spacing.py
	@mkdir -p $(dir $@)
	python3 scripts/short_edge_spacing.py $< --report $@ --baseline

# Which windows of the sign-off DRC a set of draws covered: the used RRO pins and
# every macro edge must be among them. Each draw is a signoff run --only drc --seed N
# with its own --out under build/signoff/.
DRC_RUNS ?= $(sort $(wildcard build/signoff/drc_seed*))

.PHONY: drc-coverage

drc-coverage:
	python3 scripts/drc_coverage.py --odb $(FINAL_ODB) $(DRC_RUNS)

# Sequential equivalence of the RTL and the synthesized netlist, release 1.4 by default
RTL_EQUIV_RTL ?= build/r14/src/rtl
RTL_EQUIV_NETLIST ?= build/r14/src/build/flow/synth.v
RTL_EQUIV_WORK ?= $(CHECKS_BUILD)/rtl_equiv
# Extra options for the script, e.g. --timeout 900
RTL_EQUIV_OPTIONS ?=
.PHONY: rtl-equiv rtl-equiv-selftest
rtl-equiv:
	python3 scripts/rtl_equiv.py $(RTL_EQUIV_RTL) $(RTL_EQUIV_NETLIST) --work $(RTL_EQUIV_WORK) $(RTL_EQUIV_OPTIONS)

rtl-equiv-selftest:
	python3 tests/flow/rtl_equiv_selftest.py --rtl $(RTL_EQUIV_RTL) --netlist $(RTL_EQUIV_NETLIST) \
	    --work $(CHECKS_BUILD)/rtl_equiv_selftest -- $(RTL_EQUIV_OPTIONS)
