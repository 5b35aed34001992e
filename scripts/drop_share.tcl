# ----------------------------------------------------------------------------
# drop_share.tcl   Static drop of both rails under each power case
# ----------------------------------------------------------------------------

set corner typical
set timing_corners [list $corner]
source flow/load.tcl
source flow/timing_setup.tcl

set work $::env(DROP_DIR)
set supply $::env(DROP_SUPPLY)

set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner

# Workload power of every instance
# Every instance of the database must get a power from the table, because the
# analysis would otherwise price the rest from default activities.
set instance_count [llength [[ord::get_db_block] getInsts]]
set handle [open $::env(DROP_POWER)]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    error "drop_share: $::env(DROP_POWER) has no instance or total_w column"
}
set power_count 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set_pdnsim_inst_power -inst [lindex $fields $name_column] -power [lindex $fields $power_column] -corner $corner
    incr power_count
}
close $handle
if {$power_count != $instance_count} {
    error "drop_share: $power_count powers for $instance_count instances"
}
puts "drop_share: workload power set on $power_count instances"

# Cases
# A case names only the memories' power, and every other instance keeps its
# workload power.
set handle [open $work/cases.txt]
set cases [split [string trim [read $handle]] \n]
close $handle

foreach case $cases {
    set handle [open $work/$case.memories]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name watts
        set_pdnsim_inst_power -inst $name -power $watts -corner $corner
    }
    close $handle

    foreach net {VDD VSS} {
        puts "drop_share: case $case, $net"
        analyze_power_grid -net $net -corner $corner -vsrc $work/$net.vsrc \
            -voltage_file $work/${case}_$net.csv
    }
}
