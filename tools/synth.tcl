# ----------------------------------------------------------------------------
# synth.tcl   Synthesis of the block with gatesyn
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit (ps), so the memories come last.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers stay one to one with the RTL, storing the true value, so that the
# equivalence check and the sign-off RTL check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
