# ----------------------------------------------------------------------------
# timing_session.tcl   Corner libraries and pin queries of the path records
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

proc read_corner_libraries {tool corner} {
    set library_lists {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
    if {![dict exists $library_lists $corner]} { error "$tool: unknown corner $corner" }
    set library_list [dict get $library_lists $corner]
    if {![info exists ::env($library_list)] || $::env($library_list) eq ""} {
        error "$tool: $library_list is not set for corner $corner"
    }
    foreach lib [concat $::env($library_list) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Facts file
# ----------------------------------------------------------------------------

proc emit {args} { puts $::facts [join $args \t] }
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Pins and instances
# ----------------------------------------------------------------------------

proc is_port {object} { string match *_p_Port $object }

proc instance_of {pin} {
    if {[is_port $pin]} { return "" }
    get_full_name [get_property $pin instance]
}

proc master_of {pin} {
    set name [instance_of $pin]
    if {$name eq ""} { return "(port)" }
    [[$::block findInst $name] getMaster] getName
}

proc is_macro {pin} {
    set name [instance_of $pin]
    expr {$name ne "" && [[[$::block findInst $name] getMaster] isBlock]}
}
