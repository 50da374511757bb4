# Scan chain checks

SCAN_SHIFT_DIR = $(FLOW_BUILD)/scan_shift
PLACE_INPUTS += $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/$(DESIGN)/scan.tcl

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(PLACED_ODB)
	python3 scripts/scan_shift.py $(PLACED_ODB) --work $(SCAN_SHIFT_DIR)

scan-shift-selftest: $(PLACED_ODB)
	python3 tests/flow/scan_shift_selftest.py $(PLACED_ODB) --work $(SCAN_SHIFT_DIR)/selftest
