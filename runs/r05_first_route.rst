R05 First routed block and sign-off run
=======================================

The clock-tree database of R04 went through global routing, antenna
repair, detailed routing, fill and GDS with the flow of commit 727abc1.
The ECO stage of this run was an earlier version of ``flow/eco.tcl``,
which repaired on the extracted parasitics alone, and ``make signoff`` then
ran the full sign-off and the project's own checks on its result.

Routing
-------

Global routing finished without overflow, and the antenna repair after it
left no violation::

    Total          1750625        279913           15.99%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

Detailed routing reached zero violations in its third pass (22, 1 and 0
violations), with 1,954,109 um of wire and 203 more diodes. The flow's final report on
this database gave setup WNS +0.731 ns and a worst hold of -0.007 ns.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 22 checks passed, among them drc, lvs,
equiv, routing, slack, corners, gatesim and crossings. Its figures were
setup WNS +0.622 ns and worst hold +0.047 ns over both modes, and
384,450 um2 of standard cells::

    SIGNOFF FAIL haro_hmu (not signed off): 22 passed; failed: antenna, power, ir, parasitics, clocks, electrical, record; open: goals

=================== =========================================================== ===================================================
Check               Tool's line                                                 Cause
=================== =========================================================== ===================================================
antenna             u_row_store.u_gate.enable on met2, ratio 1393.29 (400)      the ECO's reroute, left after the router's repair
parasitics          81 of 43429 loaded nets have no or partial parasitics       output flip-flops named like their ports
power, ir           pin hgt_out_quality[2]:10 not found                         the same names, read as flip-flop pins
electrical          u_mask.u_macro/addr0[6] 3.432 ns, wire8701/X 139.5 fF       a buffer that the ECO sized for no wire
electrical          u_cal_gain.u_macro/dout0[26] 59.68 fF (27.56)               SRAM outputs driving long nets unbuffered
clocks              308.48 ps (150) at u_input.entry[0][319]/CLK, 22 pins over  long leaf nets, one register on an upper net
record              runs/signoff.csv has no row                                 not run with ``--record``
=================== =========================================================== ===================================================

The own checks on the final netlist failed too. The ``clk_pix`` skew was
0.919 ns at the slow corner against 0.6, with the SRAM clock pin of
``u_cal_gain`` latest, because the ECO had put a buffer in front of it for
its antenna rule. The scan shift and four-state simulations failed on the
routed netlist while they passed on the synthesized one, and the idle-power
bench did not build (Verilator internal error in V3Localize).

Diagnosis
---------

The tree step delayed every clock buffer whose earliest register arrived
early, and one of these, ``clkbuf_3_3_0_clk_pix_regs``, drove 14 clock
buffers and a single register. Its delay buffer moved all 14 leaves below
it to the latest arrivals of the tree (4.45 to 4.52 ns at the slow corner),
and the single register on its 1 mm net had the worst clock slew. The SRAM
clock buffers sat beside the leaf that they copy, up to 816 um from their
pins. Moving them to the pins was tried in a first ECO round and made the
spread worse (0.725 ns), because three of them hang on one upper net, which
then carried 2 mm more wire.

The fixes went into the ECO stage of R06.
