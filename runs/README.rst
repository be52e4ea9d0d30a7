Runs
====

Each row is one run that decided something. Times are at SS (0.63 V, 100 C)
with 5% OCV and 27 ps setup uncertainty. Placement figures use ideal clocks
and placement parasitics. A dash marks a figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-1``
     - 1859c0c
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 128,627
     - 24,874 with SRAMs
   * - ``lanes-3``
     - 1859c0c with ``LANES = 3``
     - bench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``place-1``
     - 0c4566d
     - detailed placement
     - -2.2
     - -4.1
     - \-
     - \-
     - \-
     - 129,066
     - 47,891 die
   * - ``cts-1``
     - dfc151b
     - GDS, not repaired after routing
     - -37.2
     - -822
     - -18.5 (SS)
     - 0
     - 2
     - 141,046
     - 47,891 die
   * - ``signoff-0``
     - 5f7a7ea, layout of ``cts-1``
     - whole sign-off run
     - -37.2
     - -822
     - -15.5 (SS)
     - \-
     - 2
     - \-
     - 47,890 die
   * - ``synth-2``
     - e6913a6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 128,612
     - 24,888 with SRAMs
   * - ``place-2``
     - e6913a6
     - detailed placement
     - -14.6 [#]_
     - -5,706
     - \-
     - \-
     - \-
     - 129,610
     - 47,911 die
   * - ``cts-2``
     - e6913a6
     - clock tree, routing stopped
     - -2.3
     - -3.8
     - -9.5 (FF)
     - \-
     - \-
     - 138,567
     - 47,911 die
   * - ``cts-3``
     - 8b1ceeb
     - clock tree
     - +1.4
     - 0
     - +0.4 (FF)
     - \-
     - \-
     - 136,662
     - 47,911 die
   * - ``route-3``
     - 8b1ceeb
     - detailed routing
     - -16.8
     - -129
     - -37.3 (SS)
     - 0
     - 0
     - 137,433
     - 47,911 die
   * - ``signoff-2``
     - a5620a3, layout of ``route-3``
     - whole sign-off run
     - -18.7
     - -70.2
     - -35.7 (SS)
     - \-
     - 0
     - \-
     - 47,911 die
   * - ``route-4``
     - c9bef97
     - GDS, after the timing ECO
     - +4.4
     - 0
     - +17.8 (SS), +4.9 (FF)
     - 0
     - 0
     - 137,942
     - 47,911 die
   * - ``signoff-3``
     - c9bef97, layout of ``route-4``
     - whole sign-off run
     - +6.1
     - 0
     - +4.9 (FF)
     - \-
     - 0, 19 open nets
     - \-
     - 47,911 die
   * - ``signoff-4``
     - bf9e107, layout of ``route-4``
     - whole sign-off run, pending rows updated
     - +6.1
     - 0
     - +4.9 (FF)
     - \-
     - 0, 19 open nets
     - \-
     - 47,911 die
   * - ``signoff-5``
     - 97c6bf6, layout of ``route-4`` with the threshold swap repaired
     - whole sign-off run
     - +4.4
     - 0
     - +4.9 (FF)
     - \-
     - 0
     - 137,942
     - 47,911 die
   * - ``cts-5``
     - dc6f8bb with ``ICGx8DC`` gates in groups of up to 40
     - clock tree
     - -13.8
     - -55.9
     - -1.0 (FF)
     - \-
     - \-
     - 138,091
     - 47,911 die
   * - ``route-5``
     - dc6f8bb to a78e387
     - timing ECO, stopped in detailed routing
     - -12.7 (routed), -0.5 (ECO, before hold repair)
     - -62.2
     - -3.9 (SS), +1.4 (FF)
     - 0
     - 12 left when stopped
     - 136,040 after the tree
     - 47,911 die
   * - ``signoff-6``
     - d3b09dc, layout of the ``route-5`` ECO run to the end
     - whole sign-off run
     - +3.8
     - 0
     - -6.5 (FF), one scan input
     - \-
     - 0, 3 open trunk nets
     - 137,393
     - 47,911 die
   * - ``signoff-7``
     - eb64197, layout of ``signoff-6`` with the threshold-swap stage's fixes
     - whole sign-off run, SIGNOFF PASS
     - +4.0
     - 0
     - +3.0 (FF)
     - \-
     - 0
     - 137,393
     - 47,911 die
   * - ``signoff-8``
     - 04a036a, ``signoff-7`` with trunk wires put back
     - whole sign-off run, SIGNOFF PASS (release 1.1)
     - +4.0
     - 0
     - +4.9 (FF)
     - \-
     - 0
     - 137,393
     - 47,911 die
   * - ``signoff-9``
     - ffd8fed to 04a036a, empty build folder
     - ``make signoff``, all but ``rebuilt`` pass
     - +3.2
     - 0
     - +4.0 (FF)
     - \-
     - 0
     - 137,394
     - 47,911 die
   * - ``signoff-10``
     - 472b16f, no mirroring, empty build folder
     - ``make views``, then ``make signoff``: SIGNOFF FAIL, 2 M6 spacing violations
     - +4.2
     - 0
     - +4.1 (FF)
     - 0
     - 2 (routing)
     - 137,382
     - 47,911 die
   * - ``route-6``
     - f5986bf, detailed routing in sessions of its own
     - views, from detailed routing on (placement and tree of ``signoff-10``); routing check only: 0 violations
     - +5.7
     - 0
     - +1.5 (FF, estimate)
     - 0
     - 0
     - 137,399
     - 47,911 die
   * - ``signoff-11``
     - f5986bf, empty build folder (views of ``route-6`` brought in before sign-off)
     - ``make signoff``: SIGNOFF PASS, every project check passes
     - +5.7
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 137,399
     - 47,911 die
   * - ``signoff-12``
     - 1dbbfc7, clean checkout, empty build folder
     - one ``make signoff``: SIGNOFF PASS, every project check passes
     - +5.7
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 137,399
     - 47,911 die
   * - ``release-1.2``
     - cef1d08, layout of ``route-6``
     - release bars only: 29 pass, ``lock`` fails on the new goal
     - +5.7
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 137,399
     - 47,911 die
   * - ``fence-1``
     - release 1.2 netlist, fences in a scratch flow
     - placement: wire length +19%
     - -32.9
     - -862
     - \-
     - 0
     - \-
     - \-
     - 53.84% used
   * - ``gate-1``
     - scratch, QR stage gates and lane gates
     - clock tree: 63.2 mW logic power (estimate)
     - +3.4
     - 0
     - +4.0 (FF)
     - \-
     - \-
     - 136,133
     - 47,781 die (area-sized floorplan)
   * - ``gate-2``
     - cbf26e9 in a scratch build
     - clock tree: 60.6 mW logic power (estimate)
     - +4.1
     - 0
     - +4.0 (FF)
     - \-
     - \-
     - 135,688
     - 47,911 die
   * - ``signoff-13``
     - 1531b88, clean checkout, empty build folder
     - one ``make signoff``: SIGNOFF FAIL (clock slew), logic power 59.7 mW open
     - +6.0
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 137,015
     - 47,911 die
   * - ``equiv-1``
     - c4af9f9 and 86b4df2 (floorplan), 6ffd609 (after the timing ECO)
     - ``equiv`` and ``rtl`` with the waivers narrowed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 127,949 and 127,918 synthesized
     - \-
   * - ``signoff-14``
     - 86b4df2, empty build folder, resumed at 6ffd609 in the ECO; views and checks at c39b614
     - ``make signoff``: SIGNOFF FAIL (``rebuilt``, views not yet committed), clock slew and logic power open
     - +5.2
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 137,348
     - 47,911 die
   * - ``signoff-15``
     - c39b614, clean checkout, empty build folder (brought to 50511b9, views)
     - one ``make signoff``: SIGNOFF OPEN, 27 pass; clock slew and logic power pending
     - +5.2
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 137,348
     - 47,911 die
   * - ``power-3``
     - 840f901 on ``signoff-15``'s ECO database
     - threshold swap with flavours recovered for power
     - +5.3
     - 0
     - +4.3 (FF)
     - \-
     - \-
     - 137,348
     - 47,911 die
   * - ``signoff-16``
     - 4ffa039, clean checkout, empty build folder (brought to b0b2acd during routing)
     - stopped in the timing ECO's detailed routing; no sign-off
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 47,911 die
   * - ``eco-3``
     - b0b2acd, 840f901 and f76ef49 on ``signoff-15``'s routed database
     - ECO, threshold swap, GDS, views, sign-off command and project checks: clock check fails (``clk`` insertion 370.8 ps)
     - +6.9
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 137,271
     - 47,911 die
   * - ``eco-4``
     - 2d54ff3 on ``signoff-15``'s routed database
     - ECO to its global route; detailed routing stopped to land
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47,911 die

   * - ``eco-5``
     - 2d54ff3 and afe9624 on ``signoff-16``'s routed database
     - ECO, threshold swap, GDS, views, sign-off command and project checks: SIGNOFF FAIL on ``electrical`` (scan enable slew), Liberty early side fails
     - +8.1
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 137,261
     - 47,911 die
   * - ``eco-6``
     - 42a2791 (reverted in 2dce1bf) on ``eco-5``'s ECO database
     - threshold swap, GDS, views and nine checks of the sign-off command: ``electrical`` fails as in ``eco-5``; reverted
     - +8.1
     - 0
     - +2.0 (FF)
     - 0
     - \-
     - 137,261
     - 47,911 die
   * - ``signoff-17``
     - clean clone of 2730309, brought to fee8d5f during the ECO
     - ECO's detailed routing, killed for memory; equal to ``eco-5``'s build through the ECO's global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47,911 die
   * - ``signoff-18``
     - clean clone of 80a0c5d, brought to be12d02, 4b03fab, 85fd16b and 91fee02 before the stages that read them
     - make gds, make views, sign-off command and project checks: SIGNOFF OPEN (goals, logic power); ``electrical`` passes; Liberty early side fails
     - +5.7
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 137,313
     - 47,911 die

.. [#] with the test inputs free, so the shift paths count at the core period.

Records: `synth-1 and lanes-3 <synth-1.rst>`_, `place-1 <place-1.rst>`_,
`reset-pins <reset-pins.rst>`_, `cts-1 <cts-1.rst>`_,
`signoff-0 <signoff-0.rst>`_, `synth-2, place-2, cts-2 and cts-3 <cts-3.rst>`_,
`route-3 <route-3.rst>`_, `signoff-2 <signoff-2.rst>`_,
`route-4, eco-2 <route-4.rst>`_, `signoff-3 and signoff-4 <signoff-3.rst>`_,
`signoff-5 <signoff-5.rst>`_, `cts-5 and route-5 <route-5.rst>`_,
`mutants-2 <mutants-2.rst>`_, `signoff-6 <signoff-6.rst>`_,
`signoff-7 <signoff-7.rst>`_, `signoff-8 <signoff-8.rst>`_,
`signoff-9 <signoff-9.rst>`_, `signoff-10 and the routing repeat tests <signoff-10.rst>`_,
`route-6 <route-6.rst>`_, `signoff-11 and signoff-12 <signoff-12.rst>`_,
`release-1.2 <release-1.2.rst>`_, `power-1 <power-1.rst>`_, `power-2 <power-2.rst>`_, `mutants-3 <mutants-3.rst>`_, `fence-1 <fence-1.rst>`_, `views-2 <views-2.rst>`_, `signoff-13 <signoff-13.rst>`_, `equiv-1 <equiv-1.rst>`_, `signoff-14 and signoff-15 <signoff-15.rst>`_, `power-3 <power-3.rst>`_,
`signoff-16, eco-3 and eco-4 <eco-4.rst>`_, `eco-5, eco-6 and signoff-17 <eco-5.rst>`_, `signoff-18 <signoff-18.rst>`_.

The inside part of the ``n_`` and ``s_`` paths, by ``scripts/port_inside.tcl``,
was 683.0 ps at ``n_awready`` on ``place-1``, through the reset tree from the
synchronizer at the southwest corner to the gate beside each north pin. With
the pins straight from flops (commit 5f7a7ea) it was at most 305.8 ps on
``cts-2`` and 282.8 ps at ``s_wdata[31]`` on ``route-3``, with the routed
parasitics, against 630 ps.
