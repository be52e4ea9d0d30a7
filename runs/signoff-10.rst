signoff-10: rebuild from an empty build folder without mirroring
==================================================================

Run ``signoff-9`` showed that the clock tree stage did not repeat: from the
same placed database, ``optimize_mirroring`` mirrored 39,839 or 39,837
cells. Commit 472b16f takes ``optimize_mirroring`` out of the placement and
the clock tree stages. This run rebuilt the level from an empty build folder
with that flow, and a second build of the same commit checked which stages
repeat.

How it was run
--------------

* Build A: a clean clone at commit 472b16f, with ``build`` linked to an
  empty folder, ran ``make views THREADS=8`` (synthesis to the views, about
  2 h 50 min of wall time, with waits described below).
* Build B: the project's own build folder, whose synthesis, floorplan, global
  placement and scan stages were already up to date from the same inputs, ran
  ``make views THREADS=8`` from placement on, at the same time.
* Detailed routing needs 22 to 26 GB, so only one routing or ECO stage ran at
  a time: a stage that started while the other build's was running was
  stopped (SIGSTOP) until that one ended. This changes no input of any stage.
* Build B was ended after its routing stage, to free the memory for the
  routing repeat tests below.
* The views of build A were committed (commit 9942f09), the clone was brought
  to that commit, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in
  it. Every stage was up to date, so it wrote the views again (equal to the
  committed ones, as ``rebuilt`` shows), ran the sign-off command and then
  the project's checks. So this is ``make views`` and then ``make signoff``
  on one build folder, not one ``make signoff`` call, and ``rebuilt`` here
  compares the build with views taken from itself.

Which stages repeat
-------------------

.. list-table::
   :header-rows: 1

   * - Stage output
     - Build A against build B
   * - ``place.odb``
     - equal byte for byte
   * - ``cts_tree.odb``, ``cts.odb``
     - equal byte for byte (both ``optimize_mirroring`` steps are gone)
   * - ``route_global.odb``
     - differs in the file, but its DEF and every net's routing guides are
       equal, and the stage's log is equal line for line up to detailed
       routing
   * - ``route.odb``
     - differs: the first pass of detailed routing ends with 28,444
       violations in B and 28,451 in A; the routed wire length is
       608,414 and 608,415 µm

To find where detailed routing varies, its first pass (``detailed_route
-droute_end_iter 0``, the same routing layers) ran four more times, one after
another at 8 threads, each in a fresh session that reads a saved
``route_global.odb``:

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Address randomization
     - Violations after the first pass
     - DEF
   * - B2
     - build A's ``route_global.odb``
     - off (``setarch -R``)
     - 28,450
     - d0c4a8cb...
   * - A1
     - build A's ``route_global.odb``
     - on
     - 28,450
     - d0c4a8cb...
   * - A2
     - build A's ``route_global.odb``
     - on
     - 28,450
     - d0c4a8cb...
   * - C1
     - build B's ``route_global.odb``
     - on
     - 28,450
     - d0c4a8cb...

(A first run with address randomization off, B1, also ended its first pass
with 28,450 violations; it was stopped in its second pass and wrote no DEF.)
So detailed routing repeats exactly when it starts in a session of its own
from the saved database, from either build's file, and varies when it runs
in the same session as the global routing and the repairs before it, as the
routing stage runs it now. The next step is a detailed-routing stage of its
own that reads ``route_global.odb``, and the same split for the ECO stage's
routing; this run did not make it, since a change of the routing stage needs
a rebuild from the clock tree on.

Sign-off
--------

The sign-off command on build A gave::

   FAIL  routing      5 of 6 items passed, 2740 s
   SIGNOFF FAIL mld (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, levels, faults, record

with the two items::

   Metal Spacing/M6: cfg_clk_north_2_out and net9136 at 95.436 146.992 um
   Metal Spacing/M6: clk_column_2_out and net5920 at 209.486 95.472 um

(``lock`` has nothing to compare in a clone outside the project folder.)
Both pairs are already in the ECO stage's database (DEF of ``eco.odb``): the
threshold-swap stage left both trunk nets as the ECO's router had routed them,
since another net lay within the spacing of their routed wires, and it did not
touch ``net9136`` or ``net5920``. The wide trunk wire of
``cfg_clk_north_2_out`` on M6 runs at y = 147.088 µm with a width of 0.16 µm
(lower edge 147.008 µm), and ``net9136`` has a 0.576 µm M6 jog at
y = 146.960 µm at the default width (upper edge 146.976 µm): 0.032 µm apart,
where the technology LEF's spacing table for M6 asks 0.072 µm beside a wire
wider than 0.033 µm (0.032 µm between default wires). The ECO's router
reported 0 violations on this database. The kit's rule deck found no marker
there (``drc`` passed); the violation is against the LEF's spacing table,
which the routing check applies. Why the router did not count it was not
found in this run.

Every other check passed. The project's checks, run by the same
``make signoff``, all passed on build A's layout:

* scan shift: 16 chains of the final netlist, 15 × 1,142 on ``clk`` and 351
  on ``cfg_clk``;
* four-state reset: pass on RTL and netlist;
* clock check: ``clk`` 301.2 to 340.9 ps, ``cfg_clk`` 287.3 to 323.7 ps at
  SS, skew 39.6 and 36.4 ps; TT and FF lower;
* inside part of the port paths: 278.6 ps at ``n_awready`` (limit 630);
* pin match: 121 of 121 pairs on the layout, the LEF and the pin order;
* floorplan and SLVT share: 21.0% (28,870 of 137,382);
* Liberty models against the netlist: 1,752 of 1,752 arcs at SS, TT and FF;
* column of four: SS setup +1,308.4 ps, hold +195.6 ps; FF hold +74.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8`` (release 1.1)
     - ``signoff-10`` (empty build folder)
   * - Setup at SS
     - +4.0 ps
     - +4.2 ps
   * - Hold at SS, TT, FF
     - +12.3, +9.3, +4.9 ps
     - +15.0, +10.7, +4.1 ps
   * - Clock slew at TT
     - 53.3 ps
     - 51.5 ps
   * - IR drop, VDD and VSS
     - 1.51%, 1.28%
     - 1.51%, 1.31%
   * - Power at TT
     - 101.2 mW
     - 101.2 mW
   * - Wire length
     - 602,596 µm
     - 602,594 µm
   * - Routing
     - 0 violations
     - 2 M6 spacing violations
   * - Placed cells
     - 137,393
     - 137,382

The threshold-swap stage put back 7 of the 11 trunk wires that the ECO had
moved and mended 2 gaps; its hold fix could not lift the scan input of
``s_awaddr[0]_reg`` above +2.0 ps at FF on the estimate (it read +4.1 ps
after extraction, and sign-off +4.1 ps at another endpoint). Without the
mirroring, the global route's wire length was 1.6% longer (817,598 against
804,515 µm in the build of ``signoff-9``), but the routed wire length came
out the same (602,594 against 602,596 µm).

What was kept
-------------

Build A failed sign-off, so its views were not kept: the next commit put back
the views of release 1.1 (run ``signoff-8``), and ``runs/signoff.csv`` still
holds the figures of ``signoff-8``. The picture of build A's layout is
``runs/signoff-10.png``. Two items stand in ``signoff/pending`` for the flow
of this commit: the two spacing violations and ``rebuilt``.
