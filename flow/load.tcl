# ----------------------------------------------------------------------------
# load.tcl   Libraries, settings and the previous stage's database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/outline.tcl

set flow_dir $::env(FLOW_DIR)
set top      $::env(TOP)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set stage_output $::env(STAGE_OUTPUT)

if {$::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
}
