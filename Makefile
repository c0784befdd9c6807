# ----------------------------------------------------------------------------
# Makefile  Katun-AOE build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/katun_aoe.toml
JOBS    ?= 8

.PHONY: test bench mutants coverage model-test model early check-floorplan signoff views clean

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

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

test: model-test mutants

clean:
	rm -rf build/*
