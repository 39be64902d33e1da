Haro-HMU specification
======================

Haro-HMU merges fringe-phase height with photometric slope for one stripe of
a 3D AOI head's image processor. Four instances cover a 4,096-column frame,
so one instance sees stripes of up to 1,024 columns. The block takes
``LANES`` pixels per cycle, one for each row lane, and returns one height and
one quality code for each lane and cycle. ``LANES`` is 3 in this release.
The block is one flat level, ``haro_hmu``, built in sky130hd on the
restricted cell list and closed at 80 MHz.

This document is the plan of the block: what it computes, how pixels flow
through it, its clocks, resets, memories, test structures and floorplan.
The ports and registers are given in the interface description, which you
need to drive the block.

Function
--------

Every result is defined on the image. A frame has ``W`` columns and ``H``
rows, and pixel (r, c) is in row r and column c. Results never depend on
``LANES`` or on the timing of the stream.

Pixel inputs
~~~~~~~~~~~~

=========== ====== ======================================================
Field       Bits   Meaning
=========== ====== ======================================================
P           16     unwrapped fringe phase, unsigned
M           8      fringe modulation, unsigned
R           10     intensity lit from the right (``intensity[9:0]``)
Lf          10     intensity lit from the left (``intensity[19:10]``)
B           10     intensity lit from the bottom (``intensity[29:20]``)
T           10     intensity lit from the top (``intensity[39:30]``)
=========== ====== ======================================================

Each column c has a calibration word with a gain G[c] (16 bits, unsigned,
4.12 fixed point) and an offset O[c] (16 bits, two's complement).

Each frame uses the configuration that was in the registers when its
``pix_in_sof`` beat was accepted: ``MOD_MIN``, ``CONF_GAIN``,
``TRUST_MIN``, ``SLOPE_SHIFT``, ``W`` and ``H``. A register write made
during a frame therefore never changes that frame's pixels, including the
ones that the block finishes while the next frame streams in.

Phase height
~~~~~~~~~~~~

::

    hp = clamp(((P * G[c]) >> 12) + O[c], 0, 65535)

The product is 32 bits wide and the shift truncates.

Slopes
~~~~~~

The slopes are normalized intensity differences with ten fraction bits::

    qx = div(R - Lf, R + Lf)
    qy = div(B - T, B + T)
    div(n, d) = 0                                   if d = 0
              = sign(n) * floor(|n| * 1024 / d)     otherwise

The quotient is truncated toward zero and lies in -1024 to 1024, so it is
held as a 12-bit signed value. It is computed by non-restoring division of
the magnitudes, as described in "Design, Verification and Implementation of
a Floating Point Coprocessor", section 3.7. Each step adds or subtracts the
divisor by the sign of the partial remainder and takes the quotient bit
from the sign of the result, and the sign of n is applied afterwards. A
zero denominator forces the quotient to 0, because the non-restoring digits
would otherwise all be +1 and give a near full-scale slope.

The height steps used by the integrator are the slopes scaled by a power of
two, with the shift rounding toward minus infinity::

    gx = qx >>> SLOPE_SHIFT
    gy = qy >>> SLOPE_SHIFT

A positive gx means that height rises with the column number, and a positive
gy that it rises with the row number.

Specular flags and dilation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel is saturated when any of R, Lf, B or T equals 1023, and has low
modulation when M < ``MOD_MIN``. In revision B a pixel with M = 255 is
saturated too, because a modulation at full scale means that the phase unit
clipped it. Revision B changes nothing else, and its base layers equal
revision A's. Its raw flag F is set for either cause.
The dilated flag D(r, c) is the OR of F over the 3x3 neighbourhood of
(r, c), counting only pixels inside the same frame. Rows of the previous or
the next frame are never neighbours.

Confidence and trust
~~~~~~~~~~~~~~~~~~~~

::

    conf  = min(255, (M * CONF_GAIN) >> 5)
    w     = 0      if D
          = conf   otherwise
    trust = not D and conf >= TRUST_MIN

A pixel is trusted only when no pixel in its neighbourhood is flagged and
its own confidence reaches ``TRUST_MIN``. An unflagged pixel below the
threshold keeps a nonzero weight, so the blend mixes phase and integrated
height there.

Integrator
~~~~~~~~~~

The integrated height h(r, c) is defined in raster order inside each frame::

    h(r, c) = hp(r, c)                                 if trust(r, c)
            = clamp((a + b + (c mod 2)) >> 1, 0, 65535) otherwise

    a = h(r, c - 1) + gx(r, c)    if c > 0,  else hp(r, c)
    b = h(r - 1, c) + gy(r, c)    if r > 0,  else hp(r, c)

The shift rounds toward minus infinity. It takes the column's parity as its
carry-in, so a tie rounds down in even columns and up in odd ones. A tilted
patch of untrusted pixels therefore does not drift by one step a pixel. The
integrator never reaches across a frame boundary.

Blend and quality
~~~~~~~~~~~~~~~~~

::

    n       = w * hp + (256 - w) * h
    height  = round(n / 256)

The division rounds to nearest, ties to even: with q = n >> 8 and
f = n mod 256, the result is q + 1 when f > 128, or when f = 128 and q is
odd, and q otherwise. The result always lies in 0 to 65535.

======= =====================================================================
Quality Meaning
======= =====================================================================
3       trusted, height equals the phase height
2       not flagged after dilation but below ``TRUST_MIN``, height blended
1       flagged after dilation, own pixel not saturated
0       own pixel saturated, height integrated from its neighbours
======= =====================================================================

Pixel stream
------------

Lane schedule
~~~~~~~~~~~~~

One beat carries one pixel position for every lane. Stripe-row s of a frame
holds rows s*L to s*L + L - 1, where L is ``LANES``. Lane 0 carries the
pixels of rows 0, L, 2L and so on in raster order, one pixel a beat, and
starts each stripe-row directly after the previous one. Lane k carries, in
each beat, the pixel one row below the one that lane k-1 carried in the
previous beat. A lane whose row is H or more, or whose position lies before
the frame's first beat, carries no pixel, and its data is ignored.

The first beat of a frame has ``pix_in_sof`` set and carries row 0, column 0
in lane 0. In that beat and the next L - 2, lanes 1 to L - 1 still carry the
previous frame's last columns if the previous frame has not finished. A
frame's input ends with the beat that carries its last pixel, row H - 1 and
column W - 1. When H is a multiple of L this is L - 1 beats after lane 0's
last pixel. A source that streams frames back to back sends the next
``pix_in_sof`` in the beat that follows lane 0's last pixel, and the tail of
one frame then shares beats with the head of the next. A frame of W columns
and H rows thus takes ceil(H / L) * W beats, plus the tail beats when the
input goes idle after it.

Beats with ``pix_in_sof`` low that arrive after a frame's input has ended,
or before the first frame after a reset, carry no pixel. The block accepts and drops them, and sets ``STRAY`` in
``STATUS``. A ``pix_in_sof`` that arrives before lane 0 has finished the
current frame is ignored, the beat is taken as part of the current frame,
and ``SOF_EARLY`` is set.

Sizes are taken from ``FRAME_SIZE`` when ``pix_in_sof`` is accepted. A
frame whose W differs from the previous frame's must start after the
previous frame's input has ended, so that no beat mixes the two sizes. If
such a frame's ``pix_in_sof`` arrives while tail beats are still expected,
the block takes that frame with the previous W (and its own H), and sets
``SIZE_ERR``.

Deferred row and flush
~~~~~~~~~~~~~~~~~~~~~~

The 3x3 dilation of a row needs the row below it. The pipeline is split in
two halves. The front half of lane k works on its input row, and the back
half of lane k works on the row above it (s*L + k - 1). The back half of
lane 0 therefore finishes the previous stripe-row's last row, from the row
store memories, while lane 0's front half takes the first row of the next
stripe-row. Output lane k carries that row with the input's skew.

When a frame's last row falls in lane L - 1, lane 0's back half finishes it
while the next frame's first stripe-row streams in, and the new frame's
row 0 is kept out of that row's dilation. When no frame follows, the pixels
of the last rows stay in the pipeline. Once the frame's input has ended and
no beat has been accepted for ``IDLE_LIMIT`` cycles, the block runs one
flush: it advances the pipeline on W + 32 empty beats and so finishes the
deferred row and empties the pipeline. Beats offered meanwhile wait in the
three-entry input skid register until the flush ends, and ``pix_in_ready``
is low while it is full. Stray beats after the flush start no other one. A frame whose W
differs from the previous frame's, and that waits behind a deferred row,
starts the flush at once without the idle count.

Output
~~~~~~

Every output beat has at least one lane that carries a pixel, and
``hgt_out_lane_valid`` marks those lanes. Output lane k carries rows s*L + k
- 1, each in raster order. ``hgt_out_sof`` marks the beat that carries row
0, column 0 (in lane 1), and ``hgt_out_eof`` the beat that carries the
frame's last pixel. When two neighbouring lanes carry pixels of adjacent
rows in the same beat, lane k is one column behind lane k - 1. Where a
deferred row meets the next frame, only the order within each lane is
fixed.

Throughput
~~~~~~~~~~

The pipeline advances once for each accepted beat, so frames streamed back
to back with the output always ready run at one pixel per lane and cycle,
240 Mpixel/s at three lanes and 80 MHz (320 Mpixel/s at four). The
deferred row costs nothing while frames follow each other. Only a flush
costs W + 32 cycles: it runs when the input stays idle for ``IDLE_LIMIT``
cycles after a frame, or before a frame that changes W behind a deferred
row. With ``IDLE_LIMIT`` 0 a frame whose last row is in lane 0 is flushed
even when the next one follows back to back.

Pipeline
--------

The whole pipeline advances on one registered enable, so backpressure at
the output stops every stage and every row-store access in the same cycle.
The enable is set for a cycle when the input skid register holds a beat for
the pipeline (or a flush beat is due) and the output skid register has room
for every beat that can still reach it.

============= ========================================================= =========
Unit          Work                                                      Stages
============= ========================================================= =========
input stage   skid register, frame and column counters, lane schedule   2
calibration   prefetch of gain and offset by column, one beat a lane    3
phase height  16x16 product in two stages, shift, add offset, clamp     3
slopes        difference and sum, non-restoring division, 2 bits a      8
              stage, correction and sign
specular      raw flags, 3x3 dilation across lanes and mask history     3
confidence    8x8 product, saturation                                   2
row store     lane L-1 front-half results to memory, prefetch for lane  4
              0's back half
integrator    three-term add with carry-in, clamp, anchor select        1, a loop
blend         difference, 8x17 product, add and round                   3
output stage  skid register, lane valid, frame marks                    2
============= ========================================================= =========

The integrator's constant term is formed a stage ahead of the loop, so the
loop holds only a three-term add, the clamp and the anchor select. Its upper
term comes from lane k-1's loop register of the previous cycle, and for
lane 0 from the row store. The back halves of all lanes therefore sit
together in the floorplan.

Memories
--------

===================== ================================== ================================================
Instance              Contents                           Access
===================== ================================== ================================================
``u_cal_gain``        gains of columns 2w and 2w+1       port 0: prefetch read on lane 0's even columns,
                                                         register access in any other cycle
``u_cal_offset``      offsets of columns 2w and 2w+1     as ``u_cal_gain``
``u_prev_phase``      phase height of the deferred row   port 0: read and write on alternate beats
``u_prev_slope_even`` qx, qy and conf of even columns    as ``u_prev_phase``
``u_prev_slope_odd``  the same for odd columns           as ``u_prev_phase``
``u_prev_height``     integrated height of row s*L+L-2   as ``u_prev_phase``
``u_mask``            raw flags and causes of rows       port 0 writes, port 1 reads
                      s*L-2 and s*L-1, one column a
                      word
===================== ================================== ================================================

The six 512x32 memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``u_mask`` is ``sky130_sram_1kbyte_1rw1r_8x1024_8``. Port 1 of the 512x32
macros is not used and is tied off. The read data of these macros appears
after the falling clock edge, so every address is issued a cycle early.
The wrappers hold only the macros. The read data is captured in registers
of the calibration unit and the row store, with only each register's enable
multiplexer between the macro and the flip-flop.

Row-store reads and writes take turns by the parity of the read column, not
by lane, so they never meet at 3, 4 or 5 lanes. A word written in
stripe-row s is read in stripe-row s + 1 before stripe-row s + 1 overwrites
it. That holds for any W of 64 or more, because the write of column c trails
its read by the front-half depth plus L, under 40 beats.

A calibration prefetch read is captured in the cycle after its issue, even
when the pipeline is stalled, in a register that only prefetch reads load.
Register accesses to calibration take any cycle without a prefetch read,
stalled cycles included, and never advance the calibration pipeline. A
calibration write therefore affects every row of a column whose prefetch
follows it, and never a row already prefetched. All lanes of one stripe-row
use the same calibration word.

Clocks and resets
-----------------

========== ======================================================== ==========
Clock      Drives                                                   Period
========== ======================================================== ==========
clk_pix    pixel pipeline, memories, configuration and status       12.5 ns
clk_reg    register port request, read data and handshake           50 ns
========== ======================================================== ==========

The clocks are asynchronous to each other, and both must run while either
reset is asserted.

``rst_pix_n`` resets the pixel domain. Its assertion is first taken into the
``clk_reg`` domain through a two-stage synchronizer, where it drops
``reg_ack`` on a ``clk_reg`` edge and holds back further acknowledges. The
``clk_reg`` domain then passes the reset back into ``clk_pix`` through a
three-stage synchronizer. The second stage blocks every memory access, and
the third resets the pixel domain one cycle later. Memory requests are
therefore never cut by an asynchronous edge, and an acknowledge that the
master has seen always belongs to an access made before the reset. Release
follows the same path. While the pixel domain is in reset,
``pix_in_ready`` and ``hgt_out_valid`` are low. Frames in flight are lost,
the configuration returns to its reset values, and the memories keep their
contents. A register access that was not acknowledged when the reset began
waits and is carried out after the reset.

``rst_reg_n`` resets the register port. It is asserted asynchronously and
released through a two-stage synchronizer in ``clk_reg``. The held request
fields have no reset and change only when a new request starts, which waits
until the pixel domain has dropped its acknowledge. An access in progress
when the reset begins is either completed in the pixel domain with its own
address and data or not made at all, and is never acknowledged. The pixel
pipeline and the configuration are not affected.

Both resets must be held low for at least 100 ns, two ``clk_reg`` periods,
which lets each synchronizer see the reset in a clean sample. The pixel
domain leaves reset at most 100 ns plus four ``clk_pix`` cycles after
``rst_pix_n`` rises, and ``pix_in_ready`` is high by then. The register port
leaves reset two ``clk_reg`` cycles after ``rst_reg_n`` rises. In ``scan_mode`` the reset synchronizers are bypassed
and the reset ports reach every register directly. The level synchronizers
are not bypassed, and one of them carries ``rst_pix_n`` into ``clk_reg``
for the register port, so an access that starts in the ``clk_reg`` cycle in
which both resets rise in ``scan_mode`` starts two cycles later, once
that synchronizer has passed the release (seven cycles from ``reg_req`` to
``reg_ack`` in the testbench's case of R07, where an access after the
register port reset alone took five).

Clock gating
------------

Coarse clock gates sit at the root of their sections' trees: one for each
lane's front half, one for each lane's back half, one for the calibration
path and one for the row store. Each gate is placed at the centre of the
registers it clocks and fed from the ``clk_pix`` root by an ungated trunk
(see Clock tree). A gate is enabled while a beat is in its section or at
its input and the pipeline advances. The calibration gate is also enabled
while a register access to calibration is pending or a prefetch read waits
to be captured. Pipeline registers behind these gates have no enable of
their own. Synthesis adds fine gates on other registers with an enable,
through the project's own map to ``sky130_fd_sc_hd__sdlclkp``, whose
``SCE`` pin is on ``scan_en`` so that every gate passes the clock during
shift. Between frames, with the pipeline drained, only the input stage, the
configuration and the register port are clocked, with the ungated parts of
the clock tree (the trunk to the gates and the free registers' tree), which
keeps the standard-cell power under 15% of full load.

Scan
----

Every flip-flop is a scan flip-flop in eight chains on ``clk_pix`` and one on
``clk_reg``. Chains never mix clocks, because the cell list has no lockup
latch, and no chain ends on a synchronizer's first stage. ``scan_en``
selects shift, and ``scan_mode`` bypasses the reset synchronizers.

Timing
------

``clk_pix`` is closed at 80 MHz at the slow corner (ss, 1.60 V, 100 C) with
5% on-chip variation, and hold is also checked at the typical and fast
corners (ff, 1.95 V, -40 C). The SRAMs have only a typical view, so they
carry a 10% derate. The logic of one pipeline stage has about 9.8 ns:

================================================ ==========
Item                                             ns
================================================ ==========
period                                           12.50
setup uncertainty                                -0.375
scan flip-flop clock to output, derated          -0.78
setup with the scan multiplexer                  -0.43
clock skew                                       -0.60
remaining, divided by 1.05 for variation         9.82
================================================ ==========

The list removes the full and half adders, so an add of 13 bits built from
gates takes about 4.4 ns at that corner. The divider therefore takes two
quotient bits a stage with one carry chain, by forming both possible second
steps in parallel, and the 16x16 product is split over two stages. The
integrator loop holds a three-term add of 20 bits, the clamp and the anchor
select in one stage.

The port budgets leave 7.5 ns inside the block at ``pix_in_`` and 6.9 ns at
``hgt_out_``, counted from the mean clock arrival at the registers. Every
input lands in a register or a clock gate within the cycle, and every
output comes from a flip-flop. The longest input path runs from
``pix_in_valid`` through the push decode to the clock gate of the skid
entries' configurations, which load only for sof beats. The
register port is registered on ``clk_reg`` in both directions, so its 25 ns
budgets end at ``clk_reg`` flip-flops. Only held data crosses into
``clk_pix``, and every crossing is bounded by one ``clk_pix`` period with
its hold check removed.

Floorplan
---------

The outline is a 1.6:1 rectangle at 46% starting utilization, counted as
instance area (standard cells and macros) over core area on the synthesized
netlist before scan, taps and buffering. The six 512x32 macros are 683.1 um
by 416.5 um and the 1024x8 macro is 455.3 um by 446.5 um, 1.91 mm2 in all.
With the synthesized cell area A in mm2, the core area is (A + 1.91) / 0.46
and the core width is the square root of 1.6 times that area.

The macros line the north and south edges with port 0 facing the logic band
between them. The north row holds, west to east, ``u_mask``,
``u_prev_phase``, ``u_prev_slope_even`` and ``u_prev_slope_odd``, because
lane 0's back half reads them. The south row holds ``u_cal_gain`` and
``u_cal_offset`` at the west, near the phase-height multipliers, and
``u_prev_height`` at the east, near lane L-1's back half, which writes it.
The register port, clocks, resets and scan pins sit on the south edge
between them. Every macro keeps a channel of at least 20 um on its sides and
on its edge side. Pixel inputs enter on the west edge and heights leave on
the east edge. Lanes run west to east in the band. The front halves share
the western two-thirds without a fixed order, because every front half takes
pixels from the input stage at the west edge and gains and offsets from the
south-west memories, and hands its results to the next lane's back half
rather than to a neighbour in the band. The back halves sit together east of
them, lane 0 at the north beside the memories that it reads and lane L - 1
at the south. In run R08 the front halves' flip-flops lie between 860 and
1,360 um from the west core edge on average, and the back halves' between
1,800 and 1,860 um, at 1,000, 830 and 710 um from the south edge for lanes
0, 1 and 2.

Spare cells
~~~~~~~~~~~

Spare cells let you change function later with metal only. They are added
after global placement in clusters at the points of a grid of 20 columns
by 13 rows over the core, 138.2 by 132.4 um. A pitch of at most 141 um
puts every point of the core within 100 um of a grid point. Points that
fall on an SRAM, its 20 um channel or a placement blockage get no cluster,
which leaves 148 clusters. Two kits alternate like a chessboard, so each
kit lies within one pitch of every point:

======== ==================================================================
Kit      Cells
======== ==================================================================
A        ``inv_1`` (2), ``buf_1``, ``nand2_1``, ``nor2_1``, ``and2_1``,
         ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``
B        ``inv_1``, ``buf_1``, ``nand3_1``, ``nor3_1``, ``and3_1``,
         ``or3_1``, ``and4_1``, ``or4_1``, ``xnor2_1``, ``sdfxtp_1``
======== ==================================================================

Each cluster also has a ``conb_1`` whose low output ties every input of
the cluster, the flip-flop's clock and scan pins included. Outputs stay
open. The tie cells, tie nets and combinational spares are dont_touch, so
that repair leaves them alone. The flip-flops are not, because a dont_touch
flip-flop stops the tree builder. The cells are named
``spare_cCC_rRR_N``. In R16 the 1,554 cells take 10,555 um2, 2.7% of the
final cell area. The count follows from the 100 um reach and the kits, so
it is above the 2% that a kit of one cell of each kind at a wider pitch
would give. Only 146 logic cells lie farther than 100 um from a cluster's
centre, in the gaps between the south-western SRAMs and the SRAM channels.
The grid ignores where the logic is, so 11 of the 148 clusters have no
logic cell within 100 um (R16), most of them east of the back halves.

A cluster up to 100 um away is beyond the reach of the weakest gates. An
``o41ai_1`` or another gate with three or four transistors in series at its
output drives about 40 um of wire at the slow corner within the slew limit,
so a patch that taps its output needs a repeater nearer than that. A second,
finer set of spares therefore follows the logic: a ``buf_1`` with its own
``conb_1`` at each point of a chessboard lattice of 30 um pitch (points
(30 m, 30 n) um from the core's corner with m + n even) whose diamond of
Manhattan radius 30 um holds a logic cell after global placement. Every logic
cell then lies within 30 um of a lattice point. Points that fall on an SRAM,
its channel, a blockage or a cluster get no repeater. These spares are named
``spare_fMMM_NNN_0``, their tie cells ``spare_fMMM_NNN_tie``, and they are
dont_touch like the clusters. In R26 the lattice holds 906 repeaters; 98
points fell in keep-outs, which leaves 992 logic cells, beside the SRAM
channels, whose nearest lattice point has none. Clusters and lattice together
hold 2,460 spares (13,956 um2 without their tie cells, 4.0% of the cell area
at placement). Legalizing around the lattice lengthened the placement's wire
by 0.13% in a scratch legalization of R22's global placement.

Revision B is made on these spares (eco/README.rst). In R26, on release
1.5's base, its patch takes 37 of them: 12 for the logic and 25 ``buf_1``
repeaters, 22 of them on the lattice, that keep every connection within its
driver's reach at the slow corner. One antenna violation after the first
route was mended with the gate area of a spare beside the pin. In R22, on
release 1.4's base and with clusters only, it took 55 (12, 40 repeaters and
3 antenna splits) and still left lane 0's ``o41ai_1`` driving a repeater
103 um away, beyond its reach.

The spare flip-flops stay out of the scan chains and the clock tree. The
placed-design check counts them apart from the chains and fails on any
other flip-flop off a chain. The clock skew check never sees them, since
their clock pins are tied, and the cell-list check holds them to the
approved list like every other cell.

Power grid
~~~~~~~~~~

Signals route on met1 to met4, and the grid uses met1, met4 and met5.
Every row boundary carries a 0.48 um met1 followpin. Vertical met4 straps
1.6 um wide repeat every 27.14 um for each net (59 sites), with VDD and VSS
13.57 um apart. Horizontal met5 straps 1.6 um wide repeat every 27.2 um for
each net (ten rows), with VDD and VSS 13.6 um apart, and run across the
whole core. The met5 straps are the block's supply pins, because the chip
owns the rest of met5. Each crossing of a followpin with a met4 strap of
its net has a via stack of five via1, four via2 and four via3 cuts. Each
crossing of met4 with met5 has one via4 cut, which is all that a 1.6 um
square holds under the enclosure rules. The met4 straps stop at the SRAMs,
whose own met4 supply rings meet the met5 straps in about 15 via4 cuts on
each side of a ring for each net. Static drop is at most 3% on each rail
with each SRAM counted at 8 mW.

The current comes from the power at the workload in run R06, at the typical
corner, where the standard cells take 67.4 mW. Counting the seven SRAMs as
above, the block takes 123.4 mW, which is 68.5 mA on each rail at 1.8 V. Fed
over all its met5 straps, each strap of a net brings in about 1.1 mA,
whether it crosses the logic band or an SRAM row (four SRAMs of 4.4 mA
under about 15 straps). The standard cells' 37.4 mA over the 2.85 mm2 of
core outside the SRAMs is 13 nA/um2, so each met4 to met5 crossing gathers
9.7 uA from its 27.14 by 27.2 um, and each via stack 1.9 uA from 27.14 um
of followpin. In the table, the limit is the kit's average DC current limit
at 90 C, per um of width or per cut, applied to the size shown. The last
column is the largest current on any element of either net in the R06
sign-off's drop solution, which adds the same count to each SRAM's Liberty
power and brings that current in at the middle of the ring's sides. For
met5 it is the current that the busiest strap takes in.

================== ================= ========== ========== ==========
Element            Size              Limit      Estimate   R06 worst
================== ================= ========== ========== ==========
met1 followpin     0.48 um           1.34 mA    1.9 uA     0.074 mA
via1 to via3 stack 5, 4 and 4 cuts   1.45 mA    1.9 uA     0.056 mA
met4 strap         1.6 um            10.9 mA    9.7 uA     0.051 mA
via4 in the band   one cut           2.49 mA    9.7 uA     0.070 mA
via4 at an SRAM    one cut           2.49 mA    0.15 mA    1.62 mA
met5 strap         1.6 um            16.3 mA    1.1 mA     10.3 mA
================== ================= ========== ========== ==========

A wire that is loaded evenly and fed at both ends drops i r L^2 / 8 at its
middle, for a current i and a resistance r per unit length. Along a
followpin between met4 straps (71 nA/um, 0.26 ohm/um, 27.14 um) that is
1.7 uV, and along a met4 strap between met5 straps (0.36 uA/um,
0.029 ohm/um, 27.2 um) 1.0 uV. The via stack (2.6 ohm) adds 5.0 uV and the
via4 cut (0.38 ohm) 3.7 uV. The grid below met5 therefore loses about
11 uV, against 54 mV at the limit. The busiest part of the band in R06, under the
clock gates in the middle of the core, draws about seven times the mean,
which leaves the margin almost whole. The R06 sign-off put the worst static
drop at 0.93 mV on VDD (0.051%) and 0.89 mV on VSS (0.049%) at a supply pin
of ``u_mask``, where the SRAM current crosses the macro's own ring.

Drop therefore sets neither pitch. The widths are the least that take a
via4 cut. The met4 pitch is set by routing: each strap lands a via stack on
every followpin of its net, and the 1.6 um pads of those stacks close about
four met2 tracks under it, so the two straps of a pitch take about 8 of its
59 met2 tracks and 5 of its 29 met4 tracks. A denser grid would cost the
router more and gain nothing. The met5 pitch costs no routing, because no
signal uses met5, and it is kept at ten rows to give each SRAM ring about
30 via4 cuts on each net. Even R06's solution, which loads only a few of
them, keeps every cut within its limit.

The sign-off holds every met5 strap at the supply along its whole length.
The chip can reach a strap only at its west and east ends, because met5 is
the top layer of the kit, and a strap 2,764 um long has 49 ohm. Fed at both
ends, its current drops about 6.7 mV (0.37%) in the middle, and four times
as much when it is fed from one end. That drop belongs to the chip's share
of the limit. The estimate spreads each SRAM's current over its ring, while
the busiest strap in R06's solution took in nearly ten times as much, so the
chip's own drop analysis must feed the straps only where its grid meets
them.

Clock tree
~~~~~~~~~~

The clock tree is designed for power. In release 1.2.1 it took over a third
of the standard-cell power, and the measurement below shows where that went.
``make clock-power`` splits the power report's Clock group by the role of
each clock cell, from the names the flow gives them, and splits the
switching of the clock nets by the capacitance of their pins and wire. It
reads the workload's load window (44,031 to 76,031 ns) at the typical
corner, with the activity simulated on the routed netlist. On R18's revision
A (commit 1b694e0) it gave the following.

================================ ===== ======== ========= ========
Clock cells, R18 revision A      Cells Internal Switching Total
================================ ===== ======== ========= ========
Leaf buffers (``clkbuf_16``)     620   8.66 mW  6.18 mW   14.84 mW
Tree buffers                     167   2.03 mW  3.84 mW   5.87 mW
Delay buffers of the leaf rounds 582   1.22 mW  0.91 mW   2.12 mW
Tree builder's delay buffers     24    0.33 mW  0.11 mW   0.44 mW
Gate repeaters                   7     0.10 mW  0.15 mW   0.26 mW
SRAM clock buffers (8, and 2 at  10    0.14 mW  0.11 mW   0.25 mW
the pins)
Leaf copies                      10    0.07 mW  0.13 mW   0.20 mW
Clock gates (coarse and fine)    15    0.07 mW  0.02 mW   0.09 mW
Port buffers                     2     0.02 mW  0.05 mW   0.07 mW
Clock group                      1,437 12.64 mW 11.50 mW  24.15 mW
================================ ===== ======== ========= ========

The switching is the load each clock cell drives. Register and SRAM clock
pins on the 676 leaf nets take 2.94 mW and the leaf wire 3.69 mW. The buffer
pins on the 763 upper nets take 2.01 mW and their wire 2.86 mW. Of the
cells' 64.80 mW, the Sequential group holds 24.86 mW, 20.78 mW of it in the
5,295 ``sdfxtp_1``, and the Combinational group 15.79 mW, 5.86 mW of it in
``buf_2`` and ``buf_4``. Those two groups follow from the RTL and its
timing, so the tree is where the power can be recovered.

The table shows three costs that a tree designed for power avoids:

- A ``clkbuf_16`` draws about 14 uW of internal power at 80 MHz whatever it
  drives, and the 620 leaves held about ten registers each, which a smaller
  buffer or a larger leaf would serve.
- Delay buffers balance the trees' arrivals: 606 buffers and 2.56 mW.
- Each coarse gate in the middle of the core drove its tree's root through a
  repeater and up to 1 mm of wire, which made the gated trees arrive apart
  and called for more delay buffers.

Release 1.3 builds the tree as follows, and every figure below is judged at
the tree stage on one saved placement before it is routed.

- Leaves hold up to 40 registers within 150 um, bounded by 6% of the
  ``clkbuf_16``'s capacitance limit, in place of the default 1%. A leaf
  whose clock pins are slower than 0.18 ns at the placement estimate is still
  split, and a copy of its driver takes the farther half of its registers.
  The split runs again on the copies, up to four passes, until no leaf is
  slow (t11: 146, 19 and 1 splits). After one pass, 33 leaves stayed slow
  in t10, and R19's ECO split two of them after routing, where the router
  could not finish cleanly.
- Each leaf buffer is then sized down to ``clkbuf_8`` or ``clkbuf_4`` where
  its clock pins stay within the same 0.18 ns.
- Each coarse gate sits at the centre of the registers it clocks, where the
  tree builder puts its tree's root, so it drives that root without a
  repeater. The trunk from the clock root to the gates runs ungated, which
  costs idle power, and the idle budget holds it (the idle ratio is given
  in the run records).
- The leaf rounds that delay the earliest leaves stay, with the same 0.3 ns
  target.
- Since release 1.5, before those rounds, the tree builder's delay buffers
  come off the branches that end later than every branch without one. In
  each round the buffer nearest the leaves of each such branch is taken out
  where no leaf below it then falls before the earliest leaf of the tree, one
  buffer a branch and round, until no branch qualifies. The builder places
  those buffers to line each gated tree up with the rest, and on release
  1.4's placement three of them put the skid entries' configuration
  registers, behind their own gate, 0.33 ns after the latest leaf without
  one. Timing repair runs after the tree, so the gates' enables, which see
  their clock earlier, are repaired with the rest.

Sign-off allows 0.15 ns of clock pin slew at the typical corner, which is
about 0.22 ns at the slow corner. The flow holds 0.18 ns at the slow corner
on the placement estimate and keeps the rest for routing (R18's routed
worst was 0.123 ns at the typical corner).

The tree builder runs without dummy loads. It builds an H-tree to the gates,
a tree for each gated net and one for the free registers, and balances them
with delay buffers. The SRAM clock pins are taken off their nets before the
tree is built, because the builder would put them on a tree of their own and
clock them early. Afterwards each one hangs on a copy of the nearest leaf
buffer of its old net, placed beside that leaf, so that the SRAM is clocked
with the registers around it. Where that leaf is more than 300 um from the
pin, the copy moves one level up, beside the leaf's driver, and drives a
buffer at the pin, because a long pin net broke the pin's antenna rule.
Registers on upper clock nets move to the nearest leaf below. A gate whose
tree root still lies more than 100 um away gets a ``clkbuf_16`` at its
output. Setup and hold are then repaired at the slow and fast corners.

================================ ========= ======== ======= ======= ======== ========
Tree stage on R18's placement    Clock     Cells    Cells   Delay   Latest   Setup,
                                 group,    (load)   (idle)  buffers arrival, func
                                 load                               slow
================================ ========= ======== ======= ======= ======== ========
R18's tree (release 1.2.1)       25.58 mW  66.12 mW 7.36 mW 582     4.54 ns  +0.19 ns
Larger leaves, gates in the      19.98 mW  60.48 mW         733     4.56 ns  +0.21 ns
middle (t3)
Larger leaves, gates at their    18.57 mW  59.08 mW         283     4.37 ns  +0.17 ns
registers (t4)
t4 with leaf sizing (t10)        17.78 mW  58.29 mW 6.78 mW 260     4.36 ns  +0.16 ns
t10 with slow leaves split       18.43 mW  58.93 mW 6.92 mW 355     4.41 ns  +0.14 ns
again, the release 1.3 tree
(t11)
================================ ========= ======== ======= ======= ======== ========

Power at the tree stage comes from the placement estimate with R18's
workload activity, and every tree's leaves arrive within 0.30 ns at the slow
corner. The idle window costs 11.7% of the load in t11 against 11.1% in R18,
since the trunk to the gates and the delay chains ahead of the free tree
keep running between frames. Power recovery (``repair_timing
-recover_power``) saved another 0.4 mW on top of t10 (t9) but is left out.
The flow times the merged mode, where the reset ports reach the registers
through their synchronizers, so recovery shrank the reset buffers that shift
mode times from the port. In t9 the setup slack fell to -0.04 ns in
functional mode and from 6.04 to 0.04 ns in shift mode.

Insertion delay
^^^^^^^^^^^^^^^

The target of 3.0 ns at the slow corner, routed, is not met. The farthest
clock pin (``u_mask``'s, at the north-west corner) is about 3 mm of wire from
the ``clk_pix`` pin on the south edge, and the registers lie 1.45 mm from it
on average.
At the slow corner a ``clkbuf_16`` drives about 400 um of ``met3`` clock wire
in 0.3 ns at the placement estimate, so a straight repeated line to that
register would take about 2.5 ns with the gate and the leaf. A tree costs
more, because each branch point drives several children and the shallower
branches are padded to the deepest. In t4 the trunk from the port to the
first front gate took 1.63 ns and that gate's tree 2.27 ns below it, where a
straight line to its farthest register (1.4 mm) would take about 1.1 ns.
Three approaches were tried on R18's placement:

================================================ ==========================
Attempt                                          Latest arrival, slow, tree
                                                 stage
================================================ ==========================
Leaves sized by the tree builder (t1 to t3)      4.51 to 4.63 ns
Coarse gates at their registers (t4)             4.37 ns
Own tree of equal buffer levels with a trunk     4.95 ns
(commit 2b681c6)
================================================ ==========================

The own tree cut each domain into leaves by bisection and grouped them under
buffers of up to four children within a capacitance budget. Under the budget
most groups held two children, so the domains came out deeper than the tree
builder's H-tree. Routed, release 1.3's tree reaches its registers in 3.57 to
3.98 ns at the slow corner (R21), against 3.76 to 4.12 ns in R18.

Routed, the release 1.3 tree (R21, commit 24f1b25) gave the following at the
workload, with activity simulated on its own netlist:

================================ ================= =================
Routed block                     R18               R21
================================ ================= =================
Clock group                      24.15 mW          17.13 mW
Cells                            64.80 mW          57.70 mW
Idle, share of the load          11.1%             11.6%
Clock cells                      1,437             893
Leaf buffers and copies          630               381
Delay buffers                    606               385
Skew, slow / typical / fast      0.358 / 0.196 /   0.410 / 0.216 /
                                 0.148 ns          0.164 ns
Latest arrival, slow             4.12 ns           3.98 ns
================================ ================= =================

Release 1.4's repair added registers behind a gate of their own, whose
tree the builder's delay buffers made the latest, and R22's arrivals spread
from 3.56 to 4.04 ns. Release 1.5 takes those buffers off the late branches
(above), and R26's arrivals spread from 3.38 to 3.87 ns at the slow corner
(skew 0.488 ns), with a mean of 3.72 ns at sign-off against R22's 3.87 ns.
The leaf rounds need fewer delay buffers with the latest leaf earlier, and
the Clock group fell from 17.28 to 16.72 mW at the workload (R22, R26). The
3.0 ns target stays missed.

The skew limit is judged on the routed block with extracted parasitics, by
``make clock-skew`` at every corner, and the run records give each result.
A leaf whose clock pin is still over the limit after routing is split by
the ECO at the widest gap between its registers. The copy of its driver is
placed beside the driver and drives the far group, so the net above keeps
its length. With the copy placed at the far group instead, R12's split
added 434 um to the net above and raised the skew from 0.47 to 0.78 ns.
