# ----------------------------------------------------------------------------
# codeclip_transitions.tcl   Driver, load, wire and transition of listed nets
# ----------------------------------------------------------------------------
# Reads one routed database with its extracted parasitics at the slow
# corner and writes, for each net of the list that the database holds, its
# driver, load (fF), routed wire (um) and worst transition (ps) over its
# pins. A listed net that the database lacks is written as absent, so the
# grade's database gives the "before" of the tapped and cut nets.

source scripts/timing_session.tcl

foreach name {TRANSITION_DATABASE TRANSITION_SPEF TRANSITION_SDC TRANSITION_NETS TRANSITION_OUTPUT MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "codeclip_transitions: $name is not set"
    }
}

read_corner_libraries codeclip_transitions SS
read_db $::env(TRANSITION_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_spef $::env(TRANSITION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRANSITION_SDC)
read_spef $::env(TRANSITION_SPEF)

set facts [open $::env(TRANSITION_OUTPUT) w]
emit database [file normalize $::env(TRANSITION_DATABASE)] SS
set handle [open $::env(TRANSITION_NETS)]
set names {}
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names $line
}
close $handle
if {[llength $names] == 0} { error "codeclip_transitions: $::env(TRANSITION_NETS) lists no net" }

foreach name $names {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
        emit absent $name
        continue
    }
    set net [get_nets $name]
    set driver ""
    set slew 0.0
    set loads 0
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
            set driver $net_pin
        } else {
            incr loads
        }
        foreach edge {rise fall} {
            set value [get_property $net_pin slew_max_$edge]
            if {$value > $slew} { set slew $value }
        }
    }
    if {$driver eq ""} { error "codeclip_transitions: net $name has no driving pin" }
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    emit net $name [get_full_name $driver] [master_of $driver] $loads \
        [format %.3f [get_property $net capacitance]] [format %.2f $length] [format %.1f $slew]
}
close $facts
puts "codeclip_transitions: [llength $names] nets written to $::env(TRANSITION_OUTPUT)"
