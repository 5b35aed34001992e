# ----------------------------------------------------------------------------
# routed_picture.tcl   Image of the routed layout
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

# Supply straps and fill hidden, so that the signal and clock wiring shows
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(FLOW_DIR)/routed.png
