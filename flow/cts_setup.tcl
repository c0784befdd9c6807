# ----------------------------------------------------------------------------
# cts_setup.tcl  Clock wire estimate and sink count before the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wire at 51 ohm/um. Clock nets are routed from
# M4 up, so the tree is sized for M5 (19 ohm/um) to avoid buffering for a
# wire almost three times too resistive.
set_wire_rc -clock -layer M5

# Sinks of each clock root
set block [ord::get_db_block]
foreach clock_port {core_clk host_clk} {
    set counts [dict create register 0 gate 0 macro 0 other 0]
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[string match ICG* [$master getName]]} {
            dict incr counts gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            dict incr counts register
        } else {
            dict incr counts other
        }
    }
    puts "KATUN root $clock_port $counts"
}

source $::env(FLOW_DIR)/clock_tree.tcl
