# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the follow-pins to the M9 bump straps
# ----------------------------------------------------------------------------

source $::env(KATUN_PLAN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 10.8 -offset 2.0

# Dense mesh on the two power-only layers. M8 carries current along the
# strip between bumps of one rail, 100 um apart, and 104 um from the last
# VDD bump to the east edge. Its straps are at the layer's maximum width and
# at the spacing that wide M8 needs, two thirds of the layer in all.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# M9 straps from the plan, one call each, with the offset to the strap's
# centre. Under each bump pad every strap is of the pad's net, so a pad
# never lands on the other rail.
set core_x0 [lindex $::katun_plan(core) 0]
foreach strap $::katun_plan(m9_straps) {
    add_pdn_stripe -grid core -layer M9 -width $::katun_plan(m9_width) -pitch 100 \
        -offset [expr {[dict get $strap x] - $core_x0}] -number_of_straps 1 \
        -nets [dict get $strap net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the cut spacing rule, hence the wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array fails the layout check, hence the wider pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Memory macros
# ----------------------------------------------------------------------------
# Their supply pins are M4 rails across the whole macro, reached by M5 straps
# of their own grid.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
