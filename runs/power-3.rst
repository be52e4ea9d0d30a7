Run power-3: threshold flavours recovered where setup has room
==============================================================

The threshold-swap stage (``flow/lib/eco_vt.tcl``, commit 840f901) gained a
step that moves logic cells to a slower flavour where every path through
them keeps setup to spare. This run tried that stage on the ECO database of
run ``signoff-15`` before it went into a build.

How it was run
--------------

The ECO database, its SPEF and the routed database of ``signoff-15``'s build
(commit c39b614, 8 threads) were copied into a scratch build folder, and
``flow/lib/eco_vt.tcl`` ran there with 4 threads. ``scripts/power_estimate.tcl``
then read the stage's database with the sign-off's workload activity of
``signoff-15`` (its ``activity/activity.tcl``) and the sign-off's port loads and
SRAM views, and ``scripts/power_breakdown.py`` split the table. A flavour keeps
a cell's footprint and pins, so both estimates read the same parasitics, the
SPEF of ``signoff-15``'s threshold-swap stage. On ``signoff-15``'s own
threshold-swap database this estimate gives 60.13 mW of logic power, the
sign-off's figure.

The rule
--------

A logic cell whose every path has at least 80 ps of setup at SS takes the
next slower flavour (SLVT to LVT, LVT to RVT), in two passes. After each pass,
every path that ends under 30 ps at SS gives its swapped cells back, until
none does. Registers, clock gates, SRAMs, the clock network's cells and the
cells on a path from an input or to an output keep their flavour. The step
is taken back whole if the worst setup at SS or the worst hold at SS and FF
gets worse.

Result
------

=============================  ===================  ===================
                               before (signoff-15)  after
=============================  ===================  ===================
Cells moved                    \-                   14,619 (pass 1: 18,370, 4,553 given back; pass 2: 7,535, 3,571 given back)
SLVT share                     22.9%                15.2% (LVT 21.3%, RVT 63.5%)
Setup at SS                    +5.2 ps              +5.3 ps
Hold at FF / SS                +4.3 / +18.4 ps      +4.3 / +18.4 ps
Logic power, estimate          60.13 mW             59.51 mW
of which logic (group)         28.56 mW             27.95 mW
=============================  ===================  ===================

Registers (21.57 mW), clock gates (5.05 mW) and clock tree buffers
(4.95 mW) are unchanged by construction. The stage took 955 s, against
about 12 minutes before.

The step went into the flow unchanged. The figure of a layout built with it
is the sign-off's, in that layout's run record.
