# ----------------------------------------------------------------------------
# layout_hooks.tcl   Layout steps that need the layout tool's own commands
# ----------------------------------------------------------------------------
# A layout stage sources this file (LAYOUT_HOOKS in tools.mk) and calls the
# procedures below, so that the stages keep to OpenROAD's commands. A tool
# without such a command must stop here with an error, never go on without
# the step.

# hold_net_layers LAYERS NETS
#   Keeps the global and the detailed router to the routing layers LAYERS
#   (such as M2-M5) on each of NETS, by laypnr's set_net_routing. Pin access
#   may leave the range, by laypnr's rule; the other nets keep the layers of
#   set_routing_layers.
proc hold_net_layers {layers nets} {
    if {[llength $nets] == 0} { error "hold_net_layers: no nets given" }
    set_net_routing -layers $layers $nets
}
