# ----------------------------------------------------------------------------
# katun_aoe_flow.sdc  Implementation constraints for every mode at once
# ----------------------------------------------------------------------------

# The flow times the functional clocks with test_mode, scan_en and mbist_en
# all free, so shift paths and the reset bypass get hold repair as well.
set katun_mode flow
source constraints/clocks.tcl
source constraints/environment.tcl
source /opt/signoff/sdc.tcl
source constraints/ingress.tcl
source constraints/egress.tcl
source constraints/test_ports.tcl
source constraints/crossings.tcl
