# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of the placed design
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb

# Cells and macros, without the supply mesh that would cover them
save_image -width 1280 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(KATUN_IMAGE)
