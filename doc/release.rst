Rumba-MLD release 1.0
=====================

Release 1.0 of the ``mld`` macro is the layout built by commit 97c6bf6 and
judged in run ``signoff-5``. The flow of the release commit rebuilds the same
layout, since every stage's inputs are the same. The block is not signed off:
the sign-off command gives SIGNOFF OPEN, with the clock slew open, and the
clock insertion at SS misses its limit.

Contents
--------

* The RTL, frozen at commit 5f7a7ea, the self-checking testbench, the
  reference model and its generated cases.
* The flow from synthesis to the GDS, with the clock tree, the timing ECO and
  the threshold swap, which ``make signoff`` reruns from a clean checkout.
* The hand-off views in ``views/``: the abstract LEF, Liberty at SS, TT and
  FF, the functional and scan shift SDC and the pin-order file. ``make views``
  also writes the GDS, the netlist and a SPEF for each corner.
* The integration notes, the plan, the interface specification and the
  design review.

What was run
------------

* ``signoff run signoff/mld.toml -j 6 --record`` on the release layout (run
  ``signoff-5``)::

     SIGNOFF OPEN mld (not signed off): 27 passed; open: clocks

* The project's checks on the same layout: scan shift through all 16 chains
  of the final netlist, four-state reset on RTL and netlist, the inside part
  of the port paths (288.6 ps against 630 ps), pin match, floorplan and SLVT
  share (20.7%), all passing, and the clock check, which fails at SS.
* ``make views``, the Liberty check at SS, TT and FF (every one of 1,752 arcs
  within 3% or 10 ps), the pin match on the abstract and the pin-order file,
  and the column of four at SS and FF (runs ``views-1`` and ``column-1``).
* ``make ci`` on a clean clone with an empty home folder (commit 8341636,
  13 minutes), with the testbench, coverage (100% of lines and branches) and
  mutants (28 of 30, 19 of 20 in control).
* ``make formal``: the proofs behind the three surviving mutants (run
  ``mutants-2``).

``signoff run signoff/mld.toml --release`` was not run, since its bars allow
nothing open.

What is open
------------

* The clock slew at TT, 62.4 ps at 11 pins against 60 ps, all behind one
  clock gate copy of 37 registers.
* The clock insertion at SS, 356.1 ps on ``clk`` and 396.3 ps on ``cfg_clk``
  against 350 ps. FF and the skew are within their limits.
* Run ``route-5`` carries the fixes for both (gate groups of at most 30
  registers, and balance buffers taken out at the timing ECO with the
  extracted parasitics). Rerun to the end in a scratch build, its layout
  measured 340.2 and 338.6 ps of insertion and 53.3 ps of clock slew at TT,
  with hold at +4.9 ps at FF in a fresh session, but had no sign-off run, so
  the flow of this release keeps the tree of the released layout. The scripts of that run are
  in the history at commit a78e387.

Figures that involve the SRAMs rest on their typical-only views and are
estimates.
