# ----------------------------------------------------------------------------
# integration_figures.mk  Figures of the integration notes
# ----------------------------------------------------------------------------

SIGNOFF_OUT      ?= build/signoff/full
FIGURES_WORK     ?= build/integration
FIGURES_ODB      ?= build/flow/results/asap7/katun_aoe/eco/6_final.odb
FIGURES_SPEF     ?= build/flow/results/asap7/katun_aoe/eco/6_final.spef
FIGURES_LEF      ?= build/views/katun_aoe.lef
OPENROAD_PY      ?= openroad -python -exit -no_splash

.PHONY: integration-figures port-slack lef-figures port-drivers static-settle bump-currents

integration-figures: port-slack lef-figures port-drivers static-settle bump-currents

# Slack at the ports, from the sign-off's own timing tables
port-slack:
	python3 scripts/port_slack.py --timing $(SIGNOFF_OUT)/timing --out $(FIGURES_WORK)/port_slack.txt

# Pin spans and obstructions of the LEF view
lef-figures:
	python3 scripts/lef_figures.py --lef $(FIGURES_LEF) --out $(FIGURES_WORK)/lef_figures.txt

# Cells between the ports and their registers
port-drivers:
	$(OPENROAD_PY) scripts/port_drivers.py --odb $(FIGURES_ODB) --out $(FIGURES_WORK)/port_drivers.txt

# Settling time of test_mode and scan_en at the slow corner, with the
# libraries of flat timing
static-settle: $(FLAT_SEQ_COPIES)
	@mkdir -p $(FIGURES_WORK)
	@SETTLE_ODB=$(FIGURES_ODB) SETTLE_SPEF=$(FIGURES_SPEF) SETTLE_LIBERTY="$(call flat_libs,SS)" \
	SETTLE_PORTS="test_mode scan_en" SETTLE_OUT=$(FIGURES_WORK)/static_settle.txt \
	    openroad -no_splash -threads 4 -exit scripts/static_settle.tcl > $(FIGURES_WORK)/static_settle.log 2>&1 || \
	    { tail -3 $(FIGURES_WORK)/static_settle.log; echo "static_settle: failed, see $(FIGURES_WORK)/static_settle.log"; exit 1; }
	@cat $(FIGURES_WORK)/static_settle.txt

# Current of each bump and the largest grid segment, from the sign-off's
# grid currents at the workload power
bump-currents:
	python3 scripts/bump_currents.py --signoff $(SIGNOFF_OUT) --bumps flow/katun_aoe_bumps.csv \
	    --sources signoff/katun_aoe.bumps.toml --out $(FIGURES_WORK)/bump_currents.txt
