# ----------------------------------------------------------------------------
# ir_placed.tcl  Static drop estimate on a placed database
# ----------------------------------------------------------------------------

# The sign-off's drop analysis needs a routed database, so a grid is judged
# before routing with this estimate: the workload's activity from an earlier
# sign-off run, placement parasitics, and the bump points of the sign-off
# configuration as sources. On run 10 it read 1.43 times the sign-off's
# figure on the final database, and 1.35 times that figure on the tree's
# database.

set odb_file      $::env(KATUN_IR_ODB)
set activity_file $::env(KATUN_IR_ACTIVITY)
set sources_file  $::env(KATUN_IR_SOURCES)
set net_name      $::env(KATUN_IR_NET)
set voltage_file  $::env(KATUN_IR_VOLTAGES)
foreach file [list $odb_file $activity_file $sources_file $::env(KATUN_IR_SDC)] {
    if {![file readable $file]} {
        error "ir_placed.tcl: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [glob $lib_dir/*TT*.lib*] {
    if {[regexp {(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_TT} $lib]} {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
read_sdc $::env(KATUN_IR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
source $activity_file
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr annotated
    }
}
if {$annotated == 0} {
    error "ir_placed.tcl: no pin of the database is in $activity_file"
}
puts "KATUN ir annotated_pins $annotated"
report_power

# ----------------------------------------------------------------------------
# Grid resistance and loads
# ----------------------------------------------------------------------------
# Sheet resistance in ohm per square and cut resistance in ohm per cut. The
# technology LEF gives none, and these are the values that the sign-off's
# analysis states in its log.
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
                      V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401
                      V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Macros carry the power that the specification adds to them for IR
set added [dict create fakeram_256x64 2.0e-3 fakeregfile_128x64 1.5e-3]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $added $master]} {
        continue
    }
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$power + [dict get $added $master]}]
}

# ----------------------------------------------------------------------------
# Bump points as the only sources
# ----------------------------------------------------------------------------
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]

set handle [open $sources_file]
set lines [split [read $handle] "\n"]
close $handle
set units [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $units)}]
set inside 0
set count 0
foreach line $lines {
    if {[string match "sources.$net_name =*" $line]} {
        set inside 1
    } elseif {$inside && [string trim $line] eq "\]"} {
        set inside 0
    } elseif {$inside && [regexp {\["(M9)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
        incr count
    }
}
if {$count == 0} {
    error "ir_placed.tcl: no source of $net_name in $sources_file"
}
$pin setPlacementStatus FIRM
puts "KATUN ir sources $count"

analyze_power_grid -net $net_name -voltage_file $voltage_file
