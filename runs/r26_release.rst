R26: release 1.5, the latest clock arrival and revision B's reach
===================================================================

Release 1.4 (R22) left two figures worse than release 1.3: revision B failed
sign-off's slew and capacitance limits on two nets of its patch, and the
latest ``clk_pix`` arrival at the slow corner moved from 3.98 to 4.04 ns.
Release 1.5 mends both causes. R26 is its ``make signoff`` from an empty
build folder in a fresh clone of d5484b1, on 8 threads (cores 0 to 7), from
22:49 to 01:43 (174 minutes, beside R24 and CI on the other cores).

Changes
-------

- 55fef14, clock tree (``flow/cts_repair.tcl``): before the leaf rounds, the
  tree builder's delay buffers come off the branches that end later than
  every branch without one, where no leaf below them then falls before the
  earliest leaf (specification, Clock tree).
- 55fef14, spares (``flow/spares.tcl``): a ``buf_1`` with its own tie cell
  on a 30 um chessboard lattice over the logic, so that every logic cell
  has a repeater within 30 um (specification, Spare cells).
- 55fef14, ECO engine (``scripts/eco_patch.py``): no hop of a repeater chain
  beyond the reach of the cell that drives it, a tapped old net's first hop
  within its driver's reach, and an error where a connection would be
  longer; self-test case ``gap`` (eco/README.rst).
- ffca918, global route: the antenna repair after global routing may leave
  congestion to detailed routing (below, R23).
- 637712f, ECO (``flow/eco.tcl``): cells within a tie cell's one-site
  padding count as a reason to repair, and the repair lets them move (below,
  R24).

Tree-stage trials
-----------------

Each trial ran the tree stage on a copy of R22's build folder, on 4
threads, with R22's synthesis, floorplan and placement (the second and
later with the lattice placed again).

============================================ ================ ===============
Trial                                        Latest arrival,  Delay buffers
                                             slow, estimate   of the rounds
============================================ ================ ===============
R22's tree                                   4.362 ns         387
Delay buffers taken out by the clock gates'  4.460 ns         spread 1.04 ns
setup, gated roots taken out elsewhere                        left after six
                                                              rounds
Taken out where no leaf falls before the     4.173 ns         217
earliest, one a branch and round (55fef14)
============================================ ================ ===============

The first rule kept the delay buffer ahead of the skid configurations' gate,
whose enable had no setup margin before repair, and took out that gate's
root buffer instead, which made its registers later (4.683 ns after one
round). It also took out buffers above early leaves, and the leaf rounds
could not close the spread. Under the rule of 55fef14 five buffers came
out (``delaybuf_15``, ahead of the three skid-entry gates, ``delaybuf_0``,
ahead of the configuration slots' gate, and three above leaf copies). The
setup slack of that gate's enable before routing, after timing repair, was
-0.44 ns against R22's -0.42 ns, since repair meets it with the gate's
clock earlier too.

Runs
----

R23 (fresh clone of 55fef14, cores 0 to 7) stopped in global routing. The
main route cleared its overflow after 70 extra rounds, but the incremental
route after the project's antenna repair (1,975 diodes) ended with one
gcell edge one track over in the pin row above the south SRAMs and raised
GRT-0232::

  violation type: Vertical congestion
        srcs: net:_01818_
        comment: capacity:0 usage:1 overflow:1
        bbox = (1338.6000, 441.6000) - (1345.5000, 448.5000) on Layer -

ffca918 lets that repair leave congestion to detailed routing, which ended
with 0 violations. R24 (fresh clone of ffca918, cores 7 to 14) then stopped
in the ECO's placement check: the antenna repair after detailed routing had
put ``ANTENNA_4631`` against ``spare_f056_028_tie``, inside the conb_1's
padding (DPL-0011, DPL-0033). Setting the padding before detailed routing
(60610c2) left the same diode there, so d5484b1 takes that hook out again,
and 637712f lets the ECO move such cells. R24 went on in its own folder at
637712f from the ECO, as an early run of R26, and its figures from the ECO
on equal R26's.

R26
---

Synthesis gave 40,228 cells. The lattice took 906 repeaters; 98 of its
points fell in keep-outs, which leaves 992 logic cells beside the SRAM
channels whose nearest lattice point has none::

  [INFO FLW-0947] Spares: 906 repeaters on a 30 um lattice over the logic; 98 lattice points fall in keep-outs, which leaves 992 logic cells whose nearest lattice point has no repeater
  [INFO FLW-0961] Spares: 2460 cells, 906 of them on the lattice and the rest in 148 clusters on a 138.2 by 132.4 um grid, 13956 um2 with their tie cells left out, 4.01% of 348101 um2 of cells
  [INFO FLW-0959] 5 delay buffers taken out
  [INFO FLW-0963] Round 3: leaf spread 0.297 ns, 0 early leaf buffers delayed, latest arrival 4.173 ns

Global routing cleared its overflow after 70 extra rounds (with the
non-default rule of ``clk_reg``'s root net dropped), the antenna repair ran
as in R23, and detailed routing ended with 0 violations. Revision A's ECO::

  eco: setup WNS 0.315 ns, hold worst 0.019 ns, 26 slew or capacitance, 21 clock slew, 0 antenna violations, clk_pix skew 0.437 ns, 1 cells in a tie cell's padding
  eco: 1 cells in a tie cell's padding to move: ANTENNA_4631
  eco: setup WNS 0.318 ns, hold worst 0.049 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.439 ns, 0 cells in a tie cell's padding
  eco: nothing to repair, the database stays unchanged

Revision B's patch is the same 12 logic cells as in R22, with 25 ``buf_1``
repeaters, 22 of them on the lattice and 3 in clusters, against 40
repeaters in R22. No connection is beyond its driver's reach, and the
engine needed no first hop beyond what an old wire leaves. One antenna
violation after the first route was mended with gate area (``or4_1`` 3.4 um
from the pin), and the ECO's own check found nothing over a limit::

  summary: 3 changed points, 27 cut nets, cells: a21oi_1 3, and4_1 6, buf_1 25, inv_1 3, 37 spares used, 0 dead gates tied, longest connection 384.7 um
  [INFO FLW-0976] ECO: 1 antenna violations after routing, round 1
  [INFO FLW-0976] ECO: 0 antenna violations after routing, round 2
  eco: setup WNS 0.318 ns, hold worst 0.049 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.440 ns, 0 cells in a tie cell's padding

Sign-off
--------

Both revisions were signed off with every own check::

  SIGNOFF OPEN haro_hmu (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
          fail clock_latency_ns: 3.716 (at most 3) [open: the clk_pix arrivals at the slow corner stay above 3.0 ns: ...]
  figures (revision A): power_mw=130.52 setup_slack_ns=0.31761 hold_slack_ns=0.048468 cell_area_um2=3.9811e+05
  SIGNOFF PASS haro_hmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  figures (revision B): power_mw=130.6 setup_slack_ns=0.31719 hold_slack_ns=0.048914
  PASS  frozen       4 of 4 items passed
  PASS  electrical   19 of 19 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed

Own checks, revision A then revision B::

  skew slow: 0.4884 ns over 6220 sinks (8 SRAM) earliest u_row_store.height_write_address[7]/CLK 3.3814 latest u_input.entry_config[135]/CLK 3.8699 mean 3.5977
  idle_power: standard cells 6.676 mW idle against 57.008 mW at full load, 11.7%
  CLOCK POWER: standard cells 57.008 mW, Clock group 16.724 mW, Sequential 24.712 mW, Combinational 15.573 mW
  SELFTEST PASS: 11 checks failed on their bad inputs
  skew slow: 0.4915 ns over 6220 sinks (8 SRAM) earliest u_row_store.stage[5][12]/CLK 3.3851 latest u_input.entry_config[135]/CLK 3.8766 mean 3.6007
  idle_power: standard cells 6.676 mW idle against 57.091 mW at full load, 11.7%
  CLOCK POWER: standard cells 57.091 mW, Clock group 16.734 mW, Sequential 24.728 mW, Combinational 15.629 mW
  XCHECK PASS, SCAN SHIFT PASS, CLOCK SKEW PASS, IDLE POWER PASS, CHECK PLACED PASS (both)
  CELL LIST PASS: 10 netlists (A), 4 netlists (B), every instance on the approved list

The sign-off's mean ``clk_pix`` arrival is 3.716, 2.077 and 1.389 ns at the
slow, typical and fast corners, and ``clk_reg``'s 1.043, 0.590 and 0.399 ns.
The pin list equals release 1.4's. The worst setup path runs from
``pix_in_valid`` to ``_66476_``, the gate of the skid entries'
configurations (+0.318 ns). Every figure through the SRAMs is an estimate
on their typical-only Liberty.

``.ci/run`` from a fresh clone of d5484b1, with an empty home folder,
passed in 2,584 s on cores 8 to 14 beside R26.

The two figures of the issue, before and after
-----------------------------------------------

========================================= ============================ ===================
Figure                                    R22 (release 1.4)            R26 (release 1.5)
========================================= ============================ ===================
revision B, sign-off electrical           fail: slew 4 pins (1.505 ns  PASS
                                          worst), capacitance 1 pin
                                          (19.13 fF)
revision B, ECO check, slew or            4                            0
capacitance over the limit
latest ``clk_pix`` arrival, slow, own     4.044 ns (A), 4.042 ns (B)   3.870 ns (A), 3.877 ns (B)
skew check
========================================= ============================ ===================

Both revisions against R22:

=================================== ================= ================= ================= =================
Figure                              R22, A            R26, A            R22, B            R26, B
=================================== ================= ================= ================= =================
setup WNS, slow                     +0.305 ns         +0.318 ns         +0.302 ns         +0.317 ns
hold, fast                          +0.049 ns         +0.048 ns         +0.049 ns         +0.049 ns
power at the workload, sign-off     131.19 mW         130.52 mW         131.29 mW         130.60 mW
standard cells at the workload      57.54 mW          57.01 mW          57.64 mW          57.09 mW
Clock group                         17.28 mW          16.72 mW          17.28 mW          16.73 mW
idle                                11.8%             11.7%             11.7%             11.7%
``clk_pix`` skew, slow / typical /  0.486 / 0.271 /   0.488 / 0.274 /   0.480 / 0.267 /   0.492 / 0.276 /
fast                                0.187 ns          0.189 ns          0.184 ns          0.191 ns
``clk_pix`` arrivals, slow, routed  3.56 to 4.04 ns   3.38 to 3.87 ns   3.56 to 4.04 ns   3.39 to 3.88 ns
mean ``clk_pix`` arrival, sign-off  3.867 / 2.161 /   3.716 / 2.077 /
slow / typical / fast               1.444 ns          1.389 ns
port skew, slow                     0.27 ns           0.24 ns
cell area                           391,875 um2       398,110 um2       391,875 um2       398,110 um2
spares used by revision B                                               55                37
nets rerouted by revision B                                             194               183
=================================== ================= ================= ================= =================

The lattice adds 1,812 cells (906 ``buf_1`` and their tie cells) of about
6,800 um2, and the cell area grew by 6,235 um2. Its cells have no switching, and the power at the
workload fell by 0.67 mW, most of it in the Clock group, whose leaf rounds
needed fewer delay buffers once the latest leaf came earlier.

Not done: release runs (``--release``) of either revision, and a repeat of
``make signoff`` at the final commit, which changes only documents and the
sign-off record.
