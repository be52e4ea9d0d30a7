synth-1 and lanes-3: first synthesis and the lane count
=======================================================

The first synthesis of the full RTL at four lanes (``make synth``, SS,
Yosys with the ABC delay target at 500 ps) gave these counts::

   cells 128627
   srams 6
   flops 17485
   clock_gates 51
   buffers 4620
   inverters 17011
   lvt 20219 15.7%
   rvt 76726 59.7%
   slvt 31676 24.6%
   seconds 233

The cell area is about 17,850 um2 and the SRAMs add 7,022 um2, so the core at
53% utilization and 4:3 is 250.5 x 187.4 um and the die 252.7 x 189.5 um. The
count is more than twice the requirements' estimate of 50,000 cells because
ASAP7 cells are small (0.14 um2 on average here). The QR preprocessor holds a
third of the cells (about 43,000, with 7,185 flops), each lane about 16,000,
and the minimum trees about 10,600.

The lane count nearest 50,000 cells would be 3. A trial with ``LANES = 3`` in
a scratch copy (run ``lanes-3``, bench only) measured the sustained workload
at 4,085 cycles per 1,000 tones, over the limit of 4,018, because the block
then takes 4 cycles a tone and the fill and QR latency of the first half add
about 850 cycles. Its other misses (ID register, the short run's per-half
rate) follow from the same change. Four lanes measured 3,085 cycles per 1,000
tones, so ``LANES`` stays at 4, the smallest count that meets the rate.

Not checked here: placement, timing with wires.
