Haro-HMU interface
==================

This is what you see at the ports and registers of ``haro_hmu``. L is the
``LANES`` parameter, 3 in this release. Lane k of a bus is bits
[k*N + N - 1 : k*N] for a field of N bits.

Ports
-----

========================== ===== ======= ============ =========================================================
Port                       Dir   Width   Clock        Function
========================== ===== ======= ============ =========================================================
``clk_pix``                in    1                    pixel clock, 80 MHz
``clk_reg``                in    1                    register clock, 20 MHz, asynchronous to ``clk_pix``
``rst_pix_n``              in    1       async        pixel domain reset, active low
``rst_reg_n``              in    1       async        register port reset, active low
``pix_in_valid``           in    1       clk_pix      a beat is offered
``pix_in_ready``           out   1       clk_pix      the block takes the beat in this cycle
``pix_in_sof``             in    1       clk_pix      lane 0 carries row 0, column 0 of a new frame
``pix_in_phase``           in    16L     clk_pix      P of each lane
``pix_in_mod``             in    8L      clk_pix      M of each lane
``pix_in_intensity``       in    40L     clk_pix      {T, B, Lf, R} of each lane, 10 bits each
``hgt_out_valid``          out   1       clk_pix      a beat is offered
``hgt_out_ready``          in    1       clk_pix      the receiver takes the beat in this cycle
``hgt_out_sof``            out   1       clk_pix      the beat carries row 0, column 0
``hgt_out_eof``            out   1       clk_pix      the beat carries the frame's last pixel
``hgt_out_lane_valid``     out   L       clk_pix      the lane carries a pixel
``hgt_out_height``         out   16L     clk_pix      height of each lane
``hgt_out_quality``        out   2L      clk_pix      quality code of each lane
``reg_req``                in    1       clk_reg      access request, held until ``reg_ack`` rises
``reg_we``                 in    1       clk_reg      1 for a write, 0 for a read
``reg_addr``               in    11      clk_reg      word address
``reg_wdata``              in    32      clk_reg      write data
``reg_ack``                out   1       clk_reg      access done
``reg_rdata``              out   32      clk_reg      read data, valid while ``reg_ack`` is high
``scan_en``                in    1                    scan shift enable, 0 in functional mode
``scan_mode``              in    1                    scan test mode, 0 in functional mode
``scan_in``                in    9                    chain inputs, 0 to 7 on ``clk_pix``, 8 on ``clk_reg``
``scan_out``               out   9                    chain outputs
========================== ===== ======= ============ =========================================================

Every output comes straight from a flip-flop. A transfer on ``pix_in_`` or
``hgt_out_`` takes place in each cycle in which both valid and ready are
high at the rising edge of ``clk_pix``. While ``hgt_out_valid`` is high and
``hgt_out_ready`` low, the output beat holds. The source may raise or drop
``pix_in_valid`` freely and the receiver may drop ``hgt_out_ready`` in any
cycle. The stream rules are in the specification under Pixel stream.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

#. The master sets ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``.
#. The block makes the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid in the same cycle and holds while ``reg_ack`` is
   high.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. The master may start the next access in the
   cycle after ``reg_ack`` is seen low.

The master must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
while ``reg_req`` is high. An access takes four to six ``clk_reg`` cycles,
counted from the ``clk_reg`` edge after which ``reg_req`` is high to the
edge after which ``reg_ack`` is high, with ``clk_pix`` at 80 MHz and
``clk_reg`` at 20 MHz. Every cycle count of the register port holds at these
clocks only. With both clocks at 20 MHz, as in scan capture, accesses take
longer.

Register map
------------

================== ============ ====== ======== ==================================================
Address            Name         Access Reset    Fields
================== ============ ====== ======== ==================================================
0x000 to 0x3FF     CAL[c]       RW     none     [15:0] gain G of column c, unsigned 4.12;
                                                [31:16] offset O, two's complement
0x400              FRAME_SIZE   RW     see      [10:1] W / 2, [28:16] H; bit 0 reads 0
0x401              SPECULAR     RW     16       [7:0] ``MOD_MIN``
0x402              CONFIDENCE   RW     see      [7:0] ``CONF_GAIN``, reset 32;
                                                [15:8] ``TRUST_MIN``, reset 128
0x403              SLOPE        RW     0        [2:0] ``SLOPE_SHIFT``
0x404              IDLE_LIMIT   RW     64       [15:0] idle cycles before a flush
0x405              STATUS       RW1C   0        [0] ``SOF_EARLY``, [1] ``SIZE_ERR``,
                                                [2] ``STRAY``; [8] ``BUSY``, read only
0x406              FRAME_COUNT  RO     0        [15:0] frames whose last pixel has left
0x407              ID           RO              [31:16] 0x484D, [3:0] L
0x408 to 0x7FF     reserved     RO              read 0, writes are ignored
================== ============ ====== ======== ==================================================

``FRAME_SIZE`` resets to W = 1024 and H = 1024. The block takes W as
max(64, min(1024, 2 * field)) and H as max(2, min(4096, field)), and reads
back the field as written. Unused bits read 0.

``SOF_EARLY``, ``SIZE_ERR`` and ``STRAY`` are set in the cycle after their
beat leaves the input skid register, so they wait while the output stalls.
``FRAME_COUNT`` counts a frame from the second cycle after its
``hgt_out_eof`` beat is taken. ``BUSY`` is set from the cycle after a beat
is accepted until every pixel taken has left the block and no flush runs.

The calibration words sit in ``u_cal_gain`` and ``u_cal_offset`` and keep
their contents through both resets. They hold no defined value after power
on, so you must load them before the first frame.

Where requests meet
-------------------

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
calibration access and prefetch read in the      The prefetch read takes the cycle and the access waits for the
same cycle                                       next cycle without one, at most two cycles later.
calibration access while the output stalls       The access proceeds. The prefetched word of the stalled
                                                 stripe-row is kept in its capture register.
calibration write during a frame                 Every row of column c prefetched after the write uses the new
                                                 word, every row prefetched before it the old one. All lanes of
                                                 one stripe-row use the same word. A write to column c applies
                                                 to a stripe-row when it is acknowledged before lane 0's beat
                                                 of column 2*floor(c/2) is accepted, and not when it is
                                                 requested after the sixth beat that follows lane 0's beat of
                                                 column c.
configuration write and accepted ``pix_in_sof``  A write that completes in the ``clk_pix`` domain before the
                                                 cycle in which ``pix_in_sof`` is accepted applies to that
                                                 frame, a later one to the next frame. A write that races with
                                                 the beat may fall either way. Pixels of the previous frame
                                                 always keep their own frame's configuration.
``pix_in_sof`` before lane 0 ends the frame      ignored, the beat is part of the current frame, ``SOF_EARLY``
                                                 is set
``pix_in_sof`` after lane 0 ends the frame       a new frame, in a tail beat or after the input ended, with or
                                                 without an idle gap
beat without ``pix_in_sof`` after the frame's    accepted and dropped, ``STRAY`` is set
input ended, or before the first frame after a
reset
new W, previous frame's tail not yet sent        the frame is taken with the previous W, ``SIZE_ERR`` is set
new W, previous frame left a deferred row        the flush starts at once and the ``pix_in_sof`` beat waits
                                                 until it ends
``pix_in_sof`` during a flush                    waits until the flush ends
``hgt_out_ready`` low during a flush             the flush stops with the rest of the pipeline and resumes
``IDLE_LIMIT`` written while the idle count runs the new limit applies at once to the count already running
``STATUS`` clear and an event of the same bit in the bit stays set
one cycle
``rst_pix_n`` during a register access           an access acknowledged before the reset stands; the reset may
                                                 then clear a configuration register it wrote. An access not
                                                 yet acknowledged is carried out after the reset. A
                                                 ``reg_ack`` that rises more than two ``clk_reg`` cycles after
                                                 ``rst_pix_n`` falls always belongs to an access made after the
                                                 reset, and one between those points to either.
``rst_reg_n`` during a register access           ``reg_ack`` drops at once. A write may or may not have been
                                                 made, always with its own address and data. The master drops
                                                 ``reg_req`` while ``rst_reg_n`` is low.
both resets together                             as each alone; the calibration memories keep their contents.
                                                 In ``scan_mode`` an access requested in the ``clk_reg``
                                                 cycle in which both resets rise starts two cycles late,
                                                 since the register port waits for the pixel reset's
                                                 release to cross into ``clk_reg``: it takes six to eight
                                                 cycles in place of four to six
================================================ ==============================================================
