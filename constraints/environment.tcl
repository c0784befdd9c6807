# ----------------------------------------------------------------------------
# environment.tcl  Port drivers, loads and on-chip variation
# ----------------------------------------------------------------------------

# Neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_max_transition 320 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory macros ship a typical view only, so their own delays carry
# twice the margin of the standard cells at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
