.. ===========================================================================
.. README.rst   Table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below gives the stage that each run reached and its main figures. Times are
in ps, areas in um2, and the slack is at the slow corner unless stated.

===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================
Run  Commit     Stage         WNS     TNS      Hold    Overflow  DRC    Cell area    Record
===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================
1    8442aea    placement     -19.2   -92.9    n/a     n/a       n/a    7,428 (syn)  `01_trial_placement.rst`
===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================
