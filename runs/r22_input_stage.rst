R22: input stage repair, both revisions laid out again
=======================================================

Two defects of the input stage were mended in the RTL (ef1e5e0), the
testbench gained a test of each (a9c61f1), and R22 laid out revision A
again from an empty build folder and made revision B on it with its ECO.

Repair
------

A start beat accepted while an ignored ``pix_in_sof`` still waited in the
input skid register took that beat's configuration, W and H, because one
register held the configuration of the first waiting sof beat. Each skid
entry now carries the configuration present when it was accepted. The
entries' configurations load and shift only for sof beats, so their clock
gates stay shut between frames, and the start decision and the
configuration slot read the head entry's. ``STATUS.BUSY`` left out the
beats waiting in the skid register, so it read 0 for a cycle or two at the
end of a flush with the next frame's beats held, and in the first cycles
after an idle block took a beat. It now includes them.

The two tests run inside the ``gaps`` and ``frames`` runs of the bench,
since sign-off takes at most 12 runs. On the RTL of 532bbe7 they fail, and
on ef1e5e0 the whole run list passes at 3, 4 and 5 lanes:

=========================================== ============================================================= =========
Test, lanes                                 532bbe7                                                       ef1e5e0
=========================================== ============================================================= =========
``early_sof_config``, 3                     ``mismatch: lane 1 frame 1 row 0 column 0 expected 7262/3,    PASS
                                            got 7262/1``
``early_sof_config``, 5                     ``... expected 31162/3, got 31162/1``                         PASS
``early_sof_config +pair=2`` (H only), 3    ``extra pixel: lane 2 got height 59187 quality 3``            PASS
``early_sof_config +pair=2``, 5             ``extra pixel: lane 2 got height 24720 quality 1``            PASS
``busy_flush``, 3                           ``STATUS.BUSY read 0 in 5 of 90 reads with beats in the       PASS
                                            block``
``busy_flush``, 5                           ``... 7 of 90 reads``                                         PASS
=========================================== ============================================================= =========

The read of ``BUSY`` right after an idle block takes a beat passes on
532bbe7 too, so it does not show the old defect. It was seen to fail on a
copy of the bench that reads before the beat is offered. The sweep catches 5 to 7 of 90 reads on the old RTL,
because a read starts only on a ``clk_reg`` edge and only about one in ten
lands in the cycle where ``BUSY`` dropped. The mutant and coverage runs
pass as before, with the same five survivors.

Revision A
----------

R22 began at ef1e5e0 in a fresh clone with an empty build folder, 8
threads on cores 0 to 7, at 13:21. Synthesis gave 40,228 cells. Global
routing stopped at 13:42 (GRT-0116) after the stock 30 rounds:

::

  met2            470357         86389           18.37%             0 /  1 /  5
  met4            318651          8896            2.79%             0 /  1 /  1
  Total          1750135        304340           17.39%             0 /  2 /  6
  violation type: Vertical congestion
        srcs: net:gain_rdata\[17\] net:gain_rdata\[18\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (386.4000, 441.6000) - (393.3000, 448.5000) on Layer -

Every overflow lay in the gcell row above the south SRAMs' top edge, where
the SRAM outputs leave. The macro edge reaches 0.8 um into that row and
leaves each vertical edge there one track or none. Overflow fell from 24
to 1 over the rounds and ended at 6. a8f9652 gives the router 100 rounds,
and R22 went on in the same folder from global routing at 13:51. Synthesis
to the tree stage kept their databases, since their inputs had not
changed. The router cleared the overflow in round 39, detailed routing
ended with no violation, and the ECO's first round repaired two SRAM
address slews and one SRAM output's capacitance and put in 11 hold
buffers:

::

  eco: setup WNS 0.305 ns, hold worst 0.028 ns, 5 slew or capacitance, 34 clock slew, 0 antenna violations, clk_pix skew 0.444 ns
  eco: setup WNS 0.305 ns, hold worst 0.049 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.446 ns
  eco: nothing to repair, the database stays unchanged

Revision A's sign-off and own checks at a8f9652:

::

  SIGNOFF OPEN haro_hmu (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
          fail clock_latency_ns: 3.8673 (at most 3)
  figures: ... power_mw=131.19 period_ns=12.5 setup_slack_ns=0.3045 hold_slack_ns=0.04921 ... cell_power_mw=58.725
  skew slow: 0.4863 ns over 6220 sinks (8 SRAM) earliest u_row_store.height_captured[6]/CLK 3.5577 latest u_input.entry_config[120]/CLK 4.0441 mean 3.7524
  CLOCK POWER: standard cells 57.542 mW, Clock group 17.280 mW, Sequential 24.713 mW, Combinational 15.550 mW
  idle_power: standard cells 6.762 mW idle against 57.542 mW at full load, 11.8%
  SELFTEST PASS: 11 checks failed on their bad inputs

The worst setup path now runs from ``pix_in_valid`` to the clock gate of
the skid entries' configurations, whose enable depends on the push, through
eight gates and four wire repeaters to the gate at the centre of its
registers (+0.305 ns). The entries' registers are also the latest clock
pins of the tree, behind that gate, at 4.04 ns.

=================================== ================= =================
Figure, revision A                  R21 (24f1b25)     R22
=================================== ================= =================
cells after synthesis                                 40,228
cell area                           382,584 um2       391,875 um2
setup WNS, slow                     +0.779 ns         +0.305 ns
hold, fast                          +0.055 ns         +0.049 ns
standard cells at the workload      57.70 mW          57.54 mW
Clock group                         17.13 mW          17.28 mW
idle                                11.6%             11.8%
power at the workload, sign-off     130.98 mW         131.19 mW
``clk_pix`` arrivals, slow, routed  3.57 to 3.98 ns   3.56 to 4.04 ns
``clk_pix`` skew, slow / typ / fast 0.410 / 0.216 /   0.486 / 0.271 /
                                    0.164 ns          0.187 ns
mean ``clk_pix`` arrival, sign-off  3.888 / 2.168 /   3.867 / 2.161 /
                                    1.448 ns          1.444 ns
port skew, slow                     0.14 ns           0.27 ns
clock pin slew, typical             125.0 ps          124.0 ps
=================================== ================= =================

The same figures came out when both revisions were signed off again at
c8d72a5 with the new tests in the bench (below).

Revision B
----------

Revision B's patch is the same 12 cells on every try (``and4_1`` 6,
``a21oi_1`` 3, ``inv_1`` 3), but R22's placement lays each lane's
modulation register bits across up to 900 um, and the flag registers of
lanes 0 and 2 with the ``o41ai_1`` that drives their old flag logic stand
about 100 um from the nearest spare cluster.

First, at a8f9652, with the engine of release 1.3, the patch took 73
spares (61 repeaters), and its antennas went from 5 to 0:

::

  warning: a new load of _02035_ stands 125.4 um from its driver, beyond the reach
  warning: a new load of g_front[2].u_front.modulation[2]_q stands 126.8 um from its driver, beyond the reach
  SIGNOFF FAIL haro_hmu_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
          fail slew/func/ss_100C_1v60: 18 pins over; worst spare_c04_r07_1/A 1.761 ns (at most 1), _44780_/Y 1.761 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst _44780_/Y 22.95 fF (at most 18.32)
          fail setup/func/ss_100C_1v60: -0.27068 ns (at least 0), g_front[2].u_front.modulation[3]/Q to g_front[2].u_front.flags[0][3]/D; 1 of 12906 endpoints miss, by 0.2707 ns in all

The engine's taps of the modulation registers ran 100 to 130 um from
their flip-flops, the setup miss came from a chain of ten repeaters over
424 um, and ``_44780_``, an ``o41ai_1``, drove a spare 125 um away. 85699ba
moves each tap onto the buffered copy of its signal whose driver reaches
the patch gate best (15 taps moved), gives gates with three or four
transistors in series a reach of 40 um, drops the 100 um floor under a
tap's reach, and takes the nearest repeater where a weak driver has none
within reach. At a9c61f1 that gave 39 repeaters, setup +0.302 ns and two
slew misses in the ECO's own check, and the run was stopped before
sign-off:

::

  eco: over the limit _44780_/Y slew 1.50 1.00
  eco: over the limit _51585_/Y slew 1.14 1.00
  eco: over the limit spare_c03_r08_6/A slew 1.14 1.00

``_51585_``, lane 2's ``o41ai_1``, had taken a spare ``and4_1`` with all
four inputs on the net 35 um away over a ``buf_1`` 40 um away. c8d72a5
counts each extra input pin as 13 um of wire. The third ECO took 52
spares (12 logic, 40 repeaters) and three antenna splits (1, 1, 1 and 0
antenna violations over four rounds), with 0 antenna violations at the
end:

::

  eco: setup WNS 0.302 ns, hold worst 0.049 ns, 4 slew or capacitance, 0 clock slew, 0 antenna violations, clk_pix skew 0.441 ns
  eco: over the limit spare_c04_r08_2/A slew 1.50 1.00
  eco: over the limit _44780_/Y slew 1.50 1.00
  eco: over the limit spare_c05_r07_7/B1 slew 1.06 1.00
  eco: over the limit spare_c03_r07_2/X slew 1.06 1.00

Lane 0's ``o41ai_1`` stands 103 um from the nearest free repeater, so no
patch that taps its output meets the slew limit, and each of the four ways
of computing lane 0's flag taps it. Copying the logic behind it instead
taps its inputs, which are as far from the spares, and gave a patch of 25
cells with 97 repeaters and 13 connections beyond their reach, so that was
not run. ``spare_c03_r07_2``, a ``buf_1``, drives 271 um, which the engine
allows when no chain within the reach exists.

Sign-off at c8d72a5
-------------------

Both revisions were signed off at c8d72a5 in R22's folder, with the new
tests in the bench. Synthesis to the ECO of revision A kept their
databases, and revision B was made again with its ECO. Revision A gave the
same verdict and figures as at a8f9652, and every own check passed on both
revisions:

::

  SIGNOFF OPEN haro_hmu (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL haro_hmu_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
          fail slew/func/ss_100C_1v60: 4 pins over; worst spare_c04_r08_2/A 1.505 ns (at most 1), _44780_/Y 1.505 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst _44780_/Y 19.13 fF (at most 18.32)
  figures (revision B): power_mw=131.29 setup_slack_ns=0.30168 hold_slack_ns=0.049494 nets_rerouted=194
  PASS  frozen       4 of 4 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed

Own checks of revision B at c8d72a5:

::

  skew slow: 0.4801 ns over 6220 sinks (8 SRAM) earliest u_row_store.height_captured[6]/CLK 3.5623 latest u_input.entry_config[120]/CLK 4.0424 mean 3.7521
  idle_power: standard cells 6.760 mW idle against 57.639 mW at full load, 11.7%
  CLOCK POWER: standard cells 57.639 mW, Clock group 17.276 mW, Sequential 24.724 mW, Combinational 15.639 mW
  XCHECK PASS, SCAN SHIFT PASS, CLOCK SKEW PASS, IDLE POWER PASS, CHECK PLACED PASS
  CELL LIST PASS: 4 netlists, every instance on the approved list

With the four electrical items listed in signoff/pending, revision B's
sign-off was run again on the same database:

::

  SIGNOFF OPEN haro_hmu_eco (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

Not done: release runs (``--release``) of either revision, a second
``make signoff`` from an empty build folder at the final commit, and a
revision B patch that meets the slew limit on lane 0.
