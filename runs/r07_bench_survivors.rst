R07: bench checks for the mutant survivors
==========================================

R06 left six mutant survivors (9, 22, 23, 29, 93 and 95), listed with their
reasons in R03, and a scan-mode case that no test separated: with the bypass
taken out of ``hmu_reset_sync``, the first access after a register port
reset in scan mode took one more ``clk_reg`` cycle and still passed. This
run adds checks wherever the specification supports one, and keeps the rest
listed with the reason that no port or register shows them.

Checks added
------------

Back halves between frames (mutants 23 and 95)
   The specification enables a coarse gate only while a beat is in its
   section or at its input, and clocks only the input stage, the
   configuration and the register port between frames. The testbench now
   opens a window when a frame's last pixel is transferred with no other
   frame sent, and closes it when the source offers the next beat or a reset
   starts. No back half may see a gated clock edge in that window, although
   the flush may still advance the pipeline there. A probe bound to
   ``hmu_lane_back`` counts the edges of each lane's ``gated_clk``. The
   sign-off forbids a bench that reaches inside the design (``design``
   fails with ``bench/inside`` on a ``bind``), so only
   ``scripts/run_bench.sh`` compiles the probe and passes ``+gate_check``.
   The sign-off bench runs without it and says so in its log.

Early ``pix_in_sof`` after a size change (mutant 93)
   In the ``frames`` run, ``FRAME_SIZE`` is now written with a taller H
   during the frame that later gets an early ``pix_in_sof``. That beat is
   ignored, so the frame must keep the size it started with, and the next
   frame takes the size that its own configuration writes.

First access after a scan-mode reset (the ``hmu_reset_sync`` bypass)
   In scan mode the bypass lets the register port out of reset as soon as
   ``rst_reg_n`` rises. The resets are now released just after a
   ``clk_reg`` edge, and a calibration read is launched in that same cycle.
   It must take four to six cycles, as every access does. It takes 5 with
   the bypass and 7 without it.

Each check was seen to fail on a copy of the RTL with one change: the
mutant exactly as the sign-off's ``mutants.csv`` of R06 describes it (for
23 and 95 in lane 1 alone), or ``rst_sync_n`` taken from the second stage
in every mode. The copies were built with the probe, and every bench entry
was run on them:

=========================== ============ ============================================================================
RTL copy                    Runs failed  First failure
=========================== ============ ============================================================================
23, ``valid[4]`` inverted   12 of 12     ``back half of lane 1 clocked 1 times in the 1 cycles after the last pixel left``
95, busy term stuck at 1    12 of 12     the same
93, ``BEAT_START`` stuck    1 of 12      ``extra pixel: lane 2 got height 40088 quality 1 (test frames)``
no scan bypass              1 of 12      ``the first access after rst_reg_n rose in scan mode took 7 clk_reg cycles``
=========================== ============ ============================================================================

On the unchanged RTL, ``scripts/run_bench.sh`` passed all 12 runs and
checked 33 gaps between frames, the shortest 55 cycles long.

Sign-off mutant run
-------------------

``signoff run signoff/haro_hmu.toml --only bench,mutants,coverage -j 4``
drew the same mutants as R06, under the same numbers::

    PASS  bench        16 of 16 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 566 s
    figures: bench_mpixel_per_s=240 bench_load_start_ns=44031 bench_load_end_ns=76031 bench_idle_start_ns=95264 bench_idle_end_ns=97764
    SIGNOFF PARTIAL haro_hmu (not signed off): 3 passed; not run: lock, design, gatesim, ...

    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage stays at 100% of lines (874) and branches (262). A separate
``--only lock,design`` run passed, because the probe is not among the
bench's files.

====== ========== ========================
Mutant R06        R07
====== ========== ========================
9      survived   survived
22     survived   survived
23     survived   survived
29     survived   survived
93     survived   caught by ``frames``
95     survived   survived
====== ========== ========================

Remaining survivors
-------------------

======= ==========================================================================
Mutant  Why no test of the sign-off bench sees it
======= ==========================================================================
9       A second answer writes the same value again, or samples a read one
        ``clk_pix`` cycle later, inside the same access. The interface gives no
        cycle in which an access takes effect, and no outcome for a ``STATUS``
        clear that meets a flag event, which is the only place where a second
        write could lose something.
22      The first advance after a reset is a frame's first beat, which opens the
        row store gate anyway, and the stale capture is overwritten before lane
        0's back half reads it.
23, 95  Only the back half's gated clock shows them. The regression catches
        both, but the sign-off bench may not read inside the design, and no
        port or register shows the extra edges.
29      A stale capture is cleared by the next ``clk_pix`` edge, which the
        specification keeps running during every reset, so it never outlives
        the reset.
======= ==========================================================================

With both resets in scan mode, the first access takes 7 cycles, because
the pixel reset still reaches ``clk_reg`` through its two-stage
synchronizer. The specification says under Clocks and resets that
``scan_mode`` bypasses every synchronizer, and under Scan only the reset
synchronizers, so the testbench holds only the register port reset alone to
four to six cycles until the specification decides this case.

Not run here: ``gatesim`` on the netlists with the changed scan-mode reset
sequence, and the other sign-off checks.
