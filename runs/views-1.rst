views-1 and column-1: hand-off views of the released layout
============================================================

``make views`` ran on the layout of ``signoff-5`` (the final database and its
extraction), and the text views it wrote are the ones committed in
``views/``. Two full builds gave identical text views and netlists. The
checks of the views then ran on the same layout::

   make views liberty-check BUILD=build/mld-s5 VIEWS=... THREADS=4
   make check-views column-check BUILD=build/mld-s5 VIEWS=... THREADS=4

The views were built once more with 8 threads into ``build/mld/views``, and
the sign-off command compared them with the committed ones::

   signoff run signoff/mld.toml --only rebuilt --out build/signoff/mld.rebuilt
   PASS  rebuilt      7 of 7 items passed, 0 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Pin order against ``flow/mld/pins.cfg``
     - ``check_pin_order: PASS, all 544 pins on the edge, layer, order and
       pitch that flow/mld/pins.cfg gives``
   * - Liberty against the netlist (``scripts/liberty_check.tcl``)
     - ``SS PASS``, ``TT PASS`` and ``FF PASS``, ``all 1752 arcs within 3.0%
       or 10.0 ps``
   * - Pin match on the layout, the abstract and the pin order
       (``scripts/check_pin_match.tcl``)
     - ``all 121 n_ and s_ pairs match`` in each of the three
   * - Column of four at SS (``scripts/column_check.tcl``)
     - ``PASS at SS, 363 of 363 link endpoints timed, worst setup +1338.1 ps,
       worst hold +165.4 ps``
   * - Column of four at FF
     - ``PASS at FF, 363 of 363 link endpoints timed, worst setup +1553.5 ps,
       worst hold +84.6 ps``

The column run links four instances from the models, with the ``s_`` pins
of each on the ``n_`` pins of the next, and times them with propagated clocks
over top-level nets without delay. With ideal clocks OpenSTA took each
model's clock tree delay out of its arcs again and read 75.7 ps too much
slack at SS.

Each check was seen to fail once on a bad input: the TT model compared at SS
(``liberty_check: SS FAIL, 1083 of 1752 arcs outside 3.0% or 10.0 ps``), a
LEF and a pin-order file with ``s_awaddr[3]`` moved by 0.288 µm, two scan
pins swapped in the pin-order file, and for the column a model without the
setup arc of ``n_irq`` (``FAIL, 360 of 363 link endpoints timed at SS``) and
a ``cfg_clk`` period cut to 450 ps (``worst setup -29.5 ps``).

Corrections made by script
--------------------------

* The abstract's supply pins are every M8 and M9 strap (59 VDD and 61 VSS
  shapes), and its obstructions stay on M1 to M7. The writer gave only the
  M9 straps as pins and covered M8 and M9 with obstructions.
* Each Liberty model is written from the functional SDC without the driving
  cell on the clock ports and without the output load. Its VDD and VSS become
  ``pg_pin`` groups, its area is the outline, 47,910.784 µm², and each
  clock-to-output table is shifted to the netlist's own arrival at the SDC's
  5 fF plus the pin's own capacitance, which a timer adds to the load. The
  writer's tables missed the netlist by up to 57 ps on the longest output
  wires. The Liberty check looks the tables up at the same load, so for
  clock-to-output it confirms that shift, and the slopes of the tables away
  from that load are the writer's and were not compared.

Not checked
-----------

The models carry nominal timing, since the writer ignores the SDC's
derates, and one clock-to-output table serves setup and hold. The clock
insertion groups of the models are not compared. No top-level route was run
on the abstract.
