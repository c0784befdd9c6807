# ----------------------------------------------------------------------------
# clocks.tcl  Core and host clocks with their margins
# ----------------------------------------------------------------------------

# Periods by mode (ps)
if {$katun_mode eq "shift"} {
    set core_period 10000
    set host_period 10000
    set host_setup_margin 35
} else {
    set core_period 1176
    set host_period 1000
    set host_setup_margin 30
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# host_clk
# ----------------------------------------------------------------------------
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup $host_setup_margin [get_clocks host_clk]
set_clock_uncertainty -hold  8                  [get_clocks host_clk]
