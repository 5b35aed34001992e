# ----------------------------------------------------------------------------
# clock_report.tcl   Clock and scan enable tree figures, one corner
# ----------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl

# The constraints come after the extracted parasitics, as in sign-off, so
# that the port budgets take their reference register from the routed tree.
# The parasitics are read once more, as in the hold repair stage, because
# the port loads that the constraints set are timed wrongly until then.
read_spef -corner $corner $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(CLOCK_FIGURES) w]

if {![get_property [get_clocks clk_core] is_propagated]} {
    error "clock_report: clk_core is not propagated"
}

proc record {args} {
    puts $::output [join $args \t]
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "clock_report: [$inst getName] drives no net"
}

# buffer, inverter, gate (clock gate), flop or cell
proc cell_kind {inst} {
    set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq ""} { return cell }
    if {[get_property $lib_cell is_buffer]} { return buffer }
    if {[get_property $lib_cell is_inverter]} { return inverter }
    if {[get_property $lib_cell is_clock_gate]} { return gate }
    set clock_pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
    if {[llength $clock_pins]} { return flop }
    return cell
}

# Arrival of a pin or port, in ps, early or late and rise or fall
proc arrival {object side edge} {
    set value [get_property $object arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_report: no $side $edge arrival at [get_full_name $object]"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each net is walked from the port through buffers, inverters and clock
# gates, with the number of cells crossed and the nearest gate above it.
set clock_port [get_ports clk_core]
set clock_nets {}
set leaf_nets [dict create]
set sinks {}
set frontier [list [[$block findBTerm clk_core] getNet] 0 - 0]
while {[llength $frontier]} {
    set next {}
    foreach {net level gate inverted} $frontier {
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {[[$inst getMaster] isBlock]} { set kind memory }
            switch $kind {
                buffer - inverter - gate {
                    if {$kind eq "gate" && ![get_property [sta_pin $iterm] is_clock]} {
                        record other [get_full_name [sta_pin $iterm]] $level
                        continue
                    }
                    set fanout [llength [[output_net $inst] getITerms]]
                    record cell [$inst getName] [[$inst getMaster] getName] $kind [expr {$level + 1}] \
                        {*}[location $inst] [expr {$fanout - 1}] $gate
                    lappend next [output_net $inst] [expr {$level + 1}] \
                        [expr {$kind eq "gate" ? [$inst getName] : $gate}] \
                        [expr {$kind eq "inverter" ? !$inverted : $inverted}]
                }
                flop - memory {
                    if {$kind eq "flop" && ![get_property [sta_pin $iterm] is_register_clock]} {
                        record other [get_full_name [sta_pin $iterm]] $level
                        continue
                    }
                    dict set leaf_nets [$net getName] 1
                    lappend sinks [list [sta_pin $iterm] [expr {$kind eq "flop" ? "register" : "memory"}] \
                        $level $gate $inverted [$inst getName] {*}[location $inst]]
                }
                default {
                    record other [get_full_name [sta_pin $iterm]] $level
                }
            }
        }
    }
    set frontier $next
}

# Insertion delay from the port, midway between the early and late arrival
set port_arrival [expr {([arrival $clock_port min rise] + [arrival $clock_port max rise]) / 2.0}]
record port clk_core $port_arrival
set counts [dict create register 0 memory 0]
foreach sink $sinks {
    lassign $sink pin kind level gate inverted inst x y
    set early [expr {[arrival $pin min rise] - $port_arrival}]
    set late [expr {[arrival $pin max rise] - $port_arrival}]
    record sink [get_full_name $pin] $kind $level $gate $inverted $inst $x $y \
        [format %.2f $early] [format %.2f $late] [format %.2f [expr {($early + $late) / 2.0}]]
    dict incr counts $kind
}
dict for {kind count} $counts {
    if {!$count} { error "clock_report: no $kind clock pin found under clk_core" }
}

# ----------------------------------------------------------------------------
# Clock wiring by layer
# ----------------------------------------------------------------------------

# Leaf nets drive register or memory clock pins, trunk nets only tree cells
set lengths [dict create]
set net_counts [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "clock_report: clock net [$net getName] has no routing" }
    set class [expr {[dict exists $leaf_nets [$net getName]] ? "leaf" : "trunk"}]
    dict incr net_counts $class
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
                dict incr lengths "$class $layer" [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
}
if {![dict size $lengths]} { error "clock_report: the clock nets carry no wire" }
dict for {class count} $net_counts {
    record nets $class $count
}
dict for {key length} $lengths {
    record wire {*}$key [format %.2f [expr {double($length) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Memory paths
# ----------------------------------------------------------------------------

# Worst setup and hold slack into each memory and out of it
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return "" }
    set end [lindex $ends 0]
    list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

set memory_clocks [dict create]
foreach sink $sinks {
    lassign $sink pin kind level gate inverted inst
    if {$kind eq "memory"} { dict lappend memory_clocks $inst $pin }
}
dict for {inst pins} $memory_clocks {
    foreach direction {to from} {
        set objects [expr {$direction eq "to" ? [list -to [get_cells $inst]] : [list -from $pins]}]
        foreach side {max min} {
            set worst [worst_path $side {*}$objects]
            if {$worst eq ""} { error "clock_report: no $side path $direction $inst" }
            record memory_path $inst $direction $side {*}$worst
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set enable_port [get_ports scan_en]
set enable_loads {}
set frontier [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $frontier]} {
    set next {}
    foreach {net level} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind in {buffer inverter}} {
                set fanout [llength [[output_net $inst] getITerms]]
                record enable_cell [$inst getName] [[$inst getMaster] getName] $kind [expr {$level + 1}] \
                    {*}[location $inst] [expr {$fanout - 1}]
                lappend next [output_net $inst] [expr {$level + 1}]
            } else {
                lappend enable_loads [list [sta_pin $iterm] $kind $level]
            }
        }
    }
    set frontier $next
}
if {![llength $enable_loads]} { error "clock_report: scan_en reaches no pin" }

# Both modes hold scan_en constant, so no path from it is timed. The case
# analysis is lifted here and the port given an input delay of zero, which
# makes the setup and hold slack from it a measure of how far ahead of a
# capture edge, and how long after it, the port must be steady.
unset_case_analysis $enable_port
set_input_delay 0 -clock clk_core $enable_port

set port_late [tcl::mathfunc::max [arrival $enable_port max rise] [arrival $enable_port max fall]]
set port_early [tcl::mathfunc::min [arrival $enable_port min rise] [arrival $enable_port min fall]]
foreach load $enable_loads {
    lassign $load pin kind level
    set late [expr {max([arrival $pin max rise], [arrival $pin max fall]) - $port_late}]
    set early [expr {min([arrival $pin min rise], [arrival $pin min fall]) - $port_early}]
    record enable_load [get_full_name $pin] $kind $level [format %.2f $early] [format %.2f $late]
}
foreach side {max min} {
    set worst [worst_path $side -from $enable_port]
    if {$worst eq ""} { error "clock_report: no $side path from scan_en" }
    record enable_path $side {*}$worst
}
record period [get_property [get_clocks clk_core] period]

close $output
puts "clock_report: $corner, [dict get $counts register] register and [dict get $counts memory] memory clock pins, [llength $enable_loads] scan enable pins"
