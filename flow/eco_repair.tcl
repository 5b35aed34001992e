# ----------------------------------------------------------------------------
# eco_repair.tcl   ECO transition, hold and setup repair
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl
source flow/eco_settings.tcl

# A later revision's stages may read their own settings over these
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
    source $::env(STAGE_SETTINGS)
}

set block [ord::get_db_block]
set base_spef $::env(BASE_SPEF)

# ----------------------------------------------------------------------------
# Base timing with the ECO constraints
# ----------------------------------------------------------------------------

# The port budgets pick their reference register when the constraints are
# read, so they are read again once the base extraction is loaded.
foreach corner $timing_corners { read_spef -corner $corner $base_spef }
read_sdc $::env(FUNC_SDC)
foreach corner $timing_corners { read_spef -corner $corner $base_spef }

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Buffers of the scan enable tree, from the port down
proc scan_enable_buffers {} {
    set cells {}
    set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
                if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
                lappend cells [$iterm getInst]
                lappend next [output_net [$iterm getInst]]
            }
        }
        set frontier $next
    }
    return $cells
}

# Pins over the transition limit, counted with scan_en free, as sign-off
# holds its nets to the limit though both modes hold it constant
proc count_slew_violations {tag} {
    global reports
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -violators -digits 1 > $reports/12_eco_slew_$tag.rpt
    set_case_analysis 0 [get_ports scan_en]
    set handle [open $reports/12_eco_slew_$tag.rpt]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}

proc report_eco_figures {tag} {
    set line "12_eco_repair $tag:"
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set scene [sta::find_scene $corner]
        append line [format " %s setup %.1f hold %.1f," $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    append line " slew violations [count_slew_violations $tag]"
    puts $line
}

report_eco_figures before

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------

# The moved share counts against the base's instances without fill and taps
set base [dict create]
set base_count 0
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr base_count }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# The scan enable tree is released for the repair and held again after it,
# with the case analysis lifted so that its nets have slews.
set enable_cells [scan_enable_buffers]
unset_dont_touch [get_cells [lmap inst $enable_cells {$inst getName}]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports scan_en]
set enable_cells [scan_enable_buffers]
set_dont_touch [get_cells [lmap inst $enable_cells {$inst getName}]]
report_eco_figures transition

# ----------------------------------------------------------------------------
# Hold, then setup
# ----------------------------------------------------------------------------

set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
# Only ends that miss the margin are padded, and no cell or clock buffer
# moves, so the change stays small.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { odb::dbIntProperty_create $inst hold_buffer 1 }
}
report_eco_figures hold

repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
report_eco_figures setup

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

# Cells of the base that kept their master are locked, so that only new and
# resized cells can move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} continue
    if {[lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} continue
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

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} {
        lassign [dict get $base $name] master location orient
        set changed 0
        if {$master ne [[$inst getMaster] getName]} { incr resized; set changed 1 }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved; set changed 1 }
        if {!$changed} continue
    } else {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        incr added
        odb::dbIntProperty_create $inst eco_added 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name record} $base {
    if {[$block findInst $name] ne "NULL"} continue
    if {[[[ord::get_db] findMaster [lindex $record 0]] getType] eq "CORE_SPACER"} continue
    incr removed
}
set moved_pct [expr {100.0 * $moved / $base_count}]
puts [format "12_eco_repair: %d added, %d resized, %d moved (%.2f%% of %d), %d removed, %d nets to route" \
    $added $resized $moved $moved_pct $base_count $removed [dict size $touched]]
if {$moved_pct > $eco_moved_limit_pct} {
    error "12_eco_repair: $moved instances moved, over $eco_moved_limit_pct% of the base"
}

# Nets of new, resized or moved cells lose their wiring and get new guides
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

report_stage_area 12_eco_repair
write_db $stage_output.odb
write_def $stage_output.def
