# ----------------------------------------------------------------------------
# handoff_sdc.tcl   Port references of one mode at one corner
# ----------------------------------------------------------------------------

# The committed constraints take their port budgets from the register
# nearest the mean clock arrival, which the sign-off procedure picks while
# the SDC is read. It is read here as sign-off reads it: one corner, the routed
# database, the hand-off parasitics first and clocks propagated. Each pick
# is written out with its clock arrival, for the hand-off SDC.
set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Picks of the procedure
# ----------------------------------------------------------------------------

namespace eval handoff {
    variable picks {}
    variable procedure ""
}

# Arrival of the clock at the pick, early and late, before the derates that
# the SDC sets after it, and the mean over the registers as the procedure has it
proc handoff::record {command code result operation} {
    variable picks
    set clock [lindex $command 1]
    set at [lsearch -exact $result -reference_pin]
    if {$code != 0 || $at < 0} {
        error "handoff_sdc: at_mean_arrival $clock gave no reference pin: $result"
    }
    set pin [lindex $result $at+1]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend picks [list $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

# The procedure is defined when the SDC sources its file
proc handoff::watch {command code result operation} {
    variable procedure
    if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
        trace add execution ::at_mean_arrival leave handoff::record
        set procedure [lindex $command end]
    }
}
trace add execution source leave handoff::watch

read_sdc $::env(HANDOFF_SOURCE_SDC)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set output [open $::env(HANDOFF_PICKS) w]
puts $output "procedure\t$handoff::procedure"
puts $output "# clock pin early_ps late_ps mean_ps"
foreach pick $handoff::picks {
    puts $output [join $pick \t]
}
close $output

# The constraints as the timer holds them, for the formatter's cross-check
write_sdc -digits 6 $::env(HANDOFF_EFFECTIVE_SDC)
