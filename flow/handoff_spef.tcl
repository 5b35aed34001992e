# ----------------------------------------------------------------------------
# handoff_spef.tcl   Hand-off parasitics of the routed layout
# ----------------------------------------------------------------------------

# The open extractor is used here because the router's own extraction of
# the same DEF came out with about 10% more wire capacitance than
# sign-off's, which moved setup slack by about 4 ps. This one, with the
# kit's rules and via resistances, gives sign-off's parasitics. A library
# is read first for the units of the kit's RC settings.
read_liberty [lindex $::env(SLOW_LIBS) 0]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Via resistances of the kit, which the technology LEF leaves out
source $::env(RC_TCL)

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
