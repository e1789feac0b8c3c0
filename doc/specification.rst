..
   ==========================================================================
   specification.rst -- Silene-GSR block specification
   ==========================================================================

=================================
Silene-GSR Specification
=================================

.. sectnum::

Design
======

Silene-GSR is the Gaussian-splatting training rasterizer of a headset 3D-capture
accelerator. It renders one screen tile of depth-sorted Gaussians per forward
pass and back-propagates the per-pixel loss gradient through the same tile in a
backward pass. It is delivered as an ASAP7 hard macro at 900 MHz.

The block has two levels. The top, ``silene_gsr``, holds the four AXI4-Stream
ports, the sequencer, the record broadcast, the pixel input and output paths,
the reduction tree, the group cache with its eight SRAMs and the register port.
Sixteen copies of one hardened tile, ``gsr_lane``, each own one pixel row of
the screen tile.

The main parameters are listed below.

===================  ==========================  ===============================
Parameter            Value                       Note
===================  ==========================  ===============================
``LANES``            16                          one tile per pixel row
``PIXELS``           8 (8 to 16 accepted)        pixels per lane (section 1.1)
Screen tile          16 rows by ``PIXELS``       lane *r* owns row *r*
Item slot            ``PIXELS`` core cycles      one item per slot per pass
Group cache          16 entries, 4 sets, 4 ways  64 bits per pixel per entry
SRAM                 8 x ``fakeram_256x128``     SRAM *k* holds lanes 2k, 2k+1
Core clock ``clk``   1.111 ns (900 MHz)          SS, 0.63 V, 100 C
``cfg_clk``          10 ns (100 MHz)             asynchronous to ``clk``
===================  ==========================  ===============================

``PIXELS`` is defined once, in ``gsr_pkg``, from the macro ``GSR_PIXELS``.
The reference model takes it as an argument.

Sizing
------

``PIXELS`` was set after the first synthesis of the whole RTL to the value in
its range that brings the total cell count nearest 430,000. The counts of that
synthesis (SS libraries, flow settings) are given below.

===================  ===============  ===============
Level                PIXELS = 16      PIXELS = 8
===================  ===============  ===============
``gsr_lane``         63,316           58,400
``silene_gsr`` own   27,225           about 26,900
Total                1,040,281        about 961,300
===================  ===============  ===============

Both totals lie above 430,000, so the nearest is ``PIXELS`` = 8 and the default
of ``GSR_PIXELS`` is 8. The screen tile is then 16 rows by 8 columns and the
item slot is 8 cycles. The lane is more than twice the planned 26,000 cells,
because the gradient stage carries 24 to 32-bit products to hold the accuracy
stated in section 3.8. The top's own count at 8 pixels is estimated from its
16-pixel synthesis less the smaller colour FIFO.

Fixed-point conventions
=======================

Every quantity is an integer with an implied binary point. ``uI.F`` is
unsigned with I integer and F fraction bits, ``sI.F`` is two's complement with
I integer bits including the sign. The operators below are used throughout and
are exact on integers.

==================  ==========================================================
Operator            Meaning
==================  ==========================================================
``rne(x, s)``       x / 2^s rounded to nearest, ties to even (s > 0)
``sat(x, n)``       x limited to the range of an n-bit two's complement value
``wrap(x)``         x modulo 2^32, as a 32-bit two's complement value
==================  ==========================================================

``rne`` is symmetric, so ``rne(-x, s) = -rne(x, s)``. All multiplications are
full products of their operands. The reference model (``model/gsr_model.py``)
is the executable form of sections 3 to 6 and is bit-exact with the RTL.

Pixel arithmetic
================

Record fields
-------------

The Gaussian fields used by a lane are listed below. Positions are relative to
the screen tile's origin, in pixels. The centre of pixel (row *r*, column *x*)
is at (x + 0.5, r + 0.5).

==============  ========  =====================================================
Field           Format    Meaning
==============  ========  =====================================================
``mx, my``      s8.8      mean position
``ca, cb, cc``  s4.12     conic (inverse 2D covariance) a, b, c
``op``          u0.12     opacity
``cr, cg, cb``  u0.12     colour
``bg``          u0.12     background colour, one per channel, from the header
``dl``          s4.12     loss gradient per channel, from the loss stream
==============  ========  =====================================================

Alpha evaluation
----------------

For each pixel the lane computes, in order:

1. ``px = 256x + 128``, ``py = 256r + 128`` and ``dx = px - mx``,
   ``dy = py - my``. The pixel lies outside the Gaussian's window, and the
   item is skipped for it, unless both offsets lie in [-32767, 32767].
2. ``xx = rne(dx*dx, 6)``, ``xy = rne(dx*dy, 6)``, ``yy = rne(dy*dy, 6)``
   (u14.10 and s15.10).
3. ``qs = ca*xx + 2*cb*xy + cc*yy`` (22 fraction bits) and
   ``q = rne(qs, 12)`` (10 fraction bits). A negative q is taken as 0. The item
   is skipped for the pixel if q >= 32768 (q >= 32).
4. Exponent: ``k = q >> 7``, ``f = q & 127``,
   ``G = E[k] - rne((E[k] - E[k+1]) * f, 7)`` (u1.16), where
   ``E[j] = round(65536 * exp(-j/16))`` for j = 0 to 256, rounded half to even
   in double precision. G approximates exp(-q/2).
5. ``ar = rne(op * G, 12)`` (u0.16).
6. Clamp: if ar > 64881 (0.99) then alpha = 64881 and the pixel is
   *clamped*, else alpha = ar.
7. Skip: the item is skipped for the pixel if ``255 * ar < 65536``
   (alpha below 1/255).

Transmittance and termination
-----------------------------

Transmittance T is u1.24 (25 bits), so the termination threshold of 0.0001 is
``TMIN = 1678`` LSB, and the smallest accepted alpha moves T near the threshold
by at least 6 LSB. Colour sums C, group colour Cg and background colour B are
u2.24 (26 bits).

Forward pass
------------

A pass starts with T = 2^24, C = 0, ``last = 0`` and the pixel open. For each
item with index i that is not skipped for an open pixel:

1. ``w = rne(alpha * T, 16)``, ``Tn = T - w``.
2. If ``Tn < TMIN`` the pixel ends. The item is not blended and T stays.
3. Otherwise ``T = Tn``, ``C[ch] += rne(w * c[ch], 12)`` for each channel,
   the same amount is added to ``Cg[ch]`` when the item lies inside a cached
   group, and ``last = i + 1``.

At a cached group's begin record each pixel sets ``Tg = T`` and ``Cg = 0``. At
its end record each pixel produces the cache word below, one pixel per cycle.

===========  ============================================================
Bits         Cache word field
===========  ============================================================
[24:0]       Tg, the transmittance ahead of the group (u1.24)
[37:25]      ``rne(Cg[r], 12)``, red added by the group (u1.12)
[50:38]      ``rne(Cg[g], 12)``
[63:51]      ``rne(Cg[b], 12)``
===========  ============================================================

Rendered colour
---------------

At the end of a forward pass each pixel produces
``out[ch] = min(rne(C[ch] + rne(T * bg[ch], 12), 8), 65535)`` (u0.16) and
``t16 = min(rne(T, 8), 65535)``.

Backward pass
-------------

At the backward header each pixel keeps its final T and sets
``B[ch] = rne(T * bg[ch], 12)``. For each item with index i and
``i < last`` that is not skipped for the pixel:

1. ``om = 65536 - alpha`` and ``R = recip(om)`` (u7.16, section 3.7).
2. ``K = rne(alpha * R, 16)``, ``Ti = min(rne(T * R, 16), 2^24)``,
   ``w = min(rne(T * K, 16), 2^24)``.
3. Colour gradient ``gc[ch] = rne(w * dl[ch], 20)``.
4. ``Bq[ch] = rne(rne(B[ch], 8) * R, 16)`` and
   ``Tc[ch] = rne(Ti * c[ch], 20)`` (both 16 fraction bits), then
   ``da = sat(sum over ch of rne((Tc[ch] - Bq[ch]) * dl[ch], 12), 24)``.
   A clamped pixel has ``da = 0``.
5. ``go = rne(da * G, 16)``, ``dg = rne(da * op, 12)``,
   ``dq = -rne(dg * G, 17)``.
6. ``gca = sat(rne(dq * xx, 10), 32)``, ``gcb = sat(rne(dq * xy, 9), 32)``,
   ``gcc = sat(rne(dq * yy, 10), 32)``.
7. ``gx = rne(ca*dx + cb*dy, 12)``, ``gy = rne(cb*dx + cc*dy, 12)``,
   ``gmx = sat(-rne(dq * gx, 7), 32)``, ``gmy = sat(-rne(dq * gy, 7), 32)``.
8. State: ``T = Ti`` and ``B[ch] += rne(w * c[ch], 12)``.

Pixels that are skipped, or whose ``last`` is at most i, give zero gradients and
keep their state. T stays at most 1.0, and C, Cg and B stay below 2.0, in every
backward pass that mirrors its forward pass as section 5.1 requires. A backward
pass that does not mirror its forward pass still gives one record for each
Gaussian with the right index and flag, but its gradient values are not
specified. A backward pass mirrors only the forward pass directly before it,
so after another backward pass its gradient values are not specified. All
nine gradients have 16 fraction bits (s16.16). A lane sums each over its
pixels with ``wrap``, and the reduction tree sums the lanes the same way, so
the result does not depend on the order.

For a cached group with index i, each pixel with ``i < last`` takes
``T = min(word[24:0], 2^24)`` and ``B[ch] += field[ch] << 12`` from its cache word. No
reciprocal is taken and no gradient is produced.

Reciprocal
----------

``recip(om)`` for om in [655, 65278] normalizes, seeds from a table and takes
one Newton step:

1. ``s = 15 - msb(om)``, ``dn = om << s`` (dn in [32768, 65535]).
2. ``j = (dn >> 8) & 127``, ``y0 = S[j]``, where
   ``S[j] = round(65536 / (0.5 + (2j + 1) / 512))``, rounded half to even.
3. ``e = rne(dn * y0, 16)``, ``y1 = rne(y0 * (131072 - e), 16)``.
4. ``R = y1 << s``.

Accuracy
--------

The model compares every case against a floating-point evaluation of the same
Gaussians (``model/check_float.py``). The bound that this comparison holds is
given in the table below, as absolute error in the stated unit.

=================================  =========================================
Quantity                           Bound against floating point
=================================  =========================================
rendered colour                    0.004 per channel
recovered T of every item          2% of T, or 2 TMIN, whichever is larger
colour gradient per Gaussian       2% of the sum of the magnitudes of its
                                   pixels' terms, plus 0.002
=================================  =========================================

Streams
=======

All four streams are AXI4-Stream on ``clk``. A transfer happens on a rising
edge where ``_tvalid`` and ``_tready`` are both high. No stream accepts or
presents a transfer while the core is in reset.

Gaussian stream
---------------

``s_gauss_tuser`` gives the record kind. ``s_gauss_tlast`` marks the last
record of a pass.

======  ===============  =====================================================
tuser   Kind             Fields of ``s_gauss_tdata``
======  ===============  =====================================================
0       header           [0] direction (0 forward, 1 backward),
                         [27:16] bg red, [43:32] bg green, [59:48] bg blue
1       Gaussian         [15:0] mx, [31:16] my, [47:32] ca, [63:48] cb,
                         [79:64] cc, [91:80] op, [103:92] red,
                         [115:104] green, [127:116] blue
2       group begin      [15:0] group ID (forward only)
3       group end        none (forward only)
4       group            [15:0] group ID (backward only)
5 to 7  reserved
======  ===============  =====================================================

Bits not listed are ignored. A header starts a pass, and a header with
``tlast`` is an empty pass. A record that is not valid where it arrives (a
reserved kind, a group begin, group end or header inside a backward pass, a
group record in a forward pass, a header inside a pass, or any record outside
a pass but a header) is dropped and sets error bit ``KIND``. The ``tlast`` of
a dropped record still ends its pass.

Loss stream
-----------

``s_dloss`` carries one beat per pixel in raster order (row 0 pixel 0 first),
16 x ``PIXELS`` beats, with ``tlast`` on the last. Bits [15:0], [31:16] and
[47:32] are the red, green and blue loss gradients (s4.12), and [63:48] are
ignored. Beats are accepted only in the load phase of a backward pass. A
``tlast`` on any other beat, or none on the last, sets error bit ``DLOSS``; the
beats are counted regardless.

Colour stream
-------------

``m_color`` presents one beat per pixel in raster order after each forward
pass, with ``tlast`` on the last. Bits [15:0], [31:16] and [47:32] are the
rendered red, green and blue (u0.16) and [63:48] the final transmittance
``t16``.

Gradient stream
---------------

``m_grad`` presents one record of three beats for each backward Gaussian, in
arrival order, with ``tlast`` on the third. A backward group record produces
none.

=====  =========================================================================
Beat   Fields of ``m_grad_tdata``
=====  =========================================================================
0      [31:0] colour red, [63:32] green, [95:64] blue, [127:96] opacity
1      [31:0] conic a, [63:32] conic b, [95:64] conic c, [127:96] mean x
2      [31:0] mean y, [47:32] item index, [48] error flag, other bits 0
=====  =========================================================================

Operation
=========

Items and indices
-----------------

Every Gaussian outside a cached group is one item, and a cached group is one
item. A forward pass holds at most 65,535 items. In a forward pass items are
numbered from 0 in arrival order, and N, the number of items, is kept for the
backward pass. In a backward pass the items are numbered from N - 1 down,
modulo 2^16. The host sends the backward items in exactly the reverse order
of the forward pass, with a cached group as one group record and each
Gaussian of an overflowed group on its own.

Sequencer and item slots
------------------------

The sequencer takes one record at a time and issues lane commands, each of
which occupies one item slot of ``PIXELS`` cycles. A slot sweeps the lane's
pixels in order, one per cycle. Slots follow each other without a gap while
records arrive, so a long pass takes one Gaussian per ``PIXELS`` cycles.

===============  ==========================================================
Record           Slots
===============  ==========================================================
forward header   one (state set to the pass start)
Gaussian         one
group begin      one if cached (Tg and Cg set), none if overflowed
group end        one if cached (cache words written), none if overflowed
end of forward   sixteen colour slots, one lane each, in row order
backward header  load phase (16 x PIXELS beats), then one (B set)
group record     one on a hit, none on a miss
===============  ==========================================================

A backward Gaussian is issued only while the sequencer holds a credit from the
gradient FIFO, and a colour slot only while it holds ``PIXELS`` credits from
the colour FIFO. An empty slot is the only flow control: the lanes never stall.
The gradient FIFO holds every record that can be in flight at ``PIXELS`` = 8,
plus one, and the colour FIFO holds two colour slots (2 x ``PIXELS`` words).
The credits of a colour slot return through the lanes later than two slots,
so with ``m_color_tready`` held high the readout of a forward pass takes 366
cycles from its first beat to its last, both included, at ``PIXELS`` = 8 (128
beats) and 438 at ``PIXELS`` = 16 (256 beats). The sequencer takes the next
header once the last colour slot has been issued.
Records that need no slot (a dropped record, the begin or end of an overflowed
group, a missed group record) take no slot time. A group begin outside a
group in a forward pass and a group record in a backward pass are taken no
sooner than the second cycle after the record ahead of them, because their
tag is looked up first. The other records without a slot are taken one per
cycle.

The load phase of a backward pass starts only after the lanes have put out the
sums of the last command before it, so that no loss write lands while a
Gaussian of the previous pass is still reading the loss gradients. It then
takes exactly 16 x ``PIXELS`` beats, all of them before the lanes' ``BINIT``.

Group cache
-----------

The cache has 16 entries in 4 sets of 4 ways. The set is bits [1:0] of the
group ID. All tags are cleared by a forward header.

A group begin allocates the next free way of its set in arrival order, and the
tag becomes valid when the group end has written the entry. A begin finds its
group *overflowed* if its set has no free way, or if its ID is already
allocated in this pass. An overflowed group is blended as ordinary Gaussians,
each an item, with no cache write. The host can predict both cases from the
group IDs.

A backward group record hits when its ID has a valid tag in its set. It then
loads each lane's words for that entry. A miss is transparent. It takes no
slot but takes its item index.

The cache word of lane *l*, pixel *p*, entry *e* is held in SRAM *l/2*, at
address ``e * 16 + p``, in bits [63:0] for an even lane and [127:64] for an
odd one. A read takes three core cycles from the address register to the
lane's input register.

Errors
------

The error register holds one sticky bit for each case below. Each is also a
*pass error*: every gradient record issued after it in the same backward
pass carries the error flag. An error in a forward pass flags every gradient
record of each backward pass up to the next forward header, because the cache
entries and item indices that it left are not trustworthy. An error outside a
pass flags no record.

=====  ===========  ============================================================
Bit    Name         Case
=====  ===========  ============================================================
0      ``NOBEGIN``  group end without a begin (record dropped)
1      ``NESTED``   group begin inside a group (record dropped)
2      ``OPEN``     pass ends inside a group (group closed, a cached one
                    counted as one item, tag left invalid)
3      ``MISS``     backward group record misses (transparent)
4      ``KIND``     record not valid where it arrives (dropped)
5      ``DLOSS``    ``tlast`` of the loss stream misplaced
=====  ===========  ============================================================

Register port
=============

The register port runs on ``cfg_clk`` with a four-phase handshake. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` with ``reg_rdata`` valid, the host lowers ``reg_req``
and the block lowers ``reg_ack``. The host starts the next access only after
``reg_ack`` is low. No register has a read side effect, so a repeated access is
harmless. ``reg_addr`` is a byte address, and bits [1:0] are ignored.

The registers are listed below. Unlisted addresses read 0 and ignore writes.
``STATUS`` bit 0 is set from a header until the last slot of the pass has been
issued, colour readout included. Bit 1 is set from a backward header and falls
with bit 0, while gradient records of the pass can still follow on ``m_grad``.
Bit 2 is set from a backward header to the end of its load phase. ``ITEMS``
and the forward count of ``PASSES`` change when the last record of a forward
pass is taken, before its colour readout, and the backward count when bit 0
falls at the end of a backward pass. ``OVERFLOW`` counts from the forward
header on. The counters wrap at 2^16. A write of 1 to an ``ERROR`` bit in the
cycle that the same error occurs leaves the bit set.

======  ============  ======  =================================================
Addr    Name          Access  Contents
======  ============  ======  =================================================
0x00    ``ID``        RO      0x47535201
0x04    ``CONFIG``    RO      [7:0] PIXELS, [15:8] LANES, [23:16] cache entries
0x08    ``STATUS``    RO      [0] pass active, [1] backward, [2] loading
0x0C    ``ERROR``     W1C     sticky error bits (section 5.4)
0x10    ``ITEMS``     RO      [15:0] N of the last forward pass
0x14    ``PASSES``    RO      [15:0] forward passes, [31:16] backward passes
0x18    ``OVERFLOW``  RO      [15:0] overflowed groups in the last forward pass
0x1C    ``SCRATCH``   RW      32 bits for the host
======  ============  ======  =================================================

Clocks, resets and modes
========================

Clocks
------

``clk`` runs at 1.111 ns and ``cfg_clk`` at 10 ns, asynchronous to each other.
The only crossing is the register port. In scan shift both run at 10 ns.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized by two
registers in its own domain and then distributed synchronously, through one
register stage in the top and one in each tile. Every register has a
synchronous reset or none. The top's synchronizer and distribution registers
are on the scan chains, so the tester sets the top's resets in test mode. In
``test_mode`` each tile's own distribution register is bypassed, so that its
reset follows the tile's reset pin.

===============  =====================  ========================================
Reset            Minimum length         What it clears
===============  =====================  ========================================
``rst_n``        8 ``clk`` cycles       sequencer, lanes, cache tags, FIFOs,
                                        streams, register file (``gsr_regs``)
``cfg_rst_n``    4 ``cfg_clk`` cycles   both halves of the register port
===============  =====================  ========================================

A reset of ``rst_n`` alone aborts the pass in progress. The streams hold
``_tready`` and ``_tvalid`` low until it ends, and the error, count and scratch
registers return to 0. A register access that arrives while the core is in
reset waits, with ``reg_ack`` low, and is carried out once the reset ends. An
acknowledge that was raised before the core reset stays raised, with its data
unchanged, until ``reg_req`` falls.

A reset of ``cfg_rst_n`` alone lowers ``reg_ack`` and abandons an access in
progress. A request that the host lowers in the first ``cfg_clk`` cycle after
``cfg_rst_n`` rises gets no acknowledge, and a write in progress is then
carried out once or not at all. A request that is still high once the reset
has passed its synchronizer, a few ``cfg_clk`` cycles later, is taken as a new
access, so a write can be carried out twice. A second write leaves
``SCRATCH`` as the first did, and a second write to ``ERROR`` also clears a
bit that was set again between the two. The core and its streams carry on.

Modes
-----

======  ===========================================  ======================
Mode    Pins                                         Clocks
======  ===========================================  ======================
func    ``scan_en`` = 0, ``test_mode`` = 0           1.111 ns and 10 ns
shift   ``scan_en`` = 1, ``test_mode`` = 1           10 ns and 10 ns
======  ===========================================  ======================

Scan
----

The top has nine chains: ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on
``clk`` and chain 8 on ``cfg_clk``. Each tile has two chains on ``clk``. Top
chain k threads both chains of tiles 2k and 2k+1 and then a share of the
top's registers. Scan flops are inserted after the floorplan and the share is
stitched by location after placement, so the RTL carries the ports and the
tile threading only.

Once the clock tree is built, each chain of both levels is stitched again by
clock leaf. It keeps its flops, its ports and, at the top, its tile ends. It
takes its leaves depth first down the built tree, the leaves on one parent
nearest first as long as their mean arrival at FF rises by no more than
1 ps, and the flops of a leaf nearest first. A lockup latch (``DLLx1``, open
while the clock is low) clocked from the launching leaf passes the bit half
a cycle later where a top chain leaves a tile and on each hop whose clock
skew at FF, with a 5% derate on both unshared clock paths, exceeds 6 ps. A
hop over 150 um gets no latch, because its wire covers the skew at FF. A
synchronizer's second stage stays right behind its first. A chain stitched
by place changes clock gate at most hops, and the derate on the unshared
tree paths asked for one or two hold cells a hop, while a hop within one
leaf or between leaves of one parent keeps about 11 ps of hold slack at zero
skew. The latches shift in the same cycle as the flops, so chain lengths in
shift cycles are unchanged. Release 1.2 took the leaves in bands instead and
put a latch at every change of leaf, 802 in a tile and 1,326 at the top.

Floorplan, clocks and power
===========================

Floorplan
---------

The die holds a 4 by 4 array of ``gsr_lane`` tiles, two columns of four SRAMs at
the west and east edges, and a band along the south edge. Tile row j holds
lanes 2j and 2j+1 in columns 0 and 1 and lanes 2j+8 and 2j+9 in columns 2 and
3, so SRAM k stands beside the tile row that holds its two lanes. The west
column serves tile columns 0 and 1 and the east column serves columns 2 and 3.
The east half of the array is mirrored about the vertical axis, so that every
tile's cache pins face its SRAM column. SRAM pin edges face the tiles.

The band along the south edge holds the stream slices, the sequencer, the
roots of the broadcast and reduction trees and the pixel paths. The register
port and reset synchronizers sit at its west end, next to their pins. The
broadcast and reduction buses run up the vertical channels with one register
stage for each tile row.

The outline follows from the tile, whose core is sized so that the placed scan
netlist after placement repair and before the clock tree fills 58% of it. The
die width is two core margins, two SRAM widths, two gaps beside the SRAM
columns, four tiles and three channels. The height is the margins, the south
band, four tiles and three channels. Channels are 12 um wide. The outline is
fixed at RTL freeze and given in the README with the run that measured it.

Pins
----

All four streams are on the south edge, in the order of the pin-order file
``flow/silene_gsr/pin_order.txt`` (``s_gauss``, ``s_dloss``, ``m_color``,
``m_grad``, each bus in bit order, west to east). The register port, clocks,
resets and scan pins are on the west edge. A tile has its cache pins on its
west edge, its broadcast, loss and reduction pins on its east edge, and its
clock, reset, scan and row pins on its south edge, with ``clk`` at the middle.

Layers
------

Tiles route signals on M1 to M5 and carry their supply straps on M5 as block
pins. The top routes signals up to M7 and carries its supply mesh on M8 and M9.

Clocks
------

``clk`` enters on the west edge and runs on upper metal to the centre of the
tile array. An H-tree then reaches the sixteen tile clock pins. The top's
registers are balanced to the tiles' insertion delay. The SRAM clock pins are
clocked about 60 ps ahead of the tile registers, because the SRAM's 50 ps
input hold at FF would otherwise need about a thousand hold buffers, and the
read path keeps ample setup slack. ``cfg_clk`` has a tree of its own in the
south band.

The trunk, the H-tree and the SRAM branch are placed by script, with a
repeater at mirrored points of each leg, so that mirrored legs stay equal.
The longest leg without a repeater is 75 um. A BUFx16f gives about 20 ps of
slew at its output at SS. A minimum-width wire with the load of a tree node
(about 5 fF) adds a wire term of 2.2 R (C/2 + C_load), from the Elmore delay
of the distributed line, and the two add as the root of their squares. On M4
and M5 (19 to 20 ohm/um, 0.17 to 0.19 fF/um) 75 um gives a wire term of 37 to
41 ps and 42 to 45 ps at the far end. On M6 and M7 (12 ohm/um) 100 um gives
about 41 ps. Repeaters every 75 um so keep every leg at 45 ps or less on any
clock layer, 15 ps under the limit, which covers the few picoseconds by which
extraction reads above the placement estimate. The router writes a wider rule's segments at minimum width, so the
legs carry none.

The stream slices hold the port registers, against whose mean clock arrival
the port budgets count at every corner. Their clock gates and registers form
a tree of their own, built and balanced apart from the rest of the top's
registers and joined to the root of the top's tree afterwards, with delay
cells ahead of it that put its mean 25 ps behind the mean of the other
registers at SS, because those cells scale down more than the tree from SS
to FF. The trees of the top's registers and of the slices are built without
regard to the data paths, with their skew bounded to 30 ps by the tree
builder, because a tree builder free to spend skew on setup spread the
registers over 262 ps at SS, and every picosecond of that spread that a
capturing register stands behind its launch costs hold cells. The slices are balanced first. The top's registers, the slices
among them, are then balanced to the tiles' registers, so that the mean
over both levels, against which the port budgets count when the block is
read flat, stays within a few picoseconds of the top's own. The registers
outside the slices that a stream input reaches through logic alone, the nine
bits of the loss stream's counter ``u_pixio.port_left``, take their clock
from the slices' tree too, from a leaf buffer of their own beside the
slices' nearest leaf that no clock gate drives. Their setup and hold count
from the port budgets' reference register with the derate on both clock
paths and no common path to take back; on the top's own tree the counter
stood 57 ps ahead of the slices at SS and 30 ps behind them at FF, so that
its hold cells for FF used up its setup at SS, and read flat, against a
tile register as reference, its hold missed by 8 ps. The tree builder times
a clock gate's clock pin as it times a register's, so that a gate's
registers come a gate and a subtree after the registers beside it; on the
built tree, each gate whose registers' mean arrival at SS lies more than
15 ps after the mean of the top's registers takes its clock from the net
ahead of its driver, once, where that brings them nearer the mean (101
gates on release 1.3's top, among them those of the pixel words and lane
sums that take the tiles' outputs, which cut the top's hold cells from
6,756 to 6,205). The clock slew repair works on the placement estimate,
and a few long nets of the tree over the tiles, where only M6 and M7 are
free, are routed as stairs of short pieces and read up to 27 ps above it
once extracted. The routed repair round therefore gives each clock pin
whose extracted slew lies within 5 ps of the limit a buffer half way from
its driver. The tree
builder aims at the SDC's limit and the flow's repair behind it drives every
clock net whose loads read more than 45 ps in the placement estimate with a
larger buffer, or splits its loads behind a new buffer.

The slew at every pin of both levels' clock networks must be at most 60 ps,
at SS, TT and FF in both modes. This covers the buffers, inverters, clock
gates and muxes of the trees and the clock pins of the registers, SRAMs and
tiles. The trees are built to meet it at SS. Each mode's SDC carries the
limit as ``set_max_transition -clock_path``.

Insertion delay and skew are defined below for one clock at one corner.

=====================  ========================================================
Figure                 Definition
=====================  ========================================================
Register insertion     arrival of the rising clock edge at a register's clock
                       pin, counted from the level's clock pin and taken midway
                       between the early and the late arrival, so that the
                       derates of on-chip variation cancel
Insertion delay        mean of the register insertions
Skew                   latest minus earliest register insertion
=====================  ========================================================

A level counts every edge-triggered register on the clock, and no clock
gate, SRAM or tile. The flat figures are counted from the top's clock pin
over the top's registers and the registers of all sixteen tiles, each tile
timed in place, so that a tile register's insertion is the arrival at its
tile's clock pin plus its insertion within the tile. Both are measured on
the extracted layouts at SS and FF. Note that the timer's own clock skew
report is a different figure: it pairs the launch and capture pins of timed
paths only, clock gates included, and adds the derates of both clock paths
and the clock uncertainty.

Hold repair
-----------

Hold is repaired once, on the extracted wires of the routed layout, and only
at the ends that miss the margin, up to the margin. The placement and global
route estimates asked for cells that the routed wires do not need, and a
repair that pads the ends that meet the margin narrowly put 3.8 cells on
each failing end. Both levels keep 12 ps of hold in hand. Sign-off's
extraction reads the deep tree of the top's registers about 5% later than
the flow's, so the top's routed hold repair alone reads the clock network
late by 1.075 instead of 1.05. The derate falls on the capture clock, and
its share of the common clock path returns as reconvergence pessimism
removal, so each end pays for its unshared capture path only, and a scan hop
within one clock leaf pays nothing. For the tiles' outputs the same repair
derates the tiles' arcs early by 0.90 instead of 0.95, and it keeps 30 ps of
setup on every path that it delays. The repair buffers a net at its driver,
so an end whose data shares a net with a late path to another end can stay
under margin. Such an end then gets hold cells at its own data pin, timed
with the SDC's derates alone, as long as twice the cell's delay at FF plus
the 30 ps fits the setup slack at the pin.

The hold repair cells are counted on the routed netlist of each level by
``scripts/hold_cells.py`` (``make checks-hold``), which names each cell's
class by the endpoints behind it. The limits and the other figures of
release 1.2 are listed below. Power and cell area are reported against
release 1.1.

=========================================  ===================================
Figure                                     Limit
=========================================  ===================================
Hold repair cells, top                     at most 8,500
Hold repair cells, one tile                at most 600
Setup slack at SS, tile and top sign-off   at least +25 ps each
Hold slack at FF, tile and top sign-off    at least +5 ps each
Flat setup slack at SS                     at least +20 ps
Flat hold slack at FF                      at least +5 ps
=========================================  ===================================

Release 1.3 keeps these limits and adds the power and area targets below,
measured on its closing layouts. Every other target of this specification
stays as it is.

=========================================  ===================================
Figure                                     Target
=========================================  ===================================
Power at the workload, whole block         at most 333 mW
Power at the workload, one tile            at most 17.3 mW
Lockup latches, one tile                   at most 100
Cell area, one tile                        under 8,201 um2
Cell area, top                             at most 9,101 um2
=========================================  ===================================

Power
-----

Power enters through a bump array on M9. VDD bumps stand on a 50 um square
grid and VSS bumps on the same grid offset by 25 um in x and y. Each bump is a
16 by 16 um pad, and its current enters the M9 straps under it. The static drop
limit of 2% of the supply per rail is split into 0.5% inside a tile and 1.5%
in the top, because the drops add. Each SRAM is taken at 3 mW (read every
cycle) and each tile at the power of its own sign-off run.

RTL freeze
==========

The RTL is frozen at commit ``4f8958c``. From then on the outline, ``PIXELS``,
the pin list and the pin order below are fixed, and a change of function goes
in as an ECO: a patch under ``eco/`` that the build applies to a copy, with a
script on the routed database and a sign-off configuration of its own.

One change was made to the RTL after freeze, in the stream slice
``gsr_axis_skid`` (commit ``a2e7895``). The enables of the slice's data clock
gates depended combinationally on ``s_valid`` and ``m_ready``, which carry the
streams' 450 ps input delay, while a gate's enable is checked a subtree ahead
of its registers. The third clock tree attempt of the top's sign-off record
read setup of -36.3 and -31.0 ps from ``m_grad_tready`` to the enables of
``u_grad_skid.u_main_gate`` and ``u_grad_skid.u_spare_gate``, and -49.2 ps
worst setup in the flow. The slice now holds its data in two entries behind a
registered read pointer. The entry that is not read loads ``s_data`` in every
cycle in which ``s_ready`` is high, so each gate enable depends on registered
state and the reset alone. The function is unchanged, so the change was made
in the RTL and not as an ECO. A PDR proof (``make formal-skid``) shows that
``s_ready``, ``m_valid`` and ``m_data`` equal the frozen slice's in every cycle
at widths 4, 65, 129 and 132, for resets of two cycles or more, except the low
data bits in the cycle after a reset's first edge, while ``m_valid`` is low.
The top's bench, coverage and mutant runs and the lane's bench and coverage
passed again after the change (29 of 30 and 19 of 20 mutants caught, the same
draw as at freeze), and both levels were rebuilt from it.

A second change was made for release 1.3, for power. The reciprocal, the
gradient stage and the lane's delay lines that feed it (3,887 registers of
``lane_recip``, ``lane_grad`` and ``gsr_lane``) serve backward Gaussians
alone, but were clocked in every cycle, and in forward passes and empty
slots they computed on whatever the earlier stages held. They now run on
``backward_clk`` from one clock gate in ``gsr_lane`` (``u_backward_gate``),
enabled while a backward Gaussian's pixel is in the lane's control pipeline
(stages 1 to 33) or in the gradient stage's own (``backward_pipe``, 52
registers with reset). Every register behind the gate takes its data from
stages that the same window covers, and the lane sums and the sum beats are
loaded only for backward Gaussians, so what the lane presents at its ports
while ``sum_valid`` is high is unchanged. The gate is enabled in 36.9% of the
cycles of the workload, and the tile's power at the workload fell from 18.87
to 12.49 mW on a tile routed with the flow of release 1.2. The lane's bench
cases at 8, 12 and 16 pixels, the top's bench at 8 and 16 pixels (13 of 13
runs), coverage and mutants (29 of 30 and 19 of 20 caught at the lane, 29
of 30 and 18 of 20 at the top) passed on the changed RTL, and the placed netlist was proved equal
to it. No proof compares the changed lane with the frozen one; the bench
alone covers that.

The frozen figures are given below. The outlines are those of the routed
layouts at that commit.

=======================  ==================================================
Item                     Frozen value
=======================  ==================================================
``PIXELS``               8 (screen tile 16 rows by 8 columns)
``silene_gsr`` outline   685.368 x 476.280 um (ratio 1.44)
``gsr_lane`` outline     147.312 x 99.360 um (ratio 1.48)
Top pins                 498 signal pins (258 in, 240 out), as listed in the
                         interface document, section "Ports"
South edge order         ``flow/silene_gsr/pin_order.txt``, west to east
Tile pins                the lane interface below
=======================  ==================================================

Lane interface
==============

Each tile port is registered inside the tile next to its pin. A command is
presented for one cycle on ``cmd``; the lane takes it into its port register
at edge t0 and sweeps pixel p in the cycle after edge t0 + 1 + p.

=================  ====  =====  ===============================================
Port               Dir   Width  Meaning
=================  ====  =====  ===============================================
``clk``            in    1      core clock
``rst``            in    1      synchronous reset, active high
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    2      chain inputs
``scan_out``       out   2      chain outputs
``lane_row``       in    4      row index, tied at the top
``cmd``            in    4      lane command, 0 when idle
``cmd_index``      in    16     item index, or the selected row for colour
``cmd_group``      in    1      Gaussian lies inside a cached group
``cmd_rec``        in    128    record fields as on the Gaussian stream
``cache_rdata``    in    64     cache word of the current pixel
``dloss_we``       in    1      loss gradient write
``dloss_pixel``    in    4      pixel written
``dloss_data``     in    48     loss gradient, three s4.12
``pix_valid``      out   1      ``pix_data`` holds a word
``pix_data``       out   64     cache word or rendered colour of one pixel
``sum_valid``      out   1      ``sum_data`` holds a beat of lane sums
``sum_data``       out   96     three 32-bit lane sums
=================  ====  =====  ===============================================

The commands are listed below. ``FINIT``, ``COLOR`` and ``BINIT`` carry the
pass's background colour in ``cmd_rec``, in the header's bit positions, with
the other bits 0. Per-pixel state is not reset, because every pass starts with
``FINIT`` or ``BINIT`` and a loss write precedes every read of the loss
gradient.

=====  ===========  ===========================================================
Code   Command      Action per pixel
=====  ===========  ===========================================================
0      none
1      ``FINIT``    forward pass start
2      ``FGAUSS``   evaluate and blend
3      ``FBEGIN``   Tg = T, Cg = 0
4      ``FEND``     cache word on ``pix_data``
5      ``COLOR``    rendered colour on ``pix_data``, only in row ``cmd_index``
6      ``BINIT``    B from T and the background
7      ``BGAUSS``   gradients, recovery, lane sums on ``sum_data``
8      ``BGROUP``   T and B from ``cache_rdata``
=====  ===========  ===========================================================

The lane's fixed latencies, in cycles after the command edge t0, are given in
``gsr_pkg``: pixel p's word on ``pix_data`` at ``LANE_PIX_LAT + p``, the lane
sums on ``sum_data`` in three beats from ``LANE_SUM_LAT``, and pixel p's cache
word must be at the ``cache_rdata`` pin before edge ``LANE_CACHE_LAT + p``. The
sum beats are ordered as the gradient record's fields: colour red, green,
blue; opacity, conic a, conic b; conic c, mean x, mean y.
