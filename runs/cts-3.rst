cts-3: six taps and split clock gates
=====================================

The RTL of commit 5f7a7ea (three-stage reset synchronizers, handshake pins
straight from flops) was synthesized again (``synth-2``: 128,612 cells, 17,487
flops, 51 clock gates) and placed with the flow of commit e6913a6 (``place-2``).
The die at 53% and 4:3 came to 252.774 × 189.540 µm. Two clock trees were
built on that placement with 8 threads, and their arrivals were measured by
``scripts/clock_check.tcl`` with placement parasitics.

Cause
-----

In ``cts-1`` the routed insertion was 420.5 to 503.0 ps at SS. The QR's one
clock gate drove 6,986 registers spread over the whole die, so its own tree
took about 200 ps below the gate, and both taps served loads all over the die,
so the trees below them took about 120 ps before the first gate. A detailed
path to a front-end register read 194.6 ps to the tap's output, then
36 and 60 ps in two H-tree stages driving 68 and 38 fF::

     9   68.30   74.29   36.39  252.91 ^ clkbuf_1_0_0_clk_tap_front_out/Y (BUFx12f_ASAP7_75t_SL)
     5   37.53   43.96   60.25  313.16 ^ clkbuf_leaf_11_clk_tap_front_out/Y (BUFx12f_ASAP7_75t_SL)

Fix
---

``flow/mld/clock.tcl`` now cuts the core into three columns and two rows and
feeds a tap at the centre of each sixth over an H-tree from the core's centre,
with trunk buffers at most 110 µm apart. Each gate with more than 32 registers
is copied, one copy per group that k-means gives, and the copies stand at the
leaves of their tap's tree. Several variants were built on the ``place-1``
database first, and judged by the latest unit's mean arrival before padding:

.. list-table::
   :header-rows: 1

   * - Variant on ``place-1``
     - Latest unit (ps)
   * - two taps, as ``cts-1``
     - 503.4
   * - gates split at 160 registers
     - 433.6
   * - and larger tree buffers (BUFx16f, BUFx24)
     - 461.4
   * - gates split at 100, clusters of 40 within 40 µm
     - 441.9
   * - and trunk steps of 110 µm instead of 80
     - 427.7
   * - gates split at 32
     - 435.5
   * - six taps on an H-tree
     - 402.9
   * - and gates at 24 registers without a tree
     - 441.9

On ``place-2`` the six-tap tree with groups of 32 (``cts-2``) came to 388.6 to
450.7 ps at SS. Its split gates hung their test enable pins on the buffered
leaf of the original gate's net, which the flow did not repair, because the
timer gives a net under case analysis no slew::

   u_qr.u_gate.u_icg_split_12/SE         320.00 4769.79 -4449.79 (VIOLATED)

Routing of ``cts-2`` was stopped. In ``cts-3`` slew is repaired with the test
inputs free, each group of more than 40 registers is split again so that every
gate drives its registers without a tree, and the gates are ICGx5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-1`` (routed)
     - ``cts-2``
     - ``cts-3``
   * - ``clk`` insertion at SS (ps)
     - 420.5 to 503.0
     - 388.6 to 450.7
     - 360.0 to 412.1
   * - ``clk`` skew at SS (ps)
     - 82.4
     - 62.1
     - 52.2
   * - ``cfg_clk`` insertion at SS (ps)
     - 456.1 to 517.2
     - 396.7 to 439.5
     - 377.1 to 419.4
   * - ``clk`` insertion at FF (ps)
     - 273.2 to 343.2
     - 260.2 to 300.8
     - 247.0 to 279.6
   * - Setup and hold after the tree (ps)
     - -15.4, -20.6 (FF)
     - -2.3, -9.5 (FF)
     - +1.4, +4.5 (SS), +0.4 (FF)
   * - Gate copies, padding buffers
     - 0, 881
     - 506, 1,390
     - 590, 971
   * - Cells
     - 141,046
     - 138,567
     - 136,662

``cts-3`` still misses the 350 ps insertion limit at SS by 62 ps, and
``clock_check`` fails there in both modes; FF passes. The trunk alone takes
about 230 ps to a tap's output with placement parasitics, most of it in five
BUFx24 stages over about 345 µm from the pin at the southwest corner, so the
limit cannot be met from that pin by tuning the trees below the taps.

The inside part of the ``n_`` and ``s_`` paths on ``cts-2``, by
``scripts/port_inside.tcl``, was at most 305.8 ps (``s_araddr[2]``), and
294.5 ps at ``n_awready``, against 683.0 ps on ``place-1`` and the limit of
630 ps.
