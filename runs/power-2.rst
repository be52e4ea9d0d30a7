Run power-2: clock gating judged after the clock tree
====================================================

The levers of run ``power-1`` were built in scratch builds through the clock
tree (``make cts THREADS=4``) and judged there, before routing. Each build's
netlist got the sign-off's own workload activity from ``signoff run
signoff/mld.toml --only power`` on its ``cts.odb``: the check simulates the
workload on that netlist and then stops, since the database has no routed
net. ``scripts/power_estimate.tcl`` then reads the activity with placement
parasitics, and ``scripts/power_breakdown.py`` splits the table. On release
1.2's own clock tree database this gives 67.56 mW of logic power against
66.86 mW signed off on its routed layout, so an estimate here reads about
0.7 mW high.

Attempts
--------

``cts-12`` is release 1.2's clock tree database (from the build of
``signoff-12``). ``gate-1`` added a clock gate for each QR stage and the lane
datapath gates for empty and pruned slots. ``gate-2`` added, on top of
``gate-1``, the 17-entry ring for the step 3 words and the gates for the
counter residuals and squares above the serving order (commit cbf26e9).

=====================  =======  =======  =======
Logic power (mW)       cts-12   gate-1   gate-2
=====================  =======  =======  =======
QR logic               12.66    12.53    12.41
QR registers           11.88    11.39    10.26
QR clock gates         2.56     2.44     2.23
Lane logic (4)         15.49    12.45    11.86
Lane registers (4)     8.55     7.50     7.19
Lane clock gates (4)   1.65     1.45     1.45
Clock tree buffers     5.45     6.09     5.53
Everything else        9.32     9.31     9.62
**Total**              67.56    63.16    60.55
=====================  =======  =======  =======

The lane gates for empty and pruned slots gained 4.3 mW (budget 3.5 mW), and
the gates above the serving order 0.9 mW more. Lanes 2
and 3 gained most, because the four points of a QPSK interferer fall in
slots 0, 1, 4 and 5, all in lanes 0 and 1, so lanes 2 and 3 are idle through
the whole third configuration set.

The QR stage gates gained 0.75 mW against a budget of 6.4 mW. The budget
assumed one empty slot in every three cycles, but the QR reads a half of the
tone buffer at a tone every two cycles, faster than the lanes, so its slots
come back to back and it then waits for a free factor half. The sign-off's
activity gives each QR stage register a clock in 64.7% of the cycles in
``gate-1``, against 71.2% with release 1.2's single gate, which stayed open
through the pipeline's fill and drain. The ring replaced 17 words that shifted in
every one of those cycles by one write a slot, and took 1.13 mW more off the
QR's registers. The clock tree's buffers vary by about 0.6 mW between builds
with the number of gate copies.

Sizing recovery
---------------

``repair_timing -recover_power 100 -setup_margin 10`` on release 1.2's routed
database (``route.odb`` of run ``route-6``, with its SPEF and the sign-off's
activity) resized 8,855 cells and took the total from 85.9 to 85.7 mW
(0.2 mW), while setup at SS fell from +0.8 to +0.4 ps. It was not put into
the flow.

Clock tree and timing
---------------------

``scripts/clock_check.tcl`` on the clock tree databases (placement
parasitics, which read the trunk slower than the extraction; release 1.2's
routed layout came to 337.5 ps from 414.9 here):

=========================  ===============  ===============
At SS, ``clk``             cts-12           gate-2
=========================  ===============  ===============
Insertion                  353.8 to 414.9   353.0 to 387.8
Skew                       61.1 ps          34.8 ps
Setup after the tree       -1.5 ps          +4.1 ps
Hold after the tree        -9.3 ps at FF    +4.0 ps at FF
=========================  ===============  ===============

Result
------

``gate-2`` is estimated at 60.6 mW, 3.6 mW over the goal of 57.0 mW. What
is left is mostly the QR (24.9 mW): its 6,901 registers load twice for
every tone, because each of its 49 rotation stages and the scaling hold a
full slot, and its logic is the rotators and multipliers themselves.
Fewer pipeline registers would put more logic between them, which the
workload's zero-delay activity cannot judge. The clock gating of
``gate-2`` goes into release 1.3, and the goal stays in ``signoff/pending``
with its figure from the release build.
