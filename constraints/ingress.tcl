# ----------------------------------------------------------------------------
# ingress.tcl  Ingress stream budgets on core_clk
# ----------------------------------------------------------------------------

if {$katun_mode eq "shift"} {
    set ingress_outside 3000
} else {
    set ingress_outside 470
}

set ingress_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]
set core_reference  [at_mean_arrival core_clk]

set_input_delay  {*}$core_reference -max $ingress_outside $ingress_inputs
set_input_delay  {*}$core_reference -min 0                $ingress_inputs
set_output_delay {*}$core_reference -max $ingress_outside $ingress_outputs
set_output_delay {*}$core_reference -min 0                $ingress_outputs
