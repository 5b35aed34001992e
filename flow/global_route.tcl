# ----------------------------------------------------------------------------
# global_route.tcl   Global routing, antennas and routed timing
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory pin columns
# ----------------------------------------------------------------------------

# The register file abstract leaves M4 open beside its pins. Where a pin
# column falls on an M5 track (the R0 banks), the router drops vias onto the
# pins, and their M4 ends break the end-of-line rules against the macro's own
# supply pins. An M5 strip over each pin column leaves only M4 access.
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout [expr {round($pin_column_keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [$box xMax]
    set high [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set low [expr {min($low, [[$iterm getBBox] xMin])}]
        set high [expr {max($high, [[$iterm getBBox] xMax])}]
    }
    odb::dbObstruction_create $block $m5 [expr {$low - $keepout}] [$box yMin] [expr {$high + $keepout}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A route with overflow is kept so that its congestion report can be read.
# The detailed route stage refuses it.
global_route -allow_congestion -verbose -congestion_report_file $reports/9_groute_congestion.rpt
check_antennas -report_file $reports/9_groute_antennas.rpt

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing 9_groute_before_repair

# New and resized cells are routed again at the end of the session. Hold
# buffers added here join those of the clock tree stage.
global_route -start_incremental
repair_design
repair_timing -setup
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { odb::dbIntProperty_create $inst hold_buffer 1 }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing 9_groute
report_stage_clock 9_groute
report_stage_area 9_groute

write_db $stage_output.odb
write_def $stage_output.def
