R10 and R11: sign-off from an empty build folder, and release 1.0
=================================================================

R08 passed every sign-off check but the die area, because the floorplan
still derived the outline from the synthesized area. Since b0ad5fc the
floorplan takes the frozen die from ``HMU_DIE_SIZE``. R09 (b0ad5fc), run
from the floorplan in R08's clone, routed clean and finished its ECO at
``setup WNS 0.730 ns, hold worst 0.049 ns`` by its own check, but stopped
before its views and sign-off. R09's row in the table carries those ECO
figures, not sign-off's.

Both runs below are one ``make signoff`` each, in a fresh clone with an
empty build folder, on 8 threads with seed 7. Neither clone had a lock to
compare with, so ``lock`` was not applicable in them; the release run
compared it.

R10 (702e959)
-------------

Before R10, ``signoff/pending`` was emptied, since the die-area row would
otherwise fail as unneeded, and the tree repair and the ECO were made to
share their place-beside-a-pin and driver-copy procedures in
``flow/clock_edit.tcl`` (no change in what they do). R10 ended::

    SIGNOFF PASS haro_hmu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make: *** [flow/flow.mk:221: signoff] Error 1

The sign-off passed, and ``make signoff`` still failed on one own check::

    IDLE POWER FAIL: load: no power line (Error: stoll), see build/checks/idle_power/power_load.log; idle: no power line (Error: stoll), see build/checks/idle_power/power_idle.log
    SELFTEST FAIL: 1 of 8 checks did not fail as expected

OpenSTA's ``read_vcd`` stopped at a real value change of the testbench
(``r0`` for ``job_sof_time[12]``, found by cutting the idle window in
halves until one line was left). The window cutter
``scripts/vcd_window.py`` now leaves out real variables, which belong to
the testbench and never to a netlist pin (cfd0661). With that change, the
idle-power check on R10's database read::

    idle_power: standard cells 7.244 mW idle against 64.047 mW at full load, 11.3%
    IDLE POWER PASS

The self-test's idle-power case had failed for the same reason and not on
its bad input. Since one ``make signoff`` must pass as a whole, the run was
made again from empty as R11.

R10 ran its stages in 95 minutes on 8 threads (23:04 to 00:39): synthesis
1, floorplan 1, placement 12, tree 4, global route 6, detailed route 23,
fill and report 4, ECO with its report and GDS 16, views 3, and sign-off
with the own checks beside it 24.

Tree stage
~~~~~~~~~~

::

    [INFO FLW-0962] u_cal_gain.u_macro/clk0 on clkbuf_sram_0 beside clkbuf_2_0_0_cal_clk, nearest leaf 394 um from the pin, with a buffer at the pin
    [INFO FLW-0962] u_mask.u_macro/clk1 on clkbuf_sram_3 beside clkbuf_3_2__f_row_clk, nearest leaf 591 um from the pin, with a buffer at the pin
    [INFO FLW-0965] 6 leaf nets split for clock slew
    [INFO FLW-0963] Round 0: leaf spread 0.580 ns, 329 early leaf buffers delayed, latest arrival 4.500 ns
    [INFO FLW-0963] Round 3: leaf spread 0.328 ns, 3 early leaf buffers delayed, latest arrival 4.500 ns

``scripts/clock_skew.tcl`` on the tree stage's database, with parasitics
estimated from placement, read 0.299, 0.215 and 0.170 ns at the slow,
typical and fast corners, with insertion delays of 4.20 to 4.50, 2.38 to
2.60 and 1.62 to 1.79 ns. Global route had no overflow and no setup miss;
detailed route ended with 0 violations.

ECO
~~~

One repair round::

    eco: setup WNS 1.108 ns, hold worst 0.015 ns, 8 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.453 ns
    eco: net5645 buffered at place5655/X for slew 1.18 against 1.00
    eco: net6399 buffered at place6409/X for slew 1.11 against 1.00
    eco: net6402 buffered at place6412/X for slew 1.06 against 1.00
    eco: _15386_ buffered at _39312_/Y for slew 1.06 against 1.00
    eco: net6394 buffered at place6404/X for slew 1.03 against 1.00
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 63 nets to route again
    eco: setup WNS 1.106 ns, hold worst 0.050 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.447 ns
    eco: nothing to repair, the database stays unchanged

The slew misses were SRAM address nets (``u_prev_phase`` ``addr0[3]``,
``u_mask`` ``addr1[3,5,9]``) and one logic net with its diode, 1.03 to
1.18 ns against the SDC's 1.00 ns.

R10 at the release commit (f9c7ed2)
-----------------------------------

The commits after 702e959 change no stage input up to the ECO; they change
the idle-power window cutter, the abstract's blockage (the writer had
stopped it 5.2 um short of the north edge, now stretched to the outline
and checked), a self-test case for it, and documents. ``make signoff`` at
f9c7ed2 in R10's clone, with the lock of the specification beside it,
rebuilt only the views and ran sign-off and every own check again on R10's
database in 23 minutes (02:04 to 02:27), and passed as a whole::

    SIGNOFF PASS haro_hmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    XCHECK PASS (synthesized and final netlists)
    SCAN SHIFT PASS (chains 0 to 7 of 759 to 769 flip-flops, chain 8 of 86, none inverted)
      skew slow: 0.5508 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.confidence[4]/CLK 3.5922 latest u_input.base_row[12]/CLK 4.1430
      skew typical: 0.2866 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.confidence[4]/CLK 2.0403 latest u_input.entry[0][531]/CLK 2.3269
      skew fast: 0.2158 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.confidence[4]/CLK 1.3934 latest u_input.entry[0][531]/CLK 1.6092
    CLOCK SKEW PASS
    idle_power: standard cells 7.244 mW idle against 64.047 mW at full load, 11.3%
    IDLE POWER PASS
    SELFTEST PASS: 9 checks failed on their bad inputs
    CELL LIST PASS: 10 netlists, every instance on the approved list
    CHECK PLACED PASS

This database is release 1.0.

======================= ================== ===================
Figure                  R08 (16f4f38)      R10 (702e959)
======================= ================== ===================
setup WNS, both modes   +0.750 ns          +1.104 ns
worst hold              +0.050 ns          +0.050 ns
``clk_pix`` skew, slow  0.553 ns           0.551 ns
skew, typical / fast    0.303 / 0.212 ns   0.287 / 0.216 ns
insertion delay, slow   3.53 to 4.08 ns    3.59 to 4.14 ns
insertion, typ / fast                      2.04 to 2.33 / 1.39 to 1.61 ns
clock pin slew, typical 125.2 ps           128.4 ps
sign-off's clock skew   not recorded       0.446 ns
cell area               376,816 um2        379,181 um2
wire length             2.069 m            2.057 m
power (estimate)        136.13 mW          137.25 mW
idle power              11.5%              11.3%
static drop             0.05% per rail     0.05% per rail
die                     4,814,340 um2      4,806,794 um2
ECO repair rounds       1                  1
synthesized cells       39,040             38,847
======================= ================== ===================

The skew and insertion figures are the project's own check on the final
database with its extracted SPEF, 6,120 sinks with the SRAM clock pins.
Power and every path through an SRAM rest on the typical-only SRAM Liberty
and are estimates.

Worst paths
~~~~~~~~~~~

``make path-classes`` on R10's final database with sign-off's parasitics,
setup at the slow corner and hold at the fast one, in ns:

====================== ======= ======= ====================================================
Class                  Setup   Hold    SRAM clock-to-output: Liberty, and more tolerated
====================== ======= ======= ====================================================
integrator loop        2.914   0.491
divider stage          2.996   0.076
``u_cal_gain`` read    3.164   6.636   0.405, 2.876
``u_cal_offset`` read  3.398   6.603   0.409, 3.089
``u_prev_phase`` read  2.738   6.608   0.408, 2.489
``u_prev_slope_even``  4.497   6.565   0.403, 4.088
``u_prev_slope_odd``   4.333   6.682   0.403, 3.939
``u_prev_height`` read 4.443   6.649   0.403, 4.039
``u_mask`` read        2.137   7.001   0.402, 1.943
``pix_in_`` inputs     1.355   0.053
``pix_in_ready``       5.101   0.563
``hgt_out_ready``      1.131   0.415
``hgt_out_`` outputs   3.877   0.366
``reg_`` inputs        19.814  0.213
``reg_`` outputs       22.637  0.275
``clk_reg`` registers  44.827  0.082
clk_reg to clk_pix     5.835
clk_pix to clk_reg     9.729
====================== ======= ======= ====================================================

The tolerated clock-to-output is the read's setup slack over the 1.10 late
derate that sign-off applies to the typical-only SRAMs. The crossings have
no hold check, since the constraints bound them by ``set_max_delay`` and
remove their hold checks.

Views
~~~~~

``make views`` at f9c7ed2 wrote and checked every view. The slow Liberty
model against the block's own timing at the slow corner
(``build/views/compare.txt``)::

    Arc (ns)                                     Model  As modelled   Func SDC  Model - as
    setup pix_in_valid                           1.229        1.229      1.639       0.000
    setup pix_in_phase[0]                       -2.251       -2.251     -2.002       0.000
    hold pix_in_phase[45]                        3.133        3.133      3.262       0.000
    hold pix_in_valid                            2.729        2.729      3.014      -0.000
    clk_pix to hgt_out_valid                     6.439        6.390      6.782       0.049
    setup reg_req                                3.137        3.137      3.623      -0.000
    clk_reg to reg_ack                           2.419        2.366      2.555       0.053
    clk_pix insertion, earliest                  3.691        3.691      3.572       0.000
    clk_pix insertion, latest                    4.138        4.138      4.418      -0.000

The abstract's 358 signal pins match the pin list in side, layer and
centre (clk, reg, rst and scan on the south edge on met2, ``pix_in_`` on
the west and ``hgt_out_`` on the east on met3), and its blockages on met1
to met4 cover the 2774.26 by 1732.64 um outline. The cell-list result is
in ``runs/r10_cell_list.txt``.

Sign-off notes
~~~~~~~~~~~~~~

Every ``note:`` and not-applicable line of the sign-off at f9c7ed2::

    frozen: not applicable: the configuration freezes nothing
    rebuilt: not applicable: no [[rebuilt]] view is listed
    size: note: the design has 37628 of the 76000 cells planned
    equiv: note: compared only with scan_en = 0, scan_mode = 0
    equiv: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    crossings: note: mode shift only shifts scan chains, and was not searched
    crossings: note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    crossings: note: listed with a reason, and not verified: other/rst_pix_n
    crossings: note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    electrical: note: 153 listed macro pins are held to the SDC's limits in place of their own
    slack: note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    constrained: note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    power: note: activity comes from a run without cell delays, so glitch power is left out
    power: note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
    power: note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    coverage: note: 1 points in constant functions, or in code that constants switch off, are not counted
    routing: note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    routing: note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    rtl: note: compared only with scan_en = 0, scan_mode = 0
    rtl: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    ir: note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    mutants: note: survivor 9 (all): rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
    mutants: note: survivor 22 (all): rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
    mutants: note: survivor 23 (all): rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
    mutants: note: survivor 29 (all): rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
    mutants: note: survivor 95 (control): rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    lvs: note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    drc: note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    drc: note: density was not checked
    levels: not applicable: no macro is a hardened block with a gds and no netlist
    faults: not applicable: no [[fault]] is listed for this run
    record: not applicable: 18 figures were written to runs/signoff.csv, not compared

R11 (cfd0661)
-------------

R11 was ``make signoff`` from an empty build folder in a fresh clone of
cfd0661, whose stage inputs equal R10's. It did not repeat R10: global
placement already differed at iteration 386 (HPWL 1,734,290,686 against
1,747,217,272), so the runs are not repeatable from one clone to another at
a fixed thread count and seed. The netlists already differed, since
``splitnets`` in synthesis ordered its wires differently from run to run
(found later and fixed in 691fbff, runs/r14_repeat.rst). Its tree step split 10 leaf nets and ended
at a spread of 0.301 ns, and its ECO took one round::

    eco: setup WNS 0.444 ns, hold worst -0.005 ns, 10 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.575 ns
    [INFO RSZ-0032] Inserted 33 hold buffers.
    eco: 80 nets to route again
    eco: setup WNS 0.445 ns, hold worst 0.051 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.577 ns

The own skew check on its final database then failed::

      skew slow: 0.6559 ns over 6120 sinks (8 SRAM) earliest u_cal_gain.u_macro/clk0 3.4589 latest u_config.slots[105]/CLK 4.1148
      skew typical: 0.3784 ns over 6120 sinks (8 SRAM) earliest u_cal_gain.u_macro/clk0 1.9423 latest u_config.slots[105]/CLK 2.3207
      skew fast: 0.2677 ns over 6120 sinks (8 SRAM) earliest u_cal_gain.u_macro/clk0 1.3217 latest u_config.slots[105]/CLK 1.5894

R11's sign-off was stopped before its verdict, to free the cores for the
release run on R10 and for R12.

Cause
~~~~~

Every sink's arrival at the slow corner, without derates, was read on the
tree stage's database (parasitics estimated from placement), again after a
global route of that database, and on the final database with its SPEF.
Grouped by the unit that the sinks belong to, the arrivals moved from the
tree stage to the final block by different amounts:

=================== ============ ============ ============ ======================
Sinks               Tree stage   Global route Final        Final - tree stage
=================== ============ ============ ============ ======================
``u_calibration``   4.141        3.994        3.550        -0.591
``u_cal_gain`` SRAM 4.132        3.936        3.459        -0.673
``g_front[2]``      4.239        4.071        3.672        -0.567
``g_back[0]``       4.191        4.056        3.674        -0.517
``u_row_store``     4.182        4.060        3.746        -0.436
``u_input``         4.270        4.125        3.849        -0.421
``u_config``        4.246        4.139        3.882        -0.364
=================== ============ ============ ============ ======================

The means are in ns. The latest sinks, on the ungated part of the tree,
came 0.28 ns earlier once routed; the calibration tree 0.6 ns earlier. Most
of that difference lies ahead of each gated tree's root buffer: the builder
puts the root buffer in the middle of the tree's registers, so each coarse
gate, a ``sdlclkp`` near the clock root, drives that buffer over a long
wire (1,045 um for the calibration gate, 634 um for lane 2's front half,
127 um for the row store). The gate's delay then follows the wire estimate:
1.023 ns at the tree stage and 0.794 ns routed for the calibration gate,
0.757 and 0.616 ns for lane 2's front half, and 0.401 and 0.370 ns for the
row store. Balancing on the tree stage's estimates leaves those errors in
the final skew. R10 had met the limit with 0.05 ns to spare, so the same
cause, smaller there, went unseen.

Fix (9519a0b)
~~~~~~~~~~~~~

The tree step now puts a ``clkbuf_16`` at the output of each coarse gate
whose farthest load is over 100 um away, so that the weak gate drives a
short net and the strong buffer the long one, as the clock ports already
are. That makes the gated trees up to 0.8 ns early at the tree stage, so
the leaf-delay step may take six rounds. On R11's placement the tree step
then read::

    [INFO FLW-0966] u_calibration.u_gate.u_cell buffered at its output, farthest load 1045 um
    [INFO FLW-0966] g_front\[2\].u_front.u_gate.u_cell buffered at its output, farthest load 634 um
    (eight gates in all)
    [INFO FLW-0963] Round 0: leaf spread 0.837 ns, 311 early leaf buffers delayed, latest arrival 4.401 ns
    [INFO FLW-0963] Round 4: leaf spread 0.300 ns, 0 early leaf buffers delayed, latest arrival 4.401 ns

and a global route of that database moved the groups by -0.04 to -0.15 ns
from the tree stage's estimate, against -0.11 to -0.20 ns before the fix.
Only a routed and extracted block shows whether the fix holds; R12 is that
run.

The ECO's own skew figure read 0.577 ns on R11's final block where the
project's check read 0.656 ns. The ECO counts the same sinks but measures
in a session with both corners loaded on its own extraction; the
difference was not traced further, and the ECO does not repair skew.

Release run
-----------

``signoff run signoff/haro_hmu.toml --release --out build/signoff/release
-j 8`` on R10's database at f9c7ed2, after the ``make signoff`` above,
took 18.5 minutes (02:39 to 02:57) and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_hmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes are those listed above, with ``record`` now compared with
``runs/signoff.csv`` (the figures of the ``make signoff`` at f9c7ed2) and
passing. Not applicable, with the tool's reason: ``frozen`` (the
configuration freezes nothing), ``rebuilt`` (no committed view is listed),
``levels`` (no hardened block without a netlist) and ``faults`` (no
planted fault is listed).

Release 1.0 is commit f9c7ed2, tagged ``v1.0``.

R12 (9519a0b)
-------------

R12 was ``make signoff`` from an empty build folder in a fresh clone of
9519a0b, with the gate output buffers. Its tree step buffered all eight
coarse gates (farthest loads 230 to 1,023 um) and reached a spread of
0.299 ns in five rounds. Global route had no overflow. The ECO then took
two repair rounds::

    eco: setup WNS 0.516 ns, hold worst 0.011 ns, 106 slew or capacitance, 3 clock slew, 0 antenna violations, clk_pix skew 0.466 ns
    eco: clknet_leaf_15_g_front\[1\].u_front.gated_clk split at a gap of 434.24 um, 1 of 3 registers on eco_clkcopy_0
    eco: net5526 buffered at place5536/X for slew 1.42 against 1.00
    eco: 129 nets to route again
    eco: setup WNS 0.512 ns, hold worst -0.095 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.783 ns
    eco: 6 nets to route again
    eco: setup WNS 0.515 ns, hold worst 0.051 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.783 ns

The 106 slew misses were one net, ``u_prev_phase.u_macro/web0`` with its
antenna diodes. The clock-slew split of a three-register leaf of lane 1's
front half made the skew worse: on the final block, read as the project's
check reads it, the sinks arrive from 3.744 to 4.526 ns at the slow corner
(0.782 ns), and the three registers of that leaf (``right[1]``, ``top[0]``
and ``flags[0][6]`` of ``g_front[1].u_front``) are the three latest, at
4.47 to 4.53 ns. Without them the other 6,117 sinks spread over 0.519 ns,
against 0.656 ns in R11, so the gate output buffers did what they were for,
and the ECO's split is now the cause of the miss. Why the split delayed
both halves of the leaf by some 0.25 ns was not traced further.
That leaf's registers lay 434 um apart and the tree step had left them on
one leaf. Splitting such a leaf in the tree stage, at the widest gap as the
ECO does, was tried next in R13 (below).

R12's ``make signoff`` went on to its end in 92 minutes (02:39 to 04:11)
and failed on the own skew check alone::

    CLOCK SKEW FAIL: slow skew 0.782 ns over 0.6 ns
    IDLE POWER PASS (11.0%), SELFTEST PASS: 9 checks failed on their bad inputs
    SIGNOFF PASS haro_hmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off reported the same skew (``clock_skew_ns`` 0.782) but holds no
limit on it; the 0.6 ns target is the specification's, and the project's
check judges it.

R13 (bb3f705), stopped at the tree stage
----------------------------------------

R13 was ``make signoff`` from empty at bb3f705, whose tree step split every
leaf with a slow clock pin or a gap of over 200 um between its registers at
the widest gap, as the ECO does. It split 16 leaf nets, among them::

    [INFO FLW-0967] clknet_leaf_49_clk_pix_regs split at a gap of 881 um, 1 of 3 registers on clkcopy_0, slow clock pin
    [INFO FLW-0967] clknet_leaf_13_g_front\[1\].u_front.gated_clk split at a gap of 665 um, 1 of 2 registers on clkcopy_4, slow clock pin

and the leaf-delay rounds did not converge::

    [INFO FLW-0963] Round 0: leaf spread 1.162 ns, 648 early leaf buffers delayed, latest arrival 4.745 ns
    [INFO FLW-0963] Round 5: leaf spread 0.375 ns, 16 early leaf buffers delayed, latest arrival 4.745 ns

The latest sinks (``u_output.entry_marks[1]``, ``hgt_out_lane_valid[0]_q``,
``u_input.idle_count``) arrived at 4.745 ns, against 4.504 ns in R12. Each
copy is fed from the leaf's input net and stands at its far group, so that
upper net grows by up to 881 um and every leaf under it is clocked later,
the same mechanism that made R12's ECO split late. The run was stopped in
detailed route, and the tree step went back to the split of release 1.0
(9519a0b's behaviour); the widest-gap rule stays in ``flow/clock_edit.tcl``
for the ECO. A copy that stands near its source and drives the long wire
itself has not been tried.
