# ----------------------------------------------------------------------------
# netlist_checks.mk  Scan, reset and memory test simulations of a netlist
# ----------------------------------------------------------------------------

NETLIST      ?= build/flow/results/asap7/katun_aoe/eco/6_final.v
NETLIST_WORK ?= build/netlist_checks

SCAN_CHECK  = python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(NETLIST_WORK)/scan_shift
RESET_CHECK = python3 scripts/reset_xcheck.py --netlist $(NETLIST) --work $(NETLIST_WORK)/reset_xcheck
MBIST_CHECK = python3 scripts/mbist_fault.py --netlist $(NETLIST) --work $(NETLIST_WORK)/mbist_fault

.PHONY: netlist-checks scan-check reset-check mbist-check

scan-check:
	$(SCAN_CHECK)

reset-check:
	$(RESET_CHECK)

mbist-check:
	$(MBIST_CHECK)

# All three run, and the target fails if any of them fails
netlist-checks:
	@status=0; \
	$(SCAN_CHECK) || status=1; \
	$(RESET_CHECK) || status=1; \
	$(MBIST_CHECK) || status=1; \
	exit $$status
