# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, keep-outs, pins and taps
# ----------------------------------------------------------------------------

source flow/load.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $::env(TRACKS_TCL)
source flow/timing_setup.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {u_splat_bank_(\d+)} $name -> index]} {
        set splat($index) $inst
    } elseif {[regexp {u_slice_bank_(\d+)} $name -> index]} {
        set slice($index) $inst
    } else {
        error "floorplan: macro $name is neither a splat nor a slice bank"
    }
}
if {[array size splat] != 8 || [array size slice] != 4} {
    error "floorplan: found [array size splat] splat banks and [array size slice] slice banks, expected 8 and 4"
}

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Pins sit on the macro's west edge in R0 and on its east edge in MY, so each
# pair faces its channel with an MY bank on the west side and an R0 bank on
# the east side. Rotations that flip y would take the M4 pins off track.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Splat banks: column 2*px+pr from the west edge, row py from the north edge
lassign [macro_size $splat(0)] splat_width splat_height
set column_x [list $core_margin]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $splat_width + $splat_channel}] $macro_step_x]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $splat_width + $splat_back_gap}] $macro_step_x]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $splat_width + $splat_channel}] $macro_step_x]
set row_y [list [snap_down [expr {$core_y1 - $splat_height}] $macro_step_y]]
lappend row_y [snap_down [expr {[lindex $row_y 0] - $splat_band - $splat_height}] $macro_step_y]

for {set k 0} {$k < 8} {incr k} {
    set py [expr {$k / 4}]
    set column [expr {$k % 4}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    put_macro $splat($k) [lindex $column_x $column] [lindex $row_y $py] $orientation
}
set splat_east [expr {[lindex $column_x 3] + $splat_width}]

# Slice banks: upright in one row against the north-east corner, pairs by py
lassign [macro_size $slice(0)] slice_width slice_height
set slice_x(3) [snap_down [expr {$core_x1 - $slice_width}] $macro_step_x]
set slice_x(2) [snap_down [expr {$slice_x(3) - $slice_channel - $slice_width}] $macro_step_x]
set slice_x(1) [snap_down [expr {$slice_x(2) - $slice_back_gap - $slice_width}] $macro_step_x]
set slice_x(0) [snap_down [expr {$slice_x(1) - $slice_channel - $slice_width}] $macro_step_x]
set slice_y [snap_down [expr {$core_y1 - $slice_height}] $macro_step_y]
for {set j 0} {$j < 4} {incr j} {
    put_macro $slice($j) $slice_x($j) $slice_y [expr {$j % 2 ? "R0" : "MY"}]
}
if {$slice_x(0) - $splat_east < 2 * $macro_halo} {
    error "floorplan: splat and slice groups overlap ([format %.2f $splat_east] against [format %.2f $slice_x(0)])"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, round($core_margin * $dbu))}]
    set y0 [expr {max([$box yMin] - $halo, round($core_margin * $dbu))}]
    set x1 [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}]
    set y1 [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line port edge layer position
    switch $edge {
        south { set location [list $position 0] }
        west  { set location [list 0 $position] }
        default { error "floorplan: pin $port on unknown edge $edge" }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}
close $handle

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports missing from $pin_order_file: $unplaced"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $stage_output.odb
write_def $stage_output.def
