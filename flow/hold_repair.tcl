# ----------------------------------------------------------------------------
# hold_repair.tcl   Hold repair on the routed database at the fast corner
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The stages before read them
# ahead of the extracted wiring, and sign-off after it, at one corner a
# session: that moved the reference of the scan inputs by 19 ps at the fast
# corner and left two scan-input hold paths 4 ps short at sign-off. This
# stage loads the fast corner alone, reads the constraints again over the
# extracted wiring, repairs hold and routes the changed nets again.
set timing_corners {fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set locked {}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_output.before.spef
read_spef -corner fast $stage_output.before.spef
read_sdc $::env(FUNC_SDC)
read_spef -corner fast $stage_output.before.spef
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/11_hold_repair_hold_before.rpt
puts "11_hold_repair: fast hold before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# Only the new buffers move into legal places
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of new or moved cells lose their wiring and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    if {![dict exists $placed $name]} { odb::dbIntProperty_create $inst hold_buffer 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "11_hold_repair: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/11_hold_repair_drc.rpt -verbose 1

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/11_hold_repair_drc_final.rpt

# ----------------------------------------------------------------------------
# Final views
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_output.spef
read_spef -corner fast $stage_output.spef
read_sdc $::env(FUNC_SDC)
read_spef -corner fast $stage_output.spef
report_stage_timing 11_hold_repair
report_stage_area 11_hold_repair
