# ----------------------------------------------------------------------------
# eco1_timing.tcl  Timing of the drain ECO's paths on extracted routes
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(KATUN_ECO1_SPEF)
read_spef -corner fast $::env(KATUN_ECO1_SPEF)

# Endpoints of the changed logic
# The request flop is the spare whose QN drives eco1_request.
set endpoints {}
foreach name {mbist_active_reg/D u_mbist.running_reg/D mbist_done_reg/D mbist_fail_reg/D accept_enable_reg/D} {
    lappend endpoints [get_pins $name]
}
set request_net [$block findNet eco1_request]
if {$request_net eq "NULL"} {
    error "eco1_timing: net eco1_request not found"
}
foreach iterm [$request_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "QN"} {
        lappend endpoints [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI]
    } elseif {$pin eq "SI"} {
        lappend endpoints [get_pins [$inst getName]/SI]
    }
}

# The ingress-closed gate reads the QN of s_axis_tready's register, which
# also feeds the port, so the port's output path is reported as well.
lappend endpoints [get_ports s_axis_tready]

# Times are in the constraints' unit, ps.
foreach endpoint $endpoints {
    puts [format "KATUN eco1 endpoint %-44s setup_ps %8.1f hold_ps %8.1f" [get_full_name $endpoint] \
              [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
}
puts [format "KATUN eco1 worst setup_ps %.1f hold_ps %.1f" \
          [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
foreach endpoint $endpoints {
    report_checks -to $endpoint -path_delay max -corner slow -format full_clock_expanded -digits 1
    report_checks -to $endpoint -path_delay min -corner fast -format full_clock_expanded -digits 1
}
