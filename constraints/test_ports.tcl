# ----------------------------------------------------------------------------
# test_ports.tcl  Reset, scan and memory test ports
# ----------------------------------------------------------------------------

# Outside scan shift the tester pins carry nothing, and they take the
# tighter of the two stream budgets so that their paths stay timed.
if {$katun_mode eq "shift"} {
    set tester_outside 3000
} else {
    set tester_outside 450
}

# Scan ports by chain clock: chains 0 to 14 on core_clk, 15 on host_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set host_scan_in  [get_ports {scan_in[15]}]
set host_scan_out [get_ports {scan_out[15]}]

set core_reference [at_mean_arrival core_clk]
set host_reference [at_mean_arrival host_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_reference -max $tester_outside $core_scan_in
set_input_delay  {*}$core_reference -min 0               $core_scan_in
set_output_delay {*}$core_reference -max $tester_outside $core_scan_out
set_output_delay {*}$core_reference -min 0               $core_scan_out

set_input_delay  {*}$host_reference -max $tester_outside $host_scan_in
set_input_delay  {*}$host_reference -min 0               $host_scan_in
set_output_delay {*}$host_reference -max $tester_outside $host_scan_out
set_output_delay {*}$host_reference -min 0               $host_scan_out

# ----------------------------------------------------------------------------
# Memory test status
# ----------------------------------------------------------------------------
set mbist_status [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_reference -max $tester_outside $mbist_status
set_output_delay {*}$core_reference -min 0               $mbist_status

# ----------------------------------------------------------------------------
# Test controls left free in the flow
# ----------------------------------------------------------------------------
if {$katun_mode eq "flow"} {
    set test_controls [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_reference -max 0 $test_controls
    set_input_delay {*}$core_reference -min 0 $test_controls
    set_input_delay {*}$host_reference -max 0 -add_delay $test_controls
    set_input_delay {*}$host_reference -min 0 -add_delay $test_controls
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
set core_async [get_ports core_rst_n]
set host_async [get_ports host_rst_n]
if {$katun_mode in {mbist flow}} {
    lappend core_async [get_ports mbist_en]
}

# Each asynchronous input is given its receiving clock so that its wire has
# a start, and the bound below replaces the clock relation. The clock is
# given without a reference pin, because a reference pin's arrival down the
# tree would be counted into the bound, which covers only the wire from the
# port.
set_input_delay -clock core_clk 0 $core_async
set_input_delay -clock host_clk 0 $host_async

# The resets and the memory test start are asynchronous to both clocks and are
# resampled by a synchronizer in their domain, so the wire to the first stage
# is bounded by the faster period instead.
set_max_delay 1000 -ignore_clock_latency -from [concat $core_async $host_async]
# Same asynchronous inputs: no hold relation to any clock.
set_false_path -hold -from [concat $core_async $host_async]
