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
# What a path keeps once its hold buffers are gone is its slack less their
# delays, and every hold buffer of the path is taken. Hold buffers are the
# resizer's (hold*) and the ECO stage's (eco_holdbuf_*). After the ECO
# stage's hold repair to 16 ps, no path among the 500 worst kept less than
# +9.3 ps without its buffers, so 5,000 paths are searched. A buffer next to a port is passed over, since its
# output net can't take the input net's name.
set chosen ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set buffers {}
    set removed 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        set input  [get_property [lindex $points [expr {$index - 1}]] pin]
        set output [get_property [lindex $points $index] pin]
        if {[get_property $output is_port]} {
            continue
        }
        set cell [get_cells -of_objects $output]
        set name [get_full_name $cell]
        if {!([string match hold* $name] || [string match eco_holdbuf_* $name]) ||
            [get_full_name $input] ne "$name/A"} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
            continue
        }
        lappend buffers $name
        set removed [expr {$removed + [get_property [lindex $points $index] arrival] \
                           - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
    if {[llength $buffers] == 0} {
        continue
    }
    set left [expr {$slack - $removed}]
    if {$chosen eq "" || $left < [lindex $chosen 1]} {
        set chosen [list [join $buffers ,] $left $slack $removed [get_full_name [get_property $path_end endpoint]]]
    }
}

if {$chosen eq ""} {
    puts "hold_buffer: no hold buffer on the worst hold paths"
    exit 1
}
puts [format "hold_buffer %s left %.1f ps slack %.1f ps delay %.1f ps endpoint %s" {*}$chosen]
