# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off timing view and abstract
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded, because a timing view written
# beside other corners can take the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef -corner $corner $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name [file tail $stage_output] -cell_name $top $stage_output.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole block, M8 and M9 included,
# because they carry the block's own supply mesh.
if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
