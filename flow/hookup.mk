# Supply hookup of two abutted lanes

# Keep bash, whose pipefail carries the check's status through tee
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
HOOKUP_LEF ?= views/sdm_lane.lef
HOOKUP_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HOOKUP_BUILD ?= build/hookup

.PHONY: supply-hookup supply-hookup-selftest

# Two lanes side by side under the SoC grid, checked in KLayout and OpenROAD
supply-hookup:
	@mkdir -p $(HOOKUP_BUILD)
	set -o pipefail; python3 scripts/supply_hookup.py --lef $(HOOKUP_LEF) --tech-lef $(HOOKUP_TECH_LEF) \
	    --work $(HOOKUP_BUILD) --threads $(NUM_CORES) 2>&1 | tee $(HOOKUP_BUILD)/supply_hookup.log

# The check must fail on shifted straps, misplaced lanes, a short and broken abstracts
supply-hookup-selftest:
	@mkdir -p $(HOOKUP_BUILD)
	set -o pipefail; python3 tests/flow/supply_hookup_selftest.py --lef $(HOOKUP_LEF) --tech-lef $(HOOKUP_TECH_LEF) \
	    --work $(HOOKUP_BUILD)/selftest --threads $(NUM_CORES) 2>&1 | tee $(HOOKUP_BUILD)/supply_hookup_selftest.log
