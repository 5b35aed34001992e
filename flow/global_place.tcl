# ----------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/timing_setup.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers and missing port delays. The
# scan inputs are left out here, because the chains are stitched only after
# this placement.
sta::with_output_to_variable setup_issues { check_setup -verbose }
set issues {}
foreach line [split $setup_issues \n] {
    if {[string trim $line] eq "" || [regexp {/SI$} [string trim $line]]} continue
    lappend issues $line
}
if {[llength [lsearch -all -regexp $issues {^\s+\S}]]} {
    puts [join $issues \n]
    error "global_place: the constraints leave paths untimed"
}

# Macros inside the core, apart, fixed and in R0 or MY
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global_place: macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "global_place: macro [$inst getName] is [$inst getOrient], [$inst getPlacementStatus]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "global_place: macros [$inst getName] and $other overlap"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on a supply net
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "global_place: unconnected supply pins: [lrange $floating 0 9]"
}

write_db $stage_output.odb
write_def $stage_output.def
