Run views-2: Liberty tables rebuilt from the netlist, and a check at every point
================================================================================

Release 1.2's models shifted each clock-to-output table by one offset so that
it met the netlist's arrival at the SDC's 5 fF, and ``scripts/liberty_check.tcl``
compared at that same load. The check therefore confirmed the shift and never
looked at the other points. This run rewrote the check to compare every
point, found why the model writer misses the netlist, and rebuilt the tables
at that cause. All figures are from release 1.2's final layout and SPEF, one
corner loaded per session.

Cause
-----

``write_timing_model`` builds an output table from the driving cell's own
table with the port net's wire lumped into the load. ``s_araddr[1]`` is a
BUFx2 driving 16.62 fF through 3.88 kΩ of wire. With no load at the port the
netlist's arrival at SS is 471.45 ps, and the writer's table gives exactly
that at its index 16.62 fF. A timer, however, puts the integrator's load at
the far end of the wire (plus the pin's own capacitance), where the wire's
resistance adds delay and degrades the slew. At the writer's largest load
(92.16 fF) its table was 128 ps early, and its transition 380.6 ps against
997.9 ps in the netlist for ``s_araddr[10]``. ``tone_ready``, whose table
runs to 737 fF, was 632 ps early. At 5 fF the misses on this layout are at
most 8.7 ps, which is why the old check passed.

The installed OpenSTA times a load set after ``read_spef`` wrongly: at 5.76
and 11.52 fF the load was ignored (471.45 ps both), at 23.04 and 92.16 fF
the wire was dropped. With the SPEF read again after the load change the
arrivals were 494.85, 517.94, 564.00 and 835.91 ps. Both scripts therefore
read the SPEF again after every load change.

Fix
---

``flow/lib/views_corner.tcl`` rebuilds every clock-to-output and
combinational table from the netlist: the latest arrival and the slew at the
port, at the pin's capacitance plus no load and plus each of the writer's
own load points. The setup, hold and clock insertion tables are the writer's,
which already agree. Two rebuilds gave byte-equal models.

The check reads every template and table and compares every index point at
SS, TT and FF (7,064 points in 2,168 tables per corner): clock-to-output
against both the latest and the earliest arrival, transitions, setup and
hold at the constraints' BUFx2 drive, and clock insertion. It fails on a
point over 3% or 10 ps, a missing table, group or path, an unread line or a
missing file. It takes about 6 minutes a corner.

Results
-------

Worst difference in ps, and the number of tables with a point over the bar:

==============================  =====================  ==================
Arc type                        Release 1.2 models     Rebuilt models
==============================  =====================  ==================
SS clock-to-output, latest      -631.8 (49)            0.0 (0)
SS transition                   -2228.9 (408)          0.0 (0)
SS clock-to-output, earliest    -605.1 (408)           +43.4 (408)
TT clock-to-output, earliest    -650.0 (408)           +31.3 (408)
FF clock-to-output, earliest    -674.6 (244)           +26.9 (182)
Setup, hold, clock insertion    0.0 (0)                0.0 (0)
==============================  =====================  ==================

The check failed on the committed release 1.2 models at every corner (865,
870 and 713 of 2,576 comparisons at SS, TT and FF) and on an edited copy of
a rebuilt model (one entry 20 ps off, one table, one setup group and one
related pin changed). A top level that instantiates the rebuilt SS model,
timed at loads between the table points, matched the netlist within 1.4 ps
up to 35 fF and by 13.8 ps (under 3%) at 150 fF, where the release 1.2
model was 245.5 ps off. The column check moved by under 1 ps, since the
abutted links carry almost no load.

Open
----

One table per arc serves both setup and hold at the top, and it holds the
latest arrival. The earliest arrival lies 16 to 43 ps below it at SS, 11 to
31 ps at TT and 8 to 27 ps at FF, from the spread of the cells' pin
capacitances, so those tables miss the bar on their early side. The check
stays as it is and the item stands in ``signoff/pending``. An early model
for each corner, read with ``read_liberty -min``, would close it. Setup and
hold at the inputs hold for the BUFx2 drive of the constraints only. With an
ideal ramp at ``tone_last`` its setup moved from -36.5 ps to -73.9 ps at
80 ps of slew, and no table point covers that.
