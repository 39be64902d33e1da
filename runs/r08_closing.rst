R08: tree stage, capture placement and the closing run
======================================================

R06 closed every sign-off check but one SRAM output's capacitance, and the
project's ``clk_pix`` skew check read 0.668 ns at the slow corner against
0.6 ns. The tree was built by the stock ``clock_tree_synthesis`` call and
then rebuilt in part on the routed database by the ECO. This run moves that
work into the tree stage, places the SRAM read-data capture cells beside
the data pins, and keeps the ECO to the last violations. It was made from
an empty build folder in a fresh clone.

Tree stage
----------

Each variant below was run on the R05 placement, through the tree and the
tree step's own edits, without timing repair, and measured by ``make
clock-skew`` with parasitics estimated from placement. Spread is the slow
corner's over every ``clk_pix`` sink, SRAM clock pins included.

======================================================== ========== ========== ================
Tree stage variant                                       Raw spread After step Insertion, slow
======================================================== ========== ========== ================
Stock arguments, leaf delays in two rounds (R04)         0.723 ns   0.499 ns   4.70 to 5.20 ns
Without dummy loads                                      0.614 ns   0.548 ns   4.55 to 5.10 ns
Without dummy loads, clusters of 12 within 60 um         0.832 ns   0.799 ns
Without dummy loads, clock ports buffered at the pin     0.611 ns   0.545 ns   4.03 to 4.57 ns
As above, gates at their registers' centre               0.778 ns   0.511 ns   4.30 to 4.81 ns
As above with gates in the middle, leaf-only delays in   0.611 ns   0.354 ns   4.18 to 4.54 ns
four rounds, registers off upper nets, slow leaves split
======================================================== ========== ========== ================

Two causes stood out in the clock paths. The clock port's driver pulled
0.9 mm of wire to the root buffer, with a 1.16 ns slew and 1.5 ns of delay
before the first buffer's output; a buffer at the pin took 0.5 ns off every
arrival. The delay step of R04 also delayed buffers one level above the
leaves, so each such delay moved whole branches late and the spread did
not converge; delaying only buffers that drive no other clock buffer took
the spread to 0.30 ns in three rounds. The tree builder skips a clock net
that already holds a buffer (CTS-0105), so the port buffers go in after
the tree. With the gates at their registers' centre, 307 delay buffers
were needed, so the gates stay in the middle of the core.

On the R08 placement the tree step reported::

    [INFO FLW-0964] 2 registers moved from upper clock nets to leaves
    [INFO FLW-0962] u_cal_gain.u_macro/clk0 on clkbuf_sram_0 beside clkbuf_2_0_0_cal_clk, nearest leaf 433 um from the pin, with a buffer at the pin
    [INFO FLW-0962] u_mask.u_macro/clk1 on clkbuf_sram_3 beside clkbuf_3_2__f_row_clk, nearest leaf 583 um from the pin, with a buffer at the pin
    [INFO FLW-0965] 9 leaf nets split for clock slew
    [INFO FLW-0963] Round 0: leaf spread 0.619 ns, 163 early leaf buffers delayed, latest arrival 4.403 ns
    [INFO FLW-0963] Round 3: leaf spread 0.300 ns, 0 early leaf buffers delayed, latest arrival 4.403 ns

``make clock-skew`` on the tree stage's database, with estimated
parasitics, read 0.300, 0.232 and 0.187 ns at the slow, typical and fast
corners, with insertion delays of 4.10 to 4.40 ns at the slow corner.

SRAM outputs
------------

After global placement the flow moves each SRAM's capture flip-flops, and
the gates between them and the data pin, to rows 22 to 46 um from the pin
edge (``FLW-0945``: 540 cells over the seven SRAMs). Placement regions were
tried first, and the global placer diverged on them (GPL-0304). Placement
and global-route repair now work to 80% of each slew and capacitance limit.

The ECO had read R06's ``dout0[7]`` under its limit for a reason other than
its extraction: ``report_check_types -violators`` leaves out pins whose
limit Liberty gives on a bus, although the worst-pin report shows them
over. On the R06 database, the ECO's new check of every SRAM output found
four pins over 95% of the limit. In R08 no SRAM output was near it.

ECO
---

The ECO now extracts, checks and repairs in sessions of their own, and
repairs hold, slew, capacitance, clock slew and antenna misses only. R08
took one repair round::

    eco: setup WNS 0.746 ns, hold worst -0.018 ns, 0 slew or capacitance, 3 clock slew, 0 antenna violations, clk_pix skew 0.498 ns
    eco: clknet_copy_0 split at a gap of 822.94 um, 1 of 3 registers on eco_clkcopy_0
    [INFO RSZ-0032] Inserted 27 hold buffers.
    eco: 57 nets to route again
    eco: setup WNS 0.746 ns, hold worst 0.050 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.494 ns
    eco: nothing to repair, the database stays unchanged

The three clock pins were those of a leaf net that the tree step had split
by distance from its driver, which left its copy's registers 823 um apart
(0.165 ns at the typical corner against 0.15 ns). The ECO splits such a net
at the widest gap between its registers.

Sign-off
--------

``make signoff`` at commit 16f4f38 ended::

    FAIL  electrical   19 of 20 items passed, 459 s
            fail pending/capacitance/*/ss_100C_1v60: nothing fails under the pending row haro_hmu:electrical:capacitance/*/ss_100C_1v60: remove the row
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8143e+06 (at most 4.8068e+06)
    SIGNOFF FAIL haro_hmu (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every electrical limit was met, and the electrical item failed only on the
pending row that R06 needed. The die failed the locked area because the
floorplan still derived the outline from the synthesized area, which the
renamed flip-flops had changed by 100 cells and 377 um2, so the core came
out one row taller (2774.26 x 1735.36 um). The floorplan now takes the
frozen die from ``HMU_DIE_SIZE``. A run from that commit (R09) was started
from the floorplan and had not finished when this record was written, so
the die area stays in ``signoff/pending``.

======================= ================== ===================
Figure                  R06 (ee78ccb)      R08 (16f4f38)
======================= ================== ===================
setup WNS, both modes   +0.619 ns          +0.750 ns
worst hold              +0.051 ns          +0.050 ns
``clk_pix`` skew, slow  0.668 ns           0.553 ns
skew, typical / fast    0.384 / 0.269 ns   0.303 / 0.212 ns
insertion delay, slow   3.85 to 4.52 ns    3.53 to 4.08 ns
SRAM output, worst      28.32 fF (27.56)   under 80% of limit
clock pin slew, typical within 150 ps      125.2 ps
cell area               384,860 um2        376,816 um2
wire length             1.956 m            2.069 m
power (estimate)        139.87 mW          136.13 mW
idle power              12.0%              11.5%
static drop             0.05% per rail     0.05% per rail
die                     4,806,717 um2      4,814,340 um2, over
ECO repair rounds       5                  1
======================= ================== ===================

The skew figures are the project's own check (``make clock-skew``) on the
final database with its extracted SPEF, 6,120 sinks including the SRAM
clock pins. Power and every path through an SRAM rest on the typical-only
SRAM Liberty and are estimates. The own checks passed: ``XCHECK PASS`` on
the synthesized and final netlists, ``SCAN SHIFT PASS`` (chains of 759 to
769 flip-flops and one of 86), ``CLOCK SKEW PASS``, ``IDLE POWER PASS``
(7.236 of 63.040 mW), ``CELL LIST PASS: 10 netlists``, ``CHECK PLACED PASS``
and ``SELFTEST PASS: 8 checks failed on their bad inputs``.

Worst paths
-----------

``make path-classes`` on the final database with sign-off's parasitics,
setup at the slow corner and hold at the fast one, in ns:

====================== ======= ======= ====================================================
Class                  Setup   Hold    SRAM clock-to-output: Liberty, and more tolerated
====================== ======= ======= ====================================================
integrator loop        2.805   0.486
divider stage          3.159   0.082
``u_cal_gain`` read    2.444   6.613   0.398, 2.222
``u_cal_offset`` read  3.242   6.672   0.412, 2.947
``u_prev_phase`` read  4.334   6.667   0.413, 3.940
``u_prev_slope_even``  4.419   6.633   0.417, 4.018
``u_prev_slope_odd``   4.330   6.682   0.405, 3.936
``u_prev_height`` read 4.707   6.648   0.411, 4.279
``u_mask`` read        3.369   6.977   0.370, 3.062
``pix_in_`` inputs     0.750   0.052
``hgt_out_`` outputs   3.927   0.310
``reg_`` inputs        19.039  0.228
``reg_`` outputs       22.495  0.282
clk_reg to clk_pix     6.272
clk_pix to clk_reg     9.984
====================== ======= ======= ====================================================

The tolerated clock-to-output is the read's setup slack over the 1.10 late
derate that sign-off applies to the typical-only SRAMs. The crossings have
no hold check, since the constraints bound them by ``set_max_delay`` and
remove their hold checks.

Views
-----

``make views`` wrote every view and checked each one (``VIEW CHECK PASS``).
The slow Liberty model against the block's own timing at the slow corner,
from ``build/views/compare.txt``::

    Arc (ns)                                     Model  As modelled   Func SDC  Model - as
    setup pix_in_valid                           1.925        1.925      2.343      -0.000
    clk_pix to hgt_out_height[5]                 6.353        6.248      6.632       0.105
    clk_pix to hgt_out_valid                     6.037        5.997      6.369       0.039
    clk_reg to reg_ack                           2.414        2.361      2.550       0.053
    clk_pix insertion, earliest                  3.594        3.594      3.480      -0.000
    clk_pix insertion, latest                    4.088        4.088      4.365       0.000

The model's clock-to-output runs up to 0.105 ns later than the block's own
timing, because it lumps the output wire into the load. The abstract's 358
signal pins match the pin list in side, layer and centre.

Sign-off notes
--------------

Every ``note:`` line of the R08 sign-off report, which say what each check
left out or estimated::

    lock: note: there is no ../shared/lock, so nothing was compared
    coverage: note: 1 points in constant functions, or in code that constants switch off, are not counted
    mutants: note: survivor 9 (all): rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
    mutants: note: survivor 22 (all): rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
    mutants: note: survivor 23 (all): rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
    mutants: note: survivor 29 (all): rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
    mutants: note: survivor 95 (control): rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    size: note: the design has 37824 of the 76000 cells planned
    equiv: note: compared only with scan_en = 0, scan_mode = 0
    equiv: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    rtl: note: compared only with scan_en = 0, scan_mode = 0
    rtl: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    crossings: note: mode shift only shifts scan chains, and was not searched
    crossings: note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    crossings: note: listed with a reason, and not verified: other/rst_pix_n
    crossings: note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    frozen: note: the configuration freezes nothing
    routing: note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    routing: note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    power: note: activity comes from a run without cell delays, so glitch power is left out
    power: note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
    power: note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    ir: note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    drc: note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    drc: note: density was not checked
    lvs: note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    slack: note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    electrical: note: 153 listed macro pins are held to the SDC's limits in place of their own
    electrical: note: antenna diodes count as capacitance, and not as fanout
    constrained: note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    rebuilt: note: no [[rebuilt]] view is listed
    levels: note: no macro is a hardened block with a gds and no netlist
    faults: note: no [[fault]] is listed for this run
    record: note: 18 figures were written to runs/signoff.csv, not compared


Duration
--------

The flow's stages from synthesis to the final report took 76 minutes on 8
threads (synthesis 1, floorplan 1, placement 19, tree 4, global route 11,
detailed route 36, fill and report 5), the ECO 28 minutes with its report
and GDS, the views 5 and sign-off with the own checks beside it 38, about
2 hours 30 minutes in all. The stages ran in more than one ``make`` call,
since the run was stopped twice between stages to take fixes to the final
stage and the ECO, so no single wall-clock figure exists for it.

Not run or open
---------------

- The die area stays open until R09 finishes. R09 (b0ad5fc, from the
  floorplan in the same clone, with ``signoff/pending`` emptied in its
  working tree) had the frozen die (2774.26 x 1732.64 um), no global-route
  overflow and a clean detailed route. Its ECO took one round for a slow
  net into ``u_cal_offset.u_macro/din0`` (1.13 ns against the SDC's
  1.00 ns) and one antenna net, and then read::

      eco: setup WNS 0.730 ns, hold worst 0.049 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.422 ns

  Its views and sign-off had not run when this record was written.
- ``signoff run --release`` was started on R08 and stopped, since R08 could
  not pass.
- ``flow/cts_repair.tcl`` and ``flow/eco.tcl`` still share the eight lines
  that find a place beside an SRAM pin. Moving them into a common script
  would have rerun the tree stage of this run.
- The tree step's slow-leaf split still cuts by distance from the driver;
  the ECO's gap rule is the fix that landed, and the tree step keeps the
  old rule until its next change.
