Rumba-MLD release 1.3.1
=======================

Release 1.3.1 of the ``mld`` macro has the RTL of release 1.3 and a new
layout. Its synthesis keeps the RTL's register names through flattening, so
that the sign-off's equivalence proof pairs every register of the netlist
with the RTL under waivers that name only what their reasons give. Its
layout is the one that ``make signoff`` built from a clean checkout of
commit c39b614 with an empty build folder (run ``signoff-15``), which gave
SIGNOFF OPEN: 27 checks passed, and ``clocks`` (clock slew) and ``goals``
(logic power) are open, both on the pending list.

Release 1.3.1 is not signed off. The locked limits ask for at most 57.0 mW of
logic power on the workload, and the layout draws 60.1 mW (59.7 mW on
release 1.3's layout, 66.9 mW in release 1.2). Eight clock pins miss the
clock slew limit, up to 94.1 ps at TT against 60 ps. Both stand in
``signoff/pending`` with their figures and causes. Release 1.2 (run
``signoff-12``) remains the last signed-off release.

Changes from release 1.3
------------------------

* Synthesis hides the names that flattening makes public for local
  variables of unnamed always_comb blocks (commit 86b4df2). Release 1.3's
  netlist named 236 flops after them, and the ``rtl`` check could not pair
  some of those (run ``equiv-1``). The netlist keeps the same 17,512 flops,
  with 127,918 cells against 127,949.
* The equivalence waivers name only what their reasons give: four slot
  descriptor bits that are constant 1 and have no register
  (``[[retimed]]``, in place of all 96 descriptor bits), and ``scan_en``
  held at 0 for the scan insertion (``[[inserted]]``, which held
  ``test_mode`` as well).
* The timing ECO takes a split clock wire's instances from the timer's
  objects, since a register name with brackets at the top level was not
  found by name (commit 6ffd609).
* The hand-off views in ``views/`` are this layout's (commit 50511b9). The
  LEF and the pin order are unchanged; the Liberty models' tables and the
  SDC's reference pins follow the new netlist.

What was run
------------

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
  commit c39b614 beside the project folder, with an empty build folder (run
  ``signoff-15``). The clone was brought to commit 50511b9, which commits
  the views, during its detailed routing. The sign-off command ended::

     SIGNOFF OPEN mld (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, levels, faults, record

  ``lock`` passed, and ``equiv`` and ``rtl`` passed with the narrowed
  waivers; in ``rtl``, 3 of 54,413 compare points in the QR rest on 20,000
  random cycles.
* The project's checks on the same layout, from run ``signoff-14``, whose
  final database, netlist, parasitics and views equal this run's byte for
  byte (the SPEF but for its date). Scan shift
  through all 16 chains of the final netlist, four-state reset on RTL and
  netlist, the clock check at SS, TT and FF (insertion at most 349.5 ps,
  skew at most 54.9 ps), the inside part of the port paths (at most
  373.2 ps), pin match on the layout, the LEF and the pin-order file,
  floorplan and SLVT share (22.9%), and the column of four at SS and FF
  passed. The Liberty check failed on the early side of the output tables
  only, which is listed as open below.
* Run ``signoff-14`` is a build of the same flow, resumed after the ECO
  fix; its views are the committed ones.
* ``make ci`` on a clean clone with an empty home folder (commit 50511b9):
  testbench, coverage (100% of lines and branches), mutants (28 of 30, 17 of
  20 in control by the testbench alone) and the flow through scan stitching.
* ``make formal`` was not run again, since the RTL is release 1.3's; its
  four proofs passed on that RTL (run ``mutants-3``).
* The release bars were not applied to this layout, since its pending rows
  fail them by definition. On release 1.2's layout they passed every check
  but ``lock`` (run ``release-1.2``).

What is open
------------

* Logic power, 60.1 mW against 57.0 mW. The QR draws 24.7 mW of it, and
  its registers load twice for every tone (runs ``power-2`` and
  ``signoff-15``).
* Clock slew, 94.1 ps at TT against 60 ps on eight pins: five ``cfg_clk``
  registers of the south forwarding behind one delay buffer of the tree
  whose own output is over the limit, the reset synchronizer's first stage
  98 µm from its buffer, and two tone input registers 42 µm from their gate
  copies. The ECO's split of leaf wires takes none of them.
* The Liberty models' early side: the earliest arrival at an output lies
  up to 45.2 ps below the table at SS, as recorded for run ``signoff-14``.
  That run's log is not kept, so the figure was not compared with the
  check's summary row, which gives the largest gap at any table point.
* Clock insertion: the latest ``cfg_clk`` register, one of the
  ``forward_rdata`` registers behind the ECO's split buffers, is 0.5 ps
  under the 350 ps limit at SS.

The head after release 1.3.1
----------------------------

The head's flow changes the timing ECO (commits b0b2acd and 2d54ff3), adds
a threshold swap for power (commits 840f901 and afe9624), splits the scan
enable nets that the ECO's repair makes or changes into parts of at most 24
sinks (commits be12d02 and 4b03fab), and gives the SLVT flavour to the driver
of a net with an input over 300 ps of slew (commit 85fd16b). Run
``signoff-18`` built its layout from a clean checkout with an empty build
folder (``make gds``, ``make views``, then the sign-off command and the
project checks, the steps of ``make signoff`` one by one), and the views in
``views/`` are its own (commit 91fee02). The sign-off command gave SIGNOFF
OPEN (28 checks passed; open: ``goals``). On it:

* data slew is met at every pin in both modes, at most 293.0 ps at SS against
  320 (the sign-off's ``electrical`` check);
* clock slew is met at every clock pin at TT, at most 58.986 ps against 60,
  and the ``clk`` insertion is at most 347.1 ps at SS, with 60.9 ps of skew;
* logic power is 59.40 mW against 57.0 mW, still open;
* the Liberty models' early side lies up to 45.5 ps below the tables at SS,
  33.6 ps at TT and 29.3 ps at FF, with 408, 407 and 233 comparisons missing,
  worse than release 1.3's 44.1 ps and 207 at FF. The cause is
  the timer's smaller pin capacitance on the earliest path, about 3.8% of an
  output's arrival, and at ``n_awready`` an output buffer that shares its net
  with 40 internal loads;
* hold at FF is +1.4 ps, on a scan shift path.

The power and the figures that involve the SRAMs rest on their typical-only
views and are estimates.
