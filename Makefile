PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tde.toml

.PHONY: all cases model-test bench function early checks signoff ci ci-function ci-layout ci-checks clean

all: gds

include flow/stamps.mk
include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
include eco/eco.mk

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early-$(notdir $(FLOW_DIR))

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff: handoff power-sources
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) checks
	$(MAKE) eco-signoff

# continuous integration: the function checks run beside the flow
ci:
	$(MAKE) model-test
	$(MAKE) -j2 ci-function ci-layout
	$(MAKE) ci-checks

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

ci-layout:
	$(MAKE) finish THREADS=8
	$(MAKE) eco THREADS=8

# a failing floorplan check passes here only while signoff/pending lists it
ci-checks: early
	$(MAKE) check-floorplan || grep -q "^floorplan " signoff/pending
	$(MAKE) check-flow-result check-flow-result-fault check-blend-latency check-xcheck check-restart check-restart-fault
	$(MAKE) equiv
	$(MAKE) eco-flow-result eco-equiv
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci-eco

clean:
	rm -rf build/tde build/eco build/signoff
