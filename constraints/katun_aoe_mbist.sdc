# ----------------------------------------------------------------------------
# katun_aoe_mbist.sdc  Memory test at functional clock rates
# ----------------------------------------------------------------------------

# mbist_en is left free here. It starts the run through a synchronizer, so its
# wire keeps the asynchronous bound, and the logic behind the synchronizer is
# timed for both of its values.
set katun_mode mbist
source constraints/clocks.tcl

# Memory test: the scan and reset bypass is off.
set_case_analysis 0 [get_ports test_mode]
# Memory test: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source /opt/signoff/sdc.tcl
source constraints/ingress.tcl
source constraints/egress.tcl
source constraints/test_ports.tcl
source constraints/crossings.tcl
