# ----------------------------------------------------------------------------
# Makefile  Katun-AOE build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/katun_aoe.toml
JOBS    ?= 8

.PHONY: test bench mutants function coverage model-test model ways early ci-flow clean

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

# The hot run at three to six table ways
WAYS_OUT := build/ways

ways:
	bash scripts/table_ways.sh $(WAYS_OUT)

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

# The function checks, the hot run at three to six table ways and the flow
# through placement run side by side.
test:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory -j 3 function ways ci-flow JOBS=6 NUM_CORES=8

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
-include flow/views.mk
-include scripts/netlist_checks.mk
-include scripts/flat_timing.mk
-include tests/faults/faults.mk
-include scripts/integration_figures.mk

# The bump-map picture and the damaged IR maps draw with matplotlib.
views-bumps own-faults: deps

SIGNOFF_OUT := build/signoff/full
IR_MAPS     := build/ir_maps

.PHONY: signoff signoff-run final-checks ir-maps ir-placed deps

# Python packages of the IR maps, the bump-map picture and the readback
# scripts. A new machine has none of them; a system Python that refuses pip
# (PEP 668) takes them from apt instead.
deps:
	@python3 -c "import matplotlib, numpy" 2>/dev/null || \
	    python3 -m pip install -q matplotlib numpy || \
	    { apt-get update -qq && apt-get install -y -qq python3-matplotlib python3-numpy; }
	@python3 -c "import matplotlib, numpy"

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)

final-checks:
	$(OPENROAD_PY) scripts/check_final.py --odb $(ECO_RESULTS)/6_final.odb --config flow/config.mk \
	    --bumps flow/katun_aoe_bumps.csv --sources signoff/katun_aoe.bumps.toml

ir-maps: deps
	python3 scripts/ir_maps.py --signoff $(SIGNOFF_OUT) --bumps flow/katun_aoe_bumps.csv \
	    --plan $(FLOW_PLAN)/katun_aoe_plan.json --out $(IR_MAPS)

# Drop estimate on the tree's database, with the activity of the last
# sign-off run, for judging a grid before routing
IR_PLACED := build/ir_placed

ir-placed:
	@mkdir -p $(IR_PLACED)
	@for net in VDD VSS; do \
	    KATUN_IR_ODB=$(FLOW_RESULTS)/4_cts.odb KATUN_IR_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	    KATUN_IR_SOURCES=signoff/katun_aoe.bumps.toml KATUN_IR_SDC=constraints/katun_aoe_func.sdc \
	    KATUN_IR_NET=$$net KATUN_IR_VOLTAGES=$(IR_PLACED)/$$net.voltage.csv \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -threads 2 -exit scripts/ir_placed.tcl > $(IR_PLACED)/$$net.log 2>&1 || \
	    { tail -3 $(IR_PLACED)/$$net.log; exit 1; }; \
	    grep -h "Worstcase IR drop" $(IR_PLACED)/$$net.log | sed "s/^/$$net /"; \
	done

# From a clean checkout to GDS, the ECO and the views, then the sign-off and the
# project's own checks.
# Every step runs, and the target fails if any did.
signoff: deps eco
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-readback || status=1; \
	$(MAKE) --no-print-directory views-clocks || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory views-activity || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory views-chains || status=1; \
	$(MAKE) --no-print-directory own-faults || status=1; \
	exit $$status

clean:
	rm -rf build/*
