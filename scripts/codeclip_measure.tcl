# ----------------------------------------------------------------------------
# codeclip_measure.tcl   Output pixel register boundaries at one corner
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl

foreach name {MEASURE_DATABASE MEASURE_SPEF MEASURE_SDC MEASURE_CORNER MEASURE_OUTPUT MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "codeclip_measure: $name is not set"
    }
}
set corner $::env(MEASURE_CORNER)
set output $::env(MEASURE_OUTPUT)

read_corner_libraries codeclip_measure $corner
read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Constraints over the extracted wiring, read as the path records read them
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
read_spef $::env(MEASURE_SPEF)

set facts [open $output w]
emit session $corner [file normalize $::env(MEASURE_DATABASE)]

# ----------------------------------------------------------------------------
# Net facts
# ----------------------------------------------------------------------------

# Routed length of a net's wires, in um
proc wire_length {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "codeclip_measure: no net $net_name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    expr {double([$wire getLength]) / $::dbu}
}

proc place_of {instance_name} {
    set inst [$::block findInst $instance_name]
    lassign [$inst getLocation] x y
    list [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double($y) / $::dbu}]]
}

# Driver, load (fF), wire length (um) and worst transition (ps) of a pin's
# net. Times and capacitances are in the constraints' units, ps and fF.
proc net_facts {kind bit pin_name} {
    set pin  [get_pins $pin_name]
    set net  [get_nets -of_objects $pin]
    set name [get_full_name $net]
    set driver ""
    set loads {}
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
            set driver $net_pin
        } else {
            lappend loads [get_full_name $net_pin]@[join [place_of [instance_of $net_pin]] :]
        }
    }
    if {$driver eq ""} { error "codeclip_measure: net $name has no driving pin" }
    set driver_name [get_full_name $driver]
    set capacitance [get_property $net capacitance]
    set slew 0.0
    foreach net_pin [get_pins -of_objects $net] {
        foreach edge {rise fall} {
            set value [get_property $net_pin slew_max_$edge]
            if {$value > $slew} { set slew $value }
        }
    }
    emit net $kind $bit $name $driver_name [master_of $driver] {*}[place_of [instance_of $driver]] \
        [format %.3f $capacitance] [format %.2f [wire_length $name]] [format %.1f $slew] \
        [llength $loads] [join $loads ,]
}

# Worst slack of the paths that start at a register, by endpoint
proc launch_slacks {instance_name min_max} {
    set paths [find_timing_paths -from [get_cells $instance_name] -path_delay $min_max \
                   -group_path_count 100 -endpoint_path_count 1]
    set result {}
    foreach path $paths {
        lappend result [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
    }
    return $result
}

proc capture_slack {pin_name min_max} {
    set paths [find_timing_paths -to [get_pins $pin_name] -path_delay $min_max -group_path_count 1]
    if {[llength $paths] == 0} { error "codeclip_measure: no timed path ends at $pin_name" }
    format %.1f [get_property [lindex $paths 0] slack]
}

# The nets from a register's output through single-input cells (buffers and
# inverters) to the first cells that are not
proc follow_chain {kind bit pin_name} {
    set pending [list $pin_name]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        net_facts $kind $bit $driver
        set net [get_nets -of_objects [get_pins $driver]]
        foreach load [get_pins -of_objects $net] {
            if {[get_property $load direction] ne "input"} continue
            set instance [instance_of $load]
            set inputs  [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"]
            set outputs [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == output"]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend pending [get_full_name $outputs]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Output pixel registers
# ----------------------------------------------------------------------------

set min_max [expr {$corner eq "FF" ? "min" : "max"}]
for {set bit 0} {$bit < 16} {incr bit} {
    set register "u_pixel_path.u_enhance.out_pixel\\\[$bit\\\]\$_DFF_P_"
    set instance [get_full_name [get_cells $register]]
    emit register $bit $instance [master_of [get_pins $register/D]] {*}[place_of $instance] \
        capture $min_max [capture_slack $register/D $min_max]
    foreach endpoint [launch_slacks $register $min_max] {
        emit launch $bit {*}$endpoint $min_max
    }
    net_facts d_net $bit [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $register/D]] \
                                            -filter "direction == output"]]
    foreach output [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
        follow_chain q_chain $bit [get_full_name $output]
    }
}

close $facts
puts "codeclip_measure: facts written to $output"
