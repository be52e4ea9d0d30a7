route-3: routing, the ECO attempt and the GDS
=============================================

The tree of ``cts-3`` was routed with ``flow/lib/route.tcl`` at 8 threads
(61 minutes), filled and streamed to GDS with ``flow/lib/final.tcl``. Times
are at SS with 5% OCV unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Result
   * - global route
     - -62.8
     - -13,095
     - -4.4, -17.4 (FF)
     - no overflow, M2 at 34% and M3 at 30%
   * - global route, repaired
     - -20.3
     - -194
     - +15.4, +4.0 (FF)
     - slew repaired with the test inputs free
   * - detailed route, extracted
     - -16.8
     - -129
     - -37.3, -11.9 (FF)
     - 0 router violations

Compared with ``cts-1`` (-51.6 ps at global route, -37.2 ps routed, 2 router
violations), the split clock gates and the gap between the stacked SRAMs left
the router clean, and the repair at global route closed most of setup.

Detailed routing again
----------------------

The first database of this run was written after extraction, which drops the
router's patches from the database in memory. Its GDS showed 32,843 V1
enclosure markers and 27 missing wires in a sign-off run (``signoff-1``,
stopped before its record). The routing stage now writes the database before
it extracts, and detailed routing was run again from the saved global route
(33 minutes)::

   route: 0 router violations
   detailed route: SS setup -18.7 ps (TNS -70.2), hold -37.3 ps
   detailed route: FF setup 254.2 ps (TNS 0.0), hold -10.5 ps

This database and its GDS went through ``signoff-2``.

ECO attempt
-----------

``flow/lib/eco.tcl`` reads the routed database and its SPEF, repairs hold on
the functional paths and then on the shift paths (both test inputs at 1),
repairs setup by sizing alone, legalizes only the new and resized cells, clears
the wires of their nets and their neighbours' nets, and routes again. On this
database it found::

   eco before: SS setup -16.8 ps (TNS -129.3), hold -37.3 ps
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
   eco: 37 cells new, resized or moved, 302 cells with their neighbours, 614 nets to route again

The detailed router then did not converge::

   Completing 30% with 1268952 violations.
   Completing 80% with 2802869 violations.

It was stopped, and the GDS was made from the routed database without the ECO.
Two earlier tries on the ``cts-1`` database had shown why the script has its
present form: setup repair with rebuffering stops with RSZ-0074, because a
routed database keeps no global routes, and the router stopped on a pin of an
untouched neighbour with DRT-1231. Why the router saw over a million markers
after a full ``global_route`` on a routed design was not found. The ECO stage
stays out of the path to the GDS (``make eco`` builds it alone), and the
setup and hold misses stand in ``signoff/pending``.

Not checked
-----------

The final stage's figures count fill cells among the cells (810,664), so the
cell count of the routed design is the 137,433 of the route stage.
