# ----------------------------------------------------------------------------
# clock_slew.tcl   Clock-path transitions against the SDC's clock-path limit
# ----------------------------------------------------------------------------
# One session of the independent timer reads one mode and corner: the routed
# netlist, the extraction that sign-off's parasitics are made with, that
# corner's Liberty and the mode's SDC, with clocks propagated. It writes
# every pin of a clock network with its slew, and the clock-path limit that
# the SDC sets for the pin's clocks, as the timer holds them.
#
# Environment: CLOCK_SLEW_LIBS, CLOCK_SLEW_NETLIST, CLOCK_SLEW_SPEF,
# CLOCK_SLEW_SDC, CLOCK_SLEW_OUTPUT (the TSV written), TOP.

suppress_msg 1212

foreach lib $::env(CLOCK_SLEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_SLEW_NETLIST)
link_design $::env(TOP)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)

# ----------------------------------------------------------------------------
# Clock-path limits as the timer holds them
# ----------------------------------------------------------------------------

# The constraints are written back out in ns, and each clock-path
# set_max_transition line is taken from there, so that the limit is the one
# that the SDC's own commands set, whatever units or object lists they use.
set_cmd_units -time ns -capacitance fF -resistance kohm
set written $::env(CLOCK_SLEW_OUTPUT).sdc
write_sdc -no_timestamp -digits 6 $written
set limits [dict create]
set handle [open $written]
foreach line [split [read $handle] \n] {
    if {![string match {set_max_transition*-clock_path*} $line]} continue
    if {![regexp {^set_max_transition\s+(?:-rise\s+|-fall\s+)*-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{([^\}]*)\}\]\s*$} \
              $line -> value clocks]} {
        error "clock_slew: clock-path limit not understood: $line"
    }
    foreach clock $clocks {
        set ps [expr {$value * 1000.0}]
        if {![dict exists $limits $clock] || $ps < [dict get $limits $clock]} { dict set limits $clock $ps }
    }
}
close $handle
if {![dict size $limits]} { error "clock_slew: the SDC sets no clock-path transition limit" }

# ----------------------------------------------------------------------------
# Every pin of a clock network
# ----------------------------------------------------------------------------

set output [open $::env(CLOCK_SLEW_OUTPUT).tsv w]
dict for {clock limit} $limits {
    puts $output [join [list limit $clock [format %.3f $limit]] \t]
}
# A clock defined on a port has the port's pin among its sources, which the
# hierarchical pin list leaves out.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[lsearch -exact [lmap pin $sources {get_full_name $pin}] [get_full_name $source]] < 0} {
            lappend sources $source
        }
    }
}
set count 0
foreach pin [concat $sources [get_pins -hierarchical *]] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set limit ""
    foreach clock $clocks {
        set name [get_full_name $clock]
        if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
            set limit [dict get $limits $name]
        }
    }
    if {$limit eq ""} { set limit - }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    # The timer's units are ns here, after set_cmd_units
    puts $output [join [list pin [get_full_name $pin] [format %.3f [expr {$slew * 1000.0}]] $limit \
        [join [lmap clock $clocks {get_full_name $clock}] ,]] \t]
    incr count
}
if {!$count} { error "clock_slew: no pin of a clock network was found" }
puts $output [join [list pins $count] \t]
puts $output end
close $output
puts "clock_slew: $count clock pins written to $::env(CLOCK_SLEW_OUTPUT).tsv"
