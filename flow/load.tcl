# ----------------------------------------------------------------------------
# load.tcl   Libraries, settings and the previous stage's database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/outline.tcl

# A revision's own settings
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
    source $::env(STAGE_SETTINGS)
}

set flow_dir $::env(FLOW_DIR)
set top      $::env(TOP)

# Stages from the clock tree on time the slow and fast corners together. The
# memories have one typical view, which serves both.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

set stage_output $::env(STAGE_OUTPUT)

if {$::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
}
