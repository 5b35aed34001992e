# ----------------------------------------------------------------------------
# clock_tree.tcl   Clock tree, scan enable tree and timing repair
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# The platform prices clock wires at a lower layer's resistance. The tree is
# routed on the upper layers, so its estimate takes one of them.
set_wire_rc -clock -layer $clock_wire_layer

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# buffer, inverter, gate (clock gate) or cell
proc cell_kind {inst} {
    set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq ""} { return cell }
    if {[get_property $lib_cell is_buffer]} { return buffer }
    if {[get_property $lib_cell is_inverter]} { return inverter }
    if {[get_property $lib_cell is_clock_gate]} { return gate }
    return cell
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Placement buffers scan_en as a chain some twenty levels deep. Its repeaters
# are taken out, and the loads are split by location into groups level by
# level, so that every scan enable pin is the same few buffers from the port.
set enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set loads {}
set frontier [list $enable_net 0]
while {[llength $frontier]} {
    set next {}
    foreach {net inverted} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch [cell_kind $inst] {
                buffer   { lappend repeaters $inst; lappend next [output_net $inst] $inverted }
                inverter { lappend repeaters $inst; lappend next [output_net $inst] [expr {!$inverted}] }
                default {
                    if {$inverted} { error "clock_tree: [$inst getName] takes scan_en inverted" }
                    lappend loads $iterm
                }
            }
        }
    }
    set frontier $next
}
foreach inst $repeaters {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $loads {
    if {[$iterm getNet] ne $enable_net} { $iterm connect $enable_net }
}

proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

# Leaves drive groups of scan enable pins, and stronger buffers above them
# drive smaller groups, up to one buffer at the port that drives the rest.
set levels 0
while {1} {
    set items {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} { lappend items [list $iterm {*}[location $iterm]] }
    }
    if {[llength $items] <= 1} break
    set stage [expr {min($levels, 1)}]
    set fanout [lindex $scan_enable_fanout $stage]
    foreach group [split_groups $items $fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        if {[llength $items] <= $fanout} {
            set port [[$block findBTerm scan_en] getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
            set y [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]
        }
        insert_buffer -buffer_cell [lindex $scan_enable_buffer $stage] -location [list $x $y] \
            -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
            -buffer_name scan_en_buffer -net_name scan_en_branch
    }
    incr levels
}
puts "clock_tree: scan_en took out [llength $repeaters] repeaters, and drives [llength $loads] pins through $levels levels"

# Both modes hold scan_en constant, and repairs skip its nets and shrink its
# buffers, which they see on no timed path, while sign-off still holds the
# nets to the slew limit. The buffers are held as built, and the slews are
# reported with the case analysis lifted.
set enable_cells {}
set frontier [list $enable_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [cell_kind [$iterm getInst]] ne "buffer"} continue
            lappend enable_cells [$iterm getInst]
            lappend next [output_net [$iterm getInst]]
        }
    }
    set frontier $next
}
set_dont_touch [get_cells [lmap inst $enable_cells {$inst getName}]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off asks for a buffer at every port that switches
buffer_ports

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The memories come off the tree here and are hung on it below, because the
# tree builder would give them a branch of their own, far ahead of the
# registers that talk to them.
set clock_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
foreach iterm $macro_clock_pins { $iterm disconnect }

# A memory behind a clock gate of its own comes off the tree by its gate,
# for the same reason, and the gate is hung on the tree below.
set macro_gate_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [cell_kind $inst] ne "gate"} continue
    foreach load [[output_net $inst] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { dict set macro_gate_pins [$inst getName] $load }
    }
}
dict for {name pin} $macro_gate_pins { [[$block findInst $name] findITerm CLK] disconnect }

# The tree's own cells, where a revision lists them
set tree_options {}
if {[info exists clock_buffers]} { lappend tree_options -buf_list $clock_buffers }

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_options
detailed_placement
report_cts -out_file $reports/8_cts_tree.rpt

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc clock_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Taps: the inputs of tree buffers ahead of any clock gate, with their arrival
set taps {}
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [cell_kind [$iterm getInst]] ne "buffer"} continue
            lappend taps [list $net {*}[location $iterm] [clock_arrival [sta_pin $iterm] slow]]
            lappend next [output_net [$iterm getInst]]
        }
    }
    set frontier $next
}

# The reach grows in steps until a tap comes within the tolerance
proc nearest_tap {x y delay} {
    global taps macro_clock_reach macro_clock_tolerance macro_target
    foreach reach $macro_clock_reach {
        set best ""
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
            set miss [expr {abs($arrival + $delay - $macro_target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $tap
                set best_miss $miss
            }
        }
        if {$best ne "" && $best_miss <= $macro_clock_tolerance} break
    }
    # A corner macro can lie beyond every reach: it then takes the closest
    # tap, and the report shows its arrival.
    if {$best eq ""} {
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        puts "clock_tree: no tree buffer within [lindex $macro_clock_reach end] um of ($x, $y); closest at $best_distance um"
    }
    if {$best eq ""} { error "clock_tree: the tree has no buffer to tap" }
    return $best
}

# Each memory gets a buffer of its own at its clock pins, tapped from the
# tree input nearby whose arrival is the planned lead over the registers,
# less the buffer's delay. That delay is first taken as the lead itself, then
# measured, and the tap is chosen again until it stays.
set mean_arrival [mean_clock_arrival clk_core slow]
set macro_target [expr {$mean_arrival - $macro_clock_early}]
set macro_pins {}
set macro_probes {}
foreach iterm $macro_clock_pins {
    set name [[$iterm getInst] getName]
    dict lappend macro_pins $name $iterm
    if {![dict exists $macro_probes $name]} { dict set macro_probes $name $iterm }
}

# A memory behind clock gates of its own hangs by its gates instead, which
# are placed at its clock pins and sized for their load.
set dbu [$block getDbUnitsPerMicron]
dict for {gate_name pin} $macro_gate_pins {
    set gate [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    lassign [location $pin] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set name [[$pin getInst] getName]
    dict lappend macro_pins $name [$gate findITerm CLK]
    if {![dict exists $macro_probes $name]} { dict set macro_probes $name $pin }
}

set macro_buffers {}
set macro_taps {}
dict for {name pins} $macro_pins {
    set place [location [dict get $macro_probes $name]]
    set tap [nearest_tap {*}$place $macro_clock_early]
    dict set macro_taps $name $tap
    set net [lindex $tap 0]
    foreach iterm $pins { $iterm connect $net }
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -location $place \
        -load_pins [lmap iterm $pins {sta_pin $iterm}] -buffer_name macro_clock_buffer -net_name macro_clock]
    dict set macro_buffers $name [$block findInst [get_full_name $buffer]]
}
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    dict for {name pins} $macro_pins {
        set input [[dict get $macro_buffers $name] findITerm A]
        set probe [dict get $macro_probes $name]
        set delay [expr {[clock_arrival [sta_pin $probe] slow] - [lindex [dict get $macro_taps $name] 3]}]
        set tap [nearest_tap {*}[location $probe] $delay]
        set net [lindex $tap 0]
        if {$tap ne [dict get $macro_taps $name]} {
            dict set macro_taps $name $tap
            $input disconnect
            $input connect $net
            incr moved
        }
    }
    if {!$moved} break
    estimate_parasitics -placement
}

set handle [open $reports/8_cts_macro_clocks.rpt w]
puts $handle [format "%-44s %-6s %9s %9s" pin corner arrival early]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    foreach iterm [concat $macro_clock_pins [dict values $macro_gate_pins]] {
        set arrival [clock_arrival [sta_pin $iterm] $corner]
        puts $handle [format "%-44s %-6s %9.1f %9.1f" [get_full_name [sta_pin $iterm]] $corner $arrival [expr {$mean - $arrival}]]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Left free, repair swapped and resized every tree buffer, after the tree had
# been checked against its skew limit, so the clock network is held as built.
set clock_cells {}
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [cell_kind [$iterm getInst]] ni {buffer gate}} continue
            lappend clock_cells [$iterm getInst]
            lappend next [output_net [$iterm getInst]]
        }
    }
    set frontier $next
}
set_dont_touch [get_cells [lmap inst $clock_cells {$inst getName}]]

# Port budgets count from the mean arrival of the built tree
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage_timing 8_cts_before_repair

repair_timing -setup

set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
set known [dict create]
foreach name $before { dict set known $name 1 }
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        odb::dbIntProperty_create $inst hold_buffer 1
    }
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 8_cts
report_stage_clock 8_cts
report_stage_area 8_cts
puts "clock_tree: [llength $clock_cells] clock network cells and [llength $enable_cells] scan enable buffers held"

write_db $stage_output.odb
write_def $stage_output.def
