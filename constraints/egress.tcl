# ----------------------------------------------------------------------------
# egress.tcl  Egress stream budgets on host_clk
# ----------------------------------------------------------------------------

if {$katun_mode eq "shift"} {
    set egress_outside 3000
} else {
    set egress_outside 450
}

set egress_inputs  [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set host_reference [at_mean_arrival host_clk]

set_input_delay  {*}$host_reference -max $egress_outside $egress_inputs
set_input_delay  {*}$host_reference -min 0               $egress_inputs
set_output_delay {*}$host_reference -max $egress_outside $egress_outputs
set_output_delay {*}$host_reference -min 0               $egress_outputs
