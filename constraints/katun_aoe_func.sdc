# ----------------------------------------------------------------------------
# katun_aoe_func.sdc  Functional mode
# ----------------------------------------------------------------------------

set katun_mode func
source constraints/clocks.tcl

# Functional mode: the scan and reset bypass is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the memory test controller stays idle.
set_case_analysis 0 [get_ports mbist_en]

source constraints/environment.tcl
source /opt/signoff/sdc.tcl
source constraints/ingress.tcl
source constraints/egress.tcl
source constraints/test_ports.tcl
source constraints/crossings.tcl
