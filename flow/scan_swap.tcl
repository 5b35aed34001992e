# ----------------------------------------------------------------------------
# scan_swap.tcl   Plain flops replaced by mux-D scan flops
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/timing_setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN has the scan twin SDFHxN with the same drive and QN output. The
# instance is made again under its own name, because the twin has two more
# pins and the database swaps masters only between equal pin lists.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orientation
    $scan setLocation {*}$location
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
if {[llength $refused]} {
    error "scan_swap: sequential cells without a scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $stage_output.odb
write_def $stage_output.def
