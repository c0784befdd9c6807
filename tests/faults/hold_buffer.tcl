# ----------------------------------------------------------------------------
# hold_buffer.tcl  Hold buffer whose removal fails hold
# ----------------------------------------------------------------------------

foreach liberty $::env(HOLD_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(HOLD_NETLIST)
link_design katun_aoe
read_spef $::env(HOLD_SPEF)

set ::clock_tree_built 1
read_sdc constraints/katun_aoe_$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Buffers on the worst hold paths
# ----------------------------------------------------------------------------
# What a path keeps once a buffer is gone is its slack less the buffer's
# delay. A buffer next to a port is passed over, since its output net can't
# take the input net's name.
set chosen ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    for {set index 1} {$index < [llength $points]} {incr index} {
        set input  [get_property [lindex $points [expr {$index - 1}]] pin]
        set output [get_property [lindex $points $index] pin]
        if {[get_property $output is_port]} {
            continue
        }
        set cell [get_cells -of_objects $output]
        if {![string match hold* [get_full_name $cell]] || [get_full_name $input] ne "[get_full_name $cell]/A"} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
            continue
        }
        set delay [expr {[get_property [lindex $points $index] arrival] \
                         - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        set left [expr {$slack - $delay}]
        if {$chosen eq "" || $left < [lindex $chosen 1]} {
            set chosen [list [get_full_name $cell] $left $slack $delay [get_full_name [get_property $path_end endpoint]]]
        }
    }
}

if {$chosen eq ""} {
    puts "hold_buffer: no hold buffer on the worst hold paths"
    exit 1
}
puts [format "hold_buffer %s left %.1f ps slack %.1f ps delay %.1f ps endpoint %s" {*}$chosen]
