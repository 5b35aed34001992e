# ----------------------------------------------------------------------------
# lp_settings.tcl   Layout settings of the low-power revision
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One flavour for every tree cell, so that the branches scale alike from SS
# to FF. The clock gates are LVT in the RTL.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# A memory's clock pin takes 25 fF. The wrapper's x1 gate drove it with a
# slew of 143 ps at SS and an x4 gate with 83 to 86 ps, against the limit of
# 80 ps. The x8 gate's table gives 37 ps at that load, but its clock input
# takes 5.7 fF, which slowed a shared tap to 153 ps, so each memory's gates
# hang on a buffer of their own, as the memories do in the other revisions.
set macro_clock_gate   ICGx8DC_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
