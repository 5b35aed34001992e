# ----------------------------------------------------------------------------
# codeclip_eco.tcl   Metal-only code-clip change on the grade's database
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set stage [file tail $stage_output]


# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $record
}

set base [cell_record]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "codeclip_eco: no net $name" }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "codeclip_eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "codeclip_eco: no pin $inst_name/$pin" }
    return $iterm
}

# The spares and their tie nets are dont_touch, which also bars edits of
# their connections. The flag is lifted for the edit and set again after it,
# so the used spares stay as they are wired from here on.
set touched [dict create]
set held_cells [dict create]
set held_nets [dict create]
set cut [dict create]
set created 0
set connected 0
set handle [open $::env(CODECLIP_EDITS)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} { error "codeclip_eco: net [lindex $fields 1] exists" }
            set net [odb::dbNet_create $block [lindex $fields 1]]
            dict set touched [$net getName] $net
            incr created
        }
        connect {
            lassign $fields - inst_name pin name
            set iterm [find_iterm $inst_name $pin]
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                dict set held_cells $inst_name $inst
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isSpecial]} { error "codeclip_eco: $inst_name/$pin is on the supply net [$old getName]" }
                if {[$old isDoNotTouch]} {
                    $old setDoNotTouch 0
                    dict set held_nets [$old getName] $old
                }
                dict set touched [$old getName] $old
                dict set cut [$old getName] $old
                $iterm disconnect
            }
            set net [find_net $name]
            $iterm connect $net
            dict set touched $name $net
            incr connected
        }
        default {
            error "codeclip_eco: unread line: $line"
        }
    }
}
close $handle
dict for {name inst} $held_cells { $inst setDoNotTouch 1 }
dict for {name net} $held_nets { $net setDoNotTouch 1 }

# Nets left without a driver or a load mean a wrong edit list
dict for {name net} $touched {
    set pins [llength [$net getITerms]]
    if {$pins < 2} { error "codeclip_eco: net $name is left with $pins pins" }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A net that loses a pin loses its wiring, because what is left would
# still reach that pin. A tapped net keeps its wires and gets a branch to
# the new pins. Every net that the edits touched is held to the layers of
# the settings, in both routers; the other nets keep their wires and the
# full layer range. (A detailed route with its top layer lowered for the
# whole design routed every net with wire above that layer again, and guides
# kept low alone still let the detailed router leave them upwards.)
dict for {name net} $cut {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(LAYOUT_HOOKS)
hold_net_layers $codeclip_net_layers [dict keys $touched]
global_route -end_incremental -guide_file $reports/${stage}.guide
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/${stage}_drc_final.rpt
check_antennas -report_file $reports/${stage}_antennas.rpt

set handle [open $reports/${stage}_nets.txt w]
puts $handle "# Nets that $stage made or routed again"
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------

set after [cell_record]
set differences 0
dict for {name facts} $base {
    if {![dict exists $after $name]} {
        puts "codeclip_eco: $name was removed"
        incr differences
    } elseif {[dict get $after $name] ne $facts} {
        puts "codeclip_eco: $name changed from $facts to [dict get $after $name]"
        incr differences
    }
}
if {[dict size $after] != [dict size $base] || $differences} {
    error "codeclip_eco: $differences cells of the base changed and [expr {[dict size $after] - [dict size $base]}] were added"
}
puts "$stage: $created nets made, $connected pins connected, [dict size $touched] nets routed, no cell added, moved or changed"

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
