# ----------------------------------------------------------------------------
# katun_aoe_shift.sdc  Scan shift at 100 MHz
# ----------------------------------------------------------------------------

set katun_mode shift
source constraints/clocks.tcl

# Scan shift: the reset synchronizers are bypassed by test_mode.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the memory test controller stays idle.
set_case_analysis 0 [get_ports mbist_en]

source constraints/environment.tcl
source /opt/signoff/sdc.tcl
source constraints/ingress.tcl
source constraints/egress.tcl
source constraints/test_ports.tcl
source constraints/crossings.tcl
