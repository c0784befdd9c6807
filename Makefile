# ----------------------------------------------------------------------------
# Makefile  Katun-AOE build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/katun_aoe.toml
JOBS    ?= 8

.PHONY: test bench mutants function coverage model-test model early ci-flow clean

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

model-test:
	python3 -m pytest -q model

# Murphi models, outside CI
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

-include flow/flow.mk

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

# The early run reads a copy, so a later stage can't change the database
# under it.
early: place
	mkdir -p build/signoff
	cp $(FLOW_RESULTS)/3_place.odb build/signoff/placed_for_early.odb
	signoff run $(CONFIG) -j 4 --early build/signoff/placed_for_early.odb --out build/signoff/early

ci-flow: early

# The function checks and the flow through placement run side by side.
test:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory -j 2 function ci-flow JOBS=6 NUM_CORES=8

clean:
	rm -rf build/*
