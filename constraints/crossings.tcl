# ----------------------------------------------------------------------------
# crossings.tcl  Bounds on the core and host clock crossings
# ----------------------------------------------------------------------------

# core_clk to host_clk carries the egress FIFO write pointer in Gray code, the
# FIFO words that the host reads under the synchronized pointer, and the reset
# handshake flags. Each is resampled or read only once stable, so it is
# bounded by the faster period instead of a clock relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Same core_clk to host_clk crossings: resampled, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# host_clk to core_clk carries the egress FIFO read pointer in Gray code and
# the reset handshake flags, each through a synchronizer on core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Same host_clk to core_clk crossings: resampled, so no hold relation exists.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
