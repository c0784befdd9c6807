# ----------------------------------------------------------------------------
# faults.mk  Own checks run on damaged inputs, each must fail
# ----------------------------------------------------------------------------

NETLIST         ?= build/flow/results/asap7/katun_aoe/eco/6_final.v
FINAL_ODB       ?= build/flow/results/asap7/katun_aoe/eco/6_final.odb
PLACED_ODB      ?= build/flow/results/asap7/katun_aoe/base/3_place.odb
SIGNOFF_OUT     ?= build/signoff/full
OWN_FAULTS_WORK ?= build/own_faults
OPENROAD_PY     ?= openroad -python -exit -no_splash

FAULT_BUMPS   := flow/katun_aoe_bumps.csv
FAULT_SOURCES := signoff/katun_aoe.bumps.toml
FAULT_IR_GOOD  = $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv \
                 $(SIGNOFF_OUT)/layout/final.def

# ----------------------------------------------------------------------------
# Expected fail lines
# ----------------------------------------------------------------------------
# A case is caught only when the check exits non-zero and prints the line
# that belongs to its fault, so a check failing for another reason does not
# count. The physical checks also run on the good input, which must not
# print that line.
EXPECT.scan_cut_si       := ^FAIL scan_shift: chain 3: damage_open has no driver
EXPECT.scan_tie_se       := ^FAIL scan_shift: chain 3: scan_out differs
EXPECT.scan_spare_se     := ^FAIL scan_shift: 1 of \d+ flops are on no chain \(spare_c\d+_r\d+_flop\)
EXPECT.spares_untied     := ^FAIL spares: spare_c\d+_r\d+_nand2_\d+/A is not tied
EXPECT.place_supply_open := ^open supply pin u_core_reset\.sync_stage1_reg/VDD
EXPECT.reset_float_d     := ^FAIL reset_xcheck: \w+ is [xXzZ]+ at \w+_clk edge
EXPECT.mbist_float_d     := ^FAIL mbist_fault: .* run: mbist_fail \S+ at mbist_done
EXPECT.slvt_swap         := ^MISS SLVT share is
EXPECT.bumps_missing     := ^MISS grid positions inside the die with no bump
EXPECT.bumps_swapped_net := ^MISS rails do not alternate on the checkerboard
EXPECT.bumps_off_grid    := ^MISS .* is off the 50 um grid
EXPECT.bumps_overhang    := ^MISS .* pad does not lie wholly inside
EXPECT.bumps_unparsed    := ^check_final: cannot check: .* line \d+: 1 fields
EXPECT.ir_missing        := ^ir_maps: cannot map: \S+/VDD\.voltage\.csv does not exist
EXPECT.ir_empty          := ^ir_maps: cannot map: \S+/VDD\.voltage\.csv is empty
EXPECT.ir_header_only    := ^ir_maps: cannot map: \S+/VDD\.voltage\.csv holds no node
EXPECT.ir_bad_line       := ^ir_maps: cannot map: \S+/VDD\.voltage\.csv line \d+: 5 fields
EXPECT.ir_above_supply   := ^ir_maps: cannot map: \S+/VDD\.voltage\.csv: a node at \S+ V lies above
EXPECT.ir_below_ground   := ^ir_maps: cannot map: \S+/VSS\.voltage\.csv: a node at \S+ V lies below ground
EXPECT.ir_plan_region    := ^ir_maps: cannot map: \S+/plan\.json: grid region 1 spans
EXPECT.views_liberty_shift := ^MISS Liberty setup rise of s_axis_tvalid:
EXPECT.views_liberty_slew  := ^MISS slew at output m_axis_tvalid \(rise, slow\) in the Liberty view: [\d.]+ ps
EXPECT.views_lef_pin_side  := ^MISS LEF pin core_clk lies on .*south.*, not north
EXPECT.views_gds_missing   := ^views_readback: cannot check: .*/katun_aoe\.gds does not exist
EXPECT.bump_map_unparsed   := ^bump_map: cannot draw: \S+/bumps\.csv line \d+: 1 fields
EXPECT.activity_unparsed   := ^activity_saif: cannot convert: \S+/activity\.tcl line \d+: not an activity entry
EXPECT.activity_length     := ^activity_saif: cannot convert: core_clk: \S+ toggles in
EXPECT.flat_spef_missing   := ^flat_timing: cannot time: SPEF of u_slice2 \S+ does not exist
EXPECT.flat_hold_cut       := ^FAIL func FF: .*hold -[\d.]+ ps in u_slice1

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
FAULT_CASE = python3 tests/faults/fault_case.py
FAULT_RUN  = $(FAULT_CASE) case --name $(1) --work $(OWN_FAULTS_WORK) --expect '$(EXPECT.$(1))'

final_check = $(OPENROAD_PY) scripts/check_final.py --odb $(1) --config flow/config.mk \
    --bumps $(2) --sources $(FAULT_SOURCES)

netlist_case = $(call FAULT_RUN,$(1)) --good $(NETLIST) \
    --make "python3 scripts/damage_netlist.py $(2) --in $(NETLIST) --out $(OWN_FAULTS_WORK)/$(1)/netlist.v" \
    --check "python3 scripts/$(3) --netlist $(OWN_FAULTS_WORK)/$(1)/netlist.v --work $(OWN_FAULTS_WORK)/$(1)/work"

bump_case = $(call FAULT_RUN,bumps_$(1)) --good $(FINAL_ODB) $(FAULT_BUMPS) \
    --control $(OWN_FAULTS_WORK)/control_final.log \
    --make "python3 tests/faults/damage_bumps.py --kind $(1) --in $(FAULT_BUMPS) \
            --out $(OWN_FAULTS_WORK)/bumps_$(1)/bumps.csv" \
    --check "$(call final_check,$(FINAL_ODB),$(OWN_FAULTS_WORK)/bumps_$(1)/bumps.csv)"

ir_case = $(call FAULT_RUN,ir_$(1)) --good $(FAULT_IR_GOOD) --control $(OWN_FAULTS_WORK)/control_ir.log \
    --make "python3 tests/faults/damage_voltage.py --kind $(1) --signoff $(SIGNOFF_OUT) \
            --out $(OWN_FAULTS_WORK)/ir_$(1)/signoff" \
    --check "python3 scripts/ir_maps.py --signoff $(OWN_FAULTS_WORK)/ir_$(1)/signoff --bumps $(FAULT_BUMPS) \
             --out $(OWN_FAULTS_WORK)/ir_$(1)/maps"

# The views cases need the views, the read-back's port figures and the bump
# map's layout, so they run after views-readback.
readback_check = $(KLAYOUT_PYTHON) scripts/views_readback.py --views $(1) --plan $(VIEWS_PLAN) \
    --timing $(READBACK_TABLES) --corner $(READBACK_CORNERS) \
    --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --expect $(addprefix $(1)/,$(notdir $(VIEWS_FILES)))

views_case = $(call FAULT_RUN,views_$(1)) --good $(VIEWS_FILES) $(READBACK_TABLES) $(VIEWS_PLAN) \
    --control $(OWN_FAULTS_WORK)/control_views.log \
    --make "python3 tests/faults/damage_views.py --kind $(1) --source $(VIEWS_DIR) \
            --out $(OWN_FAULTS_WORK)/views_$(1)/views" \
    --check "$(call readback_check,$(OWN_FAULTS_WORK)/views_$(1)/views)"

activity_case = $(call FAULT_RUN,activity_$(1)) --good $(SIGNOFF_OUT)/activity/activity.tcl \
    $(SIGNOFF_OUT)/activity/run.log --control $(OWN_FAULTS_WORK)/control_activity.log \
    --make "python3 tests/faults/damage_views.py --kind activity_$(1) --source $(SIGNOFF_OUT)/activity \
            --out $(OWN_FAULTS_WORK)/activity_$(1)/activity" \
    --check "python3 scripts/activity_saif.py --activity $(OWN_FAULTS_WORK)/activity_$(1)/activity/activity.tcl \
             --out $(OWN_FAULTS_WORK)/activity_$(1)/virus.saif"

# Flat timing of a damaged copy runs in func mode at the fast corner only,
# where the hold buffer is chosen. The damaged copy is put in place through
# the lists of netlists and SPEF files.
flat_check = $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=FF \
    FLAT_WORK=$(OWN_FAULTS_WORK)/$(1)/flat $(2)
FLAT_CUT   = $(OWN_FAULTS_WORK)/flat_hold_cut

# Placement checks in func mode, with their log and report in a folder of
# their own
place_check = $(ORFS) run RUN_SCRIPT=$(KATUN_ROOT)/flow/place_checks.tcl CORNERS='slow fast' \
    RUN_LOG_NAME_STEM=3_7_checks_func KATUN_MODE=func KATUN_PLACE_ODB=$(1) LOG_DIR=$(2) REPORTS_DIR=$(2)
PLACE_OPEN = $(OWN_FAULTS_WORK)/place_supply_open

bump_map_draw = python3 scripts/bump_map.py draw --layout $(VIEWS_WORK)/katun_aoe_layout.json --bumps $(1) --out $(2)

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# Every case runs, and the target fails if any case was not caught or not
# run. The netlist cases take most of the time in their simulator builds.
.PHONY: own-faults

# The hold buffer case times the block with the libraries of flat timing.
own-faults: $(FLAT_SEQ_COPIES)

own-faults:
	@mkdir -p $(OWN_FAULTS_WORK)
	@failed=0; \
	$(FAULT_CASE) control --name final --work $(OWN_FAULTS_WORK) --done '^\d+ passed, \d+ failed' \
	    --good $(FINAL_ODB) $(FAULT_BUMPS) --check "$(call final_check,$(FINAL_ODB),$(FAULT_BUMPS))" \
	    || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name ir --work $(OWN_FAULTS_WORK) --done ' bumps drawn; ' --good $(FAULT_IR_GOOD) \
	    --check "python3 scripts/ir_maps.py --signoff $(SIGNOFF_OUT) --bumps $(FAULT_BUMPS) \
	             --out $(OWN_FAULTS_WORK)/control_ir_maps" \
	    || failed=$$((failed + 1)); \
	$(call FAULT_RUN,slvt_swap) --good $(FINAL_ODB) --control $(OWN_FAULTS_WORK)/control_final.log \
	    --make "$(OPENROAD_PY) tests/faults/slvt_swap.py --odb $(FINAL_ODB) \
	            --out $(OWN_FAULTS_WORK)/slvt_swap/slvt_swap.odb" \
	    --check "$(call final_check,$(OWN_FAULTS_WORK)/slvt_swap/slvt_swap.odb,$(FAULT_BUMPS))" \
	    || failed=$$((failed + 1)); \
	$(call bump_case,missing) || failed=$$((failed + 1)); \
	$(call bump_case,swapped_net) || failed=$$((failed + 1)); \
	$(call bump_case,off_grid) || failed=$$((failed + 1)); \
	$(call bump_case,overhang) || failed=$$((failed + 1)); \
	$(call bump_case,unparsed) || failed=$$((failed + 1)); \
	$(call ir_case,missing) || failed=$$((failed + 1)); \
	$(call ir_case,empty) || failed=$$((failed + 1)); \
	$(call ir_case,header_only) || failed=$$((failed + 1)); \
	$(call ir_case,bad_line) || failed=$$((failed + 1)); \
	$(call ir_case,above_supply) || failed=$$((failed + 1)); \
	$(call ir_case,below_ground) || failed=$$((failed + 1)); \
	$(call FAULT_RUN,ir_plan_region) --good $(FAULT_IR_GOOD) $(VIEWS_PLAN) --control $(OWN_FAULTS_WORK)/control_ir.log \
	    --make "python3 tests/faults/damage_views.py --kind plan_region --source $(VIEWS_PLAN) \
	            --out $(OWN_FAULTS_WORK)/ir_plan_region/plan.json" \
	    --check "python3 scripts/ir_maps.py --signoff $(SIGNOFF_OUT) --bumps $(FAULT_BUMPS) \
	             --plan $(OWN_FAULTS_WORK)/ir_plan_region/plan.json --out $(OWN_FAULTS_WORK)/ir_plan_region/maps" \
	    || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name views --work $(OWN_FAULTS_WORK) --done '^\d+ passed, \d+ failed' \
	    --good $(VIEWS_FILES) $(READBACK_TABLES) $(VIEWS_PLAN) --check "$(call readback_check,$(VIEWS_DIR))" \
	    || failed=$$((failed + 1)); \
	$(call views_case,liberty_shift) || failed=$$((failed + 1)); \
	$(call views_case,liberty_slew) || failed=$$((failed + 1)); \
	$(call views_case,lef_pin_side) || failed=$$((failed + 1)); \
	$(call views_case,gds_missing) || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name bump_map --work $(OWN_FAULTS_WORK) --done '^bump_map: \S+: \d+ bumps' \
	    --good $(VIEWS_WORK)/katun_aoe_layout.json $(FAULT_BUMPS) \
	    --check "$(call bump_map_draw,$(FAULT_BUMPS),$(OWN_FAULTS_WORK)/control_bump_map.png)" \
	    || failed=$$((failed + 1)); \
	$(call FAULT_RUN,bump_map_unparsed) --good $(VIEWS_WORK)/katun_aoe_layout.json $(FAULT_BUMPS) \
	    --control $(OWN_FAULTS_WORK)/control_bump_map.log \
	    --make "python3 tests/faults/damage_bumps.py --kind unparsed --in $(FAULT_BUMPS) \
	            --out $(OWN_FAULTS_WORK)/bump_map_unparsed/bumps.csv" \
	    --check "$(call bump_map_draw,$(OWN_FAULTS_WORK)/bump_map_unparsed/bumps.csv,$(OWN_FAULTS_WORK)/bump_map_unparsed/bumps.png)" \
	    || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name activity --work $(OWN_FAULTS_WORK) --done '^activity_saif: \S+: \d+ ports and' \
	    --good $(SIGNOFF_OUT)/activity/activity.tcl $(SIGNOFF_OUT)/activity/run.log \
	    --check "python3 scripts/activity_saif.py --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	             --out $(OWN_FAULTS_WORK)/control_activity.saif" \
	    || failed=$$((failed + 1)); \
	$(call activity_case,unparsed) || failed=$$((failed + 1)); \
	$(call activity_case,length) || failed=$$((failed + 1)); \
	$(call FAULT_RUN,flat_spef_missing) --good $(FLAT_NETLIST) $(FLAT_SPEF) $(FLAT_REPORT) \
	    --make "rm -f $(OWN_FAULTS_WORK)/flat_spef_missing/block.spef" \
	    --check "$(call flat_check,flat_spef_missing,FLAT_SPEFS='$(FLAT_SPEF) $(FLAT_SPEF) \
	             $(OWN_FAULTS_WORK)/flat_spef_missing/block.spef $(FLAT_SPEF)')" \
	    || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name flat --work $(OWN_FAULTS_WORK) --done '^flat_timing: func FF timed' \
	    --good $(FLAT_NETLIST) $(FLAT_SPEF) $(FLAT_REPORT) --check "$(call flat_check,control_flat)" \
	    || failed=$$((failed + 1)); \
	$(call FAULT_RUN,flat_hold_cut) --good $(FLAT_NETLIST) $(FLAT_SPEF) $(FLAT_REPORT) \
	    --control $(OWN_FAULTS_WORK)/control_flat.log \
	    --make "python3 tests/faults/cut_hold_buffer.py --netlist $(FLAT_NETLIST) --spef $(FLAT_SPEF) \
	            --liberty $(call flat_libs,FF) --out $(FLAT_CUT)" \
	    --check "$(call flat_check,flat_hold_cut,FLAT_NETLISTS='$(FLAT_NETLIST) $(FLAT_CUT)/netlist.v \
	             $(FLAT_NETLIST) $(FLAT_NETLIST)' FLAT_SPEFS='$(FLAT_SPEF) $(FLAT_CUT)/block.spef $(FLAT_SPEF) $(FLAT_SPEF)')" \
	    || failed=$$((failed + 1)); \
	$(call netlist_case,scan_cut_si,--kind cut_si,scan_shift.py) || failed=$$((failed + 1)); \
	$(call netlist_case,scan_tie_se,--kind tie_se,scan_shift.py) || failed=$$((failed + 1)); \
	$(call netlist_case,scan_spare_se,--kind spare_se,scan_shift.py) || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name spares --work $(OWN_FAULTS_WORK) --done '^PASS spares' --good $(FINAL_ODB) \
	    --check "$(OPENROAD_PY) scripts/spare_view.py --odb $(FINAL_ODB) --halo $(SPARES_HALO) \
	             $(if $(SPARES_USED),--used $(SPARES_USED)) --out $(OWN_FAULTS_WORK)/control_spares.csv" \
	    || failed=$$((failed + 1)); \
	$(call FAULT_RUN,spares_untied) --good $(FINAL_ODB) --control $(OWN_FAULTS_WORK)/control_spares.log \
	    --make "$(OPENROAD_PY) tests/faults/damage_spares.py --odb $(FINAL_ODB) \
	            --out $(OWN_FAULTS_WORK)/spares_untied/spares.odb" \
	    --check "$(OPENROAD_PY) scripts/spare_view.py --odb $(OWN_FAULTS_WORK)/spares_untied/spares.odb \
	             --halo $(SPARES_HALO) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	             --out $(OWN_FAULTS_WORK)/spares_untied/spares.csv" \
	    || failed=$$((failed + 1)); \
	$(FAULT_CASE) control --name place --work $(OWN_FAULTS_WORK) --done '^supply pins open: \d+' --good $(PLACED_ODB) \
	    --check "$(call place_check,$(PLACED_ODB),$(OWN_FAULTS_WORK)/control_place_checks)" \
	    || failed=$$((failed + 1)); \
	$(call FAULT_RUN,place_supply_open) --good $(PLACED_ODB) --control $(OWN_FAULTS_WORK)/control_place.log \
	    --make "$(OPENROAD_PY) tests/faults/damage_supply.py --odb $(PLACED_ODB) --out $(PLACE_OPEN)/3_place.odb \
	            --inst u_core_reset.sync_stage1_reg --pin VDD" \
	    --check "$(call place_check,$(PLACE_OPEN)/3_place.odb,$(PLACE_OPEN))" \
	    || failed=$$((failed + 1)); \
	$(call netlist_case,reset_float_d,--kind float_d --flop u_core_reset.sync_stage1_reg,reset_xcheck.py) \
	    || failed=$$((failed + 1)); \
	$(call netlist_case,mbist_float_d,--kind float_d --port mbist_fail,mbist_fault.py) \
	    || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "own-faults: $$failed runs not caught or not run"; exit 1; fi; \
	echo "own-faults: every fault caught"
