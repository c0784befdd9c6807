# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the final database
# ----------------------------------------------------------------------------

ifndef ORFS
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# The views come from the repaired database that the sign-off judges.
VIEWS_RESULTS    ?= $(ECO_RESULTS)
VIEWS_STAGE      ?= 6_final
VIEWS_DIR        ?= $(KATUN_ROOT)/build/views
VIEWS_WORK       ?= $(KATUN_ROOT)/build/views_work
VIEWS_PLAN       ?= $(FLOW_PLAN)/katun_aoe_plan.json
VIEWS_SIGNOFF    ?= $(KATUN_ROOT)/build/signoff/full
VIEWS_PARASITICS ?= extracted
VIEWS_CORNERS    := slow fast
VIEWS_MODES      := func shift mbist
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

VIEWS_ODB    := $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_SCRIPT := $(KATUN_ROOT)/flow/write_views.tcl
VIEWS_SPEF   := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/katun_aoe_%.spef)
VIEWS_LIB    := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/katun_aoe_%.lib)
VIEWS_SDC    := $(VIEWS_MODES:%=$(VIEWS_DIR)/katun_aoe_%.sdc)
VIEWS_BUMPS  := $(VIEWS_DIR)/katun_aoe_bumps.csv $(VIEWS_DIR)/katun_aoe_bumps.png
VIEWS_FILES  := $(VIEWS_DIR)/katun_aoe.lef $(VIEWS_LIB) $(VIEWS_DIR)/katun_aoe.v $(VIEWS_SPEF) $(VIEWS_SDC) \
                $(VIEWS_BUMPS) $(VIEWS_DIR)/katun_aoe.gds

# Timing views read the extracted parasitics, unless an unrouted database
# is given with VIEWS_PARASITICS=placement.
VIEWS_TIMED_BY = $(if $(filter extracted,$(VIEWS_PARASITICS)),$(1))

# view_session LOG STEM, CORNERS, VIEW, MODE
define view_session
@$(ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=7_views_$(1) CORNERS='$(2)' \
    KATUN_VIEW=$(3) KATUN_VIEW_MODE=$(4) KATUN_VIEW_ODB=$(VIEWS_ODB) KATUN_VIEW_DIR=$(VIEWS_DIR) \
    KATUN_VIEW_PARASITICS=$(VIEWS_PARASITICS) > /dev/null || \
    { tail -5 $(FLOW_LOGS)/7_views_$(1).log; echo "views: $(1) failed, see $(FLOW_LOGS)/7_views_$(1).log"; exit 1; }
@grep "^KATUN" $(FLOW_LOGS)/7_views_$(1).log
endef

# copy_view SOURCE, TARGET
define copy_view
@mkdir -p $(VIEWS_DIR)
cp $(1) $(2).part
mv $(2).part $(2)
endef

.PHONY: views views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-gds \
        views-activity views-readback views-chains views-clocks views-spares

views: views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-gds views-spares

views-lef: $(VIEWS_DIR)/katun_aoe.lef
views-liberty: $(VIEWS_LIB)
views-netlist: $(VIEWS_DIR)/katun_aoe.v
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-bumps: $(VIEWS_BUMPS)
views-gds: $(VIEWS_DIR)/katun_aoe.gds
views-activity: $(VIEWS_DIR)/katun_aoe_virus.saif
views-chains: $(VIEWS_DIR)/katun_aoe_scan_chains.txt
views-clocks: $(VIEWS_DIR)/katun_aoe_clocks.txt
views-spares: $(VIEWS_DIR)/katun_aoe_spares.csv

# ----------------------------------------------------------------------------
# Views written by OpenROAD, one session each
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/katun_aoe.lef: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call view_session,lef,,lef,)

$(VIEWS_SPEF): $(VIEWS_DIR)/katun_aoe_%.spef: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call view_session,spef_$*,$*,spef,)

# A session holds one corner's libraries, or the fast model would take the
# slow corner's clock-to-output.
$(VIEWS_LIB): $(VIEWS_DIR)/katun_aoe_%.lib: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(CONSTRAINTS) \
                                            $(call VIEWS_TIMED_BY,$(VIEWS_DIR)/katun_aoe_%.spef)
	$(call view_session,lib_$*,$*,lib,)

$(VIEWS_SDC): $(VIEWS_DIR)/katun_aoe_%.sdc: $(KATUN_ROOT)/constraints/katun_aoe_%.sdc $(VIEWS_ODB) \
                                            $(VIEWS_SCRIPT) $(CONSTRAINTS) $(call VIEWS_TIMED_BY,$(VIEWS_SPEF))
	$(call view_session,sdc_$*,$(VIEWS_CORNERS),sdc,$*)

# ----------------------------------------------------------------------------
# Views copied from the flow
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/katun_aoe.v: $(VIEWS_RESULTS)/$(VIEWS_STAGE).v
	$(call copy_view,$<,$@)

$(VIEWS_DIR)/katun_aoe.gds: $(VIEWS_RESULTS)/$(VIEWS_STAGE).gds
	$(call copy_view,$<,$@)

$(VIEWS_DIR)/katun_aoe_bumps.csv: $(KATUN_ROOT)/flow/katun_aoe_bumps.csv
	$(call copy_view,$<,$@)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARES_HALO := $(shell sed -n 's/^export MACRO_PLACE_HALO *= *\([0-9.]*\).*/\1/p' $(KATUN_ROOT)/flow/config.mk)

$(VIEWS_DIR)/katun_aoe_spares.csv: $(VIEWS_ODB) $(KATUN_ROOT)/scripts/spare_view.py
	@mkdir -p $(VIEWS_DIR)
	$(OPENROAD_PY) $(KATUN_ROOT)/scripts/spare_view.py --odb $(VIEWS_ODB) --halo $(SPARES_HALO) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --out $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Bump map picture
# ----------------------------------------------------------------------------
# The straps are read from the final database, so the picture shows the grid
# that was built.
$(VIEWS_DIR)/katun_aoe_bumps.png: $(VIEWS_ODB) $(VIEWS_DIR)/katun_aoe_bumps.csv $(KATUN_ROOT)/scripts/bump_map.py
	@mkdir -p $(VIEWS_WORK)
	$(OPENROAD_PY) $(KATUN_ROOT)/scripts/bump_map.py layout --odb $(VIEWS_ODB) \
	    --out $(VIEWS_WORK)/katun_aoe_layout.json
	python3 $(KATUN_ROOT)/scripts/bump_map.py draw --layout $(VIEWS_WORK)/katun_aoe_layout.json \
	    --bumps $(VIEWS_DIR)/katun_aoe_bumps.csv --out $@

# ----------------------------------------------------------------------------
# Power-virus activity, after the sign-off run
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/katun_aoe_virus.saif: $(VIEWS_SIGNOFF)/activity/activity.tcl $(VIEWS_SIGNOFF)/activity/run.log \
                                   $(KATUN_ROOT)/scripts/activity_saif.py
	python3 $(KATUN_ROOT)/scripts/activity_saif.py --activity $(VIEWS_SIGNOFF)/activity/activity.tcl \
	    --run-log $(VIEWS_SIGNOFF)/activity/run.log --out $@

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# Every signal port at both corners. The script leaves out the supply ports.
READBACK_CORNERS := $(VIEWS_CORNERS)
READBACK_PORTS   := *
READBACK_TABLES  := $(READBACK_CORNERS:%=$(VIEWS_WORK)/katun_aoe_ports_%.txt)

$(READBACK_TABLES): $(VIEWS_WORK)/katun_aoe_ports_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/katun_aoe_%.spef \
                    $(VIEWS_DIR)/katun_aoe_func.sdc $(KATUN_ROOT)/scripts/views_readback.tcl
	@mkdir -p $(VIEWS_WORK)
	@rm -f $@
	@$(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/scripts/views_readback.tcl RUN_LOG_NAME_STEM=7_views_readback_$* \
	    CORNERS=$* KATUN_VIEW_ODB=$(VIEWS_ODB) KATUN_VIEW_DIR=$(VIEWS_DIR) \
	    KATUN_READBACK_TABLE=$@ KATUN_READBACK_PORTS='$(READBACK_PORTS)' > /dev/null; \
	test -f $@ || { tail -5 $(FLOW_LOGS)/7_views_readback_$*.log; \
	                echo "views: read-back timing at $* failed, see $(FLOW_LOGS)/7_views_readback_$*.log"; exit 1; }
	@grep "^KATUN" $(FLOW_LOGS)/7_views_readback_$*.log

views-readback: $(READBACK_TABLES) $(VIEWS_FILES) $(VIEWS_PLAN)
	$(KLAYOUT_PYTHON) $(KATUN_ROOT)/scripts/views_readback.py --views $(VIEWS_DIR) --plan $(VIEWS_PLAN) \
	    --timing $(READBACK_TABLES) --corner $(READBACK_CORNERS) \
	    --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --expect $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Scan chains with their polarity, after the scan shift check
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/katun_aoe_scan_chains.txt: $(KATUN_ROOT)/build/netlist_checks/scan_shift/chains.txt
	$(call copy_view,$<,$@)

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# An empty VIEWS_CLOCKS_SPEF times the database from its global routes.
VIEWS_CLOCKS_SPEF   ?= $(VIEWS_RESULTS)/$(VIEWS_STAGE).spef
VIEWS_CLOCKS_SCRIPT := $(KATUN_ROOT)/scripts/clock_figures.tcl

# One corner a session, slow first
$(VIEWS_DIR)/katun_aoe_clocks.txt: $(VIEWS_ODB) $(VIEWS_CLOCKS_SPEF) $(VIEWS_CLOCKS_SCRIPT) $(CONSTRAINTS)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)
	@for corner in $(VIEWS_CORNERS); do \
	    table=$(VIEWS_WORK)/katun_aoe_clocks_$$corner.txt; \
	    log=$(FLOW_LOGS)/7_views_clocks_$$corner.log; \
	    rm -f $$table; \
	    $(ORFS) run RUN_SCRIPT=$(VIEWS_CLOCKS_SCRIPT) RUN_LOG_NAME_STEM=7_views_clocks_$$corner CORNERS=$$corner \
	        KATUN_VIEW_ODB=$(VIEWS_ODB) KATUN_CLOCKS_SPEF='$(VIEWS_CLOCKS_SPEF)' KATUN_CLOCKS_TABLE=$$table \
	        > /dev/null && test -f $$table || \
	        { tail -5 $$log; echo "views: clock figures at $$corner failed, see $$log"; exit 1; }; \
	    grep "^KATUN" $$log; \
	done
	cat $(VIEWS_CORNERS:%=$(VIEWS_WORK)/katun_aoe_clocks_%.txt) > $@.part
	mv $@.part $@
