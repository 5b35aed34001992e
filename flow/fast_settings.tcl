# ----------------------------------------------------------------------------
# fast_settings.tcl   Layout settings of the 1.2 GHz speed grade
# ----------------------------------------------------------------------------

source flow/lp_settings.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of tied, held cells for metal-only changes, at the points of a grid
# and wherever free area lies beyond the reach of the grid's groups. The
# reach runs along x plus y from a cell's centre to a group's centre, and the
# plan keeps the legal margin for the legalizer's moves.
set spare_cell_pitch      27.0
set spare_cell_reach      30.0
set spare_legal_margin    1.08
set spare_cell_mix        {INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
                           OA22x2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1}
set spare_tie_cell        TIELOx1_ASAP7_75t_L
set spare_group_width     2.5
set spare_edge_clearance  2.16
set spare_search_step     1.08
