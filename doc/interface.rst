Rumba-MLD interface
===================

The macro ``mld`` demaps one downlink layer. It takes tones on a 192-bit
stream at the west edge and sends one beat of LLRs for each tone on a 64-bit
stream at the east edge, both on ``clk``. Configuration arrives on an AXI4-Lite
slave at the north edge on ``cfg_clk``. Requests for other instances of the
column are passed to the south edge, and the interrupt chain runs the same way.
This document gives what you see at the ports and registers. The arithmetic
behind each LLR is defined in the plan and by the reference model
(``model/mld_model.py``).

Ports
-----

In the table, the edge is the side of the die where the pin is placed. The
``s_`` pins lie directly below their ``n_`` twins, so abutted instances connect
without routing.

============  ====  =====  =========  ==========  ==========================================
Port          Dir   Width  Clock      Edge        Function
============  ====  =====  =========  ==========  ==========================================
clk           in    1                 west, S     Core clock, 904.225 ps
cfg_clk       in    1                 west, S     Configuration clock, 1,808.45 ps
rst_n         in    1      async      west, S     Reset of the ``clk`` domain, active low
cfg_rst_n     in    1      async      west, S     Reset of the ``cfg_clk`` domain, active low
test_mode     in    1      static     west, S     Test enable of the clock gates
scan_en       in    1      static     west, S     Scan shift enable
scan_in       in    16     by chain   west, S     Scan chain inputs
scan_out      out   16     by chain   west, S     Scan chain outputs
tone_valid    in    1      clk        west        Tone offered
tone_ready    out   1      clk        west        Tone can be taken
tone_data     in    192    clk        west        Sample and channels of one tone
tone_last     in    1      clk        west        Last tone of a segment
tone_set      in    2      clk        west        Configuration set of the segment
llr_valid     out   1      clk        east        Beat offered
llr_ready     in    1      clk        east        Beat can be taken
llr_data      out   64     clk        east        LLRs of one tone
llr_last      out   1      clk        east        Beat of a tone that came with ``tone_last``
n_awvalid     in    1      cfg_clk    north       Write address valid
n_awready     out   1      cfg_clk    north       Write address ready
n_awaddr      in    16     cfg_clk    north       Write address
n_awprot      in    3      cfg_clk    north       Write protection, forwarded only
n_wvalid      in    1      cfg_clk    north       Write data valid
n_wready      out   1      cfg_clk    north       Write data ready
n_wdata       in    32     cfg_clk    north       Write data
n_wstrb       in    4      cfg_clk    north       Write byte strobes
n_bvalid      out   1      cfg_clk    north       Write response valid
n_bready      in    1      cfg_clk    north       Write response ready
n_bresp       out   2      cfg_clk    north       Write response
n_arvalid     in    1      cfg_clk    north       Read address valid
n_arready     out   1      cfg_clk    north       Read address ready
n_araddr      in    16     cfg_clk    north       Read address
n_arprot      in    3      cfg_clk    north       Read protection, forwarded only
n_rvalid      out   1      cfg_clk    north       Read data valid
n_rready      in    1      cfg_clk    north       Read data ready
n_rdata       out   32     cfg_clk    north       Read data
n_rresp       out   2      cfg_clk    north       Read response
n_irq         in    1      cfg_clk    north       Interrupt from the instance above
s_awvalid     out   1      cfg_clk    south       Forwarded write address valid
s_awready     in    1      cfg_clk    south       Forwarded write address ready
s_awaddr      out   16     cfg_clk    south       Forwarded write address
s_awprot      out   3      cfg_clk    south       Forwarded write protection
s_wvalid      out   1      cfg_clk    south       Forwarded write data valid
s_wready      in    1      cfg_clk    south       Forwarded write data ready
s_wdata       out   32     cfg_clk    south       Forwarded write data
s_wstrb       out   4      cfg_clk    south       Forwarded write byte strobes
s_bvalid      in    1      cfg_clk    south       Write response valid from below
s_bready      out   1      cfg_clk    south       Write response ready to below
s_bresp       in    2      cfg_clk    south       Write response from below
s_arvalid     out   1      cfg_clk    south       Forwarded read address valid
s_arready     in    1      cfg_clk    south       Forwarded read address ready
s_araddr      out   16     cfg_clk    south       Forwarded read address
s_arprot      out   3      cfg_clk    south       Forwarded read protection
s_rvalid      in    1      cfg_clk    south       Read data valid from below
s_rready      out   1      cfg_clk    south       Read data ready to below
s_rdata       in    32     cfg_clk    south       Read data from below
s_rresp       in    2      cfg_clk    south       Read response from below
s_irq         out   1      cfg_clk    south       Interrupt to the instance below
============  ====  =====  =========  ==========  ==========================================

"West, S" is the south end of the west edge, next to the southwest corner.

Every ready and valid output (``tone_ready``, ``llr_valid``, ``n_awready``,
``n_wready``, ``n_bvalid``, ``n_arready``, ``n_rvalid``, ``s_awvalid``,
``s_wvalid``, ``s_bready``, ``s_arvalid``, ``s_rready``) comes straight from a
flop. None of them depends on an input in the same cycle, and each changes only
after an edge of its clock. ``s_irq`` is a flop.

At the ends of a column, tie ``n_irq`` of the top instance low and the ``s_``
inputs of the bottom instance low. No request reaches the bottom instance's
``s_`` side, because the four instances claim every address.

Clocks and modes
----------------

``clk`` and ``cfg_clk`` come from one source at 2:1, with their rising edges
aligned. Paths between them are ordinary synchronous paths. A ``clk`` edge that
coincides with a ``cfg_clk`` edge is called an aligned edge below.

In functional operation, ``test_mode`` and ``scan_en`` must be 0. In scan
shift, both are 1 and both clocks run at 10 ns in phase. ``scan_out`` has no
function in functional mode, and its value there is not defined, so your
testbench must not check it.

Tone stream
-----------

A tone is taken on a rising ``clk`` edge at which ``tone_valid`` and
``tone_ready`` are both high. Once you raise ``tone_valid``, you must hold it,
``tone_data``, ``tone_last`` and ``tone_set`` stable until that edge.
``tone_ready`` may be high while ``tone_valid`` is low, and it may fall without
a transfer. Inputs are ignored while ``tone_valid`` is low.

``tone_data`` holds twelve signed 16-bit words. Word *w* is in bits
``[16w+15:16w]``.

=====  =======  ===============================================
Word   Name     Meaning
=====  =======  ===============================================
0      y0.re    Sample at antenna 0, real part
1      y0.im    Sample at antenna 0, imaginary part
2      y1.re    Sample at antenna 1, real part
3      y1.im    Sample at antenna 1, imaginary part
4      hs0.re   Serving layer's channel to antenna 0, real part
5      hs0.im   Serving layer's channel to antenna 0, imaginary part
6      hs1.re   Serving layer's channel to antenna 1, real part
7      hs1.im   Serving layer's channel to antenna 1, imaginary part
8      hi0.re   Interferer's channel to antenna 0, real part
9      hi0.im   Interferer's channel to antenna 0, imaginary part
10     hi1.re   Interferer's channel to antenna 1, real part
11     hi1.im   Interferer's channel to antenna 1, imaginary part
=====  =======  ===============================================

Every 16-bit value is legal, including -32768, zero channels and collinear
columns.

Segments
~~~~~~~~

A segment is the run of tones from the first tone after a reset of the ``clk``
domain, or the first tone after a ``tone_last``, up to and including the next
tone with ``tone_last`` high. Normally one segment is one carrier or one
allocation of a symbol. A segment can have any length from one tone up, and
nothing in the stream marks blocks of 256.

``tone_set`` is read only with the first tone of a segment. On that tone's
transfer edge, the instance copies register ``SET[tone_set]`` and uses the copy
for every tone of the segment. You must hold ``tone_set`` at the same value
until ``tone_last``. Its value on the other tones is ignored.

The instance collects tones in buffer halves of up to 256 tones and starts work
on a half only when the half is closed. A half closes when it holds 256 tones,
when it holds the end of its eighth segment, or when its last tone ends a
segment while the preprocessor has no other work. If you pause in the middle of
a segment, the beats of the tones already taken in the open half wait until the
segment ends or the half fills. Always close the last segment of a burst with
``tone_last``.

The sustained rate, and the shortest segments that keep it, are derived in the
plan (section Throughput).

LLR stream
----------

A beat is sent on a rising ``clk`` edge at which ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high, it stays high and
``llr_data`` and ``llr_last`` stay stable until that edge. The one exception is
a reset of the ``clk`` domain, which drops ``llr_valid`` without a transfer
(see Resets). ``llr_data`` and ``llr_last`` are not defined while ``llr_valid``
is low. You can hold ``llr_ready`` low for any time, and the instance then stops
taking tones once its buffers are full. It takes at most 1,026 tones, which fill
the four buffer halves of 256 and the two-entry input register. No tone is lost.

Every tone gives exactly one beat, and beats leave in the order in which their
tones were taken. ``llr_last`` is high on the beat of a tone that came with
``tone_last``. When the instance is idle and ``llr_ready`` is high, the beat of
a one-tone segment is sent 76 ``clk`` cycles after the tone is taken at 4 and
6 lanes, and 77 at 3 and 5.

LLR *b* of the tone is an 8-bit two's-complement value in bits
``[8b+7:8b]``, in the range -127 to 127. A positive value favours bit *b* = 0.
Bit numbering and Gray mapping are those of 3GPP TS 38.211, section 5.1. The
serving modulation gives the number of LLRs, and bytes above them are 0.

==========  ======  ==========  ==============
Serving     Bits    Bytes used  Bytes zero
==========  ======  ==========  ==============
QPSK        2       0, 1        2 to 7
16-QAM      4       0 to 3      4 to 7
64-QAM      6       0 to 5      6, 7
256-QAM     8       0 to 7      none
==========  ======  ==========  ==============

If the segment's set has IMOD = 3, which is not a legal interferer
modulation, every beat of the segment has ``llr_data`` all zero, and
``llr_last`` is sent as usual. Each such beat sets IRQ_STATUS.MODERR.

Registers
---------

Addressing and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits 13:12 count hops. An instance claims an address whose hop count is
0. Any other value is forwarded on the ``s_`` side with the hop count
decreased by one and every other bit, the data, the strobes and ``prot``
unchanged. The four instances of a column therefore answer hop counts 0 to 3
from the top. The response from below is passed north unchanged. A claimed
access ignores ``n_awprot`` and ``n_arprot``.

In a claimed address, bits 11:2 select the register and bits 1:0 are ignored.
A claimed address with bits 15:14 not zero gets DECERR (``2'b11``). Such a
write has no effect, even at the offset of CAPTURE, and such a read returns 0.
Every other claimed access gets OKAY (``2'b00``). SLVERR is never returned.

Register map
~~~~~~~~~~~~

Offsets are address bits 11:0. Reset values are those after ``cfg_rst_n``,
except for TONES and BEATS. These two are held in the ``clk`` domain, so
``rst_n`` clears them and ``cfg_rst_n`` does not. In every register, bits not
listed in its fields read 0 and ignore writes.

=======  ===========  ======  ===========  =================================================
Offset   Name         Access  Reset        Fields
=======  ===========  ======  ===========  =================================================
0x000    ID           RO      0x4D4C0401   [31:16] 0x4D4C, [15:8] LANES (4), [7:0] version 1
0x004    STATUS       RO      0x00000000   [0] BUSY, set while tones are taken and not yet sent
0x010    SET0         RW      0xFFFFF000   Configuration set 0
0x014    SET1         RW      0xFFFFF000   Configuration set 1
0x018    SET2         RW      0xFFFFF000   Configuration set 2
0x01C    SET3         RW      0xFFFFF000   Configuration set 3
0x020    IRQ_STATUS   RW1C    0x00000000   [0] LAST, [1] MODERR
0x024    IRQ_ENABLE   RW      0x00000000   [0] LAST, [1] MODERR
0x030    CAPTURE      WO      none         Any write copies the live counts to TONES and BEATS
0x034    TONES        RO      0x00000000   Tones taken, 32 bits, wrapping, as last captured
0x038    BEATS        RO      0x00000000   Beats sent, 32 bits, wrapping, as last captured
=======  ===========  ======  ===========  =================================================

Fields of SET0 to SET3 are given below. The reset value selects QPSK for both
layers, no shift and the largest radius, which prunes nothing.

=======  ======  ==========================================================
Bits     Field   Meaning
=======  ======  ==========================================================
1:0      SMOD    Serving modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
5:4      IMOD    Interferer modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 illegal
10:8     SHIFT   Right shift of the metric difference, 0 to 7
31:12    RADIUS  Squared radius for pruning, 20 bits unsigned
=======  ======  ==========================================================

IRQ_STATUS.LAST is set when a beat with ``llr_last`` is sent.
IRQ_STATUS.MODERR is set when a beat of a tone with IMOD = 3 is sent. Writing 1
to a bit clears it, and writing 0 leaves it.

Access rules:

* Byte strobes act on SET0 to SET3. Only bytes whose strobe is high are
  written.
* IRQ_STATUS and IRQ_ENABLE have their fields in byte 0 and act on a write
  only when ``wstrb[0]`` is high. The other strobe bits are ignored.
* A write to CAPTURE acts whatever its data and strobes, even with
  ``wstrb = 0``. CAPTURE reads 0.
* Writes to ID, STATUS, TONES and BEATS are ignored and get OKAY.
* Offsets not in the map read 0, ignore writes and get OKAY.

Transactions
~~~~~~~~~~~~

An instance holds at most one write and one read at a time. ``n_awready`` is
low from the edge that takes AW until the edge of the B handshake, and
``n_wready`` likewise from the edge that takes W. ``n_arready`` is low from the
edge that takes AR until the edge of the R handshake. A channel reopens in the
cycle after that handshake, so the next request can be taken on the following
edge. Out of reset and with nothing outstanding, all three are high, so a
request is taken on the first edge at which it is valid. Because the top
instance behaves this way, the whole column carries one write and one read at
a time, and responses return in request order.

AW and W of a write can arrive in either order or on the same edge, with the
same result. When W comes first, it is held until AW arrives and decides
whether the write is claimed or forwarded. A forwarded write leaves only when
both AW and W are held. ``s_awvalid`` and ``s_wvalid`` then rise together, and
each falls after its own handshake, so the instance below can take them in
either order.

A claimed write executes on the edge after which ``n_bvalid`` rises, and the
register holds the new value after that edge. A claimed read executes on the
edge after which ``n_rvalid`` rises, and ``n_rdata`` is the value that the
register held before that edge. The response of a claimed request rises 1
``cfg_clk`` cycle after the edge that takes it (the later of AW and W for a
write).

A forwarded request appears on the ``s_`` side 1 cycle after it is taken. A
response taken on the ``s_`` side appears on the ``n_`` side 1 cycle later.
``s_bready`` and ``s_rready`` are high whenever the slice holds no response,
so each is low for one cycle after a response is taken. Each hop adds 4
cycles to the latency of the instance below. With every instance idle, the
response rises this many cycles after the instance takes the request:

==========  ======================
Hop count   Cycles to B or R valid
==========  ======================
0           1
1           5
2           9
3           13
==========  ======================

Interrupts
----------

On every ``cfg_clk`` edge, ``s_irq`` is loaded with ``n_irq`` OR any bit of
IRQ_STATUS AND IRQ_ENABLE. The column's interrupt is ``s_irq`` of the bottom
instance.

Let *h* be the ``clk`` edge of the beat that sets a bit of IRQ_STATUS. The bit
is set on the first ``cfg_clk`` edge after edge *h* + 1. That is edge *h* + 2
when *h* is an aligned edge and *h* + 3 otherwise. ``s_irq`` of the same
instance rises one ``cfg_clk`` cycle after the bit is set, and the column's
interrupt one more cycle for each instance below.

Deassertion takes one ``cfg_clk`` cycle per instance. Let *k* be the executing
edge of the clearing write, the edge after which ``n_bvalid`` rises. If no
other enabled bit is set in the column and the top ``n_irq`` is low:

* ``s_irq`` of the instance that was cleared is low after edge *k* + 1, one
  cycle later.
* In a column of four, the column's interrupt is low after edge *k* + 4 − *p*,
  where *p* is the position of the cleared instance (0 at the top). The worst
  case, clearing the top instance, takes 4 cycles.

Before you end the interrupt at the interrupt controller, wait for the B
response of the clearing write and then read IRQ_STATUS of the same instance.
The read is taken no earlier than *k* + 2, executes no earlier than *k* + 3 and
returns no earlier than *k* + 4, so the column's interrupt has fallen when the
data reaches you. If the value read shows an enabled bit set again, a new event
has arrived, and you handle it before ending the interrupt.

Counters
--------

The live counts of taken tones and sent beats run in the ``clk`` domain. A write
to CAPTURE copies both on one ``clk`` edge *S*, the first aligned edge after
the write executes, which is the next ``cfg_clk`` edge. The copy holds every
handshake before edge *S*. Handshakes on edge *S* and later are not in it.
A read of TONES or BEATS issued after the B response of the CAPTURE write
returns the new copy. STATUS.BUSY compares the live counts, not the copies.
A read that executes on edge *k* sees the tones and beats up to ``clk`` edge
*k* − 2.

Resets
------

Each reset input passes through a three-flop synchronizer of its own clock with
no asynchronous reset, so both its assertion and its release act on clock
edges. For one domain, let *E* be the first edge of its clock that samples the
reset input low, and *R* the first edge that samples it high again.

=====================  ==============================================================
Edge                   What happens
=====================  ==============================================================
*E* to *E* + 2         Ports still work. A transfer on these edges is taken.
                       On the ``n_`` and ``s_`` ports this departs from the AXI
                       rule that valid outputs are low during reset.
after *E* + 2          Every ready and valid output of the domain is low.
*E* + 3 to *R* + 2     The logic behind the ports is reset, one edge at a time.
after *E* + 3          ``s_irq`` is low (``cfg_clk`` domain only).
after *R* + 2          ``n_awready``, ``n_wready``, ``n_arready``, ``s_bready`` and
                       ``s_rready`` are high (``cfg_clk`` domain).
*R* + 3                Earliest edge at which an AXI request can be taken.
after *R* + 3          ``tone_ready`` is high (``clk`` domain).
*R* + 4                Earliest edge at which a tone can be taken.
=====================  ==============================================================

No port takes a transfer while the logic behind it is in reset.

The reset input must be sampled low on at least 4 consecutive edges of its own
clock (*R* ≥ *E* + 4), ``rst_n`` on ``clk`` and ``cfg_rst_n`` on ``cfg_clk``.
Both clocks must run during the reset. At this length the logic is held in
reset on edges *E* + 3 to *E* + 6. One reset edge clears every flop, and the
others cover a whole ``cfg_clk`` cycle for the ``clk`` domain's phase and
event flops. If you drive a reset input from logic that is not synchronous to
its clock, hold it low for 5 cycles, because the first sample can go either
way. Until the first reset after power up reaches edge *E* + 2, every output is
unknown, and ``s_irq`` until *E* + 3.

Reset of the ``clk`` domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` can be asserted alone in any instance.

* Every tone taken on or before edge *E* + 2 whose beat has not been sent by
  edge *E* + 2 is discarded. This includes tones in the input buffer, the tone
  buffer, the preprocessor, the factor buffer, the lanes and the output buffer.
* ``tone_ready`` and ``llr_valid`` fall after *E* + 2, even in the middle of an
  offered beat.
* The live counts and the TONES and BEATS copies clear to 0, so STATUS.BUSY
  reads 0.
* The first tone after the release opens a new segment and reads ``tone_set``
  again.
* Registers, IRQ_STATUS and IRQ_ENABLE keep their values, and the AXI slave
  and the interrupt chain keep working.
* For a beat sent on edge *E*, *E* + 1 or *E* + 2, whether its LAST or MODERR
  bit is set is not defined. Every earlier beat sets its bit.
* A CAPTURE that reaches the ``clk`` domain while it is in reset has no effect.

Reset of the ``cfg_clk`` domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` is one net for the whole column and its AXI master, because a
forwarded transaction cannot survive a reset of one instance alone. Reset your
master and your model of the instance below with it.

* Every register returns to its reset value, except TONES and BEATS.
* The AXI slave and both register slices drop any transaction in progress.
  No response is sent for it. A claimed write that executes on edge *E* + 2 or
  earlier takes effect, CAPTURE included, even when its response is dropped.
* IRQ_STATUS and IRQ_ENABLE clear, and ``s_irq`` falls after *E* + 3.
* The ``clk`` domain keeps running. Segments that have already copied their set
  keep the copy. After edge *E* + 3 the sets hold 0xFFFFF000 until you write
  them, and a segment whose first tone is taken after *E* + 3 copies this value.
* A beat sent from edge *E* + 3 up to the ``clk`` edge before *R* + 2 sets no
  IRQ_STATUS bit. A beat sent on *R* + 2 or later sets its bit.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write of one register execute on one edge
     - The write takes effect on that edge and the read returns the old value.
   * - A hardware set and a W1C of one IRQ_STATUS bit on one edge
     - The bit stays set.
   * - A write to a set while a segment uses it
     - The segment keeps its copy. A segment whose first tone is taken on an edge after the write executes gets the new value. On the same edge, it gets the old value.
   * - A write to a set between two segments that use it
     - The later segment gets the new value if its first tone is taken after the write's B handshake.
   * - CAPTURE while tones and beats are counted
     - Both copies come from one edge *S*, and handshakes on *S* are not included.
   * - AW and W of one write
     - Either order or the same edge, with the same result.
   * - A write and a read of different registers or instances
     - They proceed independently.
   * - Both resets at once
     - Each domain follows its own rule, and the releases can come in either order. After both releases the instance is in its power-up state.
   * - ``cfg_rst_n`` after a CAPTURE executes and before its edge *S*
     - Whether the copy is made is not defined. The live counts are not affected.
   * - ``tone_set`` changes inside a segment
     - Ignored.
