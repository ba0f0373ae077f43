Runs
====

Each row is one run of a level's flow. Stage is the last stage reached. Slack
is at SS for setup and at FF for hold, in ps, from the flow's own report at
that stage (ideal clocks before the clock tree). The records below the table
give the runs that decided something.

=====  ==========  ================  =====  =====  =====  ========  =====  ========  ==============================
Run    Level       Stage             WNS    TNS    Hold   Overflow  DRC    Area um2  Note
=====  ==========  ================  =====  =====  =====  ========  =====  ========  ==============================
t1     grebe_tile  detailed place    +8.5   0      -2.2   0         n/a    3,613     first placement, lane fences
b1     grebe_bf    detailed place    +90.6  0      +10.8  0         n/a    3,886     first placement, die 528 x 309
=====  ==========  ================  =====  =====  =====  ========  =====  ========  ==============================
