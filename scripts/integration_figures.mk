# ----------------------------------------------------------------------------
# integration_figures.mk  Figures of the integration notes
# ----------------------------------------------------------------------------

SIGNOFF_OUT      ?= build/signoff/full
FIGURES_WORK     ?= build/integration
FIGURES_ODB      ?= build/flow/results/asap7/katun_aoe/eco/6_final.odb
OPENROAD_PY      ?= openroad -python -exit -no_splash

.PHONY: integration-figures port-slack lef-figures port-drivers

integration-figures: port-slack lef-figures port-drivers

# Slack at the ports, from the sign-off's own timing tables
port-slack:
	python3 scripts/port_slack.py --timing $(SIGNOFF_OUT)/timing --out $(FIGURES_WORK)/port_slack.txt

# Pin spans and obstructions of the LEF view
lef-figures: build/views/katun_aoe.lef
	python3 scripts/lef_figures.py --lef $< --out $(FIGURES_WORK)/lef_figures.txt

# Cells between the ports and their registers
port-drivers:
	$(OPENROAD_PY) scripts/port_drivers.py --odb $(FIGURES_ODB) --out $(FIGURES_WORK)/port_drivers.txt
