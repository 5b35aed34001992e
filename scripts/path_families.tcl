# ----------------------------------------------------------------------------
# path_families.tcl   Worst path of each listed family, one corner
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl

foreach name {FAMILY_DATABASE FAMILY_SDC FAMILY_CORNER FAMILY_LIST FAMILY_CHECKS FAMILY_OUTPUT MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_families: $name is not set"
    }
}
set spef [expr {[info exists ::env(FAMILY_SPEF)] ? $::env(FAMILY_SPEF) : ""}]
foreach file [list $::env(FAMILY_DATABASE) $::env(FAMILY_SDC) $::env(FAMILY_LIST) {*}$spef] {
    if {![file readable $file]} { error "path_families: $file cannot be read" }
}
set corner $::env(FAMILY_CORNER)
set sdc    $::env(FAMILY_SDC)
set output $::env(FAMILY_OUTPUT)
set checks $::env(FAMILY_CHECKS)
foreach check $checks {
    if {$check ni {setup hold}} { error "path_families: unknown check $check" }
}

# ----------------------------------------------------------------------------
# Family list
# ----------------------------------------------------------------------------

# One family a line: name | options | description. Each option takes one
# pattern. Several -from or -to patterns are joined, and each -through is a
# point that the path must pass in turn. A pattern with a slash names pins,
# one that starts with port: names ports, and any other names instances.
set families {}
set handle [open $::env(FAMILY_LIST)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line |]
    if {[llength $fields] != 3} { error "path_families: $::env(FAMILY_LIST):$number: not name | options | description" }
    set name [string trim [lindex $fields 0]]
    set words [regexp -all -inline {\S+} [lindex $fields 1]]
    if {![regexp {^[A-Za-z0-9_]+$} $name] || [llength $words] == 0 || [llength $words] % 2} {
        error "path_families: $::env(FAMILY_LIST):$number: bad name or options"
    }
    foreach {option pattern} $words {
        if {$option ni {-from -through -to}} { error "path_families: $::env(FAMILY_LIST):$number: unknown option $option" }
    }
    lappend families $name $words
}
close $handle
if {![llength $families]} { error "path_families: $::env(FAMILY_LIST) lists no family" }

# ----------------------------------------------------------------------------
# Corner libraries and layout
# ----------------------------------------------------------------------------

read_corner_libraries path_families $corner
read_db $::env(FAMILY_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Without a SPEF the database is timed as the placement stage times it, with
# its wire estimate and ideal clocks. With one, as sign-off reads a routed
# layout: parasitics, constraints with propagated clocks, then the
# parasitics again, because the reduced net models built while the
# constraints asked for arrivals are kept otherwise.
if {$spef eq ""} {
    source flow/settings.tcl
    # The placement stage's timing set-up reads the constraints named by FUNC_SDC
    set ::env(FUNC_SDC) $sdc
    source flow/timing_setup.tcl
    estimate_parasitics -placement
    set parasitics placement
} else {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    set parasitics extracted
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set facts [open $output.tsv w]

emit session $corner $parasitics [file normalize $::env(FAMILY_DATABASE)] [file normalize $sdc] \
    [expr {$spef eq "" ? "" : [file normalize $spef]}] [join $checks ,]
foreach clock [all_clocks] {
    emit clock [get_full_name $clock] [ps [$clock period]] [get_property $clock is_propagated]
}
foreach {check side} {setup max hold min} {
    if {$check ni $checks} continue
    sta::with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp {worst slack \S+ (\S+)} $text -> worst]} { error "path_families: no worst $check slack" }
    emit worst $check $worst
}

# Driven nets without parasitics would be timed as ideal wires
if {$spef ne ""} {
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
        }
    }
    if {$missing} { error "path_families: $missing driven nets have no parasitics in $spef" }
}

# ----------------------------------------------------------------------------
# Launch clock and family objects
# ----------------------------------------------------------------------------

# Clock arrival at the pin that launches the path: the register clock pin
# of the start instance with an arc to the start pin. A register file has
# two clock pins, and only the read clock reaches the read data. An ideal
# clock arrives at no latency, whatever the pin's own arrival says.
proc launch_arrival {end side} {
    set pin [get_property $end startpoint]
    if {[is_port $pin]} { return "" }
    if {![get_property [get_property $end startpoint_clock] is_propagated]} { return 0.0000 }
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
        if {![get_property $clock_pin is_register_clock]} continue
        if {[catch {get_timing_edges -from $clock_pin -to $pin} edges] || ![llength $edges]} continue
        return [format %.4f [get_property $clock_pin arrival_${side}_rise]]
    }
    return ""
}

proc objects_of {pattern} {
    if {[string match port:* $pattern]} { return [get_ports -quiet [string range $pattern 5 end]] }
    if {[string first / $pattern] >= 0} { return [get_pins -quiet $pattern] }
    return [get_cells -quiet $pattern]
}

# ----------------------------------------------------------------------------
# Families
# ----------------------------------------------------------------------------

file mkdir $output
foreach {family words} $families {
    set from {}
    set to {}
    set through {}
    set matched 1
    foreach {option pattern} $words {
        set objects [objects_of $pattern]
        emit pattern $family $option $pattern [llength $objects]
        if {![llength $objects]} {
            set matched 0
            continue
        }
        switch -- $option {
            -from    { lappend from {*}$objects }
            -to      { lappend to {*}$objects }
            -through { lappend through -through $objects }
        }
    }
    if {!$matched} continue
    set selection $through
    if {[llength $from]} { lappend selection -from $from }
    if {[llength $to]} { lappend selection -to $to }

    foreach {check delay side} {setup max max hold min min} {
        if {$check ni $checks} continue
        if {[catch {find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack} ends] || ![llength $ends]} {
            emit nopath $family $check
            continue
        }
        set end [lindex $ends 0]
        foreach other $ends {
            if {[$other slack] < [$end slack]} { set end $other }
        }
        set failing 0
        foreach other [find_timing_paths -path_delay $delay {*}$selection -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max 0] {
            if {[$other slack] < 0} { incr failing }
        }
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        emit path $family $check [get_full_name $start_pin] [get_full_name $end_pin] [ps [$end slack]] \
            [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]] \
            [ps [$end target_clk_time]] [ps [$end target_clk_delay]] [ps [$end crpr]] \
            [launch_arrival $end $side] [$end check_role] \
            [instance_of $start_pin] [master_of $start_pin] [is_macro $start_pin] \
            [instance_of $end_pin] [master_of $end_pin] [is_macro $end_pin] $failing
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            emit point $family $check [get_full_name $pin] [get_property $pin direction] \
                [instance_of $pin] [master_of $pin] [format %.4f [get_property $point arrival]]
        }
        report_checks -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 3 > $output/$family.$check.rpt
    }
}

# ----------------------------------------------------------------------------
# Failing endpoints, for grouping by unit
# ----------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
    if {$check ni $checks} continue
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] >= 0} continue
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        emit failing $check [instance_of $start_pin] [instance_of $end_pin] [ps [$end slack]] \
            [get_full_name $start_pin] [get_full_name $end_pin]
    }
}

emit end
close $facts
puts "path_families: $corner written to $output.tsv"
