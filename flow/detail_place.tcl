# ----------------------------------------------------------------------------
# detail_place.tcl   Repair, legal placement and placement timing
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/timing_setup.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info exists spare_cell_pitch]} { source flow/spare_cells.tcl }

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
sta::with_output_to_variable setup_issues { check_setup -verbose }
if {[string trim $setup_issues] ne ""} {
    puts $setup_issues
    error "detail_place: the constraints leave paths untimed"
}

set reports $flow_dir/reports
file mkdir $reports

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/7_place_wns.rpt
report_tns -digits 1 >> $reports/7_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/7_place_electrical.rpt

# Threshold voltage mix of the standard cells
set vt_counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr vt_counts [dict get {R RVT L LVT SL SLVT} $flavor]
    }
}
set cell_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set handle [open $reports/7_place_vt.rpt w]
dict for {flavor count} $vt_counts {
    puts $handle [format "%-5s %7d %6.1f%%" $flavor $count [expr {100.0 * $count / $cell_total}]]
}
close $handle

# The latest endpoints grouped by the modules at the two ends of their paths,
# so that each group points at one stretch of RTL.
proc module_of {pin} {
    if {[get_property $pin is_port]} { return "(port)" }
    set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
    set cut [string last . $name]
    expr {$cut < 0 ? "(top)" : [string range $name 0 [expr {$cut - 1}]]}
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set key [list [module_of [$path startpoint]] [module_of [$path endpoint]]]
    set slack [$path slack]
    lassign [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 0 1}}] count failing worst
    dict set groups $key [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
}
set handle [open $reports/7_place_modules.rpt w]
puts $handle [format "%-9s %-8s %-8s %-32s %s" worst_ps failing latest from to]
set rows [lmap {key value} $groups {list {*}$key {*}$value}]
foreach row [lrange [lsort -real -index 4 $rows] 0 39] {
    lassign $row from to count failing worst
    puts $handle [format "%-9.1f %-8d %-8d %-32s %s" [expr {$worst * 1e12}] $failing $count $from $to]
}
close $handle

write_db $stage_output.odb
write_def $stage_output.def
