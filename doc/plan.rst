Rumba-MLD plan
==============

Rumba-MLD is the modem's interference-aware max-log demapper, hardened as one
ASAP7 macro that the modem die abuts four times in a column, one instance per
downlink layer. Each instance covers its layer across up to three aggregated
100 MHz carriers at 30 kHz spacing. It runs at 1105.92 MHz with 4 enumerator
lanes, contains about 129,000 standard cells and six SRAM macros on a die of
252.774 × 189.540 µm, and is signed off as one flat level named ``mld``. The
ports and registers are specified in the interface document.

Data flow and units
-------------------

A tone enters on the west edge, waits in the tone buffer, is triangularized by
the QR preprocessor, waits in the factor buffer, is demapped by the lanes and
minimum trees, and leaves as LLRs on the east edge. Each unit is one RTL module
in its own file.

====================  ======================  ==================================================
Unit                  Module                  Work
====================  ======================  ==================================================
Tone input            ``mld_tone_in``         Skid buffer of two entries, segment tracking, copy
                                              of the configuration set at a segment's first tone
Tone buffer           ``mld_tone_buffer``     Two halves, each one 256x128 (channel) and one
                                              256x64 (sample) SRAM, with a segment table each
QR preprocessor       ``mld_qr``              CORDIC triangularization and rotation, one tone
                                              every 2 cycles
Factor buffer         ``mld_factor_buffer``   Two halves of one 256x128 SRAM each
Broadcast             ``mld_broadcast``       Interferer slicing, per-tone multiples of the
                                              factors, one register copy per lane
Lane (x ``LANES``)    ``mld_lane``            Candidate point, radius test, serving residual,
                                              slicing, metric and counter-hypothesis metrics
Minimum trees         ``mld_min_tree``        Best 0 and best 1 metric of every serving bit,
                                              across lanes and across the cycles of a tone
LLR unit              ``mld_llr``             Difference, shift, rounding and saturation
LLR output            ``mld_llr_out``         Output FIFO, returns credits to the broadcast stage
Configuration         ``mld_axi_slave``,      AXI4-Lite slave, register slices of the forwarded
                      ``mld_axi_slice``,      link, registers and interrupt chain
                      ``mld_regs``,
                      ``mld_irq``
Wrappers              ``mld_sram_256x128``,   The only modules that name kit cells or macros
                      ``mld_sram_256x64``,
                      ``mld_clock_gate``,
                      ``mld_reset_sync``
====================  ======================  ==================================================

The sizing parameter is ``LANES``, legal from 3 to 6 and built at 4. A tone
takes T = ⌈12 / LANES⌉ cycles in the demapper, so 4 lanes give T = 3. Four is
the smallest lane count that meets the rate of the workload below. With 3
lanes (T = 4) the testbench workload measured 4,085 cycles per 1,000 tones
against the limit of 4,018 (run ``lanes-3``), because the fill and QR latency
of the first half come on top of 4 cycles a tone. Six lanes (T = 2) miss the
requirement's two cycles a tone, because the QR reads a tone every 2 cycles:
the formula of section Throughput bounds full halves at (512 + L_qr) / 256,
about 2.21 cycles a tone. Meeting it would need a QR at an initiation interval
of 1, or factor writes that follow the demapper's reads address by address.

Every SRAM output is registered before any logic, because the platform's
views are typical only (218 ps clock to output, 50 ps setup and hold). SRAM
figures are therefore estimates. A half is written only while it is not read.

Number formats
--------------

The reference model (``model/mld_model.py``) implements every step below in
integer arithmetic, and it is the definition wherever this text and the model
differ. The RTL follows it bit for bit.

Conventions
~~~~~~~~~~~

``>>`` is an arithmetic right shift (floor). ``sat(x, lo, hi)`` clamps *x*.
Rounding half away from zero of p / 2^s is::

    rhaz(p, s) = (p + 2^(s-1)) >> s          if p >= 0
               = -((-p + 2^(s-1)) >> s)      if p < 0
    rhaz(p, 0) = p

The input words are the twelve signed 16-bit words of a tone (interface
document, section Tone stream). A configuration set holds SMOD, IMOD, SHIFT and
RADIUS. Inside the core it is packed into 27 bits: SMOD in [1:0], IMOD in
[3:2], SHIFT in [6:4] and RADIUS in [26:7]. The number of levels per dimension
*M* is 2, 4, 8 and 16 for codes 0 to 3. IMOD 3 is computed as 64-QAM.

QR preprocessor
~~~~~~~~~~~~~~~

The QR works on signed 24-bit words with 4 guard bits. Every input word *v*
enters as ``v << 4``. A vectoring rotates the pair (x, y) onto the positive x
axis in 16 iterations and applies the same rotations to its followers, each a
pair (u, v). All right-hand sides use the values from before the iteration::

    if x < 0:  negate x, y and both parts of every follower
    for i = 0 .. 15:
      if y >= 0:  x, y = x + (y >> i), y - (x >> i)
                  u, v = u + (v >> i), v - (u >> i)     for every follower
      else:       x, y = x - (y >> i), y + (x >> i)
                  u, v = u - (v >> i), v + (u >> i)     for every follower

Each tone goes through four vectorings:

1. Vector (hs0.re, hs0.im) with followers hi0 and y0. The result x is *a*.
2. Vector (hs1.re, hs1.im) with followers hi1 and y1. The result x is *b*.
3. Vector the real pair (a, b) with four followers: (hi0.re, hi1.re),
   (hi0.im, hi1.im), (y0.re, y1.re) and (y0.im, y1.im), taken after steps 1
   and 2. The first element of each pair is row 1. Afterwards, x is r11, the
   first elements of the hi pairs are r12, the second elements of the hi pairs
   are h22, the first elements of the y pairs are z1 and the second elements
   are w2.
4. Vector h22 with follower w2. The result x is r22, and the follower is z2.

Every vectoring multiplies by the CORDIC gain K = ∏ sqrt(1 + 2^-2i) over
i = 0 to 15, about 1.64676. The largest value the QR can hold is
K³ · 2^16 · 2^4 ≈ 4.68 · 10^6 (r22 or z2 of a full-scale column), inside the
2^23 range of a 24-bit word.

The output words remove the gain, scale each column to its lattice and halve
the input scale. The shift of 21 is 16 fraction bits, 4 guard bits and 1 for
the half scale::

    R11 = sat(rhaz(r11 * CS1[SMOD], 21), 0, 65535)
    R12 = sat(rhaz(r12 * CI1[IMOD], 21), -32768, 32767)    real and imaginary
    Z1  = sat(rhaz(z1 * CZ1, 21), -32768, 32767)           real and imaginary
    R22 = sat(rhaz(r22 * CI2[IMOD], 21), 0, 65535)
    Z2  = sat(rhaz(z2 * CZ2, 21), -32768, 32767)           real and imaginary

With alpha = 1/sqrt(2), 1/sqrt(10), 1/sqrt(42) and 1/sqrt(170) for codes 0 to
3, the constants are CS1[m] = round(2^16 · alpha[m] / K²), CI1[m] the same for
m up to 2, CI2[m] = round(2^16 · alpha[m] / K³), CZ1 = round(2^16 / K²) and
CZ2 = round(2^16 / K³). Code 3 of IMOD uses the constants of code 2. The model
prints the table, and the RTL uses the same integers.

========  =====  =====  =====  =====
Constant  0      1      2      3
========  =====  =====  =====  =====
CS1       17089  7642   3729   1854
CI1       17089  7642   3729   3729
CI2       10377  4641   2264   2264
CZ1       24167
CZ2       14675
========  =====  =====  =====  =====

A factor word holds eight 16-bit words, word *w* in bits ``[16w+15:16w]``:

====  =======  ========
Word  Value    Format
====  =======  ========
0     R11      unsigned
1     R22      unsigned
2     R12.re   signed
3     R12.im   signed
4     Z1.re    signed
5     Z1.im    signed
6     Z2.re    signed
7     Z2.im    signed
====  =======  ========

The half scale lets a full-scale tone fit, such as one with every component at
-32768 or with both columns parallel to the sample.

Slicing
~~~~~~~

Level *k* of a dimension with *M* levels has the value v(k) = 2k − (M − 1).
Slicing compares against multiples of the diagonal and never divides, so a zero
or tiny diagonal gives a defined result::

    slice(z, r, M) = number of j in 0 .. M-2 with z >= r * (2j - M + 2)

A zero *r* gives M − 1 for z ≥ 0 and 0 otherwise.

Candidate window
~~~~~~~~~~~~~~~~

The interferer estimate is sliced with Mi, the levels of IMOD::

    kI = slice(Z2.re, R22, Mi)        kQ = slice(Z2.im, R22, Mi)
    up = (Z2.re - R22 * v(kI) >= 0)

The window is 4 levels wide in I and 3 in Q, moved inward at the edge of the
constellation::

    Mi >= 4:  wI = clamp(up ? kI - 1 : kI - 2, 0, Mi - 4)
              wQ = clamp(kQ - 1, 0, Mi - 3)
    Mi == 2:  wI = 0, wQ = 0

Slot *j* (0 to 11) has the raster position P(j) = (j mod 4, ⌊j / 4⌋). The
sliced point sits at S = (kI − wI, kQ − wQ), with index jS = 4 S.Q + S.I. Slot 0
takes position S, slot jS (when it is not 0) takes P(0), and every other slot
*j* takes P(j). A slot exists when its position (pI, pQ) has pI < min(4, Mi)
and pQ < min(3, Mi), so QPSK has 4 slots and the larger orders 12. Its
candidate is c = (v(wI + pI), v(wQ + pQ)).

Lane *l* takes slots l, l + LANES and l + 2 LANES (below 12) in successive
cycles of the tone.

Each slot reaches its lane as an 8-bit descriptor: the magnitude and sign of
the real and imaginary level offsets, the exists bit and a flag for slot 0.
Every lane copy registers the same format, so some of its bits are constant
or repeat another bit at four lanes, and synthesis removes them (run
``synth-2``). The flag is 1 in lane 0's first slot and 0 in every other. Slots
4, 1 and 5 exist at every modulation, since their positions (0, 1), (1, 0) and
(1, 1) lie inside the QPSK raster. Slots 4 and 8 of lane 0 both take a real
position of 0, so their real magnitude and sign bits are equal, and the
registers of slot 8 merge with those of slot 4. The sign-off's equivalence
check pairs the constant-0 flags and the merged bits by itself. The four
constant-1 bits (lane 0's bits 7 and 14, lane 1's bits 6 and 14) have no
register in the netlist, and its ``[[retimed]]`` entry lists those four alone.

Metrics
~~~~~~~

Metrics are 20 bits unsigned and saturate at 2^20 − 1 = 1,048,575. Residuals
are clipped to ±1023 before squaring::

    sq(e) = sat(e, -1023, 1023)^2                      at most 1,046,529
    PI = min(sq(Z2.re - R22 * c.I) + sq(Z2.im - R22 * c.Q), 1048575)

A slot other than slot 0 is pruned when PI > RADIUS. A pruned or missing slot
presents 1,048,575 for every metric, so it never updates a minimum. Slot 0 is
never pruned, so every tone keeps at least one hypothesis.

The serving residual is e = Z1 − R12 · c, with c taken as c.I + j c.Q::

    e.re = Z1.re - (R12.re * c.I - R12.im * c.Q)
    e.im = Z1.im - (R12.re * c.Q + R12.im * c.I)

With Ms the levels of SMOD, each dimension *d* is sliced on its own::

    kd = slice(e.d, R11, Ms)
    best_d = sq(e.d - R11 * v(kd))

A symbol of Ms² points carries 2 log2(Ms) bits. Bit 2m belongs to the I
dimension and bit 2m + 1 to Q, with the Gray mapping of 3GPP TS 38.211,
section 5.1. In one dimension with bits b_first, b_2, ... the value is
(1 − 2 b_first) · mag_n(b_2, ...), where mag_1() = 1 and
mag_n(b_2, rest) = 2^(n−1) − (1 − 2 b_2) · mag_(n−1)(rest). For 16-QAM in I,
b0 b2 = 00, 01, 10 and 11 give +1, +3, −1 and −3.

For each serving bit *b* of dimension *d*, the counter-hypothesis metric is the
best level whose bit *b* differs from bit *b* of level kd::

    counter_d[b] = min over such k' of sq(e.d - R11 * v(k'))
    D0 = min(PI + best_re + best_im, 1048575)
    Dc = min(PI + counter_re[b] + best_im, 1048575)     bit b in I
    Dc = min(PI + best_re + counter_im[b], 1048575)     bit b in Q

If bit *b* of the best level is 0, m0[b] = D0 and m1[b] = Dc. Otherwise
m1[b] = D0 and m0[b] = Dc. Saturating at every adder gives the same values,
since every term is non-negative.

Internal words need these widths to hold every case without overflow:

==============================  ====================
Value                           Width
==============================  ====================
R12 · c and e                   20 bits signed
R11 · v(k)                      21 bits signed
R22 · v(k) and Z2 − R22 · c     20 bits signed
e.d − R11 · v(k)                22 bits signed
Residual after clipping         11 bits signed
Metric                          20 bits unsigned
Metric difference               21 bits signed
==============================  ====================

Minimum trees and LLR
~~~~~~~~~~~~~~~~~~~~~

For each serving bit, best0[b] is the minimum of m0[b] over the 12 slots and
best1[b] the minimum of m1[b]. The tree first takes the minimum across lanes,
then a running minimum across the T cycles of the tone. The LLR is::

    diff   = best1[b] - best0[b]                  21 bits signed
    LLR[b] = sat(rhaz(diff, SHIFT), -127, 127)    8 bits, in llr_data[8b+7:8b]

A positive LLR favours 0. Bytes above the serving bits are 0. A tone whose set
has IMOD = 3 is computed as 64-QAM, and its beat is all zero.

Configuration and framing
-------------------------

Four configuration sets are held, each in one 32-bit register, so a write to a
set is atomic. The upstream chooses a set for each segment with ``tone_set``.
``mld_tone_in`` copies ``SET[tone_set]`` on the transfer edge of the segment's
first tone, and the copy travels with the segment's tones through the buffers,
across halves, to the demapper. A write to a set in use therefore never
changes a segment that has started.

The tone buffer has halves 0 and 1, used strictly in turn. The writing half
takes tones at addresses 0, 1, 2 and on. Each half has a segment table of 8
entries, each holding an end address (8 bits), a last flag and the 27-bit
configuration. A write with ``tone_last`` adds the entry {address, last = 1,
configuration}. A half closes in one of three ways:

a. after the write that makes it hold 256 tones,
b. after the write that adds its eighth table entry,
c. on an edge with no write, if its last tone ended a segment and the QR is
   idle (reading no half, with no closed half waiting).

When rule (a) closes a half in the middle of a segment, the entry {255,
last = 0, configuration} is added for the open segment. The writer then moves
to the other half as soon as it is empty, and ``tone_ready`` is low meanwhile.

The QR reads closed halves oldest first, whenever a factor half is free, at one
tone every 2 cycles. The factor half receives the tone half's table and tone
count. A tone half is free after its last read, and a factor half is full after
its last write. The demapper reads full factor halves in turn, one tone every
T cycles while an output credit is free, and moves to the next half without a
gap. Each tone carries its segment's configuration and last flag from the
table.

The output FIFO in ``mld_llr_out`` has one entry for every tone that can be in
flight. The factor reader issues a tone only when, after counting the tones in
flight, a FIFO entry is free, so the demapper pipeline never stalls. With
``llr_ready`` high, full rate needs a depth of at least ⌈L_loop / T⌉ entries,
where L_loop is the cycles from issuing a tone to the return of its credit
(``DM_LATENCY`` plus 4 cycles when the beat leaves at once). ``DM_LATENCY``
is 8 + T + 2 cycles up to four lanes and 8 + T + 3 above, where the minimum
tree has a third level. At 4 lanes it is 13 cycles, so L_loop is 17 cycles
and the FIFO has ⌈17 / 3⌉ = 6 entries, the output register included.

Throughput
----------

At T = 3 the demapper takes 368.64 Mtones/s. Three 100 MHz carriers at 30 kHz
carry 3 × 3,276 tones × 28,000 symbols/s = 275.18 Mtones/s, so the sustained
rate must stay at or below 1105.92 / 275.18 = 4.018 cycles a tone.

The QR reads a half of *n* tones in 2n cycles and needs L_qr more cycles
until the factor half is full. L_qr is 54 cycles, the QR's latency from
``qr_in_valid`` to ``qr_out_valid``. It can start a half only when the
demapper has started the previous one and freed a factor half. With
consecutive halves of n_k and n_(k+1) tones, the demapper runs without a gap
when::

    2 n_(k+1) + L_qr <= T n_k

Otherwise it waits 2 n_(k+1) + L_qr − T n_k cycles. For equal halves, the bound
is n ≥ L_qr / (T − 2), which is n ≥ 54 at T = 3. A short half followed by a
full one needs n_k ≥ (512 + L_qr) / T, which is 189 tones.

The testbench's ``test=short`` run checks this. A 96-tone half followed by a
256-tone half left a gap of 277 cycles, which gives L_qr = 53 cycles, one below
the figure used here. Every full half of that run took 3.00 cycles a tone.

A half closes short only by rule (b) or (c). Rule (c) needs the QR idle, which
happens only when no closed half waits. The upstream has then fallen behind and
sets the rate. While tones arrive faster than the demapper takes them, every
half closes full unless eight segments end in it, and full halves keep the
demapper busy as long as L_qr ≤ (T − 2) · 256 = 256 cycles, which 54 cycles
meets. Segments of *s* tones close halves of about 8s tones by rule (b), which
keeps full rate when 8s ≥ L_qr / (T − 2). Mixed with full halves, they need
8s ≥ (512 + L_qr) / T, so s ≥ (512 + L_qr) / 24 at T = 3, which is 24 tones.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stream
     - Cycles a tone
   * - Three carriers of 3,276 tones, one segment each
     - 3.00
   * - Allocations of 276 tones split 256 + 20, one segment per half
     - (1,280 + 54) / 276 = 4.83
   * - Allocations of 276 tones split 256 + 20, shared halves
     - 3.00

In the three-carrier workload every half holds 256 tones, so the rate is T with
25% margin against 4.018. With one segment per half, a half of 20 tones (60
cycles of demapping) is followed by one of 256 tones (512 + L_qr cycles of QR),
and a pair of halves takes 768 + 512 + L_qr cycles for 276 tones. Shared
halves put the 20 tones with the next allocation, so every half is full again.

The testbench workload (``test=workload``) prints ``FIGURE cycles_per_ktone``,
which must stay at or below 4,018. It measured 3,085. The 85 cycles per 1,000
tones above 3,000 come from filling the first half and its QR latency.

Clocks, resets and modes
------------------------

======== ========= ============ ============================================
Clock    Port      Period       Domain
======== ========= ============ ============================================
clk      clk       904.225 ps   Everything but configuration
cfg_clk  cfg_clk   1,808.45 ps  AXI slave, forwarded link, registers, interrupt chain
======== ========= ============ ============================================

The clocks come from one source at 2:1 with rising edges aligned, and their
trees are balanced against each other. Paths between them are timed as ordinary
synchronous paths, with no exception and no synchronizer. The core reads the
configuration sets directly, and status returns through registers read in the
``cfg_clk`` domain.

A one-cycle event does not survive the rate change by itself, so every event
between the domains follows one rule. A ``cfg_clk`` flop ``cfg_toggle`` flips on
every ``cfg_clk`` edge. In the ``clk`` domain, ``toggle_seen`` samples it and
``aligned`` is loaded with ``cfg_toggle != toggle_seen``, so ``aligned`` is 1 in
every ``clk`` cycle that ends on a ``cfg_clk`` edge.

* An event into the ``cfg_clk`` domain (LAST, MODERR) is held in a ``clk``
  domain flop ``pending``. At the end of an aligned cycle, ``pending`` is loaded
  with the event of that cycle, and otherwise it accumulates events. The
  ``cfg_clk`` domain samples it on every edge and sets IRQ_STATUS from it.
  While the ``cfg_clk`` domain is in reset, its flop ``cfg_running`` is 0 and
  ``pending`` is loaded in every cycle, so no event from the reset is still
  held when IRQ_STATUS leaves its reset. ``cfg_running`` also stands in for
  ``aligned`` on the first ``cfg_clk`` edge after the release, which the phase
  flag misses.
* A strobe from the ``cfg_clk`` domain (CAPTURE) acts in the ``clk`` domain only
  at the end of an aligned cycle.
* Interrupt status lives in the ``cfg_clk`` domain, and a hardware set wins over
  a software clear on the same edge.
* The counters TONES and BEATS run in the ``clk`` domain and are read through
  the captured copy.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each passes through ``mld_reset_sync``, three plain flops without asynchronous
reset, so both assertion and release are synchronized to the domain's clock. An
asynchronous assertion would reach the ready and valid pins of a running
neighbour in the middle of a cycle, where static timing does not see it. Every
other flop takes the synchronized reset (``rst_n_sync``, the third stage)
synchronously, or has no reset when a valid bit qualifies it. Each ready and
valid output comes straight from a flop placed beside the pin, so it changes
only after a clock edge. The second stage (``rst_n_next``) clears these flops
one edge ahead of the synchronized reset.

The synchronized reset falls on the third edge that samples the input low, and
the pins fall on the same edge. A reset must be sampled low on at least 4 edges
of its own clock. The synchronizer delays both the fall and the rise by 3
edges, so the logic behind the pins is then held in reset on 4 edges, which
covers one full ``cfg_clk`` cycle of the ``clk`` domain's phase and event
flops. The port behaviour in and after reset is given in the interface
document, section Resets.

``rst_n`` can be asserted alone in any instance, because the ``clk`` domain
holds no transaction with another instance. It discards every tone in flight
and clears the counters, and the configuration and interrupt state are kept.
``cfg_rst_n`` is one net for the column and its AXI master, because a forwarded
transaction cannot survive a reset of one instance's ``cfg_clk`` domain. It
resets the registers and the interrupt chain, and segments that have already
copied their set keep it.

=======  ======================================  ===============================
Mode     Clocks                                  Case analysis
=======  ======================================  ===============================
func     ``clk`` 904.225 ps, ``cfg_clk``         ``test_mode`` = 0,
         1,808.45 ps                             ``scan_en`` = 0
shift    both at 10 ns, in phase                 ``test_mode`` = 1,
                                                 ``scan_en`` = 1
=======  ======================================  ===============================

The design has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). A chain holds flops of one clock domain only, so no
lockup latch is needed. With F flops in all, F_cfg of them on ``cfg_clk``, the
``cfg_clk`` domain gets round(16 F_cfg / F) chains and at least one. The
synchronizer flops are plain flops and stay off the chains. The RTL ties
``scan_out`` to 0, and the flow inserts and stitches the chains.

The first synthesis has 17,485 flops, with two stages in each synchronizer.
The third stages add two flops and no others, so six synchronizer flops are
kept off the chains. Without them, F is 17,481 and F_cfg is 351. The formula
gives 0 chains, so ``cfg_clk`` gets one chain of 351 flops, and the other 15
chains hold 1,142 flops each on ``clk``.

Chain lengths are balanced within 10% among the chains of each clock, not
across the two clocks. This is a deviation from one balance over all 16
chains. The ``cfg_clk`` chain is shorter because a chain holds one clock domain
only and that domain has just 351 flops.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``mld_clock_gate`` in synthesis,
sized up and split at the clock tree, with the test enable tied to
``test_mode``. Every gate is driven by the clock directly, so there is one
level of gating. Each enable is the valid bit of the registers behind it and
covers every register edge that matters:

* The QR has one gate for each stage. A stage loads only in a cycle that
  brings it a slot, and the valid bits themselves run on the free clock. A
  tone takes two slots on successive cycles, and the QR reads a half of the
  tone buffer at a tone every two cycles, so on the workload each stage
  loads in about 65% of the cycles.
* The step 3 words wait for step 4 in a ring of 17 entries instead of a
  17-stage shift register. A one-hot select steps through the entries every
  cycle, a slot is written into the selected entry, and it is read from the
  same entry 17 cycles later, before that entry is written again. Each
  entry has its own gate, so an entry is clocked once for each slot that it
  keeps. The QR has 70 gates in all.
* Each lane has one gate for its slot flags and output register, open while
  a tone's slots are in the lane, and one for each of its four datapath
  stages. Stages 1 to 3 stay closed for a slot without a candidate point,
  and stage 4 also for a point outside the radius. Such a slot's metrics
  are 1,048,575 whatever those stages hold, so the lane's outputs are
  unchanged.
* In stages 3 and 4 of each lane, the residuals and squares of the counter
  levels of bits 1, 2 and 3 of each dimension have a gate each, which stays
  closed when the bit lies above the serving order. The metrics of those
  bits then come from stale squares, and the LLR unit drops them.
* The broadcast registers, the minimum trees, the LLR unit, the output FIFO,
  the tone input and both buffers each gate their own registers.

On the workload, 22% of the lanes' slots have no point and 8% are pruned,
and a third of the tones (64-QAM serving) leave bit 3 unused and another
third (16-QAM) bits 2 and 3 (run ``power-1``).

Floorplan
---------

The die is a rectangle at 4:3 with 53% utilization, counting cells and macros.
The SRAMs take 7,022 µm²:

================  ===============  =====  ==========
Macro             Size (µm)        Count  Area (µm²)
================  ===============  =====  ==========
fakeram_256x128   16.72 × 84       4      5,618
fakeram_256x64    16.72 × 42       2      1,404
================  ===============  =====  ==========

A first estimate of 16,000 µm² of cells and macros gave a core of
16,000 / 0.53 = 30,190 µm², about 200.6 × 150.5 µm at 4:3. The outline is
fixed from the first synthesis instead (run ``synth-1``). It has 128,627 cells,
with 17,485 flops and 51 clock gates, in about 17,850 µm², so cells and SRAMs
take about 24,870 µm² and the core needs 46,933 µm² at 53%. At 4:3, on whole
rows and sites, the core is 250.506 × 187.380 µm, and with 1.08 µm on each
side the die is 252.666 × 189.540 µm. This was the first estimate; the outline
fixed at RTL freeze (section RTL freeze), 252.774 × 189.540 µm, replaced it.

The cell count is far above the 50,000 cells that the requirements estimate.
ASAP7 cells are small (0.14 µm² on average here), so the area, not the count,
sizes the die.

A tone buffer column of 256x128 above 256x64 is 126 µm tall, which fits the
187.4 µm core height.
Two columns with a 12 µm channel between them take 45.4 µm of width, and the
factor buffer pair takes the same width and 84 µm of height.

Pins per edge, with the room they have:

======  ======================================  ====  ==========
Edge    Signals                                 Pins  Length (µm)
======  ======================================  ====  ==========
West    ``tone_*``                              197   189.5
West    clocks, resets, test and scan, south    38
East    ``llr_*``                               67    189.5
North   ``n_*``                                 121   252.7
South   ``s_*``                                 121   252.7
======  ======================================  ====  ==========

Data flows west to east through these regions:

1. A west strip holds the tone input registers, centred on the tone pins.
2. The tone buffer is two SRAM columns. Half 0 is mirrored so that both halves'
   pins face one shared channel of about 12 µm, which holds the write and read
   logic.
3. The QR preprocessor sits east of the tone buffer, in the south of the middle
   band.
4. The factor buffer pair sits in the north of the middle band, pins facing a
   shared channel like the tone buffer.
5. The lanes form a 2 × 2 array in the east half, with the minimum trees in the
   band between the two lane rows, so the 1,300 metric bits travel half a lane
   at most. The broadcast registers sit at the array's west side, one copy
   beside each lane.
6. The LLR unit and output FIFO sit against the east edge, centred on the LLR
   pins.
7. The AXI slave, registers and north register slice lie in a strip along the
   north edge, and the south slice along the south edge, at the x range of the
   matched pins. The feed-through between them runs where it can be buffered,
   since no repeater can stand over an SRAM.

Macros are placed by script from instance queries, on the manufacturing grid,
with halos for taps and for the hold buffers that their 50 ps hold needs. In
each tone buffer column the 256x64 stands 0.96 µm (20 M4 tracks) below the
256x128, because the lowest M4 pin of the 256x128 lies 48 nm above its edge and
the abutted pair broke M4 spacing in run ``cts-1``.

The regions of the units are where timing-driven placement puts them, and no
unit is fenced. Only the macros, the pins, the taps and the trunk are placed by
script. On ``place-1`` the four lanes' registers overlap in the east half
rather than forming a 2 × 2 array, and the QR's registers spread from the west
strip to the east edge and wrap around the SRAMs into the southwest corner
(picture of run ``route-4``). The clock tree allows for this with its six taps
and split clock gates, described below.

This placement stands. Setup and hold close on it after routing (+5.7 ps and
+1.1 ps in run ``signoff-12``), global routing has no overflow, and the clock
insertion closed in the tree and the ECO (``clk`` at most 337.5 ps at SS on
the same layout), since the trunk and the gates' own trees set the latest
arrival, neither of which depends on where the units lie. Placement was
therefore not reopened. Fences were measured at placement on release 1.2's
netlist (run ``fence-1``). With the lanes, the minimum trees, the broadcast
registers and the LLR unit fenced as drawn above, the legalized wire length
grew by 19% and the functional WNS at SS fell from -14.5 to -32.9 ps, since a
fence spreads its cells where the free placer packs them and the free placer
interleaves the lanes around the minimum trees. The QR does not fit a
rectangle clear of the SRAMs west of the lanes.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 °C), and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the typical-only SRAMs, 27 ps of setup uncertainty and
8 ps of hold uncertainty. From the 904.2 ps period, take 27 ps of uncertainty,
about 55 ps of clock to output and about 30 ps of setup. The 5% derate on the
remaining 790 ps leaves about 750 ps of logic. At about 30 ps a level at SS,
a stage within one floorplan region is designed for 25 levels. A stage whose
ends lie in different regions also absorbs up to 80 ps of skew and a long
wire, so it gets about 670 ps, 22 levels, and a register at each end of the
route.

The running minimum of each bit is the one loop that cannot be pipelined: a
20-bit compare and a select in one cycle. The compare is built as a
carry-lookahead comparison with section carries, as in "ASIC-based
Implementation of Synchronous Section-Carry Based Carry Lookahead Adders",
section 3.

=========================  ========  ============================================
Ports                      Outside   Inside, less 27 ps
=========================  ========  ============================================
``tone_*``, ``llr_*``      360 ps    904.2 − 360 − 27 = 517 ps, one flop from the pin
``n_*``, ``s_*``           630 ps    at most 630 ps, see below
=========================  ========  ============================================

Port budgets count from the mean clock arrival at the registers, so insertion
delay does not reduce them as long as the neighbours are balanced to the same
arrival. Port registers sit beside their pins and clock within 5% of their
clock's period (45 ps and 90 ps) of the mean arrival.

The constraints take the register nearest the mean arrival as the reference
of the port budgets when they are read, from the arrivals of that moment.
Sign-off reads the SPEF first, and so does the last flow stage: read before
it, the flow took a register 16.4 ps later at FF than sign-off did and saw
+4.9 ps of hold at a scan input that sign-off read as -6.5 ps (run
``signoff-6``). Hold misses left after the timing ECO are mended in the
threshold-swap stage, which swaps buffers on the capture clock's path to
SLVT and so needs no new wire.

The ``n_`` and ``s_`` ports face another copy of this macro, whose inside part
is this copy's outside part. By the SDC alone, each copy could use
1,808.4 − 630 − 27 = 1,151 ps inside, and an abutted pair would then need
2 × 1,151 + 27 = 2,329 ps of a 1,808 ps period. The pair closes only if each
copy's inside part of every ``n_`` and ``s_`` path, counted from the mean
arrival and including its register's own arrival, is at most 630 ps. Then a
pair needs 2 × 630 + 27 = 1,287 ps. The SDC keeps the 630 ps, and a project
script measures the inside part at placement and at sign-off. Each edge has its
own input and output registers, so the route between the north and south edges
is an internal register-to-register path at the ``cfg_clk`` period, buffered
wherever it runs over logic.

Clock tree
----------

Both clock pins sit at the south end of the west edge. Most flops are in the
lanes and minimum trees. On the first outline of 200.6 × 150.5 µm, their
centre was about 230 µm from the pins by Manhattan distance, and a single tap
there would route the northwest sinks east and back, about 420 µm, which does
not fit in 350 ps. The built die is 26% larger in each direction, and its
northeast corner is about 442 µm from the pins.

The ``clk`` trunk is an H-tree of ``BUFx24`` SLVT buffers on M6 and M7, at
double spacing, that reaches six taps over the same length. The core is cut
into three columns and two rows, and each sixth has its tap at its centre. A
chain from the pin runs to the core's centre, the centre drives a branch to the
middle of each column, and each column's middle drives its two taps. Every
gate, register and SRAM on ``clk`` takes the tap of its sixth, so no tap's tree
spans more than about 84 × 94 µm. Trunk buffers stand at most 110 µm apart.

The first build (run ``cts-1``) had two taps, one at the centroid of the lane
and minimum-tree registers and one for the front end. The QR's single clock
gate drove 6,986 registers spread over the whole die, so its own tree took
about 200 ps below the gate, and the routed insertion came to 420 to 503 ps.
Each gate with more than 32 registers is therefore copied, one copy for every
32 registers, and each copy takes the group of registers that k-means on their
positions gives it. The copies share the gate's enable and test enable, stand
at their groups' centroids, and sit at the leaves of the tap's tree.

The tree builder works below the taps, with M5's wire parasitics for the
estimates and clusters of at most 40 registers or 12 gates within 40 µm. A
last step pads each gate and each leaf group with small LVT buffers up to the
mean arrival of the latest one, for both clocks, so that the two trees end
balanced against each other. The ``cfg_clk`` trunk runs north along the west
edge to a tap in the north strip and east along the south edge to one in the
south strip.

The layout of run ``signoff-5`` missed two clock targets (62.4 ps of clock
slew at TT behind one gate copy of 37 registers, and 356.1 and 396.3 ps of
insertion at SS), and the tree now follows run ``route-5``. Each gate with
more than 30 registers is copied, one copy for every 30, and a register more
than 60 µm from its leaf driver gets a buffer of its own. Each tap stands at
the centroid of its loads rather than at the centre of its sixth. The balance
pads every unit to a target fixed at its first round, so that the later
rounds don't chase a moving latest arrival. The timing ECO then reads the
extracted arrivals and takes balance buffers out of the units that clock
later than 325 ps at SS, one buffer for every 19 ps over, and keeps the
wires of every leaf clock net that it doesn't change through its full
routing. It clears the trunk nets' wires with the rest and routes them again
along their kept guides (see below).

The trunk's wires are 0.16 µm wide on M6 and M7, with 0.072 µm of spacing.
The extraction shows no gain from the width: the SPEF gives the 74.7 µm wide
M6 run of ``cfg_clk_north_1_out`` 889 Ω, 11.9 Ω/µm, which is the kit's
resistance per µm of a minimum-width M6 wire, so the extraction rules take
the resistance per length of a layer whatever the wire's width. The wide wire
is kept, since the timing of the layouts that pass rests on it and its
spacing lowers the coupling. The ECO's detailed routing left three trunk nets
open, with a zero-length wire where a piece of a wide run had been (run
``signoff-6``), so the threshold-swap stage finds such gaps in the clock
wires and joins them with a run on the same track at the layer's own width.
The same routing moved 11 of the 12 wide trunk nets onto other layers, among
them ``clk_root_out`` from 106 µm of wide M6 to 103 µm of M2, and the trunk
to the taps took 23 ps more (run ``signoff-7``). The threshold-swap stage
therefore puts back the routed wire of each such net whose old track no wire
of the ECO now crowds (4 of the 11, ``clk_root_out`` among them), and extracts
the result again. Kept through the ECO's routing, two moved trunk wires stood
0.032 µm from a signal jog on M6, where the technology LEF's spacing table
asks 0.072 µm beside a wire wider than 0.033 µm, and the router counted none
(run ``signoff-10``). Since commit f5986bf the ECO clears the trunk wires and
its router routes them again with their rule, as the routing stage does; the
routing check then found no spacing violation, and 1 of the changed trunk
wires fitted back (run ``route-6``).

Detailed routing runs in a session of its own, for the routing stage and for
the ECO, reading the global route that the stage before saved
(``route_global.odb``, ``eco_global.odb``). In the same session as global
routing and the repairs it gave two builds different wires from equal global
routes; in a session of its own two builds gave equal databases (runs
``signoff-10``, ``route-6``).

Insertion at every register and macro clock pin is at most 350 ps, and skew
at most 80 ps, for both clocks at SS and FF. A project script measures both
over all sinks.

Power grid
----------

Cell rails run on M1 and M2, fed by M5 and M6 straps at a 5.4 µm pitch as in
the kit's own grid. The upper mesh is M7 (vertical, 10.8 µm pitch), M8
(horizontal) and M9 (vertical), both 2 µm wide at a 7.2 µm pitch. 2 µm is the
widest strap that the kit allows on M8 and M9. The M9 straps run the full
height, so abutted instances share them. Each SRAM gets M5 straps over its M4
supply pins. Signals stay on M1 to M7. With 1.6 µm straps at a 12.6 µm pitch
the drop read 2.18% on VDD and 2.60% on VSS (run ``signoff-2``), most of it
along M9 between the last bump row of a rail and the die's edge.

Static drop is at most 2% per rail at TT with the testbench workload, which is
14 mV at 0.7 V. This is the macro's own share, since the drops of the macro
and the die grid add. The SRAMs draw 4 × 3.0 + 2 × 1.8 = 15.6 mW, about 22 mA
at 0.7 V, and the cells draw what the workload activity gives. The feed points
model bumps on M9 at a 50 µm pitch per rail, staggered between VDD and VSS,
rather than a feed on every strap. Each rail's bumps form a 50 µm grid, and the
VSS grid is offset from the VDD grid by 25 µm in x and y, both centred on the
die. A bump is a 16 µm pad, so every M9 strap of its net under the pad gets a
feed point on the pad's centre line and 6 µm to either side.
``scripts/bump_sources.tcl`` writes these points from the floorplan's grid into
``signoff/mld.bumps.toml``, and CI checks that the committed file equals its
output.

RTL freeze
----------

The RTL is frozen at commit 5f7a7ea. The first synthesis of the frozen RTL
has 17,866 µm² of cells and 7,022 µm² of SRAM, so at 53% and 4:3 the core is
250.614 × 187.380 µm and the die 252.774 × 189.540 µm (47,911 µm²). This die is
the outline from now on, and the floorplan check fails on any other. A later
RTL change needs a reason from a report, a review or a failing test.

After release 1.2 the QR and the lanes got their per-stage clock gates, for
the logic power goal, with the power table of run ``power-1`` as the reason.
The floorplan script keeps the frozen core of 4,641 sites by 694 rows
whatever the area of a later netlist.

Measured results
----------------

The runs are recorded in ``runs/``, and ``test=`` names a testbench run.
Placement figures use ideal clocks and placement parasitics at SS with 5% OCV
and 27 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Result
     - Run
   * - Cells after synthesis of the frozen RTL
     - 128,612, with 17,487 flops and 51 clock gates
     - ``synth-2``
   * - Area after synthesis
     - 17,866 µm² of cells and 7,022 µm² of SRAM
     - ``synth-2``
   * - Die at 53% and 4:3, fixed at RTL freeze
     - 252.774 × 189.540 µm
     - ``synth-2``
   * - Cycles per 1,000 tones, 4 lanes
     - 3,085 (limit 4,018)
     - ``test=workload``
   * - Logic power on the workload at TT
     - 59.40 mW on the head's layout with the threshold swap (60.1 mW on release 1.3.1's, 66.9 mW before the clock gating of release 1.3)
     - ``signoff-18``
   * - Cycles per 1,000 tones, 3 lanes
     - 4,085
     - ``lanes-3``
   * - L_qr from the gap after a short half
     - 53 cycles
     - ``test=short``
   * - Scan chains
     - 15 chains of 1,142 flops on ``clk``, one of 351 on ``cfg_clk``
     - ``place-2``
   * - Clock insertion at SS, routed
     - ``clk`` 298.0 to 337.5 ps, ``cfg_clk`` 310.9 to 322.5 ps
     - ``signoff-12``
   * - Clock skew at SS, routed
     - 39.4 ps (``clk``), 11.6 ps (``cfg_clk``)
     - ``signoff-12``
   * - Clock insertion at FF, routed
     - ``clk`` 199.6 to 228.7 ps, ``cfg_clk`` 193.3 to 214.5 ps
     - ``signoff-12``
   * - Clock slew at TT
     - at most 51.9 ps
     - ``signoff-12``
   * - Inside part of the ``n_`` and ``s_`` paths
     - at most 277.7 ps (``n_awready``)
     - ``signoff-12``
   * - Setup and hold after the timing ECO and the threshold swap
     - +5.7 ps at SS and +1.1 ps at FF, no router violation
     - ``signoff-12``
   * - Static IR drop at TT
     - 1.51% (VDD) and 1.32% (VSS)
     - ``signoff-12``
   * - Sign-off, from an empty build folder
     - SIGNOFF PASS, 28 checks pass (``lock`` not applicable in a clone)
     - ``signoff-12``
   * - Liberty models against the netlist
     - 1,752 of 1,752 arcs within 3% or 10 ps at SS, TT and FF
     - ``signoff-12``
   * - Column of four, worst link slack
     - setup +1,311.7 ps and hold +197.6 ps at SS, hold +76.7 ps at FF
     - ``signoff-12``
