R18: release 1.2.1, both revisions from one ``make signoff``
=============================================================

``make signoff`` from an empty build folder in a fresh clone of 1b694e0,
with the build folder under /var/cache and the thread count pinned at 8
(cores 0 to 7), from 18:43:54 to 21:05:19 (141 minutes). It built revision
A, its views, revision B's patched copy and ECO, revision B's views, then
signed off revision A and revision B, each with the project's own checks,
and exited with 0.

======================================= ======
Stage done                              Time
======================================= ======
synthesis                               18:45
floorplan                               18:46
placement, spares                       18:56
clock tree                              18:59
global route                            19:06
detailed route                          19:26
final report                            19:31
revision A's ECO                        19:47
revision A's views                      19:50
revision B's synthesis (patched copy)   19:52
revision B's ECO                        20:12
revision B's views                      20:15
revision A's sign-off and own checks    20:43
revision B's sign-off and own checks    21:05
======================================= ======

Verdicts::

    SIGNOFF PASS haro_hmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS haro_hmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

Both runs of ``make signoff-base`` and ``make signoff-revb`` passed every
own check, on each revision's final database:

================= ============================== ==============================
Check             Revision A                     Revision B
================= ============================== ==============================
four-state        XCHECK PASS                    XCHECK PASS
scan shift        SCAN SHIFT PASS                SCAN SHIFT PASS
clock skew        0.358 / 0.196 / 0.148 ns       0.353 / 0.197 / 0.151 ns
idle power        11.1% (7.197 of 64.843 mW)     11.1% (7.199 of 64.929 mW)
cell list         10 netlists                    4 netlists
check_placed      CHECK PLACED PASS              CHECK PLACED PASS
self-test         SELFTEST PASS, 9 checks        (run with revision A)
================= ============================== ==============================

Revision A's figures equal R16's (runs/r16_spares.rst): setup +0.446 ns,
hold +0.049 ns, power 138.04 mW, cell area 393,510 um2. Revision B's ECO
printed the same lines as R16-B2 (runs/r16b2_revision_b.rst)::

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

Sign-off, revision A
--------------------

::

    signoff 1.6d: haro_hmu (block, sky130hd); logs in /var/cache/haro_r18/build/signoff/haro_hmu
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 54 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  crossings    10 of 10 items passed, 89 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_pix_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  antenna      1 of 1 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 252 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  placement    4 of 4 items passed, 312 s
    PASS  grid         7 of 7 items passed, 321 s
    PASS  bench        16 of 16 items passed, 370 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  electrical   19 of 19 items passed, 417 s
            note: 153 listed macro pins are held to the SDC's limits in place of their own
    PASS  corners      12 of 12 items passed, 419 s
    PASS  slack        45 of 45 items passed, 420 s
            note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  power        4 of 4 items passed, 498 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  constrained  19 of 19 items passed, 505 s
            note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    PASS  clocks       16 of 16 items passed, 505 s
    PASS  exceptions   3 of 3 items passed, 505 s
    PASS  sdc          21 of 21 items passed, 506 s
    PASS  macros       11 of 11 items passed, 539 s
    PASS  ir           2 of 2 items passed, 615 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    PASS  routing      6 of 6 items passed, 658 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 665 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  mutants      2 of 2 items passed, 723 s
            note: survivor 9 (all): rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
            note: survivor 22 (all): rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
            note: survivor 23 (all): rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
            note: survivor 29 (all): rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
            note: survivor 95 (control): rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    PASS  lvs          11 of 11 items passed, 847 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1406 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haro_hmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off, revision B
--------------------

::

    signoff 1.6d: haro_hmu_eco (block, sky130hd); logs in /var/cache/haro_r18/build/signoff/haro_hmu_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 151 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  antenna      1 of 1 items passed, 207 s
    PASS  bench        16 of 16 items passed, 233 s
    PASS  crossings    10 of 10 items passed, 248 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_pix_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  frozen       4 of 4 items passed, 275 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 301 s
            note: 153 listed macro pins are held to the SDC's limits in place of their own
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  corners      12 of 12 items passed, 303 s
    PASS  slack        45 of 45 items passed, 304 s
            note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  coverage     3 of 3 items passed, 307 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  constrained  19 of 19 items passed, 491 s
            note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    PASS  exceptions   3 of 3 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  sdc          21 of 21 items passed, 498 s
    PASS  macros       11 of 11 items passed, 504 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  power        4 of 4 items passed, 585 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 652 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 696 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  ir           2 of 2 items passed, 696 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    PASS  mutants      2 of 2 items passed, 714 s
            note: survivor 9 (all): ../build/revb/rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
            note: survivor 22 (all): ../build/revb/rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
            note: survivor 23 (all): ../build/revb/rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
            note: survivor 30 (all): ../build/revb/rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
            note: survivor 95 (control): ../build/revb/rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    PASS  lvs          11 of 11 items passed, 965 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1562 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 206, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haro_hmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release runs
------------

``signoff run signoff/haro_hmu.toml --release --out
build/signoff/release_a -j 7`` in R18's clone on R18's databases, on cores
8 to 14 while revision B's sign-off used cores 0 to 7, from 20:43 to 21:08
(25 minutes)::

    signoff 1.6d: haro_hmu (block, sky130hd); logs in /var/cache/haro_r18/build/signoff/release_a
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 52 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  crossings    10 of 10 items passed, 173 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_pix_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  corners      12 of 12 items passed, 345 s
    PASS  bench        16 of 16 items passed, 345 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  antenna      1 of 1 items passed, 354 s
    PASS  electrical   19 of 19 items passed, 363 s
            note: 153 listed macro pins are held to the SDC's limits in place of their own
    PASS  slack        45 of 45 items passed, 371 s
            note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  exceptions   3 of 3 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  constrained  19 of 19 items passed, 451 s
            note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 462 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       11 of 11 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  power        4 of 4 items passed, 496 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 611 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 630 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  ir           2 of 2 items passed, 643 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    PASS  mutants      2 of 2 items passed, 709 s
            note: survivor 9 (all): rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
            note: survivor 22 (all): rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
            note: survivor 23 (all): rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
            note: survivor 29 (all): rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
            note: survivor 95 (control): rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    PASS  lvs          11 of 11 items passed, 841 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1462 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_hmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/haro_hmu_eco.toml --release --out
build/signoff/release_b -j 14`` in the same clone, on cores 0 to 14 after
revision B's sign-off, from 21:12 to 21:37 (25 minutes)::

    signoff 1.6d: haro_hmu_eco (block, sky130hd); logs in /var/cache/haro_r18/build/signoff/release_b
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 120 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  grid         7 of 7 items passed, 146 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  crossings    10 of 10 items passed, 175 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_pix_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 189 s
            note: 153 listed macro pins are held to the SDC's limits in place of their own
    PASS  corners      12 of 12 items passed, 190 s
    PASS  slack        45 of 45 items passed, 193 s
            note: paths that touch sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  placement    4 of 4 items passed, 204 s
    PASS  macros       11 of 11 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 229 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  constrained  19 of 19 items passed, 293 s
            note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    PASS  clocks       16 of 16 items passed, 294 s
    PASS  exceptions   3 of 3 items passed, 294 s
    PASS  sdc          21 of 21 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 304 s
    PASS  frozen       4 of 4 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 347 s
            note: survivor 9 (all): ../build/revb/rtl/hmu_config.sv:45: u_config.access_done stuck at 0 in '!access_done', in the logic of u_config.answer
            note: survivor 22 (all): ../build/revb/rtl/hmu_row_store.sv:185: u_row_store.even_read_done is never reset
            note: survivor 23 (all): ../build/revb/rtl/hmu_lane_back.sv:36: g_back[1].u_back.valid[4] inverted in 'busy | valid[stage]', in the logic of g_back[1].u_back.busy
            note: survivor 30 (all): ../build/revb/rtl/hmu_calibration.sv:82: u_calibration.access_capture is never reset
            note: survivor 95 (control): ../build/revb/rtl/hmu_lane_back.sv:36: 'busy | valid[stage]' stuck at 1, in the logic of g_back[1].u_back.busy
    PASS  power        4 of 4 items passed, 373 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 44031.2 to 76031.2 ns of the run's 99517.4
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 513 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 570 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on met5; VSS over its 70 pin shapes on met5
    PASS  rtl          6 of 6 items passed, 600 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  lvs          11 of 11 items passed, 938 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1465 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 206, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_hmu_eco: 31 passed; not applicable: rebuilt, levels, faults
