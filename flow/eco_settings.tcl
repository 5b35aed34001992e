# ----------------------------------------------------------------------------
# eco_settings.tcl   Settings of the ECO revision stages
# ----------------------------------------------------------------------------
# Times in ps. The base revision's settings.tcl stays as it was built.

# ----------------------------------------------------------------------------
# Transition repair
# ----------------------------------------------------------------------------

# Repair aims 10% under the 90 ps limit, because sign-off extracts the
# rerouted nets afresh and reads slews a few ps apart from the flow's.
set eco_slew_margin      10
set eco_cap_margin       0

# ----------------------------------------------------------------------------
# Hold and setup repair
# ----------------------------------------------------------------------------

set eco_hold_margin      5
set eco_setup_margin     0

# ----------------------------------------------------------------------------
# Limits held by the stages
# ----------------------------------------------------------------------------

set eco_moved_limit_pct  3.0
set eco_hold_limit_pct   10.0
set eco_slvt_limit_pct   28.0
