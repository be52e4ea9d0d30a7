Rumba-MLD release 1.2
=====================

Release 1.2 of the ``mld`` macro is the layout that one ``make signoff``
built from a clean checkout of commit 1dbbfc7 with an empty build folder
(run ``signoff-12``), which gave SIGNOFF PASS. The project's own checks pass
on the same layout. It replaces release 1.1 (run ``signoff-8``, flow of
commit 04a036a), whose layout a rebuild did not repeat: the clock tree stage
mirrored a few cells differently from build to build, and detailed routing
varied when it ran in the same session as global routing.

Contents
--------

* The RTL, frozen at commit 5f7a7ea, the self-checking testbench, the
  reference model and its generated cases.
* The flow from synthesis to the GDS, with the clock tree, global routing,
  detailed routing in a session of its own, the timing ECO (repairs, then its
  own routing session) and the threshold-swap stage, which ``make signoff``
  runs from a clean checkout.
* The hand-off views in ``views/``: the abstract LEF, Liberty at SS, TT and
  FF (each written in a session with that corner alone), the functional and
  scan shift SDC and the pin-order file. They were written by ``make views``
  on an earlier build of the same flow (run ``route-6``) and equal the views
  of the release build byte for byte. ``make views`` also writes the GDS,
  the netlist and a SPEF for each corner.
* The integration notes, the plan, the interface specification and the
  design review.

What was run
------------

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone at commit
  1dbbfc7 with an empty build folder (run ``signoff-12``)::

     SIGNOFF PASS mld: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

  ``lock`` is not applicable in a clone outside the project folder;
  ``signoff lock`` in the project folder gave LOCK PASS.
* In the same call, the project's checks on the same layout: scan shift
  through all 16 chains of the final netlist, four-state reset on RTL and
  netlist, the clock check at SS, TT and FF, the inside part of the port
  paths, pin match on the layout, the LEF and the pin-order file, floorplan
  and SLVT share, the Liberty models against the macro's own timing, and the
  column of four at SS and FF. The figures are in the README and in
  ``runs/signoff-12.rst``.
* A second build from an empty build folder (run ``signoff-11``, started at
  commit f5986bf, which differs from 1dbbfc7 only in ``views/`` and
  ``signoff/pending``) gave equal databases and views and SIGNOFF PASS too.
* ``make ci`` on a clean clone with an empty home folder, with the testbench,
  coverage (100% of lines and branches) and mutants (28 of 30, 19 of 20 in
  control).
* ``make formal``: the proofs behind the three surviving mutants (run
  ``mutants-2``), not run again for this release, since the RTL is unchanged.

``signoff run signoff/mld.toml --release`` was run on this layout after the
release (run ``release-1.2``). Every check but ``lock`` passed under the
release bars (29 passed). ``lock`` failed only because the locked limits had
by then gained the logic power goal of the next release.

What is open
------------

* The hold margin is +1.1 ps at FF, from the scan input ``scan_in[11]``; see
  the README's open items.
* The timing ECO routes the wide trunk nets again, and most of them keep the
  ECO's route rather than the routing stage's; see the README's open items.

Figures that involve the SRAMs rest on their typical-only views and are
estimates.
