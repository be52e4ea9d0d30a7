cts-5, cts-6 and route-5: the clock tree for insertion and slew
===============================================================

Two clock targets were open after ``signoff-5``. Eleven register clock pins
read up to 62.4 ps of slew at TT against 60 ps, and the clock insertion at SS
was 305.5 to 356.1 ps on ``clk`` and 328.0 to 396.3 ps on ``cfg_clk`` against
350 ps (``scripts/clock_check.tcl``).

Diagnosis
---------

The eleven slow pins all hang on one split clock gate,
``u_tone_in.g_entry[0].u_gate.u_icg_split_3`` (``ICGx5``, 37 registers). On
the routed database before the timing ECO they read 57.6 ps at TT, and the
ECO stage's full reroute added about 5 ps. Groups of up to 40 registers
(32 with a quarter over) leave no room.

The stage delays along the latest ``clk`` path, from the extracted parasitics
of ``route-4`` at SS::

   clk_trunk_1/A     46.2  <- clk_root/Y      36.2
   clk_centre/A      85.7  <- clk_trunk_1/Y   74.6
   clk_column_1/A   120.0  <- clk_centre/Y   118.1
   clk_tap_1_1/A    152.7  <- clk_column_1/Y 147.9
   ...
   u_factor_buffer.select_half_reg/CLK  356.1

The five ``BUFx24`` trunk stages took 188 ps, about 28 ps of cell delay and
10 ps of wire a stage. Below the taps, the latest units were clock gate
copies of the QR, and the balance padded every other unit up to them. That
target crept from 381.9 ps to 394.2 ps over nine rounds of the placement
estimate, because a unit that overshoots became the next round's target. The
latest ``cfg_clk`` pin was the reset synchronizer's first stage, 130 µm from
its leaf buffer.

Attempts
--------

``cts-5`` (not routed) gave the trunk 0.16 µm wires on M6 and M7, placed each
tap at its loads' centroid, added a buffer beside every register more than
60 µm from its leaf driver, held the balance at its first round's target, and
sized the gates up to ``ICGx8DC``. The latest unit came out later, 396.2 ps on
the estimate against 381.9 ps. ``ICGx8DC`` has 5.94 fF on its clock pin
against 2.20 fF for ``ICGx5``, and the gates' own tree slowed by more than the
gate gained.

``cts-6`` went back to ``ICGx5`` and split the gates into groups of at most
30 registers (796 copies instead of 590) and kept the rest of ``cts-5``::

   Clock: 51 gates split into 796 more copies of at most about 24 registers
   Clock: balance round 0, 901 units, mean arrivals 184.4 to 382.7 ps, step 18.0 ps
   Clock: balance round 3, 901 units, mean arrivals 354.4 to 384.7 ps, step 24.6 ps
   Clock: 722 delay buffers in the tree

``route-5`` routed it. The extracted trunk was no faster than before
(``clk_tap_0_1/A`` at 162.3 ps against 161.5 ps). The router honoured the
rule's layers, but the root net's extracted resistance was 1,423 Ω against
1,470 Ω in ``route-4``, so the wide segments carry only part of its length,
and this was not pursued further. After detailed routing, ``clk`` read 300 to
352.4 ps and ``cfg_clk`` 314.5 to 360.5 ps at SS. The ``cfg_clk`` units sat
10 delay buffers deep behind their tap, since the estimate reads their short
branches closer to the truth than the ``clk`` trunk, and so padded them to a
target that ``clk`` did not reach after routing.

The timing ECO stage therefore pulls the late units in with the extracted
parasitics. Each chain of the balance's delay buffers loses one buffer for
every 19 ps by which its latest register ends after 325 ps. On ``route-5``
this took 425 buffers out of 417 chains, and a trial with the changed nets
estimated put ``clk`` at 289.9 to 330.4 ps and ``cfg_clk`` at 290.6 to
322.4 ps.

The timing ECO on ``route-5``
-----------------------------

The ECO stage with the pull-in ran on the ``route-5`` database::

   eco before: SS setup -12.7 ps (TNS -62.2), hold -3.9 ps
   eco: 425 delay buffers removed from 417 clock units
   eco clock: SS setup -0.5 ps (TNS -0.8), hold -26.2 ps
   eco clock: FF setup 247.2 ps (TNS 0.0), hold -12.6 ps
   eco: 6 inputs buffered
   eco: 2593 cells new, resized, moved or reconnected
   eco: wires of 135599 nets cleared, 627 clock nets kept

Its detailed routing went from 28,269 violations to 59 in four iterations,
then held at 23 for six iterations (16 M2 spacing, one M3 short and six
``RECTONLY`` markers on M6 and M7, where the wide trunk wires meet), and had
12 left after 19 iterations. It was stopped there, because the session had no
time left for the rest of the ECO, the final stage and a whole sign-off run.
The first run of the stage had stopped before routing with ``EST-0104``, since
the pull-in edits the database directly; the stage now estimates and reads
the parasitics again after it.

Rerun to the end
----------------

The same stage was then run again, unchanged (scripts of commit a78e387), in
a scratch build folder from the same ``route-5`` database, followed by the
threshold swap and the final stage. It gave the same pull-in, and its
detailed routing reached no violation::

   eco: 0 router violations
   eco after: SS setup 3.8 ps (TNS 0.0), hold -11.5 ps
   eco after: FF setup 251.9 ps (TNS 0.0), hold -12.1 ps

``scripts/clock_check.tcl`` on that final database::

   clock_check: func SS clk     sinks 17139  insertion min  295.4 mean  317.3 max  340.2 ps (limit 350)  skew  44.8 ps (limit 80)  PASS
   clock_check: func SS cfg_clk sinks   354  insertion min  294.8 mean  310.9 max  338.6 ps (limit 350)  skew  43.8 ps (limit 80)  PASS
   clock_check: func FF clk     sinks 17139  insertion min  200.7 mean  216.3 max  231.1 ps (limit 350)  skew  30.3 ps (limit 80)  PASS

and the worst register clock slew at TT, read from its extraction in
OpenSTA, was 53.3 ps (``u_tone_in.count[0]_reg/CLK``) against 60 ps. Both
clock targets therefore close on this layout by the project's own measures,
Hold read -11.5 ps at SS and -12.1 ps at FF in the ECO session after its
extraction, but +10.2 ps and +4.9 ps in the fresh session of the threshold
swap on the same SPEF::

   eco_vt after: SS setup 3.8 ps (TNS 0.0), hold 10.2 ps
   eco_vt after: FF setup 241.2 ps (TNS 0.0), hold 4.9 ps

The difference was not examined, and no sign-off run was made on this
layout, for lack of time in this session, so it is not released.

Result
------

No layout of this run is released, and the flow of the release is back at
the tree of ``route-4``, which rebuilds the released layout. The released layout stays that of ``signoff-5``, with its two
clock misses.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``route-4`` after routing
     - ``route-5`` after routing
     - ``route-5``, pull-in, estimate
   * - ``clk`` insertion
     - 305.5 to 356.1 ps (after the ECO)
     - 300.0 to 352.4 ps
     - 289.9 to 330.4 ps
   * - ``cfg_clk`` insertion
     - 328.0 to 396.3 ps (after the ECO)
     - 314.5 to 360.5 ps
     - 290.6 to 322.4 ps
   * - Trunk, pin to tap input
     - 152.1 to 163.3 ps
     - 162.3 ps (``clk_tap_0_1``)
     - \-
   * - Setup, hold (SS)
     - -4.0, -34.3 ps
     - -12.7, -3.9 ps
     - -0.5, -26.2 ps before hold repair
   * - Balance delay buffers
     - 971
     - 722
     - 297

Next steps: take the scripts of a78e387 again, find which of the two hold
figures holds (the sign-off command decides), drop the wide trunk rule
(which brought the ``RECTONLY`` markers and no speed), and run the whole
sign-off on the result.

Not checked
-----------

No sign-off run ran on a ``route-5`` layout, and of the project's checks only
the clock check ran on the rerun's final database. The slew figure is from
OpenSTA at TT, not from the sign-off command.
