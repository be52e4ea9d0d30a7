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

Records: `synth-1 and lanes-3 <synth-1.rst>`_, `place-1 <place-1.rst>`_,
`reset-pins <reset-pins.rst>`_.

The inside part of the ``n_`` and ``s_`` paths was measured on the database
of ``place-1`` with ``scripts/port_inside.tcl``: the worst is 683.0 ps at
``n_awready`` against 630 ps. The five ``n_`` ready and valid pins miss, all
through the tree of ``cfg_rst_n_sync`` from the synchronizer at the southwest
corner to the gates beside the north pins. Every data pin lies under 250 ps.
This stays open in ``signoff/pending``.
