# ----------------------------------------------------------------------------
# clock_split.tcl   Memory clock taps split off long tree nets
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl
source $::env(STAGE_SETTINGS)

set block [ord::get_db_block]
set stage [file tail $stage_output]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $timing_corners { read_spef -corner $corner $::env(BASE_SPEF) }
read_sdc $::env(FUNC_SDC)
foreach corner $timing_corners { read_spef -corner $corner $::env(BASE_SPEF) }

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Tree nets over the limit
# ----------------------------------------------------------------------------

# A memory's clock buffer taps a tree net whose arrival suits it, and that
# net can reach far for it. The SDC holds every pin of a clock path to its
# clock-path transition limit. Where any pin of a tree net that feeds memory
# buffers passes clock_split_slew at SS, the memory buffers on that net move
# to a copy of the net's driver placed beside the driver and fed from the
# driver's own input. The copy then adds only a short stub to the net above,
# the long reach to the memories becomes a net of its own, and the memory
# buffers keep the arrival of the same tree level.
proc max_slew {iterm} {
    set pin [sta_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set splits [dict create]
foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {[dict exists $splits [$net getName]]} continue
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        set slew [max_slew $iterm]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$worst <= $clock_split_slew} continue
    puts [format "%s: %s at %.1f ps on %s" $stage $worst_pin $worst [$net getName]]
    dict set splits [$net getName] $net
}

set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set touched [dict create]
set count 0
dict for {name net} $splits {
    set driver [[driver_of $net] getInst]
    set source [[$driver findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[string match macro_clock_buffer* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    lassign [$driver getLocation] x y

    # The tree's cells and nets are dont_touch, which also bars edits of
    # their connections: the flag is lifted for the edit and set again.
    set held {}
    foreach item [concat [list $source $net] [lmap iterm $loads {$iterm getInst}]] {
        if {[$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend held $item
        }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$count]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_split_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach item $held { $item setDoNotTouch 1 }
    if {[$driver isDoNotTouch]} {
        $copy setDoNotTouch 1
        $copy_net setDoNotTouch 1
    }
    foreach item [list $net $source $copy_net] { dict set touched [$item getName] $item }
    puts [format "%s: %d memory buffers of %s moved to clock_split_%d (%s), placed beside %s at (%.1f, %.1f)" \
        $stage [llength $loads] $name $count [[$driver getMaster] getName] [$driver getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
}
if {!$count} { puts "$stage: no memory clock buffer over $clock_split_slew ps" }

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The cells of the base are locked, so that only the copies move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
        continue
    }
    if {[dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { incr moved }
}
if {$moved} { error "$stage: $moved cells of the base moved" }
puts "$stage: $count cells added, none of the base moved, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/${stage}_drc_final.rpt
check_antennas -report_file $reports/${stage}_antennas.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $stage_output.odb
write_def $stage_output.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $stage_output.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_output.spef
foreach corner $timing_corners { read_spef -corner $corner $stage_output.spef }
read_sdc $::env(FUNC_SDC)
foreach corner $timing_corners { read_spef -corner $corner $stage_output.spef }
report_stage_timing $stage
report_stage_area $stage

# Every pin of a clock path over clock_split_slew at either corner, and the
# timer's own list of pins over the SDC's limits. A clock pin over
# clock_split_slew fails the stage, since sign-off's extraction reads these
# nets a few percent slower than the layout tool's.
set over 0
foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} continue
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![llength [get_property $pin clocks]]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $clock_split_slew} continue
        puts [format "%s: clock pin %s at %.1f ps on %s, over %.1f ps" $stage [get_full_name $pin] $slew \
            [$db_net getName] $clock_split_slew]
        incr over
    }
}
report_check_types -max_slew -violators -digits 1 > $reports/${stage}_slew.rpt
if {$over} { error "$stage: $over clock pins over $clock_split_slew ps" }
puts "$stage: no clock pin over $clock_split_slew ps"
