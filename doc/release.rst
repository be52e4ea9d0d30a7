Rumba-MLD release 1.1
=====================

Release 1.1 of the ``mld`` macro is the layout built by the flow of commit
04a036a and judged in run ``signoff-8``, which gave SIGNOFF PASS. The
project's own checks pass on the same layout. It replaces release 1.0 (run
``signoff-5``), which missed the clock slew at TT and the clock insertion at
SS.

Contents
--------

* The RTL, frozen at commit 5f7a7ea, the self-checking testbench, the
  reference model and its generated cases.
* The flow from synthesis to the GDS, with the clock tree, the timing ECO and
  the threshold-swap stage, which ``make signoff`` runs from a clean checkout.
* The hand-off views in ``views/``: the abstract LEF, Liberty at SS, TT and
  FF (each written in a session with that corner alone), the functional and
  scan shift SDC and the pin-order file. ``make views`` also writes the GDS,
  the netlist and a SPEF for each corner.
* The integration notes, the plan, the interface specification and the
  design review.

What was run
------------

* ``signoff run signoff/mld.toml -j 6 --record`` on the release layout (run
  ``signoff-8``, ``signoff/pending`` empty)::

     SIGNOFF PASS mld: 29 passed; not applicable: frozen, antenna, levels, faults, record

* The project's checks on the same layout (``make project-checks``): scan
  shift through all 16 chains of the final netlist, four-state reset on RTL
  and netlist, the clock check at SS, TT and FF, the inside part of the port
  paths, pin match on the layout, the LEF and the pin-order file, floorplan
  and SLVT share, the Liberty models against the macro's own timing, and the
  column of four at SS and FF. The figures are in the README and in
  ``runs/signoff-8.rst``.
* ``make signoff`` from a clean clone with an empty build folder (run
  ``signoff-9``), which passed every sign-off check but ``rebuilt``, since
  the rebuilt layout differs (see below).
* ``make ci`` on a clean clone with an empty home folder, with the testbench,
  coverage (100% of lines and branches) and mutants (28 of 30, 19 of 20 in
  control).
* ``make formal``: the proofs behind the three surviving mutants (run
  ``mutants-2``), not run again for this release, since the RTL is unchanged.

``signoff run signoff/mld.toml --release`` was not run.

What is open
------------

* A rebuild from an empty build folder gives a slightly different layout:
  four cells came out of the clock tree stage mirrored differently, and the
  rebuilt Liberty and SDC views differ from the committed ones by more than
  the 1% that ``rebuilt`` allows in some entries. The committed views belong
  to the release layout.
* Since the release, the flow no longer mirrors cells in the placement and
  clock tree stages, and two builds then gave equal databases up to the
  clock tree. Its detailed routing still varies between builds, and the
  layout that it built from an empty build folder (run ``signoff-10``,
  commit 472b16f) failed sign-off on two M6 spacing violations beside wide
  trunk wires, which the timing ECO's router left and did not count. That
  layout is not released; the release's views stay in ``views/``, and both
  items stand in ``signoff/pending``. The flow at a later commit therefore
  does not rebuild release 1.1: its layout and GDS are those of run
  ``signoff-8``.
* The hold margin is +4.9 ps at FF, and the timing ECO's routing moves most of
  the wide trunk nets; see the README's open items.

Figures that involve the SRAMs rest on their typical-only views and are
estimates.
