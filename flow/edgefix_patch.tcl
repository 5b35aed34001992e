# ----------------------------------------------------------------------------
# edgefix_patch.tcl   Functional change applied to the routed database
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl
source flow/edgefix_settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------

set base [dict create]
set base_count 0
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr base_count }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "edgefix_patch: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "edgefix_patch: no net $name" }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "edgefix_patch: no pin $inst/$pin" }
    return $iterm
}

set touched [dict create]
set added {}
set removed 0
set handle [open $::env(EDGEFIX_PATCH)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} { error "edgefix_patch: no master [lindex $fields 2]" }
            lappend added [odb::dbInst_create $block $master [lindex $fields 1]]
        }
        connect {
            lassign $fields - inst pin name
            set net [find_net $name]
            [find_iterm $inst $pin] connect $net
            dict set touched $name $net
        }
        reconnect {
            lassign $fields - inst pin name
            set iterm [find_iterm $inst $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} { dict set touched [$old getName] $old }
            $iterm disconnect
            set net [find_net $name]
            $iterm connect $net
            dict set touched $name $net
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        removenet {
            set net [find_net [lindex $fields 1]]
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                error "edgefix_patch: net [lindex $fields 1] still has pins"
            }
            dict unset touched [lindex $fields 1]
            odb::dbNet_destroy $net
        }
        default {
            error "edgefix_patch: unread line: $line"
        }
    }
}
close $handle
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Flip-flops are firm through placement and both repair rounds, so that
# legalisation never moves them. The second repair moved four by one site
# when they were only placed.
set flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus FIRM
    incr flops
}
puts "14_edgefix_patch: $flops flip-flops held"


# Each new cell starts at the mean of the placed pins that it connects to,
# then legalisation moves it to free sites. Every cell of the base is locked.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            lappend points [$owner getLocation]
        }
    }
    return $points
}

set pending $added
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
        set points [placed_neighbours $inst]
        if {![llength $points]} { lappend next $inst; continue }
        set x 0
        set y 0
        foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set pending $next
}
if {[llength $pending]} { error "edgefix_patch: [llength $pending] new cells have no placed neighbour" }

# The new cells gather round the finisher's blur registers, where the base is
# dense. Padding spreads them, so that the router finds room for their pins.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left $edgefix_padding -right $edgefix_padding

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        odb::dbIntProperty_create $inst edgefix_added 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
        continue
    }
    lassign [dict get $base $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set moved_pct [expr {100.0 * ($moved + $removed) / $base_count}]
puts [format "14_edgefix_patch: %d added, %d removed, %d moved (%.2f%% of %d with the removed), %d nets to route" \
    [llength $added] $removed $moved $moved_pct $base_count [dict size $touched]]

# Nets of new cells and reconnected pins lose their wiring and get new guides
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

report_stage_area 14_edgefix_patch
write_db $stage_output.odb
write_def $stage_output.def
