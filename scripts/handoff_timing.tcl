# ----------------------------------------------------------------------------
# handoff_timing.tcl   Timing of the hand-off views alone
# ----------------------------------------------------------------------------

# The kit's Liberty gives a few output pins timing groups of their own, and
# the timer warns about each at every read. Sign-off reads them alike.
suppress_msg 1212

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Checks that sign-off adds to the timer's defaults
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# One line an endpoint and side, in ps: its worst path's slack and startpoint
set output [open $::env(HANDOFF_OUTPUT).tsv w]
foreach side {max min} {
    puts $output [join [list worst $side [format %.4f [worst_slack -$side]]] \t]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set endpoint [$end pin]
        puts $output [join [list slack $side [$end check_role] [$endpoint is_top_level_port] \
            [format %.4f [get_property $end slack]] [get_full_name $endpoint] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
foreach port [all_inputs] {
    puts $output [join [list port [get_full_name $port] input] \t]
}

# ----------------------------------------------------------------------------
# Constraints as held
# ----------------------------------------------------------------------------

# In ns, as sign-off writes them
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUTPUT).sdc

puts $output end
close $output
