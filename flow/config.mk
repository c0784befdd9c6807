# ----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings for katun_aoe
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         = $(PROJECT_DIR)/flow
export DESIGN_NAME      = katun_aoe
export DESIGN_NICKNAME  = katun_aoe
export PLATFORM         = asap7

# RTL_FILES on the command line replaces the list in design.json.
RTL_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json')).get('inc') or []))" 2>/dev/null)
export VERILOG_FILES        = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(RTL_INCLUDES),$(abspath $(PROJECT_DIR)/$(dir)))

export SDC_FILE             = $(PROJECT_DIR)/constraints/katun_aoe_flow.sdc
export KATUN_FLOW_SDC       = $(SDC_FILE)
export KATUN_PLAN           = $(WORK_HOME)/floorplan/katun_aoe_plan.tcl
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export MACRO_NAMES          = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS      = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS      = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT         = $(FLOW_DIR)/synth.tcl
export DFF_LIB_FILE         = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE       =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core areas come from flow/floorplan.py, run on the netlist.
-include $(WORK_HOME)/floorplan/outline.mk
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# The egress region of run 20 is left out: see the specification, section 5.2.
export KATUN_EGRESS_REGION  = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/egress_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export KATUN_SCAN_CHAINS    = 16
export KATUN_SPARE_HALO     = $(firstword $(MACRO_PLACE_HALO))
export KATUN_MACRO_HALO     = $(firstword $(MACRO_PLACE_HALO))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_setup.tcl
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                              -apply_ndr full
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN    = 10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*
