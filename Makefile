# Windermere-BSU block splitter

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bsu.toml

include flow/bsu.mk
include tests/checks.mk
include flow/back.mk

.PHONY: all model unit bench ci-signoff ci

all: place

# Reference model on its directed cases
model:
	PYTHONPYCACHEPREFIX=build/model/pycache $(PYTHON) -m model.bsu_model --check tests/cases

# Unit testbenches
unit:
	bash tests/unit/front/run.sh
	bash tests/unit/decision/run.sh
	bash tests/unit/back/run.sh

# Top-level bench and mutants, by the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Everything that runs on each landing
ci: model unit ci-signoff place signoff-early check-floorplan reset-check
