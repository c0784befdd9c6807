# ----------------------------------------------------------------------------
# eco1.mk  Patched sources, layout and checks of ECO 1
# ----------------------------------------------------------------------------

ECO1_DIR     := $(KATUN_ROOT)/eco/eco1
ECO1_BUILD   := $(KATUN_ROOT)/build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/bench.patch
ECO1_CONFIG  := signoff/katun_aoe_eco1.toml
ECO1_SIGNOFF := build/signoff/eco1

.PHONY: eco1-src eco1-synth eco1 signoff-eco1 eco1-views eco1-views-readback eco1-views-clocks \
        eco1-views-activity eco1-flat-timing eco1-ir-maps eco1-final-checks eco1-netlist-checks \
        eco1-views-chains eco1-own-faults eco1-routed-image

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The netlist harnesses are copied with the bench, since the bench patch may
# change them. The netlist checks run inside the copy and reach the
# project's scripts through a link.
eco1-src:
	@for patch in $(ECO1_PATCHES); do \
	    test -f $$patch || { echo "eco1-src: $$patch does not exist"; exit 1; }; \
	done
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r $(KATUN_ROOT)/rtl $(KATUN_ROOT)/tb $(ECO1_SRC)/
	@cp -r $(KATUN_ROOT)/tests/netlist $(ECO1_SRC)/tests/
	@ln -s $(KATUN_ROOT)/scripts $(ECO1_SRC)/scripts
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -N -F 0 -s --no-backup-if-mismatch -r - -d $(ECO1_SRC) -i $$patch || \
	        { rm -rf $(ECO1_SRC); echo "eco1-src: $$patch does not apply"; exit 1; }; \
	    echo "eco1-src: applied $$patch"; \
	done

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ----------------------------------------------------------------------------
# The flow's own synthesis, in a work folder of its own, for the equivalence
# check. NUM_CORES stays out of the key because it does not change the
# netlist.
ECO1_FLOW       := $(ECO1_BUILD)/flow
ECO1_SYNTH      := $(ECO1_FLOW)/results/asap7/katun_aoe/base
ECO1_RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DIR)/design.json'))['files']))" 2>/dev/null)
ECO1_SYNTH_ARGS := DESIGN_CONFIG=$(KATUN_ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW) \
                   DONT_USE_CELLS='$(FLOW_DONT_USE)' RTL_FILES='$(ECO1_RTL_FILES)'
ECO1_ORFS       := $(MAKE) --no-print-directory -C $(KATUN_ROOT) -f $(FLOW_HOME)/Makefile $(ECO1_SYNTH_ARGS) \
                   NUM_CORES=$(NUM_CORES)
ECO1_SYNTH_INPUTS := $(addprefix $(KATUN_ROOT)/,$(ECO1_RTL_FILES)) $(ECO1_DIR)/design.json \
                     $(KATUN_ROOT)/flow/synth.tcl $(CONSTRAINTS)

eco1-synth: eco1-src
	@test -n "$(strip $(ECO1_RTL_FILES))" || { echo "eco1-synth: no RTL in $(ECO1_DIR)/design.json"; exit 1; }
	@mkdir -p $(ECO1_FLOW)/stamps; \
	key=$$({ cat $(ECO1_SYNTH_INPUTS); sed -n '1,/^\# Libraries/p' $(KATUN_ROOT)/flow/config.mk; \
	         $(call config_part,synth); echo "$(ECO1_SYNTH_ARGS)"; } | sha256sum | cut -c1-16); \
	if [ -f $(ECO1_SYNTH)/1_synth.odb ] && [ "$$key" = "$$(cat $(ECO1_FLOW)/stamps/synth.key 2>/dev/null)" ]; then \
	    echo "eco1-synth: up to date ($$key)"; exit 0; \
	fi; \
	rm -f $(ECO1_FLOW)/stamps/synth.key; \
	start=$$(date +%s); \
	$(ECO1_ORFS) do-yosys do-1_synth && \
	grep -E "Number of cells|Chip area" $(ECO1_FLOW)/reports/asap7/katun_aoe/base/synth_stat.txt | tail -2 && \
	echo "$$key" > $(ECO1_FLOW)/stamps/synth.key && \
	echo "eco1-synth: done in $$(( $$(date +%s) - start )) s ($$key)"

# ----------------------------------------------------------------------------
# ECO on release 1.2's ECO database
# ----------------------------------------------------------------------------
# The scripts start from the database and SPEF that make eco finished. The
# key covers the scripts, both patches and the ECO stage's key.
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/katun_aoe/eco1
ECO1_LOGS    := $(FLOW_WORK)/logs/asap7/katun_aoe/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/katun_aoe/eco1
ECO1_INPUTS  := $(sort $(wildcard $(ECO1_DIR)/*.tcl)) $(ECO1_PATCHES)
ECO1_ENV     := KATUN_ECO1_START=$(ECO_RESULTS)/6_final.odb KATUN_ECO1_SPEF=$(ECO_RESULTS)/6_final.spef

CONFIG_SECTIONS += eco1:Clock:@

eco1: eco
	@for file in $(ECO1_DIR)/eco1.tcl $(ECO1_PATCHES); do \
	    test -f $$file || { echo "eco1: $$file does not exist"; exit 1; }; \
	done
	@$(call stage_guard,eco1,eco,$(ECO1_INPUTS),../eco1/6_final.gds); \
	for file in $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc; do \
	    test -f $$file || { echo "eco1: $$file does not exist"; exit 1; }; \
	done; \
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) && \
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc && \
	$(ECO1_ENV) $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_DIR)/eco1.tcl RUN_LOG_NAME_STEM=8_eco1 > /dev/null && \
	test -f $(ECO1_RESULTS)/6_1_fill.odb && \
	grep "^KATUN" $(ECO1_LOGS)/8_eco1.log && \
	if [ -f $(ECO1_DIR)/eco1_route.tcl ]; then \
	    $(ECO1_ENV) $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_DIR)/eco1_route.tcl \
	        RUN_LOG_NAME_STEM=8_eco1_route > /dev/null && \
	    test -f $(ECO1_RESULTS)/6_1_fill.odb && \
	    grep "^KATUN" $(ECO1_LOGS)/8_eco1_route.log; \
	fi && \
	KATUN_ECO_DB=6_1_fill.odb KATUN_ECO_SPEF=$(ECO1_REPORTS)/eco1.spef \
	    $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=8_eco1_extract > /dev/null && \
	KATUN_ECO1_SPEF=$(ECO1_REPORTS)/eco1.spef \
	    $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_DIR)/eco1_timing.tcl RUN_LOG_NAME_STEM=8_eco1_timing > /dev/null && \
	grep "^KATUN" $(ECO1_LOGS)/8_eco1_timing.log && \
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds && \
	$(call stage_done,eco1)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-eco1: eco1-synth
	signoff run $(ECO1_CONFIG) -j $(JOBS) --out $(ECO1_SIGNOFF)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The block's own targets, given ECO 1's database, netlist, views folder and
# sign-off folder, so nothing of release 1.2's is written over. The views
# sessions log under the flow variant eco1.
ECO1_NETLIST    := $(ECO1_RESULTS)/6_final.v
ECO1_VIEWS      := $(ECO1_BUILD)/views
ECO1_VIEWS_WORK := $(ECO1_BUILD)/views_work
ECO1_CHECKS     := $(ECO1_BUILD)/netlist_checks

ECO1_VIEWS_ARGS := VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_WORK=$(ECO1_VIEWS_WORK) \
                   VIEWS_SIGNOFF=$(KATUN_ROOT)/$(ECO1_SIGNOFF) FLOW_VARIANT=eco1 FLOW_LOGS=$(ECO1_LOGS) \
                   SPARES_USED=$(ECO1_RESULTS)/eco1_spares_used.txt
ECO1_FLAT_ARGS  := FLAT_NETLIST=$(ECO1_NETLIST) FLAT_SPEF=$(ECO1_RESULTS)/6_final.spef \
                   FLAT_REPORT=$(ECO1_SIGNOFF)/report.json

eco1-views eco1-views-readback eco1-views-clocks eco1-views-activity:
	@$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_VIEWS_ARGS)

eco1-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(ECO1_FLAT_ARGS) FLAT_WORK=$(ECO1_BUILD)/flat_timing

eco1-ir-maps:
	@$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(ECO1_SIGNOFF) IR_MAPS=$(ECO1_BUILD)/ir_maps

eco1-final-checks:
	@$(MAKE) --no-print-directory final-checks ECO_RESULTS=$(ECO1_RESULTS)

eco1-netlist-checks: eco1-src
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) -f $(KATUN_ROOT)/scripts/netlist_checks.mk netlist-checks \
	    NETLIST=$(ECO1_NETLIST) NETLIST_WORK=$(ECO1_CHECKS)

# The block's rule copies release 1.2's chain list by a fixed path, so ECO
# 1's is copied here.
eco1-views-chains:
	@test -f $(ECO1_CHECKS)/scan_shift/chains.txt || \
	    { echo "eco1-views-chains: $(ECO1_CHECKS)/scan_shift/chains.txt does not exist"; exit 1; }
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_CHECKS)/scan_shift/chains.txt $(ECO1_VIEWS)/katun_aoe_scan_chains.txt.part
	mv $(ECO1_VIEWS)/katun_aoe_scan_chains.txt.part $(ECO1_VIEWS)/katun_aoe_scan_chains.txt

# The placement cases keep release 1.2's placed database, which ECO 1 does
# not change.
eco1-own-faults:
	@$(MAKE) --no-print-directory own-faults NETLIST=$(ECO1_NETLIST) FINAL_ODB=$(ECO1_RESULTS)/6_final.odb \
	    SIGNOFF_OUT=$(ECO1_SIGNOFF) OWN_FAULTS_WORK=$(ECO1_BUILD)/own_faults \
	    VIEWS_DIR=$(ECO1_VIEWS) VIEWS_WORK=$(ECO1_VIEWS_WORK) $(ECO1_FLAT_ARGS) \
	    SPARES_USED=$(ECO1_RESULTS)/eco1_spares_used.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
eco1-routed-image:
	@$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(KATUN_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=8_eco1_image \
	    KATUN_IMAGE_STAGE=6_final KATUN_IMAGE=$(ECO1_BUILD)/katun_aoe_routed_eco1.png
