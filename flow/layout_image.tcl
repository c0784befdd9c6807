# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of the placed or routed design
# ----------------------------------------------------------------------------

set stage [expr {[info exists ::env(KATUN_IMAGE_STAGE)] ? $::env(KATUN_IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Cells, macros and signal wires, without the supply mesh that would cover them
set options {}
foreach layer {M8 M9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
if {$stage eq "3_place"} {
    foreach layer {M5 M6 M7} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width 1280 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    {*}$options \
    $::env(KATUN_IMAGE)
