reset-pins: handshake pins move only on clock edges
===================================================

A second review of the plan found that an asynchronously asserted reset could
drop ``llr_valid`` or ``tone_ready`` of a running neighbour in the middle of a
cycle. The design already synchronizes both edges of each reset. The testbench
now asserts, in every run, that ``tone_ready`` and ``llr_valid`` change only on
a rising ``clk`` edge and the AXI readies and valids only on a rising
``cfg_clk`` edge. The bench drives the reset inputs on falling ``clk`` edges,
so a pin that followed a reset input directly would change between edges.

The check was run on the design and on a scratch copy whose synchronizer
output was ANDed with the raw reset input (``signoff run --only design,bench``
with the two reset runs):

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=reset_core``
     - ``test=reset_cfg``
   * - as built
     - pass
     - pass
   * - raw reset ANDed into the synchronizer output
     - fail: ``tone_ready or llr_valid changed between clk edges``
     - fail: ``an AXI ready or valid changed between cfg_clk edges``

Not covered: the gate-level netlist with delays, which no run here simulates.
