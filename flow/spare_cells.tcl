# ----------------------------------------------------------------------------
# spare_cells.tcl   Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------

# The core less every placement blockage and macro. Groups also keep a
# clearance from the core's edges, where the port buffers and port
# registers sit.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [box_um [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [box_um [$inst getBBox]] }
}

proc is_free {x0 y0 x1 y1 {clearance 0.0}} {
    global blocked core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 + $clearance || $y0 < $core_y0 + $clearance ||
        $x1 > $core_x1 - $clearance || $y1 > $core_y1 - $clearance} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Group contents and footprint
# ----------------------------------------------------------------------------

# Cells are named by group and kind (spare_07_nand2_1), and the tie cell
# drives every input of its group.
set group_cells {}
foreach {master count} $spare_cell_mix {
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list [string tolower $kind]_$index $master]
    }
}
lappend group_cells [list tie $spare_tie_cell]

# Cells stand side by side in rows no wider than the group's width
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set offsets {}
set x 0.0
set row 0
set group_width 0.0
foreach cell $group_cells {
    set width [expr {double([[[ord::get_db] findMaster [lindex $cell 1]] getWidth]) / $dbu}]
    if {$x > 0 && $x + $width > $spare_group_width + 1e-6} {
        set x 0.0
        incr row
    }
    lappend offsets [list $x [expr {$row * $row_height}]]
    set x [expr {$x + $width}]
    set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {($row + 1) * $row_height}]

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# Nearest place to (x, y), along x plus y and within a radius, where a group
# footprint centred there is free
proc free_place {x y radius} {
    global group_width group_height spare_search_step spare_edge_clearance
    set best ""
    set steps [expr {int($radius / $spare_search_step)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j [expr {abs($i) - $steps}]} {$j <= $steps - abs($i)} {incr j} {
            set distance [expr {(abs($i) + abs($j)) * $spare_search_step}]
            if {$best ne "" && $distance >= $best_distance} continue
            set cx [expr {$x + $i * $spare_search_step}]
            set cy [expr {$y + $j * $spare_search_step}]
            if {[is_free [expr {$cx - $group_width / 2}] [expr {$cy - $group_height / 2}] \
                         [expr {$cx + $group_width / 2}] [expr {$cy + $group_height / 2}] $spare_edge_clearance]} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc nearest_group {x y places} {
    set nearest 1e9
    foreach place $places {
        lassign $place gx gy
        set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
    }
    return $nearest
}

# A regular grid over the core, each point moved off any blockage to the
# nearest free place, and dropped where that lies close to a group already
# chosen or is more than half a pitch away.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_cell_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_cell_pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]
set places {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set place [free_place [expr {$core_x0 + ($i + 0.5) * $step_x}] [expr {$core_y0 + ($j + 0.5) * $step_y}] \
                              [expr {$spare_cell_pitch / 2}]]
        if {$place eq ""} continue
        if {[nearest_group {*}$place $places] < $spare_cell_pitch / 2} continue
        lappend places $place
    }
}
set grid_groups [llength $places]

# Points of the free area sampled on a fine grid. Each one beyond the planned
# reach of every group gets a group of its own at the nearest free place.
# The plan keeps a margin for the legalizer's moves.
set planned_reach [expr {$spare_cell_reach - $spare_legal_margin}]
set uncovered {}
for {set y [expr {$core_y0 + $spare_search_step / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_search_step}]} {
    for {set x [expr {$core_x0 + $spare_search_step / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_search_step}]} {
        if {![is_free $x $y $x $y]} continue
        if {[nearest_group $x $y $places] > $planned_reach} { lappend uncovered [list $x $y] }
    }
}
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y
    set place [free_place $x $y $planned_reach]
    if {$place eq ""} {
        error "spare_cells: no free place for a group within $planned_reach um of ($x, $y)"
    }
    lappend places $place
    set remaining {}
    foreach point $uncovered {
        if {[nearest_group {*}$point [list $place]] > $planned_reach} { lappend remaining $point }
    }
    set uncovered $remaining
}

# Groups numbered from the south-west, row by row
set places [lsort -real -index 0 $places]
set places [lsort -real -index 1 $places]

# ----------------------------------------------------------------------------
# Cells, ties and legal places
# ----------------------------------------------------------------------------

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set spare_insts {}
set tie_nets {}
set group_of [dict create]
set group_index 0
foreach place $places {
    lassign $place cx cy
    set group [format %02d $group_index]
    set x0 [expr {$core_x0 + round(($cx - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + round(($cy - $group_height / 2 - $core_y0) / $row_height) * $row_height}]
    set tie_net spare_${group}_low
    make_net $tie_net
    lappend tie_nets $tie_net
    foreach cell $group_cells offset $offsets {
        lassign $cell kind master
        set name spare_${group}_$kind
        place_inst -name $name -cell $master -status PLACED \
            -location [list [expr {$x0 + [lindex $offset 0]}] [expr {$y0 + [lindex $offset 1]}]]
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal] || $kind eq "tie"} {
                connect_pin $tie_net $name/[[$iterm getMTerm] getName]
            }
        }
        lappend spare_insts $inst
        dict set group_of $name $group
    }
    incr group_index
}
global_connect

# The spares take free sites next to their places, and stay there from now
# on, so that the list below still holds on the routed database.
detailed_placement
check_placement -verbose
foreach inst $spare_insts { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells [lmap inst $spare_insts {$inst getName}]]
set_dont_touch [get_nets $tie_nets]

# ----------------------------------------------------------------------------
# Reach and list
# ----------------------------------------------------------------------------

# A group's centre is the centre of the box round its cells
set boxes [dict create]
foreach inst $spare_insts {
    set group [dict get $group_of [$inst getName]]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
}
set centres [lmap {group box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]

set worst 0.0
set worst_name ""
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[dict exists $group_of [$inst getName]]} continue
    incr cell_count
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set distance [nearest_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $centres]
    if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
    }
}

set spare_area 0.0
set handle [open $flow_dir/spare_cells.txt w]
puts $handle "# Spare cells of the layout, generated by flow/spare_cells.tcl"
puts $handle "# x and y are the lower left corner of the placed cell, in um"
puts $handle [format "# %-4s %-22s %-24s %9s %9s" group cell master x y]
foreach inst $spare_insts {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set spare_area [expr {$spare_area + ($x1 - $x0) * ($y1 - $y0)}]
    puts $handle [format "%-6s %-22s %-24s %9.3f %9.3f" [dict get $group_of $name] $name [[$inst getMaster] getName] $x0 $y0]
}
close $handle

puts [format "spare_cells: %d groups (%d on the grid), %d cells, %.1f um2; worst reach %.2f um (%s) over %d cells" \
    [llength $places] $grid_groups [llength $spare_insts] $spare_area $worst $worst_name $cell_count]
if {$worst > $spare_cell_reach} {
    error "spare_cells: $worst_name lies [format %.2f $worst] um from the nearest group, over $spare_cell_reach um"
}
