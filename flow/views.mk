# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the final database
# ----------------------------------------------------------------------------

ifndef ORFS
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

VIEWS_RESULTS    ?= $(FLOW_RESULTS)
VIEWS_STAGE      ?= 6_final
VIEWS_DIR        ?= $(KATUN_ROOT)/build/views
VIEWS_PARASITICS ?= extracted
VIEWS_CORNERS    := slow fast
VIEWS_MODES      := func shift mbist

VIEWS_ODB    := $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_SCRIPT := $(KATUN_ROOT)/flow/write_views.tcl
VIEWS_SPEF   := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/katun_aoe_%.spef)
VIEWS_LIB    := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/katun_aoe_%.lib)
VIEWS_SDC    := $(VIEWS_MODES:%=$(VIEWS_DIR)/katun_aoe_%.sdc)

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

.PHONY: views views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-gds

views: views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-gds

views-lef: $(VIEWS_DIR)/katun_aoe.lef
views-liberty: $(VIEWS_LIB)
views-netlist: $(VIEWS_DIR)/katun_aoe.v
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-bumps: $(VIEWS_DIR)/katun_aoe_bumps.csv
views-gds: $(VIEWS_DIR)/katun_aoe.gds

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
