PYTHON ?= python3

.PHONY: all

all:
	cd ../../.. && $(PYTHON) tests/unit/backend/run.py
