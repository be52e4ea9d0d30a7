Run fence-1: placement by data flow, measured at placement
==========================================================

The plan draws the lanes as a 2 × 2 array in the east half with the minimum
trees between the two lane rows, the broadcast registers at the array's west
side and the LLR unit by the east pins, while the flow leaves every unit
free. This run measured the drawn form at placement, on release 1.2's
netlist and floorplan (from the build of ``signoff-12``), against the
unfenced placement of that build.

.. image:: fence-1.png

Fenced placement: SRAMs dark grey, the QR red, the lanes blue, cyan, green
and violet, the minimum trees orange, the broadcast registers yellow, the
LLR unit pink.

Form
----

Each fence is one exclusive rectangle, sized at 55% fill by cell area, and
holds a unit's registers with the logic whose fan-in cone ends only on that
unit's registers. Registers alone can't be fenced: the detailed placer moves
every cell that belongs to no group out of a region, and an empty 50 × 50 µm
region on the unfenced database emptied its box of 11,625 cells and added
43% of wire length. Fenced are ``u_broadcast``, the four lanes,
``u_min_tree`` and ``u_llr`` with ``u_llr_out``. The fences are removed
after global placement, so that repair, tree and hold buffers can stand
anywhere.

The QR is left free. It holds a third of the cell area, about 12,700 µm² at
this fill, and no rectangle of that size clear of the SRAMs lies west of the
lanes. A form that fenced it stopped three times: ``RSZ-2008`` on the scan
enable's port buffer, ``DPL-0017`` after 5,900 repair buffers joined the
fences, and ``DPL-0036`` on nine QR registers that the region placer had put
on the tone buffer SRAMs inside its fence (``Fixed instances: 0``).

Results
-------

====================================================  ============  ============
Figure                                                Unfenced      Fenced
====================================================  ============  ============
Legalized HPWL                                        508,707 µm    606,912 µm
Global route length, M2 to M7                         568,927 µm    672,129 µm
Global route usage, overflow                          16.12%, 0     19.05%, 0
WNS and TNS at SS, functional mode                    -14.5, -263   -32.9, -862
Power at TT, activity 0.1 at the inputs               102.6 mW      103.2 mW
Utilization after placement                           53.71%        53.84%
====================================================  ============  ============

The wire grows inside the lanes (216.9k to 257.5k µm), since a fence spreads
its cells evenly where the free placer packs them, and between the lanes
and the minimum trees (10.1k to 29.4k µm), which the free placer
interleaves. The worst fenced paths are in the QR and at a lane's input.

The unfenced run used 8 threads and the fenced one 4. The power figure uses
a propagated input activity, not the workload, and no clock tree. The
fenced run kept the test inputs out of the placer's repair during global
placement, so the functional mode's slack is the fair comparison.

The placement stays unfenced. The patch is not in the flow.
