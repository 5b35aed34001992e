# ----------------------------------------------------------------------------
# worst_paths.tcl   Worst paths and net transitions at one corner
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl

foreach name {PATHS_DATABASE PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_MODE PATHS_OUTPUT MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "worst_paths: $name is not set"
    }
}
foreach name {PATHS_DATABASE PATHS_SPEF PATHS_SDC} {
    if {![file readable $::env($name)]} { error "worst_paths: $name $::env($name) cannot be read" }
}
set corner  $::env(PATHS_CORNER)
set mode    $::env(PATHS_MODE)
set output  $::env(PATHS_OUTPUT)
set path_count 10

# ----------------------------------------------------------------------------
# Corner libraries and layout
# ----------------------------------------------------------------------------

read_corner_libraries worst_paths $corner
read_db $::env(PATHS_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and mode constraints
# ----------------------------------------------------------------------------

# As at sign-off, the constraints are read over the extracted wiring, since
# they take the port reference from the mean clock arrival. The parasitics
# are read once more after them, because the timer keeps the reduced net
# models that it built while the constraints asked for arrivals.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set facts [open $output.tsv w]

emit session $corner $mode [file normalize $::env(PATHS_DATABASE)] [file normalize $::env(PATHS_SPEF)] \
    [file normalize $::env(PATHS_SDC)]
foreach clock [all_clocks] {
    emit clock [get_full_name $clock] [ps [$clock period]]
}

# Output pins that drive nothing carry no parasitics and are left out
report_parasitic_annotation -report_unannotated > $output.annotation
set missing 0
set handle [open $output.annotation]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} { error "worst_paths: unannotated driver $pin_name is not in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr missing
        emit unannotated $pin_name [get_full_name $net]
    }
}
close $handle
if {$missing} { error "worst_paths: $missing driven nets have no parasitics in $::env(PATHS_SPEF)" }

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Arrival at the clock pin of the instance that launches the path
proc launch_arrival {pin side} {
    if {[is_port $pin]} { return "" }
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $clock_pin is_register_clock]} {
            return [format %.4f [get_property $clock_pin arrival_${side}_rise]]
        }
    }
    return ""
}

foreach {delay check side} {max setup max min hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "worst_paths: no $check path found" }
    report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -format json > $output.$check.json
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $output.$check.rpt

    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start_name [get_full_name $start_pin]
        set end_name [get_full_name $end_pin]
        emit path $check $start_name $end_name [ps [$end slack]] [ps [$end data_arrival_time]] \
            [ps [$end data_required_time]] [ps [$end margin]] [ps [$end target_clk_time]] \
            [ps [$end target_clk_delay]] [launch_arrival $start_pin $side] [$end check_role] \
            [instance_of $start_pin] [master_of $start_pin] [is_macro $start_pin] \
            [instance_of $end_pin] [master_of $end_pin] [is_macro $end_pin]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            emit point $check $end_name [get_full_name $pin] [get_property $pin direction] \
                [instance_of $pin] [master_of $pin] [format %.4f [get_property $point arrival]]
        }
    }
}

# ----------------------------------------------------------------------------
# Net transitions
# ----------------------------------------------------------------------------

# Scan enable is constant by case analysis in both modes, but its tree is a
# data net that must meet the transition limit, so the census lifts it.
unset_case_analysis [get_ports scan_en]

proc named_unit {name} {
    set name [string map {\\ ""} $name]
    set cut [string last . $name]
    if {$cut < 0} { return "" }
    set unit [string range $name 0 [expr {$cut - 1}]]
    regsub {\.u_ram$} $unit {} unit
    return $unit
}

# Synthesis keeps hierarchical names on registers, clock gates and macros
# only. A net driven by other logic is given the units of the named
# instances that its loads reach within a few cells, or failing that, of
# those that its driver is reached from.
proc nearest_units {net forward} {
    set units [dict create]
    set seen [dict create]
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] && ![dict size $units]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set input [expr {[$iterm getIoType] eq "INPUT"}]
                if {$input != $forward} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set unit [named_unit $name]
                if {$unit ne ""} {
                    dict incr units $unit
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_input [expr {[$other getIoType] eq "INPUT"}]
                    if {$other_input == $forward} continue
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && ![$other_net isSpecial]} { lappend next $other_net }
                }
            }
        }
        set frontier [lrange $next 0 400]
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $units]
    join [lmap {unit count} [lrange $ranked 0 5] {string cat $unit : $count}] ,
}

set floor 60.0
set data_count 0
set clock_count 0
set worst_data {0 ""}
set worst_clock {0 ""}
set wire_capacitance 0.0
foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} continue
    set net_name [$db_net getName]
    set net [get_nets -quiet $net_name]
    if {$net eq ""} continue
    set wire_capacitance [expr {$wire_capacitance + [get_property $net wire_capacitance]}]
    set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {[llength $pins] < 2} continue

    set slew 0.0
    set worst_pin ""
    set clocked 0
    set driver ""
    set loads 0
    foreach pin $pins {
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set worst_pin $pin
        }
        if {[llength [get_property $pin clocks]]} { set clocked 1 }
        set port [is_port $pin]
        set direction [get_property $pin direction]
        if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
            set driver $pin
        } else {
            incr loads
        }
    }
    if {$clocked} {
        incr clock_count
        if {$slew > [lindex $worst_clock 0]} { set worst_clock [list $slew $net_name] }
    } else {
        incr data_count
        if {$slew > [lindex $worst_data 0]} { set worst_data [list $slew $net_name] }
    }
    if {$slew < $floor} continue

    if {$driver eq ""} { error "worst_paths: net $net_name has no driver" }
    set driver_name [get_full_name $driver]
    set driver_instance [instance_of $driver]
    set unit [named_unit $driver_instance]
    set found named
    if {[is_port $driver]} {
        set unit "(port)"
        set found port
    } elseif {$unit eq ""} {
        set unit [nearest_units $db_net 1]
        set found loads
        if {$unit eq ""} {
            set unit [nearest_units $db_net 0]
            set found drivers
        }
        if {$unit eq ""} { set found none }
    }
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    emit net [expr {$clocked ? "clock" : "data"}] $net_name [format %.2f $slew] [get_full_name $worst_pin] \
        $driver_name [master_of $driver] [is_macro $driver] [format %.2f [get_property $driver slew_max]] \
        $loads [format %.2f $length] [format %.3f [get_property $net capacitance]] \
        [format %.3f [get_property $net wire_capacitance]] [format %.2f [get_property $driver slack_max]] $found $unit
}
emit nets data $data_count {*}$worst_data
emit nets clock $clock_count {*}$worst_clock
emit wire_capacitance [format %.3f $wire_capacitance]
if {!$data_count || !$clock_count} { error "worst_paths: the census found no data or no clock nets" }

close $facts
puts "worst_paths: $corner $mode written to $output.tsv"
