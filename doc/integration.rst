Haro-HMU integration guide
==========================

``haro_hmu`` is a flat hard block of 2774.26 by 1732.64 um in sky130hd,
with seven SRAMs and three lanes, closed at 80 MHz. Your chip places it four
times, one instance for each stripe of the frame. The Haro-HMU
specification gives its function and the Haro-HMU interface its ports and
registers. This guide says how to place, feed, clock, time and test it.
Every view and figure here comes from run R26, which laid the block out
from an empty build folder and is release 1.5, unless it names another
run.

Release 1.5 has two revisions. Revision A is the design with spare cells in
its base layers. Revision B changes one rule: a pixel
with M = 255 is saturated too, so it gets quality 0 and dilates like any
flagged pixel. Ports, registers, latency and throughput are the same, and
revision B's base layers equal revision A's, since it is made on spare
cells with metal only. Revision B's views are written to
``build/views_revb`` and its pin list equals revision A's.

Views
-----

``make views`` writes the views into ``build/views/`` from the final
database and checks each one as it is written. Each Liberty view comes from
an OpenROAD session of its own, because a session with several corners
loaded gives the fast model the slow clock-to-output.

========================== ===============================================================
File                       Contents
========================== ===============================================================
``haro_hmu.gds``           routed layout, SRAMs included
``haro_hmu.v``             netlist without fill, taps and other cells that have no signal
                           pin, for simulation and timing
``haro_hmu_pg.v``          netlist of every instance with its supply pins, for LVS
``haro_hmu.lef``           abstract: outline, pins, and every layer blocked over the block
``haro_hmu_slow.lib``      timing model at ss, 1.60 V, 100 C
``haro_hmu_typ.lib``       timing model at tt, 1.80 V, 25 C
``haro_hmu_fast.lib``      timing model at ff, 1.95 V, -40 C
``haro_hmu_slow.spef``     parasitics with the kit's maximum rules
``haro_hmu_typ.spef``      parasitics with the kit's nominal rules
``haro_hmu_fast.spef``     parasitics with the kit's minimum rules
``haro_hmu_func.sdc``      the block's functional constraints, as read on the routed block
``haro_hmu_shift.sdc``     the block's scan shift constraints, as read on the routed block
``pin_list.rst``           place, edge and layer of every pin, copied into ``doc/`` as the
                           Haro-HMU pin list
========================== ===============================================================

Time setup with the slow model and hold with the fast one, each with its
own parasitics where you time the block flat. Use the typical corner for
power and for a nominal check. The Liberty models hold the functional mode
only. The mode constraints show the budgets that the block was closed
against, and you need them only to time the block alone again.

Clocks
------

Drive ``clk_pix`` at 80 MHz and ``clk_reg`` at 20 MHz. The two clocks are
asynchronous to each other. Both enter on the south edge, and each is
buffered beside its pin. Every Liberty model carries the block's insertion
delay as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk_pix`` and ``clk_reg``, taken from the earliest and the latest
register without a driver at the port. Give these arcs to your tree
builder as the pin's insertion delay, so that your registers on the block's
ports are clocked together with the block's registers.

Port budgets count from the mean ``clk_pix`` arrival at the block's
registers, so sign-off's port slack does not move with the tree, but your
chip balances its clock to that arrival. Release 1.5 clocks the block's
``clk_pix`` registers earlier than release 1.4, by 0.15 ns at the slow
corner, 0.08 ns at the typical and 0.06 ns at the fast corner, since its
tree takes delay buffers off the latest branches; ``clk_reg`` stays within
0.01 ns. In place of release 1.4 or 1.3, balance your chip's ``clk_pix`` to
the new arrival, or the phase unit and the defect classifier clock the
block late against their own registers, which costs setup at ``pix_in_``
and hold at ``hgt_out_`` on your side. Each Liberty view notes its corner's
mean arrival at the top of the file, taken with the constraints' late
derate and no driver at the port (3.83, 2.14 and 1.43 ns at the slow,
typical and fast corners in R26).

Sign-off measured the mean arrival at the block's registers with a
``sky130_fd_sc_hd__buf_4`` driving each clock port and the constraints'
derates:

==================== ================== ================== ==================
Clock, corner        Release 1.5 (R26)  Release 1.4 (R22)  Release 1.3 (R21)
==================== ================== ================== ==================
``clk_pix``, slow    3.72 ns            3.87 ns            3.89 ns
``clk_pix``, typical 2.08 ns            2.16 ns            2.17 ns
``clk_pix``, fast    1.39 ns            1.44 ns            1.45 ns
``clk_reg``, slow    1.04 ns            1.03 ns            1.07 ns
``clk_reg``, typical 0.59 ns            0.58 ns            0.61 ns
``clk_reg``, fast    0.40 ns            0.39 ns            0.41 ns
==================== ================== ================== ==================

Over every ``clk_pix`` sink, SRAM clock pins included, the arrivals of R26
spread from 3.38 to 3.87 ns at the slow corner, 1.93 to 2.20 ns at the typical
and 1.33 to 1.52 ns at the fast corner (``make clock-skew`` with the extracted
parasitics, without the port driver).

Port timing
-----------

The block was closed against these budgets outside it, counted from the
mean clock arrival at its registers. An input delay is the time your side
takes from the clock edge to the pin, and an output delay is the time your
side needs from the pin to its capturing edge. The least delay of every
signal port is 0 ns, so an input must not change before the clock edge
reaches the block's registers.

========================== =========== =================== ======================= =====
Ports                      Clock       Input delay, max    Output delay, max       Load
========================== =========== =================== ======================= =====
``pix_in_``                clk_pix     5.0 ns              5.0 ns (``ready``)      10 fF
``hgt_out_``               clk_pix     5.6 ns (``ready``)  5.6 ns                  20 fF
``reg_``                   clk_reg     25 ns               25 ns                   10 fF
``scan_in``, ``scan_out``  its chain's 5.0 ns              5.0 ns                  10 fF
========================== =========== =================== ======================= =====

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` in these budgets.
Every output comes straight from a flip-flop, and every input lands in a
register or a clock gate within the cycle. The longest such path runs from
``pix_in_valid`` through eight gates to the clock gate of the input skid
register's configuration entries, with 0.32 ns of setup slack at the slow
corner in R26. The block's port registers lie within 0.24 ns of the mean
arrival (sign-off's port skew), the latest being those configuration
entries behind their gate. In scan shift every
functional port has 5.0 ns each way on its clock, and ``scan_en`` has
5.0 ns on both clocks. The resets are asynchronous and reach the block's
registers within one ``clk_pix`` period. They have no hold requirement.

Power
-----

The supply pins are the block's horizontal met5 straps, 1.6 um wide, which
run across the whole core. Each net has 63 straps from x = 5.06 um to
x = 2769.20 um. The lowest VDD strap and the highest VSS strap are broken
into pieces, which join the grid through the block's met4 and need no feed
of their own. Feed every full strap of VDD and of VSS at both ends. Met5 is
the top layer of the kit, and your met5 cannot cross the straps, so the
ends are the only place where your grid can meet them.

The R26 sign-off found a static drop of 0.05% on each rail with every met5
strap held at the supply along its whole length. The drop along the straps
from their ends, which the specification estimates under Power grid, and
your own grid's drop add to it. Together they must stay within the
specification's 3% on each rail, which leaves your grid about 2.5% up to
the ends of the straps. Feeding a strap from one end only quadruples the
drop along it. Run your drop analysis with the block's straps fed where
your grid meets them, not along their length.

Plan for 130.5 mW for each instance at the workload, the R26 estimate at the
typical corner (131.2 mW in release 1.4, 131.0 mW in release 1.3 and
138.0 mW in release 1.2.1). It counts each SRAM at its Liberty power plus the 8 mW that
the specification's drop limit assigns to it.

Placement
---------

Pixel inputs sit on the west edge and heights on the east edge, both on
met3. The register port, clocks, resets and scan pins sit on the south
edge on met2. The pin list gives each pin's place. Release 1.5 keeps
release 1.4's pin places. Release 1.4 moved 138 of the 358 pins along
their edges against release 1.3, by up to 82 um on
the west edge, on the same edges and layers. The block keeps its
cells and straps about 5 um inside its edges, and its SRAMs another 20 um
inside that. Only the wires to its pins come closer to the edges, so the
block needs no halo beyond its outline. Leave room beside the west and east
edges for the supply connections to the strap ends, and along the pin
edges for your routing. Keep every wire and cell of yours out of the
outline on met1 to met4, which the block fills and which the abstract
blocks whole. On met5 the abstract gives only the straps, as the supply
pins, and your met5 may pass between them.

Reset and start-up
------------------

Both clocks must run while either reset is low, because each reset passes
through synchronizers in both domains. Follow these steps after power-on:

#. Start ``clk_pix`` and ``clk_reg``.
#. Hold ``rst_pix_n`` and ``rst_reg_n`` low for at least 100 ns, then
   release them in either order. You may drive them from any clock domain.
#. The register port leaves reset two ``clk_reg`` cycles after
   ``rst_reg_n`` rises, and the pixel domain at most 100 ns plus four
   ``clk_pix`` cycles after ``rst_pix_n`` rises.
#. Load all 1,024 calibration words, because the SRAMs hold no defined
   value after power-on. Write the frame size and the thresholds.
#. Offer the first beat once ``pix_in_ready`` is high.

While the pixel domain is in reset, ``pix_in_ready`` and ``hgt_out_valid``
stay low. The calibration words survive both resets, so after a later
reset you need to reload only the configuration. Write the frame size and
the thresholds before each frame's ``pix_in_sof``. A frame with a new width
must follow the previous frame's tail beats, as the specification describes
under Pixel stream. Read ``STATUS`` after a frame to see whether the stream
broke a rule.

Test
----

The block has nine scan chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 7 shift on ``clk_pix`` and chain 8 on ``clk_reg``, and no chain mixes
clocks. In R14 chains 0 to 7 hold 756 to 772 flip-flops and chain 8 holds
86, and no chain inverts.

================ ============ ============= ====================
Mode             ``scan_en``  ``scan_mode`` Clocks
================ ============ ============= ====================
functional       0            0             80 and 20 MHz
shift            1            1             both at 20 MHz
capture          0            1             both at 20 MHz
================ ============ ============= ====================

``scan_mode`` bypasses the reset synchronizers, so the reset ports reach
every register directly while it is high. Hold both resets high while you
shift. Every clock gate passes the clock while ``scan_en`` is high. The
sign-off times the functional and shift modes only, so give capture no
more than the shift rate. For your pattern generator, ``python3
scripts/scan_chains.py build/views/haro_hmu.v --list FILE`` traces the
chains in the netlist view and writes the flip-flops of each chain in order
from its scan input.

SRAM timing estimate
--------------------

The SRAMs have a typical Liberty view only. The block's timing at the slow
and fast corners takes it with a 10% derate, so every view that times the
SRAM paths, and the power and drop figures above, are estimates. The read
paths leave room for an SRAM slower than that view. In R14 the read data
paths have 1.48 to 4.67 ns of setup slack at the slow corner, so they would
tolerate 1.34 to 4.24 ns more clock-to-output than the typical view gives
(``u_cal_gain`` the least, ``u_prev_phase`` the most). Their hold slack at
the fast corner is at least 6.59 ns. ``make
path-classes`` reports the worst path of each class on the final database.
