# Scan chain checks

SCAN_SHIFT_DIR = $(FLOW_BUILD)/scan_shift
PLACE_INPUTS += $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/$(DESIGN)/scan.tcl

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(PLACED_ODB)
	python3 scripts/scan_shift.py $(PLACED_ODB) --work $(SCAN_SHIFT_DIR)

scan-shift-selftest: $(PLACED_ODB)
	python3 tests/flow/scan_shift_selftest.py $(PLACED_ODB) --work $(SCAN_SHIFT_DIR)/selftest

# Scan capture check

SCAN_CAPTURE_ODB ?= $(PLACED_ODB)
SCAN_CAPTURE_DIR = $(FLOW_BUILD)/scan_capture

.PHONY: scan-capture scan-capture-selftest

# Take the database as it stands and fail on a missing one, so that a release database
# named here is not rebuilt by its stage rules first.
scan-capture:
	python3 scripts/scan_capture.py $(SCAN_CAPTURE_ODB) --work $(SCAN_CAPTURE_DIR)

scan-capture-selftest:
	python3 tests/flow/scan_capture_selftest.py $(SCAN_CAPTURE_ODB) --work $(SCAN_CAPTURE_DIR)/selftest
