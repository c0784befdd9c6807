# ----------------------------------------------------------------------------
# layer_rc.tcl  Sheet resistance of M8 and M9 for drop analysis
# ----------------------------------------------------------------------------

# The platform gives the power-only layers no resistance, which stops the
# flow's own drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
