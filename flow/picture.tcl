# ----------------------------------------------------------------------------
# picture.tcl   Image of the placed layout
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/7_place.def

# Supply straps and physical cells hidden, so that cells, macros and pins show
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(FLOW_DIR)/placed.png
