PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tde.toml

.PHONY: all cases model-test bench function early checks signoff ci clean

all: gds

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include checks/checks.mk

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff: gds
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/tde build/signoff
