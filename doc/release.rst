Rumba-MLD release 1.3
=====================

Release 1.3 of the ``mld`` macro cuts the logic power with clock gating in
the QR preprocessor and the lanes, keeps a hold margin at the input ports,
and hands over Liberty models whose output tables are rebuilt from the
netlist. Its layout is the one that ``make signoff`` built from a clean
checkout of commit 1531b88 with an empty build folder (run ``signoff-13``),
which gave SIGNOFF FAIL: 26 checks passed, ``clocks`` failed on the clock
slew of 2 of 17,512 pins, and ``goals`` and ``rebuilt`` were open.

Release 1.3 is not signed off. The locked limits ask for at most 57.0 mW of
logic power on the workload, and the layout draws 59.7 mW (66.9 mW in
release 1.2). Two clock pins miss the clock slew limit. The goal stands in ``signoff/pending`` with that
figure after three attempts. Release 1.2 (run ``signoff-12``) remains the
last signed-off release.

Changes
-------

* Clock gating (commit cbf26e9). Each QR stage has its own gate, and the
  step 3 words wait in a 17-entry ring instead of a shift register. Each
  lane holds its datapath stages for a slot without a candidate point or
  outside the radius, and the residuals and squares of bits above the
  serving order. The outputs are bit-exact as before, at 3,085 cycles per
  1,000 tones. The plan describes the gates (section Clocks, resets and
  modes).
* A clock-enable bench (``tests/mld_gating_tb.sv``, five runs) tries the new
  enables at their limits: every input spacing, drains, every set pair at
  extreme and boundary radii, output stalls and core resets in mid-traffic.
  It runs under ``coverage`` and ``mutants``.
* The timing ECO gives an input port whose hold at FF reads under 20 ps a
  hold buffer between its pin and its port buffer (262 ports in this
  build), unless setup from the port is short.
* The Liberty writer rebuilds every clock-to-output and combinational table
  from the netlist at the pin's capacitance plus each load (run
  ``views-2``), and ``make liberty-check`` compares every point of every
  table, the early side of the outputs included.
* The floorplan keeps the core fixed at RTL freeze, whatever the netlist's
  area.

What was run
------------

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
  commit 1531b88 beside the project folder, with an empty build folder (run
  ``signoff-13``). The clone was brought to commit b00b2a3, which changes
  only the views writer, the Liberty check, proofs and records, during its
  detailed routing. The sign-off command ended::

     SIGNOFF FAIL mld (not signed off): 26 passed; failed: clocks; open: rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

  ``lock`` passed. ``rebuilt`` was open because the committed views were
  release 1.2's; the views of this run were committed afterwards (commit
  e6adad5), ``signoff run signoff/mld.toml --only
  rebuilt`` on the same build then gave 7 of 7 equal.
* In the same call, the project's checks on the same layout. Scan shift
  through all 16 chains of the final netlist, four-state reset on RTL and
  netlist, the clock check at SS, TT and FF (insertion at most 339.9 ps,
  skew at most 42.6 ps), the inside part of the port paths (at most
  359.3 ps), pin match on the layout, the LEF and the pin-order file,
  floorplan and SLVT share (21.3%), and the column of four at SS and FF
  passed. The Liberty check failed on the early side of the output tables
  only (up to 44.1 ps at SS), which is listed as open.
* ``make ci`` on a clean clone with an empty home folder (commit b8c05dd):
  testbench, coverage (100% of lines and branches), mutants (28 of 30, 17 of
  20 in control by the testbench alone) and the flow through scan stitching.
* ``make formal``: four proofs behind the four surviving mutants, all pass
  (run ``mutants-3``).
* The release bars were not applied to this layout, since its pending rows
  fail them by definition. On release 1.2's layout they passed every check
  but ``lock`` (run ``release-1.2``).

What is open
------------

* Logic power, 59.7 mW against 57.0 mW. The QR draws 24.8 mW of it, and its
  registers load twice for every tone (runs ``power-2`` and
  ``signoff-13``).
* Clock slew, 67.3 ps at TT against 60 ps on two pins, behind one gate copy
  in the tone input whose registers lie up to 45 µm apart.
* The Liberty models' early side: the earliest arrival at an output lies up
  to 44.1 ps below the table at SS (run ``signoff-13``).
* The equivalence checks. ``equiv`` and ``rtl`` passed in run
  ``signoff-13`` under waivers wider than their reasons: every bit of the
  lanes' slot descriptors (96 bits, where four have no register) and
  ``test_mode`` held at 0. With the waivers narrowed to their reasons, this
  release's netlist fails ``rtl`` on 84 of 18,021 registers, since its
  synthesis named 236 flops after local variables of the RTL (run
  ``equiv-1``, on the floorplan database of the same synthesis). The flow
  at the head keeps the RTL's names, and its layout is not this release's.

The power and the figures that involve the SRAMs rest on their typical-only
views and are estimates.
