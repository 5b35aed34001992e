# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/timing_setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# True where the net is the port's, possibly behind buffers and inverters
proc fed_by_port {net port_net depth} {
    if {$net eq $port_net} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inputs {}
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        if {[llength $inputs] == 1 && [fed_by_port [lindex $inputs 0] $port_net [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Removes the logic that drove a net nobody reads any more, back through
# every cell whose outputs are all left unread
proc remove_unread_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set feeds {}
    foreach inst [lsort -unique $drivers] {
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
            if {[$pin isOutputSignal] && $other ne $net} {
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} return
                }
            }
            if {[$pin isInputSignal]} { lappend feeds $other }
        }
    }
    foreach inst [lsort -unique $drivers] { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach feed [lsort -unique $feeds] { remove_unread_net $feed }
}

# ----------------------------------------------------------------------------
# Scan flops and synchronizer first stages
# ----------------------------------------------------------------------------

set reset_net [[$block findBTerm rst_n] getNet]
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL" && [fed_by_port $data_net $reset_net 3]} {
        lappend first_stages $inst
    }
}
puts "scan_stitch: [llength $flops] scan flops, synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are taken in vertical strips, up one strip and down the next, and the
# sequence is cut into chains of equal length, so each chain covers one patch.
set strip_width 5.4
set keyed {}
foreach flop $flops {
    lassign $flop inst x y
    set strip [expr {int(($x - $core_margin) / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along [$inst getName] $inst]
}
set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {lindex $item 3}]

set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain never ends on a synchronizer's first stage, whose output would
    # then reach a port without the second stage behind it.
    if {[lindex $members end] in $first_stages} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]
set report [open $flow_dir/scan_chains.txt w]
puts $report [format "%-6s %-7s %-40s %s" chain length first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set feed [$in_port getNet]
    if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $feed
    }
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $feed
        if {![fed_by_port [[$inst findITerm SE] getNet] $enable_net 256]} {
            error "scan_stitch: [$inst getName] has its scan enable off scan_en"
        }
        set feed [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }

    # The port leaves its tie-off for the chain's last output. The tie cell
    # and the buffers that synthesis put behind it are removed, because a net
    # left with the port's name and its own driver reads as a second driver
    # of the port in a netlist written from the DEF.
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $feed
    if {$old_net ne "NULL"} {
        remove_unread_net $old_net
    }
    puts $report [format "%-6d %-7d %-40s %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

write_db $stage_output.odb
write_def $stage_output.def
