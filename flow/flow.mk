# ----------------------------------------------------------------------------
# flow.mk  Flow stages of katun_aoe on OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

KATUN_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(KATUN_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/katun_aoe/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/katun_aoe/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/katun_aoe/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_PLAN    := $(FLOW_WORK)/floorplan
NUM_CORES    ?= 8
OPENROAD_PY  := openroad -python -exit -no_splash

# RTL_FILES on the command line replaces the list in design.json.
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(KATUN_ROOT)/design.json'))['files']))" 2>/dev/null)
RTL_PATHS := $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(KATUN_ROOT)/$(file)))

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_ARGS := DESIGN_CONFIG=$(KATUN_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' RTL_FILES='$(RTL_FILES)'
ORFS := $(MAKE) --no-print-directory -C $(KATUN_ROOT) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage is redone when the key of its inputs differs from the key stored
# with its result. Each key covers the previous stage's key, so a change
# reaches every later stage, and file dates play no part.
CONSTRAINTS  := $(sort $(wildcard $(KATUN_ROOT)/constraints/*.tcl $(KATUN_ROOT)/constraints/*.sdc))
SYNTH_INPUTS := $(RTL_PATHS) $(wildcard $(KATUN_ROOT)/design.json) $(KATUN_ROOT)/flow/synth.tcl \
                $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(addprefix $(KATUN_ROOT)/flow/,floorplan.py scan_swap.tcl \
                    pins.tcl macro_place.tcl pdn.tcl bumps.py)
PLACE_INPUTS := $(addprefix $(KATUN_ROOT)/flow/,post_global_place.tcl scan_stitch.tcl spare_cells.tcl port_buffers.tcl \
                egress_region.tcl post_detail_place.tcl)
CTS_INPUTS   := $(addprefix $(KATUN_ROOT)/flow/,post_cts.tcl cts_setup.tcl clock_tree.tcl)
GRT_INPUTS   := $(KATUN_ROOT)/flow/post_grt.tcl
ROUTE_INPUTS :=

# Detailed routing runs to the end (the router's own bound of 64 passes) and
# skips the antenna repair, which would route again and which the kit's
# rules do not call for. Routing, DRC and LVS are judged on a converged
# route only.
STAGE_ARGS_route := SKIP_ANTENNA_REPAIR_POST_DRT=1

FINAL_INPUTS := $(KATUN_ROOT)/flow/layer_rc.tcl
ECO_INPUTS   := $(addprefix $(KATUN_ROOT)/flow/,eco.tcl eco_procs.tcl eco_extract.tcl eco_round2.tcl eco_finish.tcl)
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/katun_aoe/eco

# Each stage reads the head of config.mk and its own sections, from its
# ruled title to the next stage's.
CONFIG_SECTIONS := synth:Libraries:Floorplan floorplan:Floorplan:Placement place:Placement:Clock \
                   cts:Clock:@ grt:Clock:@ route:Clock:@ final:Clock:@ eco:Clock:@
config_part = sed -n '/^\# $(word 2,$(subst :, ,$(filter $(1):%,$(CONFIG_SECTIONS))))/,/^\# $(word 3,$(subst :, ,$(filter $(1):%,$(CONFIG_SECTIONS))))/p' $(KATUN_ROOT)/flow/config.mk

# key STAGE, PREVIOUS STAGE, INPUT FILES
stage_key = { cat $(3) /dev/null; sed -n '1,/^\# Libraries/p' $(KATUN_ROOT)/flow/config.mk; $(call config_part,$(1)); \
              echo "$(ORFS_ARGS)"; $(if $(STAGE_ARGS_$(1)),echo "$(STAGE_ARGS_$(1))";) \
              cat $(FLOW_STAMPS)/$(2).key 2>/dev/null; } | sha256sum | cut -c1-16

# Leaves the shell when the stored key matches and the result exists.
define stage_guard
mkdir -p $(FLOW_STAMPS); \
key=$$($(call stage_key,$(1),$(2),$(3))); \
if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$key" = "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" ]; then \
    echo "$(1): up to date ($$key)"; exit 0; \
fi; \
rm -f $(FLOW_STAMPS)/$(1).key; \
start=$$(date +%s)
endef

define stage_done
{ echo "$$key" > $(FLOW_STAMPS)/$(1).key; \
  echo "$$(( $$(date +%s) - start ))" > $(FLOW_STAMPS)/$(1).seconds; \
  echo "$(1): done in $$(cat $(FLOW_STAMPS)/$(1).seconds) s ($$key)"; }
endef

.PHONY: synth floorplan place cts grt route final eco place-checks check-floorplan layout-image routed-image flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	@test -n "$(strip $(RTL_FILES))" || { echo "flow.mk: no RTL: design.json is missing and RTL_FILES is empty"; exit 1; }
	@$(call stage_guard,synth,,$(SYNTH_INPUTS),1_synth.odb); \
	$(ORFS) do-yosys do-1_synth && \
	grep -E "Number of cells|Chip area" $(FLOW_REPORTS)/synth_stat.txt | tail -2 && \
	$(call stage_done,synth)

floorplan: synth
	@$(call stage_guard,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb); \
	mkdir -p $(FLOW_PLAN) && \
	$(OPENROAD_PY) $(KATUN_ROOT)/flow/floorplan.py --synth $(FLOW_RESULTS)/1_synth.odb \
	    --json $(FLOW_PLAN)/katun_aoe_plan.json --tcl $(FLOW_PLAN)/katun_aoe_plan.tcl \
	    --mk $(FLOW_PLAN)/outline.mk && \
	$(ORFS) do-floorplan && \
	$(OPENROAD_PY) $(KATUN_ROOT)/flow/bumps.py --odb $(FLOW_RESULTS)/2_floorplan.odb \
	    --csv $(KATUN_ROOT)/flow/katun_aoe_bumps.csv --toml $(KATUN_ROOT)/signoff/katun_aoe.bumps.toml && \
	$(call stage_done,floorplan)

place: floorplan
	@$(call stage_guard,place,floorplan,$(PLACE_INPUTS),3_place.odb); \
	$(ORFS) do-place && \
	$(call stage_done,place)
	@$(MAKE) --no-print-directory -f $(KATUN_ROOT)/flow/flow.mk place-checks check-floorplan layout-image

cts: place
	@$(call stage_guard,cts,place,$(CTS_INPUTS),4_cts.odb); \
	$(ORFS) do-cts && \
	$(call stage_done,cts)

grt: cts
	@$(call stage_guard,grt,cts,$(GRT_INPUTS),5_1_grt.odb); \
	$(ORFS) do-grt && \
	$(call stage_done,grt)

route: grt
	@$(call stage_guard,route,grt,$(ROUTE_INPUTS),5_route.odb); \
	$(ORFS) $(STAGE_ARGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	$(call stage_done,route)

final: route
	@$(call stage_guard,final,route,$(FINAL_INPUTS),6_final.gds); \
	$(ORFS) do-finish do-gds && \
	$(call stage_done,final)

# The routed database is repaired with its extracted parasitics, and the
# result is finished as the flow variant eco: report, netlist, SPEF and GDS.
eco: final
	@$(call stage_guard,eco,final,$(ECO_INPUTS),../eco/6_final.gds); \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	rm -f $(FLOW_RESULTS)/6_eco.odb $(FLOW_RESULTS)/6_eco_round1.odb $(FLOW_RESULTS)/6_eco_round2.odb \
	      $(FLOW_REPORTS)/eco_pins_without_access.txt && \
	$(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco > /dev/null && \
	test -f $(FLOW_RESULTS)/6_eco_round1.odb && \
	grep "^KATUN" $(FLOW_LOGS)/7_eco.log && \
	KATUN_ECO_DB=6_eco_round1.odb KATUN_ECO_SPEF=$(FLOW_REPORTS)/eco_round1.spef \
	    $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract1 > /dev/null && \
	KATUN_ECO_SPEF=$(FLOW_REPORTS)/eco_round1.spef \
	    $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco_round2.tcl RUN_LOG_NAME_STEM=7_eco_round2 > /dev/null && \
	test -f $(FLOW_RESULTS)/6_eco_round2.odb && \
	KATUN_ECO_DB=6_eco_round2.odb KATUN_ECO_SPEF=$(FLOW_REPORTS)/eco_round2.spef \
	    $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract2 > /dev/null && \
	KATUN_ECO_SPEF=$(FLOW_REPORTS)/eco_round2.spef \
	    $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=7_eco_finish > /dev/null && \
	test -f $(FLOW_RESULTS)/6_eco.odb && \
	grep -h "^KATUN" $(FLOW_LOGS)/7_eco_round2.log $(FLOW_LOGS)/7_eco_finish.log && \
	cp $(FLOW_RESULTS)/6_eco.odb $(ECO_RESULTS)/6_1_fill.odb && \
	cp $(FLOW_RESULTS)/6_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cp $(FLOW_RESULTS)/6_eco.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	$(call stage_done,eco)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
# One session a mode. Any SDC warning, unconstrained endpoint, placement
# fault or open supply fails the target.
place-checks:
	@rm -f $(FLOW_LOGS)/3_7_checks_*.log; \
	pids=""; \
	for mode in func flow shift mbist; do \
	    corners=$$([ $$mode = func ] && echo "slow fast" || echo slow); \
	    $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/place_checks.tcl CORNERS="$$corners" \
	        RUN_LOG_NAME_STEM=3_7_checks_$$mode KATUN_MODE=$$mode KATUN_PLACE_ODB=$(FLOW_RESULTS)/3_place.odb \
	        > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in func flow shift mbist; do \
	    log=$(FLOW_LOGS)/3_7_checks_$$mode.log; \
	    sed -n '/KATUN SDC END/,$$p' $$log | grep -vE "^(KATUN|Startpoint|Endpoint)" | grep -E "^(FAIL|PASS|setup|hold|cell_area|check_setup|shift:|supply pins)"; \
	    if sed -n '/KATUN SDC BEGIN/,/KATUN SDC END/p' $$log | grep -E "WARNING|ERROR"; then \
	        echo "place-checks: the $$mode constraints raised warnings"; failed=1; \
	    fi; \
	    grep -q "^PASS $$mode" $$log || { echo "place-checks: $$mode failed, see $$log"; failed=1; }; \
	done; \
	exit $$failed

check-floorplan:
	$(OPENROAD_PY) $(KATUN_ROOT)/scripts/check_floorplan.py \
	    --odb $(FLOW_RESULTS)/3_place.odb --floorplan-odb $(FLOW_RESULTS)/2_floorplan.odb \
	    --config $(KATUN_ROOT)/flow/config.mk

layout-image:
	@$(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=3_8_image \
	    KATUN_IMAGE=$(FLOW_WORK)/katun_aoe_placed.png

routed-image:
	@$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(KATUN_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=6_9_image \
	    KATUN_IMAGE_STAGE=6_final KATUN_IMAGE=$(FLOW_WORK)/katun_aoe_routed.png

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	    $(FLOW_STAMPS) $(FLOW_PLAN)
