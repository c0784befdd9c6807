# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its SDFH scan twin
# ----------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pin lists, so swapMaster refuses them. Each
# flop is rebuilt under its own name with its nets, and SE joins scan_en.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 101 "scan_en drives nothing, so the scan flops have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    utl::error FLW 102 "$left flops have no scan twin"
}
utl::info FLW 103 "$swapped flops swapped to SDFH"
