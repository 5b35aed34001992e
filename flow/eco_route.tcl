# ----------------------------------------------------------------------------
# eco_route.tcl   ECO routing of the changed nets, fill and views
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Only the nets that the repair stage stripped have guides and no wiring,
# so the router keeps every other wire as it was.
detailed_route -output_drc $reports/13_eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/13_eco_route_drc_final.rpt
check_antennas -report_file $reports/13_eco_route_antennas.rpt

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
report_stage_timing 13_eco_route
report_stage_area 13_eco_route
