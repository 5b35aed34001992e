# ----------------------------------------------------------------------------
# reports.tcl   Timing and area reports shared by later stages
# ----------------------------------------------------------------------------

set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------

# One line a corner with setup and hold WNS and TNS, printed and written to
# STAGE_timing.rpt, with the worst paths of each corner beside it.
proc report_stage_timing {stage} {
    global reports
    set lines [list [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/${stage}_hold_$corner.rpt
    }
    set handle [open $reports/${stage}_timing.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts "$stage timing (ps)\n[join $lines \n]"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.rpt

    # Sign-off checks slew on the scan enable nets too, which the mode's case
    # analysis hides here, so they are checked with it lifted for a moment.
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -violators -digits 1 > $reports/${stage}_electrical_scan_en.rpt
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock arrivals midway between early and late, as the port budgets take
# them, at the registers and at the memories, then the timer's own reports.
proc report_stage_clock {stage} {
    global reports
    set lines [list [format "%-6s %-9s %8s %8s %8s %8s" corner sinks min mean max spread]]
    dict for {corner pins} [::clock_arrival::sinks clk_core] {
        set groups [dict create registers {} memories {}]
        dict for {pin arrival} $pins {
            set memory [[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]
            dict lappend groups [expr {$memory ? "memories" : "registers"}] $arrival
        }
        dict for {group arrivals} $groups {
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%-6s %-9s %8.1f %8.1f %8.1f %8.1f" $corner $group $low \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
        }
    }
    set handle [open $reports/${stage}_clock.rpt w]
    puts $handle "clock arrivals (ps)\n[join $lines \n]\n"
    close $handle
    puts "$stage clock arrivals (ps)\n[join $lines \n]"
    report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_skew -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt
}

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------

# Standard cells without taps and fill, against the hold buffers, which the
# clock tree stage marks with the property hold_buffer.
proc report_stage_area {stage} {
    global reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cell_count 0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[odb::dbIntProperty_find $inst hold_buffer] ne "NULL"} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set lines [list \
        [format "%-20s %10d" "standard cells" $cell_count] \
        [format "%-20s %10.1f" "cell area um2" $cell_area] \
        [format "%-20s %10d" "hold buffers" $hold_count] \
        [format "%-20s %10.1f" "hold buffer um2" $hold_area] \
        [format "%-20s %9.2f%%" "hold buffer share" [expr {100.0 * $hold_area / $cell_area}]]]
    set handle [open $reports/${stage}_area.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts "$stage area\n[join $lines \n]"
}
