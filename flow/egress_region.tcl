# ----------------------------------------------------------------------------
# egress_region.tcl  Egress and response builder region under their pins
# ----------------------------------------------------------------------------

if {!$::env(KATUN_EGRESS_REGION)} {
    return
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(KATUN_MACRO_HALO) * $units)}]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# The egress FIFO and the response builder by module path, and the host-side
# registers by clock domain.
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_egress|u_builder)\.} [$inst getName]]} {
        dict set members [$inst getName] 1
    }
}
set module_count [dict size $members]

set host_clock [[$block findBTerm host_clk] getNet]
foreach iterm [$host_clock getITerms] {
    dict set members [[$iterm getInst] getName] 1
}
set domain_count [expr {[dict size $members] - $module_count}]

# Synthesis names its own gates without a module path. A gate joins when
# most of the cells on its signal nets are members already. Nets of more
# than 40 pins (selects, resets) say nothing about where a gate belongs.
for {set pass 0} {$pass < 3} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $members $name] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inside 0
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name} {
                    incr total
                    if {[dict exists $members $other_name]} {
                        incr inside
                    }
                }
            }
        }
        if {$total > 0 && 2 * $inside > $total} {
            lappend joined $name
        }
    }
    foreach name $joined {
        dict set members $name 1
    }
}
set glue_count [expr {[dict size $members] - $module_count - $domain_count}]

set area 0.0
foreach name [dict keys $members] {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ----------------------------------------------------------------------------
# Box
# ----------------------------------------------------------------------------
# Below the bank row's halo and flush with the row's east end, as wide as the
# members need at the placement density. The south band between the log
# macros and the region keeps the counter store's retire queue and ALU: with
# the region against the log macros they were pushed into the east end and
# global placement lost 273 ps of setup.
set log_east 0
set bank_east 0
set bank_south [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "fakeregfile_128x64"} {
        set log_east [expr {max($log_east, [$box xMax])}]
    } else {
        set bank_east [expr {max($bank_east, [$box xMax])}]
        set bank_south [expr {min($bank_south, [$box yMin])}]
    }
}
if {$log_east == 0 || $bank_east == 0} {
    utl::error FLW 161 "egress region: the log macros and the bank row are not placed"
}
set core [$block getCoreArea]
set y_low  [$core yMin]
set y_high [expr {$bank_south - $halo}]
set width  [expr {round($area / $::env(PLACE_DENSITY) / (double($y_high - $y_low) / $units) * $units)}]
set x_high $bank_east
set x_low  [expr {max($x_high - $width, $log_east + $halo)}]

# gpl places a power domain's group inside its region and keeps the rest
# of the design out of it.
set region [odb::dbRegion_create $block egress_region]
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region egress_group]
foreach name [dict keys $members] {
    $group addInst [$block findInst $name]
}
$group setType POWER_DOMAIN
[odb::dbPowerDomain_create $block egress_domain] setGroup $group

utl::info FLW 162 [format "egress region (%.1f %.1f) to (%.1f %.1f) um: %d cells (%d by module, %d by host_clk, %d gates), %.1f um2" \
    [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] \
    [expr {double($x_high) / $units}] [expr {double($y_high) / $units}] \
    [dict size $members] $module_count $domain_count $glue_count $area]
