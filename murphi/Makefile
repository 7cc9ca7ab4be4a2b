# Murphi protocol models

PYTHON ?= python3
BUILD ?= $(CURDIR)/../build/murphi

.PHONY: model check

model:
	$(PYTHON) run_models.py --build $(BUILD)

check:
	$(PYTHON) test_run_models.py -v
