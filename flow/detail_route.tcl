# ----------------------------------------------------------------------------
# detail_route.tcl   Detailed routing, fill, final views and extraction
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing_setup.tcl
source flow/reports.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows gets a filler, so that the wells and implants run
# unbroken from tap to tap.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/10_route_drc_final.rpt
check_antennas -report_file $reports/10_route_antennas.rpt

write_db $stage_output.odb
write_def $stage_output.def
# The netlist leaves out fill and taps, which have no function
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

# Extraction goes last, because it drops the router's patches from the
# database that the views above were written from.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_output.spef
foreach corner $timing_corners {
    read_spef -corner $corner $stage_output.spef
}
report_stage_timing 10_route
report_stage_clock 10_route
report_stage_area 10_route
