# ----------------------------------------------------------------------------
# flat_timing.mk  Four block copies timed flat in OpenSTA
# ----------------------------------------------------------------------------

FLAT_NETLIST    ?= build/flow/results/asap7/katun_aoe/eco/6_final.v
FLAT_SPEF       ?= build/flow/results/asap7/katun_aoe/eco/6_final.spef
FLAT_NETLISTS   ?= $(FLAT_NETLIST) $(FLAT_NETLIST) $(FLAT_NETLIST) $(FLAT_NETLIST)
FLAT_SPEFS      ?= $(FLAT_SPEF) $(FLAT_SPEF) $(FLAT_SPEF) $(FLAT_SPEF)
FLAT_REPORT     ?= build/signoff/full/report.json
FLAT_WORK       ?= build/flat_timing
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
FLAT_THREADS    ?= 4
FLAT_CLOCKS     := core_clk host_clk
FLAT_LIB_COPIES ?= build/flat_liberty

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
FLAT_KIT_LIBS   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
FLAT_VTS        := LVT RVT SLVT
FLAT_MACROS     := $(FLAT_KIT_LIBS)/fakeram_256x64.lib $(FLAT_KIT_LIBS)/fakeregfile_128x64.lib

# OpenSTA passes no clock edge through an ICG whose enable or SE is held at 1
# while its clock arc carries a when condition, and the registers behind
# every gate then go untimed in shift mode. The sequential libraries are read
# from copies without that condition.
flat_seq_lib = $(FLAT_LIB_COPIES)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_libs = $(foreach vt,$(FLAT_VTS),$(FLAT_KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(FLAT_KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(call flat_seq_lib,$(vt),$(1))) $(FLAT_MACROS)

FLAT_SEQ_COPIES := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,$(FLAT_VTS),$(call flat_seq_lib,$(vt),$(corner))))

$(FLAT_LIB_COPIES)/asap7sc7p5t_SEQ_%.lib: $(FLAT_KIT_LIBS)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner. Every session runs, and the
# target fails if any session failed or could not time.
.PHONY: flat-timing

flat-timing: $(FLAT_SEQ_COPIES)
	@mkdir -p $(FLAT_WORK)
	@python3 scripts/flat_top.py --netlists $(FLAT_NETLISTS) --spefs $(FLAT_SPEFS) \
	    --modes $(FLAT_MODES) --report $(FLAT_REPORT) --out $(FLAT_WORK)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_WORK)/$${mode}_$$corner.log; \
	        start=$$(date +%s); \
	        case $$corner in \
	            SS) libs="$(call flat_libs,SS)" ;; \
	            FF) libs="$(call flat_libs,FF)" ;; \
	            *) echo "flat_timing: cannot time $$mode $$corner: no libraries for corner $$corner"; \
	               status=1; continue ;; \
	        esac; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(FLAT_WORK) FLAT_LIBERTY="$$libs" \
	        FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(FLAT_SPEFS)" FLAT_CLOCKS="$(FLAT_CLOCKS)" \
	        FLAT_MACRO_CELLS="$(basename $(notdir $(FLAT_MACROS)))" \
	            sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        result=$$?; \
	        grep -E "^(PASS |FAIL |flat_timing: |$$mode $$corner |  (u_slice[0-9]|path) )" $$log; \
	        if ! grep -q "^flat_timing: $$mode $$corner timed" $$log; then \
	            tail -3 $$log; \
	            echo "flat_timing: $$mode $$corner stopped without a verdict (exit $$result), see $$log"; \
	            status=1; \
	        elif [ $$result -ne 0 ]; then \
	            status=1; \
	        fi; \
	        echo "flat_timing: $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
	    done; \
	done; \
	exit $$status
