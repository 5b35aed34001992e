# ----------------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# Ideal before clock tree synthesis, propagated once the flow sets the flag.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every flop loads its scan input and every clock
# gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Stream and test ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set clocked_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready scan_in[*]}]
set_input_delay {*}$outside -max 4000 $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs

set clocked_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid frame_error scan_out[*]}]
set_output_delay {*}$outside -max 4000 $clocked_outputs
set_output_delay {*}$outside -min 0 $clocked_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The tester holds rst_n high through scan shift, so the synchronizer shifts
# like every other flop and the port starts no path in this mode. Mission
# mode keeps the reset port's delay bound.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files and SRAMs have typical views only, so their arcs get a
# wider derate that stands in for the missing slow and fast corners.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]
