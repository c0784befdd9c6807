# ----------------------------------------------------------------------------
# macro_place.tcl  Bank row and response log macros from the plan
# ----------------------------------------------------------------------------

source $::env(KATUN_PLAN)

set block [ord::get_db_block]

proc place_site {inst site} {
    place_macro -macro_name [$inst getName] -location [list [dict get $site x] [dict get $site y]] \
        -orientation [dict get $site orient]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Counter banks, ordered by the index after "bank" in their path
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [$inst getName]
    set start [string first bank $name]
    set digits [regexp -all -inline {[0-9]+} [string range $name [expr {$start + 4}] end]]
    if {$start < 0 || [llength $digits] != 1} {
        utl::error FLW 121 "bank index not found in $name"
    }
    dict set banks [scan [lindex $digits 0] %d] $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 122 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
foreach site $::katun_plan(banks) {
    place_site [dict get $banks [dict get $site index]] $site
}

# ----------------------------------------------------------------------------
# Response log macros
# ----------------------------------------------------------------------------
foreach role {log_prefix log_info} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"
            && [string first $role [$inst getName]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 123 "expected one fakeregfile_128x64 named $role, found [llength $found]"
    }
    place_site [lindex $found 0] [dict get $::katun_plan(logs) $role]
}
