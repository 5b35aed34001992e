# ----------------------------------------------------------------------------
# channel_usage.tcl   Contents and routing usage of the macro channels
# ----------------------------------------------------------------------------

foreach name {CHANNEL_DATABASE CHANNEL_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "channel_usage: $name is not set" }
}
if {![file readable $::env(CHANNEL_DATABASE)]} { error "channel_usage: $::env(CHANNEL_DATABASE) cannot be read" }
set command [expr {[info exists ::env(CHANNEL_COMMAND)] ? $::env(CHANNEL_COMMAND) : "make channel_usage"}]

source flow/settings.tcl
read_db $::env(CHANNEL_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

set report {}
proc say {{line ""}} { lappend ::report $line }
proc getdef {dictionary args} {
    set default [lindex $args end]
    set keys [lrange $args 0 end-1]
    expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : $default}
}
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Macros and their pin edges
# ----------------------------------------------------------------------------

proc pin_edge {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        if {([$pin_box xMin] + [$pin_box xMax]) / 2.0 < $middle} { incr west } else { incr east }
    }
    if {$west && $east} { error "channel_usage: [$inst getName] has pins on both vertical edges" }
    expr {$west ? "west" : "east"}
}

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_splat_bank_\d+} $name]} {
        dict lappend groups splat $inst
    } elseif {[regexp {u_slice_bank_\d+} $name]} {
        dict lappend groups slice $inst
    } else {
        error "channel_usage: macro $name is neither a splat nor a slice bank"
    }
    dict set edges $name [pin_edge $inst]
    lappend macros $inst
}
if {[llength [dict get $groups splat]] != 8 || [llength [dict get $groups slice]] != 4} {
    error "channel_usage: expected 8 splat and 4 slice banks"
}

# ----------------------------------------------------------------------------
# Regions between the macros
# ----------------------------------------------------------------------------

# A gap whose two macros turn their pin edges to it is a channel; one that
# both turn their backs to is a back gap.
set regions {}
proc add_region {name kind x0 y0 x1 y1 banks} {
    if {$x1 <= $x0 || $y1 <= $y0} { error "channel_usage: region $name is empty" }
    dict set ::regions $name [dict create kind $kind box [list $x0 $y0 $x1 $y1] banks $banks]
}

foreach group {splat slice} {
    set rows [dict create]
    foreach inst [dict get $groups $group] {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set row_index 0
    foreach y [lsort -integer -decreasing [dict keys $rows]] {
        set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
        set gap_index 0
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set left_box [$left getBBox]
            set right_box [$right getBBox]
            set left_edge [dict get $edges [$left getName]]
            set right_edge [dict get $edges [$right getName]]
            if {$left_edge eq "east" && $right_edge eq "west"} {
                set kind channel
            } elseif {$left_edge eq "west" && $right_edge eq "east"} {
                set kind back_gap
            } else {
                error "channel_usage: [$left getName] and [$right getName] face one way"
            }
            add_region "${group}_${kind}_r${row_index}_$gap_index" $kind [$left_box xMax] \
                [expr {max([$left_box yMin], [$right_box yMin])}] [$right_box xMin] \
                [expr {min([$left_box yMax], [$right_box yMax])}] [list $left $right]
            incr gap_index
        }
        dict set row_boxes $group $row_index $row
        incr row_index
    }
}

# Band between the splat rows, over the width of the splat group
set north [dict get $row_boxes splat 0]
set south [dict get $row_boxes splat 1]
set band_x0 [tcl::mathfunc::min {*}[lmap inst [concat $north $south] {[$inst getBBox] xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap inst [concat $north $south] {[$inst getBBox] xMax}]]
add_region splat_band band $band_x0 [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]] \
    $band_x1 [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]] {}

# Halo strips along every pin edge
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[dict get $edges [$inst getName]] eq "east"} {
        add_region "halo_[$inst getName]" halo [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] [list $inst]
    } else {
        add_region "halo_[$inst getName]" halo [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] [list $inst]
    }
}

# ----------------------------------------------------------------------------
# What the channels carry, from the netlist
# ----------------------------------------------------------------------------

proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc named_unit {name} {
    set name [string map {\\ ""} $name]
    set cut [string last . $name]
    if {$cut < 0} { return "(unnamed)" }
    string range $name 0 [expr {$cut - 1}]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Cells between a macro's pins and the first registers on either side, with
# those registers and the tie cells on its pins
proc pin_logic {macro} {
    set cells [dict create]
    set ties 0
    set pins 0
    set tied 0
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} continue
        incr pins
        set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                incr tied
                dict set cells [$inst getName] tie
                continue
            }
            lappend frontier [list $inst $forward 0]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item inst forward depth
            set name [$inst getName]
            if {[dict exists $cells $name] || [[$inst getMaster] isBlock]} continue
            set master [$inst getMaster]
            if {[is_sequential $master]} {
                dict set cells $name register
                continue
            }
            dict set cells $name logic
            if {$depth >= 60} continue
            foreach iterm [$inst getITerms] {
                set input [expr {[$iterm getIoType] eq "INPUT"}]
                if {$input == $forward} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set other_input [expr {[$other getIoType] eq "INPUT"}]
                    if {$other_input != $forward} continue
                    lappend next [list [$other getInst] $forward [expr {$depth + 1}]]
                }
            }
        }
        set frontier $next
    }
    dict create cells $cells pins $pins tied $tied
}

# Nets with a pin inside a set of cells and a pin outside it
proc boundary_nets {cells} {
    set nets [dict create]
    dict for {name role} $cells {
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {![dict exists $cells [$other_inst getName]] && ![[$other_inst getMaster] isBlock]} {
                    dict set nets [$net getName] 1
                    break
                }
            }
            if {[llength [$net getBTerms]]} { dict set nets [$net getName] 1 }
        }
    }
    dict size $nets
}

foreach inst $macros {
    set logic [pin_logic $inst]
    set area [dict create tie 0.0 logic 0.0 register 0.0]
    set count [dict create tie 0 logic 0 register 0]
    dict for {name role} [dict get $logic cells] {
        dict set area $role [expr {[dict get $area $role] + [cell_area [$block findInst $name]]}]
        dict incr count $role
    }
    dict set logic area $area
    dict set logic count $count
    dict set pin_logic_of [$inst getName] $logic
}

# ----------------------------------------------------------------------------
# Placement inside each region
# ----------------------------------------------------------------------------

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set standard_cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} { lappend standard_cells $inst }
}

dict for {name region} $regions {
    set box [dict get $region box]
    set count 0
    set area 0.0
    set names [dict create]
    foreach inst $standard_cells {
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {![inside $box $x $y]} continue
        incr count
        set area [expr {$area + [cell_area $inst]}]
        dict set names [$inst getName] 1
    }
    dict set regions $name cells $count
    dict set regions $name cell_area $area
    dict set regions $name cell_names $names

    # Nets that leave the region: a pin on a cell inside or on a facing
    # macro, and a pin elsewhere
    set members $names
    foreach inst [dict get $region banks] { dict set members [$inst getName] 1 }
    set crossing [dict create]
    dict for {member flag} $members {
        foreach iterm [[$block findInst $member] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $crossing [$net getName]]} continue
            set outside [expr {[llength [$net getBTerms]] > 0}]
            foreach other [$net getITerms] {
                if {![dict exists $members [[$other getInst] getName]]} { set outside 1; break }
            }
            if {$outside} { dict set crossing [$net getName] 1 }
        }
    }
    dict set regions $name crossing [dict size $crossing]
}

# ----------------------------------------------------------------------------
# Routing tracks, detailed wires and global route usage
# ----------------------------------------------------------------------------

foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    dict set layer_info $layer_name horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict set layer_info $layer_name pitch [$layer getPitch]
    dict set layer_info $layer_name tracks \
        [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
}

proc track_count {layer_name low high} {
    set count 0
    foreach track [dict get $::layer_info $layer_name tracks] {
        if {$track >= $low && $track < $high} { incr count }
    }
    return $count
}

# Track length in um: tracks across the region times the region's length
proc track_capacity {layer_name box} {
    lassign $box x0 y0 x1 y1
    if {[dict get $::layer_info $layer_name horizontal]} {
        expr {[track_count $layer_name $y0 $y1] * double($x1 - $x0) / $::dbu}
    } else {
        expr {[track_count $layer_name $x0 $x1] * double($y1 - $y0) / $::dbu}
    }
}

# Length of a shape's centre line along the layer inside the region
proc shape_length {layer_name box shape_box} {
    lassign $box x0 y0 x1 y1
    lassign $shape_box sx0 sy0 sx1 sy1
    if {[dict get $::layer_info $layer_name horizontal]} {
        set centre [expr {($sy0 + $sy1) / 2}]
        if {$centre < $y0 || $centre >= $y1} { return 0 }
        expr {max(0, min($sx1, $x1) - max($sx0, $x0))}
    } else {
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$centre < $x0 || $centre >= $x1} { return 0 }
        expr {max(0, min($sy1, $y1) - max($sy0, $y0))}
    }
}

# Tracks under a supply strap, times the strap's length in the region
proc strap_length {layer_name box shape_box} {
    lassign $box x0 y0 x1 y1
    lassign $shape_box sx0 sy0 sx1 sy1
    set half [expr {[dict get $::layer_info $layer_name pitch] / 2}]
    if {[dict get $::layer_info $layer_name horizontal]} {
        set length [expr {max(0, min($sx1, $x1) - max($sx0, $x0))}]
        expr {$length * [track_count $layer_name [expr {max($y0, $sy0 - $half)}] [expr {min($y1, $sy1 + $half)}]]}
    } else {
        set length [expr {max(0, min($sy1, $y1) - max($sy0, $y0))}]
        expr {$length * [track_count $layer_name [expr {max($x0, $sx0 - $half)}] [expr {min($x1, $sx1 + $half)}]]}
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set all_boxes [lmap {name region} $regions {dict get $region box}]
set extent [list \
    [tcl::mathfunc::min {*}[lmap b $all_boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $all_boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $all_boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $all_boxes {lindex $b 3}]]]
set signal [dict create]
set supply [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set routed 0

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer_name [[$sbox getTechLayer] getName]
                if {$layer_name ni $layers} continue
                set shape_box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {![overlaps $extent $shape_box]} continue
                dict for {name region} $regions {
                    set box [dict get $region box]
                    if {![overlaps $box $shape_box]} continue
                    dict set supply $name $layer_name [expr {[getdef $supply $name $layer_name 0.0] \
                        + [strap_length $layer_name $box $shape_box] / double($dbu)}]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set wire_box [$wire getBBox]
    if {![overlaps $extent [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]]} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni $layers} continue
        set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict for {name region} $regions {
            set box [dict get $region box]
            if {![overlaps $box $shape_box]} continue
            set length [shape_length $layer_name $box $shape_box]
            if {$length > 0} {
                dict set signal $name $layer_name [expr {[getdef $signal $name $layer_name 0.0] + $length / double($dbu)}]
            }
        }
    }
}
if {!$routed} { error "channel_usage: $::env(CHANNEL_DATABASE) has no routed wires" }

# The global router leaves each gcell's capacity and use per layer in the
# database. Blocked resources count as used.
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} { error "channel_usage: the database holds no global route grid" }
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
proc gcell_range {grid low high} {
    set indices {}
    for {set i 0} {$i < [llength $grid]} {incr i} {
        set start [lindex $grid $i]
        set end [expr {$i + 1 < [llength $grid] ? [lindex $grid [expr {$i + 1}]] : $start + ([lindex $grid 1] - [lindex $grid 0])}]
        set middle [expr {($start + $end) / 2}]
        if {$middle >= $low && $middle < $high} { lappend indices $i }
    }
    return $indices
}
dict for {name region} $regions {
    lassign [dict get $region box] x0 y0 x1 y1
    set columns [gcell_range $grid_x $x0 $x1]
    set rows [gcell_range $grid_y $y0 $y1]
    if {![llength $columns] || ![llength $rows]} { error "channel_usage: region $name holds no gcell" }
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set capacity 0.0
        set usage 0.0
        foreach i $columns {
            foreach j $rows {
                set capacity [expr {$capacity + [$gcells getCapacity $layer $i $j]}]
                set usage [expr {$usage + [$gcells getUsage $layer $i $j]}]
            }
        }
        if {$capacity <= 0} { error "channel_usage: region $name has no $layer_name capacity" }
        dict set global $name $layer_name [expr {100.0 * $usage / $capacity}]
    }
}

# ----------------------------------------------------------------------------
# Placement density and taps
# ----------------------------------------------------------------------------

# Free area: the core less the macro keep-outs, counted in bins
proc clipped_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * double(max(0, min($ay1, $by1) - max($ay0, $by0)))}
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {[llength $keepouts] != [llength $macros]} { error "channel_usage: [llength $keepouts] keep-outs for [llength $macros] macros" }
foreach a $keepouts {
    foreach b $keepouts {
        if {$a ne $b && [clipped_area $a $b] > 0} { error "channel_usage: keep-outs $a and $b overlap" }
    }
}
set bin [expr {round(10.8 * $dbu)}]
set bins [dict create]
set free_area 0.0
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $bin} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $bin} {
        set bin_box [list $x $y [expr {$x + $bin}] [expr {$y + $bin}]]
        set free [clipped_area $bin_box $core_box]
        foreach keepout $keepouts { set free [expr {$free - [clipped_area $bin_box $keepout]}] }
        set free [expr {$free / $dbu / $dbu}]
        dict set bins [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]] free $free
        set free_area [expr {$free_area + $free}]
    }
}
set placed_area 0.0
foreach inst $standard_cells {
    set box [$inst getBBox]
    set area [cell_area $inst]
    set placed_area [expr {$placed_area + $area}]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}] \
        [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]]
    dict set bins $key used [expr {[getdef $bins $key used 0.0] + $area}]
}
set densities {}
dict for {key value} $bins {
    set free [getdef $value free 0.0]
    if {$free < 0.5 * 10.8 * 10.8} continue
    lappend densities [expr {[getdef $value used 0.0] / $free}]
}
set densities [lsort -real $densities]

# Taps: spacing along each row, and each cell's distance to the nearest tap of its row
set taps_by_row [dict create]
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    incr tap_count
    set tap_area [expr {[info exists tap_area] ? $tap_area + [cell_area $inst] : [cell_area $inst]}]
}
if {!$tap_count} { error "channel_usage: no tap cells" }
set worst_tap_distance 0
set worst_tap_cell ""
set tap_gaps {}
dict for {y taps} $taps_by_row {
    set taps [lsort -integer -index 0 $taps]
    dict set taps_by_row $y $taps
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        lappend tap_gaps [expr {[lindex $right 0] - [lindex $left 0]}]
    }
}
foreach inst $standard_cells {
    set box [$inst getBBox]
    if {![dict exists $taps_by_row [$box yMin]]} { error "channel_usage: row of [$inst getName] has no tap" }
    set nearest ""
    foreach tap [dict get $taps_by_row [$box yMin]] {
        lassign $tap tap_x0 tap_x1
        set distance [expr {max(0, max($tap_x0 - [$box xMax], [$box xMin] - $tap_x1))}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst_tap_distance} {
        set worst_tap_distance $nearest
        set worst_tap_cell [$inst getName]
    }
}
set tap_gaps [lsort -integer $tap_gaps]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set commit [exec git describe --always --dirty --abbrev=7]
say "# Channel, band and gap contents and routing usage of the routed layout"
say "# Generated by scripts/channel_usage.tcl; do not edit."
say "# Command: $command"
say "# Database: $::env(CHANNEL_DATABASE) (sha256 [string range [lindex [exec sha256sum $::env(CHANNEL_DATABASE)] 0] 0 15])"
say "# Commit: $commit"
say ""
say "Lengths in um, areas in um2. Regions are found from the macros: a gap between two pin edges is a"
say "channel, one between two back edges a back gap, the band lies between the splat rows, and a halo"
say "strip is the macro_halo wide strip along a pin edge."
say ""
say "Settings: splat_channel $splat_channel, splat_back_gap $splat_back_gap, splat_band $splat_band,"
say "slice_channel $slice_channel, slice_back_gap $slice_back_gap, macro_halo $macro_halo,"
say "place_density $place_density, tap_distance $tap_distance"
say ""

say "Macro pin logic"
say ""
say [format "%-36s %-5s %5s %5s %6s %9s %6s %9s %6s %9s %8s" macro edge pins tied ties tie_area logic logic_area regs reg_area boundary]
foreach inst $macros {
    set logic [dict get $pin_logic_of [$inst getName]]
    set area [dict get $logic area]
    set count [dict get $logic count]
    set boundary [boundary_nets [dict filter [dict get $logic cells] value {[lr]*}]]
    dict set pin_logic_of [$inst getName] boundary $boundary
    say [format "%-36s %-5s %5d %5d %6d %9.1f %6d %9.1f %6d %9.1f %8d" [$inst getName] [dict get $edges [$inst getName]] \
        [dict get $logic pins] [dict get $logic tied] [dict get $count tie] [dict get $area tie] \
        [dict get $count logic] [dict get $area logic] [dict get $count register] [dict get $area register] $boundary]
}
say ""
say "pins: signal pins with a net, clocks left out; tied: of them, pins on a tie cell; logic: cells between"
say "the pins and the first registers either way; regs: those registers; boundary: nets from the logic and"
say "registers to other cells or ports."
say ""

say "Regions"
say ""
say [format "%-44s %-8s %8s %8s %8s %8s %6s %9s %6s %7s %8s" region kind x0 y0 width height cells cell_area util% logic% crossing]
dict for {name region} $regions {
    lassign [dict get $region box] x0 y0 x1 y1
    set region_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set own_area 0.0
    set own_inside 0.0
    foreach inst [dict get $region banks] {
        dict for {cell role} [dict get $pin_logic_of [$inst getName] cells] {
            set area [cell_area [$block findInst $cell]]
            set own_area [expr {$own_area + $area}]
            if {[dict exists [dict get $region cell_names] $cell]} { set own_inside [expr {$own_inside + $area}] }
        }
    }
    set share [expr {$own_area > 0 ? [format %.1f [expr {100.0 * $own_inside / $own_area}]] : "-"}]
    dict set regions $name share $share
    set crossing [expr {[dict get $region kind] in {channel band} ? [dict get $region crossing] : "-"}]
    say [format "%-44s %-8s %8s %8s %8s %8s %6d %9.1f %6.1f %7s %8s" $name [dict get $region kind] [um $x0] [um $y0] \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [dict get $region cells] [dict get $region cell_area] \
        [expr {100.0 * [dict get $region cell_area] / $region_area}] $share $crossing]
}
say ""
say "util%: cell area over the region's area; logic%: share of the facing banks' pin logic, by area,"
say "that is placed inside the region; crossing: signal nets with a pin on a cell inside or on a facing"
say "macro and a pin outside."
say ""

say "Pin logic of the facing banks placed inside each channel, as inside/total"
say ""
dict for {name region} $regions {
    if {[dict get $region kind] ne "channel"} continue
    foreach inst [dict get $region banks] {
        set counts [dict create]
        dict for {cell role} [dict get $pin_logic_of [$inst getName] cells] {
            set key [expr {$role eq "register" ? [named_unit $cell] : $role}]
            set placed [dict exists [dict get $region cell_names] $cell]
            dict set counts $key [list [expr {[lindex [getdef $counts $key {0 0}] 0] + $placed}] \
                [expr {[lindex [getdef $counts $key {0 0}] 1] + 1}]]
        }
        set parts {}
        foreach key [lsort [dict keys $counts]] {
            lassign [dict get $counts $key] placed total
            lappend parts "$key $placed/$total"
        }
        say [format "%-22s %-36s %s" $name [$inst getName] [join $parts ", "]]
    }
}
say ""
say "tie and logic as in the pin logic table; registers by the unit that their names give."
say ""

set unit_registers [dict create]
foreach inst $standard_cells {
    if {[is_sequential [$inst getMaster]]} { dict incr unit_registers [named_unit [$inst getName]] }
}
say "Registers placed inside each channel and band, by unit, as inside/all of the unit's registers"
say ""
dict for {name region} $regions {
    if {[dict get $region kind] ni {channel band}} continue
    set inside [dict create]
    dict for {cell flag} [dict get $region cell_names] {
        if {[is_sequential [[$block findInst $cell] getMaster]]} { dict incr inside [named_unit $cell] }
    }
    set parts {}
    foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $inside] 0 13] {
        lappend parts "$unit $count/[dict get $unit_registers $unit]"
    }
    say [format "%-22s %s" $name [join $parts ", "]]
}
say ""

say "Routing usage, percent of track length: signal wires over the tracks that supply straps leave free"
say "(detailed route), tracks under supply straps, and the global route's use over capacity per gcell"
say ""
set heading [format "%-44s" region]
foreach layer_name $layers { append heading [format " %5s %5s %5s" $layer_name str% gr%] }
say $heading
dict for {name region} $regions {
    set line [format "%-44s" $name]
    foreach layer_name $layers {
        set capacity [track_capacity $layer_name [dict get $region box]]
        set straps [getdef $supply $name $layer_name 0.0]
        set wires [getdef $signal $name $layer_name 0.0]
        set free [expr {$capacity - $straps}]
        if {$capacity <= 0} { error "channel_usage: region $name has no $layer_name tracks" }
        append line [format " %5.1f %5.1f %5.1f" [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}] \
            [expr {100.0 * $straps / $capacity}] [dict get $global $name $layer_name]]
    }
    say $line
}
say ""

say "Placement density"
say ""
say [format "%-44s %10.1f" "core area" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
say [format "%-44s %10.1f" "free area, core less macros and halos" $free_area]
say [format "%-44s %10.1f" "standard cell area, taps and fill left out" $placed_area]
say [format "%-44s %10.3f" "mean density over the free area" [expr {$placed_area / $free_area}]]
say [format "%-44s %10.3f" "median 10.8 um bin" [lindex $densities [expr {[llength $densities] / 2}]]]
say [format "%-44s %10.3f" "90th percentile bin" [lindex $densities [expr {int(0.9 * [llength $densities])}]]]
say [format "%-44s %10.3f" "densest bin" [lindex $densities end]]
say ""

say "Taps"
say ""
say [format "%-44s %10d" "tap cells" $tap_count]
say [format "%-44s %10.1f" "tap cell area" $tap_area]
say [format "%-44s %10s" "spacing along a row, median" [um [lindex $tap_gaps [expr {[llength $tap_gaps] / 2}]]]]
say [format "%-44s %10s" "spacing along a row, largest" [um [lindex $tap_gaps end]]]
say [format "%-44s %10s" "largest cell to tap distance in its row" [um $worst_tap_distance]]
say [format "%-44s %10s" "at cell" $worst_tap_cell]

set handle [open $::env(CHANNEL_OUTPUT) w]
puts $handle [join $report \n]
close $handle
puts "channel_usage: wrote $::env(CHANNEL_OUTPUT)"
