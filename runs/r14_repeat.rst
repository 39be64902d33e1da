R14 and R15: one netlist from one RTL, the ECO's clock split, and release 1.1
=============================================================================

R10 and R11 had the same stage inputs, yet their global placements
differed, and R11 and R12 then missed the 0.6 ns ``clk_pix`` skew target
after routing. This record covers the cause of the first, the fix of the
second, and two runs from empty that repeat each other.

Synthesis from run to run
-------------------------

The canonical RTLIL (``1_1_yosys_canonicalize.rtlil``) was identical in
R10 to R13, but the synthesized netlists were not: 38,847, 38,903 and
39,056 cells. Two more synthesis runs at 7e5de2f in two clones gave 38,948
and 38,968 cells, and a second run in one of the clones 39,062, so the
spread came from the tool and not from the clone's path. The design was
written out after each step of ``flow/synth.tcl`` in two runs and
compared. Everything up to ``opt -purge`` matched, and the first step that
differed was ``splitnets``, which created the same bit wires in another
order. Every later step, ABC included, followed that order.

Since 691fbff, ``sort`` follows each ``splitnets``. Three runs, two of
them in separate clones, then wrote the same ``1_2_yosys.v`` byte for
byte, with 39,571 cells. This is 1.9% more than R10's netlist, from the
new order alone, and ``LANES`` stays at 3, the nearest to the
specification's 38,000 cells.

The ECO's clock split on R12's database
---------------------------------------

R12's ECO split one leaf (``clknet_leaf_15_g_front[1].u_front.gated_clk``,
three registers across 508 um) for clock slew, and put the copy of the
driver at the far register. The copy, fed from the leaf's input net, added
434 um to that net and made every leaf under it late:

::

    eco: setup WNS 0.516 ns, hold worst 0.011 ns, 106 slew or capacitance, 3 clock slew, 0 antenna violations, clk_pix skew 0.466 ns
    eco: clknet_leaf_15_g_front\[1\].u_front.gated_clk split at a gap of 434.24 um, 1 of 3 registers on eco_clkcopy_0
    eco: setup WNS 0.512 ns, hold worst -0.095 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.783 ns

Since 1fb359b the copy stands beside the driver and drives the long wire
itself, so the input net keeps its length. The ECO stage of that commit
was run again on R12's routed database (``6_final.odb`` of the base
variant) in a scratch folder, with 4 threads in place of the flow's 8:

::

    eco: clknet_leaf_15_g_front\[1\].u_front.gated_clk split at a gap of 434.24 um, 1 of 3 registers on eco_clkcopy_0
    eco: setup WNS 0.512 ns, hold worst 0.050 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.470 ns
    eco: nothing to repair, the database stays unchanged

The project's skew check then read that database with a SPEF extracted
by the platform's rules, as the flow's final report extracts it
(the report, GDS and sign-off of this database were not run):

::

    skew slow: 0.5170 ns over 6120 sinks (8 SRAM) earliest g_front[1].u_front.u_slope_y.divisor[5][9]/CLK 3.7434 latest u_config.slots[4]/CLK 4.2604
    skew typical: 0.2738 ns over 6120 sinks (8 SRAM) ...
    skew fast: 0.1818 ns over 6120 sinks (8 SRAM) ...
    CLOCK SKEW PASS

=============================== ============== ==================
R12's routed database           R12's ECO      ECO of 1fb359b
=============================== ============== ==================
ECO skew figure, slow           0.783 ns       0.470 ns
own skew check, slow            0.782 ns       0.517 ns
hold, fast                      +0.051 ns      +0.050 ns
clock slew misses after ECO     0              0
repair rounds                   2              1
=============================== ============== ==================

The same session also read the project's check with the ECO's own
slow-corner SPEF, which is extracted with the kit's maximum rules, and got
0.470 ns, the ECO's figure. The two differ only in their extraction
rules: the ECO extracts each corner with the kit's rules for it, and the
skew check reads the flow's final SPEF, extracted with the platform's
rules, at every corner. This explains why R11's ECO read 0.577 ns where
the check read 0.656. The check keeps the higher figure.

R14 (7863bf2)
-------------

R14 was ``make signoff`` in a fresh clone of 7863bf2 with an empty build
folder, on 8 threads with seed 7, pinned to eight cores while R15 ran on
the other seven. The lock was placed beside the clone. It ended::

    SIGNOFF PASS haro_hmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make`` exited with 0, so every own check passed with it: XCHECK, SCAN
SHIFT (chains of 756 to 772 flip-flops and one of 86), CLOCK SKEW, IDLE
POWER, CELL LIST (10 netlists), CHECK PLACED, and SELFTEST with its nine
cases failing on their bad inputs. The run took 103 minutes (05:13 to
06:56): synthesis 1.5, floorplan 1, placement 10, tree 3, global route 6,
detailed route 24, fill and report 4.5, ECO with its report and GDS 28.5,
views 2.5, and sign-off with the own checks beside it 21.5.

Tree stage
~~~~~~~~~~

::

    [INFO FLW-0966] u_calibration.u_gate.u_cell buffered at its output, farthest load 1056 um
    [INFO FLW-0965] 10 leaf nets split for clock slew
    [INFO FLW-0963] Round 0: leaf spread 0.795 ns, 358 early leaf buffers delayed, latest arrival 4.566 ns
    [INFO FLW-0963] Round 4: leaf spread 0.300 ns, 0 early leaf buffers delayed, latest arrival 4.566 ns

The skew check on ``4_cts.odb`` with parasitics estimated from placement
read 0.300 ns slow, 0.208 typical and 0.158 fast, with arrivals of 4.27
to 4.57 ns at the slow corner.

ECO
~~~

::

    eco: setup WNS 0.737 ns, hold worst -0.013 ns, 89 slew or capacitance, 2 clock slew, 0 antenna violations, clk_pix skew 0.332 ns
    eco: clknet_copy_0 split at a gap of 613.64 um, 1 of 2 registers on eco_clkcopy_0
    eco: net7560 buffered at place7570/X for slew 1.06 against 1.00
    [INFO RSZ-0032] Inserted 29 hold buffers.
    eco: setup WNS 0.748 ns, hold worst 0.048 ns, 0 slew or capacitance, 0 clock slew, 1 antenna violations, clk_pix skew 0.339 ns
    eco: net6568 split halfway to _36909_/A
    eco: setup WNS 0.739 ns, hold worst 0.050 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.338 ns
    eco: nothing to repair, the database stays unchanged

The first round split one clock net, buffered one signal net (all 89 pins
over the slew limit were on it, 88 of them diodes) and added 29 hold
buffers.
The second split the one net that the rerouting had left over its antenna
ratio. The split clock net was one of the tree step's own copies, with two
registers 614 um apart, because the tree step cuts a slow leaf by distance
from its driver. With the copy beside the driver, the ECO's skew figure
went from 0.332 to 0.339 ns over that round.

Final figures
~~~~~~~~~~~~~

::

    skew slow: 0.3647 ns over 6120 sinks (8 SRAM) earliest hgt_out_height[37]_q/CLK 3.7860 latest u_config.slots[110]/CLK 4.1507
    skew typical: 0.2100 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.u_slope_y.g_stage[4].negative_remainder/CLK 2.1718 latest u_input.entry[0][553]/CLK 2.3818
    skew fast: 0.1606 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.u_slope_y.g_stage[4].negative_remainder/CLK 1.4872 latest u_input.entry[0][490]/CLK 1.6478
    CLOCK SKEW PASS
    idle_power: standard cells 7.244 mW idle against 64.972 mW at full load, 11.1%

========================================= ================ ================
Figure                                    R10 (702e959)    R14 (7863bf2)
========================================= ================ ================
setup WNS, slow, both modes               +1.104 ns        +0.741 ns
hold, fast                                +0.050 ns        +0.050 ns
``clk_pix`` skew, own check, slow         0.551 ns         0.365 ns
``clk_pix`` skew, typical / fast          0.287 / 0.216    0.210 / 0.161
insertion delay, slow                     3.59 to 4.14 ns  3.79 to 4.15 ns
insertion delay, typical                  2.04 to 2.33 ns  2.17 to 2.38 ns
insertion delay, fast                     1.39 to 1.61 ns  1.49 to 1.65 ns
sign-off clock skew (its own extraction)  0.446 ns         0.340 ns
clock pin slew, typical                   128.4 ps         121.6 ps
synthesized cells (sign-off's count)      38,847           39,564
cell area                                 379,181 um2      383,169 um2
wire length                               2.057 m          2.112 m
power at the workload, estimate           137.25 mW        138.25 mW
idle power                                11.3%            11.1%
static drop, VDD / VSS                    0.05% / 0.05%    0.051% / 0.049%
mutants caught                            86.7%            86.7%
``make signoff`` from empty               95 min           103 min
========================================= ================ ================

The setup WNS is the ``pix_in_`` input class, which the port budget sets.
Its margin fell from R10 because the new netlist placed differently; the
block still meets 80 MHz with 0.74 ns to spare.

Worst paths
~~~~~~~~~~~

``make path-classes`` on R14's final database, setup at the slow corner
and hold at the fast corner, with the extracted parasitics of sign-off's
corners. The SRAM views are typical only, so each read path gives how much
longer a clock-to-output than the view's its slack would still allow, with
the view's own in parentheses.

============================ ============ ============ =================================
Class                        Setup, slow  Hold, fast   Clock-to-output tolerated
============================ ============ ============ =================================
integrator loop              +2.982 ns    +0.408 ns
divider stage                +2.878 ns    +0.094 ns
``u_cal_gain`` read          +1.477 ns    +6.744 ns    1.343 ns (0.424 ns in the view)
``u_cal_offset`` read        +2.065 ns    +6.721 ns    1.877 ns (0.442 ns)
``u_prev_phase`` read        +4.669 ns    +6.597 ns    4.244 ns (0.411 ns)
``u_prev_slope_even`` read   +4.575 ns    +6.619 ns    4.159 ns (0.409 ns)
``u_prev_slope_odd`` read    +4.320 ns    +6.677 ns    3.928 ns (0.402 ns)
``u_prev_height`` read       +4.424 ns    +6.643 ns    4.022 ns (0.411 ns)
``u_mask`` read              +3.205 ns    +7.035 ns    2.914 ns (0.368 ns)
``pix_in_`` inputs           +0.741 ns    +0.053 ns
``pix_in_ready``             +4.768 ns    +0.628 ns
``hgt_out_ready``            +0.986 ns    +0.441 ns
``hgt_out_`` outputs         +3.990 ns    +0.271 ns
``reg_`` inputs              +20.127 ns   +0.207 ns
``reg_`` outputs             +22.528 ns   +0.279 ns
``clk_reg`` registers        +45.231 ns   +0.081 ns
``clk_reg`` to ``clk_pix``   +6.127 ns
``clk_pix`` to ``clk_reg``   +10.026 ns
============================ ============ ============ =================================

R15, the same commit in a second clone
--------------------------------------

R15 was ``make signoff`` at 7863bf2 in a second fresh clone, started at the
same time as R14 on the other seven cores, still with 8 threads. It ended
with the same verdict line and ``make`` exited with 0 after 108 minutes.
Its ``runs/signoff.csv``, its own checks' lines, and its final DEF and
netlist matched R14's byte for byte, and so did every database up to the
tree stage and the logs of global and detailed routing apart from their
times. The global-route databases differed in their bytes although their
logs matched, and the GDS files differed as well, since a GDS holds the
time it was written. Neither difference was traced further, and neither
reached the final DEF. A run from empty at one commit now repeats at 8
threads.

Release run
-----------

Release 1.1 is R14's database at commit f5da015, which changed only
documents after 7863bf2. In R14's clone, checked out at f5da015 with the
lock beside it, ``signoff run signoff/haro_hmu.toml --release --out
build/signoff/release -j 8`` took 19.5 minutes (07:05 to 07:24) and
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_hmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes, each once, say what the sign-off did not check or took as
given::

    note: compared only with scan_en = 0, scan_mode = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    note: mode shift only shifts scan chains, and was not searched
    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    note: listed with a reason, and not verified: other/rst_pix_n
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    note: 153 listed macro pins are held to the SDC's limits in place of their own
    note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    note: 1 points in constant functions, or in code that constants switch off, are not counted
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
    note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    note: survivor 9 (all): rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
    note: survivor 22 (all): rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
    note: survivor 23 (all): rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
    note: survivor 29 (all): rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
    note: survivor 95 (control): rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    note: density was not checked

Not run
~~~~~~~

The R12 ECO database of the second section was not reported, streamed or
signed off. R15's database had no release run.
