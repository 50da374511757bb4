PYTHON ?= python3

.PHONY: all

all:
	cd ../../.. && $(PYTHON) tests/unit/detector/run.py
