# ----------------------------------------------------------------------------
# func.sdc   Mission mode and scan capture constraints
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# Ideal before clock tree synthesis, propagated once the flow sets the flag.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

# Scan shift is off in this mode, which also closes the clock gates' test
# enable, so only the functional data pins of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Stream and test ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set clocked_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready scan_in[*]}]
set_input_delay {*}$outside -max 400 $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs

set clocked_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid frame_error scan_out[*]}]
set_output_delay {*}$outside -max 450 $clocked_outputs
set_output_delay {*}$outside -min 0 $clocked_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the port and is sampled by the two-stage reset
# synchronizer. It takes the port budget like every input, but its path to
# the first stage is held by a delay bound in place of the clocked check, and
# has no hold check, because the synchronizer absorbs any arrival.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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
