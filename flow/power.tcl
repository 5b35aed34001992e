# ----------------------------------------------------------------------------
# power.tcl   Supply mesh from M1 rails to the M9 bumps
# ----------------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 to M7 straps down to them, and the M8 and M9 mesh on
# top. The mesh takes the widest strap that the kit allows at a pitch of a
# quarter of the bump pitch, because its straps, not the lower layers, carry
# each bump's current out to the cells.
set bump_row_offset [expr {$core_height - $bump_row_pitch / 2}]
set bump_column_offset [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $m8_pitch \
    -offset [expr {fmod($bump_row_offset, $m8_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $m9_pitch \
    -offset [expr {fmod($bump_column_offset, $m9_pitch)}]

# Via arrays between stacked straps are thinned out, because the kit's cut
# spacing on V6 and V8 is wider than the grid generator's default pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Denser M5 straps over each memory reach its M4 supply pins, which run
# east-west across the whole macro. The grid's halo is half the rows' keep-out,
# so that the core straps still reach the first rail beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 MY} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_macro_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Bumps stand in a checkerboard of VDD and VSS over the macro band: rows a
# bump row pitch apart from the north edge down while they lie over the
# macros, whose lowest edge bounds the band, and columns a bump pitch apart.
# Each bump pad feeds every M9 strap of its net under it, at five points
# along the strap, for the drop analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {min($band_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set rows {}
for {set y [expr {$core_margin + $bump_row_offset}]} {$y >= $band_bottom} {set y [expr {$y - $bump_row_pitch}]} {
    lappend rows $y
}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
}
set half_pad [expr {$bump_pad / 2}]
set handle [open $flow_dir/bumps.txt w]
puts $handle [format "# %-4s %-6s %9s %9s" net layer x y]
set row_index 0
foreach y $rows {
    set column_index 0
    for {set x [expr {$core_margin + $bump_column_offset}]} {$x < $core_margin + $core_width} {set x [expr {$x + $bump_pitch}]} {
        set net_name [expr {($row_index + $column_index) % 2 ? "VSS" : "VDD"}]
        foreach strap [lsort -real -unique [dict get $straps $net_name]] {
            if {abs($strap - $x) > $half_pad} continue
            foreach step {-2 -1 0 1 2} {
                set point_y [expr {$y + $step * $half_pad / 2.5}]
                puts $handle [format "  %-4s %-6s %9.3f %9.3f" $net_name M9 $strap $point_y]
            }
        }
        incr column_index
    }
    incr row_index
}
close $handle

write_db $stage_output.odb
write_def $stage_output.def
