# pwg block: model, tests, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model cases unit bench function early check-targets ci signoff clean

all: place

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code -- tests/cases

unit:
	@set -e; for script in tests/unit/run_*.sh; do bash $$script; done

bench:
	$(SIGNOFF) run signoff/pwg.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/pwg.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

include flow/Makefile.flow

ci:
	bash .ci/run

clean:
	rm -rf build/*
