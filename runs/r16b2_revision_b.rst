R16-B2: revision B's ECO again, on R16's database
=================================================

R16-B (runs/r16b_revision_b.rst) left revision B with 7 antenna nets and
30 slew or capacitance pins. The ECO was changed in 1a3b0f7, 57d3739 and
354fc56 (eco/README.rst, How the ECO is made), and R16-B2 ran it at
1b694e0 in R16's build folder on revision A's final database from R16,
which no change touched. ``make revb-eco views`` then ``make
signoff-revb``, on cores 8 to 14, from 18:44 to 19:35.

What changed and why
--------------------

===================================== ================================================ ==========================================
Cause in R16-B                        Change                                           Trial on R16's database
===================================== ================================================ ==========================================
Spares taken gate by gate, nearest    The patch is placed by wiring cost over every    e3 to e6 (engine alone, then the ECO
first: a lane's gates spread up to    free spare of each master, and each connection   script): no connection beyond its
261 um, driven by ``_1`` cells        beyond its driver's slow-corner reach gets a     reach without margin; e5 left two
                                      chain of spare repeaters                         pins at 1.10 ns on a stretched
                                                                                       ``a21oi_1`` hop, so the weakest
                                                                                       first hops choose repeaters first
                                                                                       (57d3739): none left (e6)
The 24 tapped nets routed again       A net that only gains pins keeps its wire; a     e2: 2 antenna violations after the
whole, losing revision A's jumpers    new load is counted from the net's driver        first route (was 7); e5 with taps
                                                                                       from the driver: 1
Antenna misses left for sign-off      Up to three rounds: split a patch net at a       e6: 0 after three rounds, but gate
                                      spare repeater; give an old net a spare's gate   area 3.9 um away left one met1 pin at
                                      area within 20 um of the pin; split where that   444; such a pin is now split
                                      did not mend it or the net was rerouted anyway   (354fc56)
===================================== ================================================ ==========================================

The trials ran the ECO script from a scratch copy of the working tree on
R16's database and then the flow's extraction and check (``flow/eco.tcl``).
e6 ended ``eco: setup WNS 0.446 ns, hold worst 0.050 ns, 0 slew or
capacitance, 0 clock slew, 0 antenna violations``.

The ECO
-------

::

    summary: 3 changed points, 27 cut nets, cells: a21oi_1 3, and2_1 4, and3_1 1, and4_1 6, buf_1 15, inv_1 3, or2_1 7, or3_1 4, or4_1 2, 45 spares used, 0 dead gates tied, longest connection 369.0 um
    [INFO FLW-0975] ECO: 45 spares used, 0 inputs of dead gates tied, 45 nets created, 21 nets to route again, 24 nets keep their wires
    [INFO FLW-0976] ECO: 2 antenna violations after routing, round 1
    [INFO FLW-0979] ECO: net5373 split at spare_c08_r06_5 (sky130_fd_sc_hd__and2_1) for spare_c07_r06_1/A, 40.9 um from halfway
    [INFO FLW-0979] ECO: eco_net_26 split at spare_c05_r06_7 (sky130_fd_sc_hd__or4_1) for spare_c06_r06_7/A1, 69.6 um from halfway
    [INFO FLW-0976] ECO: 1 antenna violations after routing, round 2
    [INFO FLW-0979] ECO: eco_antenna_net_0 split at spare_c08_r06_6 (sky130_fd_sc_hd__or2_1) for spare_c07_r06_1/A, 72.2 um from halfway
    [INFO FLW-0976] ECO: 0 antenna violations after routing, round 3
    [INFO FLW-0977] ECO: 0 antenna violations at the end
    eco: setup WNS 0.446 ns, hold worst 0.050 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.314 ns

48 spares in all: the 12 logic cells of R16-B, 33 repeaters and 3 for the
antenna splits. The longest connection (369 um) is a tap on a net whose
old driver is strong enough for it.

Sign-off
--------

::

    SIGNOFF PASS haro_hmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  antenna      1 of 1 items passed, 277 s
    PASS  frozen       4 of 4 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 206, with no bound

Slack read setup +0.445 ns and hold +0.050 ns. The own checks passed on
revision B's final database (``make signoff-revb`` exited 0): four-state
(XCHECK PASS), scan shift, clock skew (0.353 / 0.197 / 0.151 ns at slow,
typical and fast), idle power (11.1%), cell list (four netlists) and
``check_placed``. signoff/pending was emptied in 1b694e0, since a row
that nothing fails under fails sign-off.

This run is a trial in an old build folder. The record of the release is
R18, one ``make signoff`` from an empty build folder that builds both
revisions.
