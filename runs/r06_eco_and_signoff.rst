R06 ECO rounds and full sign-off
================================

``make signoff`` at commit ee78ccb rebuilt nothing up to the routed
database of R05, which its inputs still matched, ran the ECO stage in its
five repair rounds, streamed the GDS, wrote the views and ran the full
sign-off with ``--record`` and the project's own checks.

ECO rounds
----------

Each round extracts the block at the slow, fast and typical corners, counts
what sign-off would fail and repairs it on the routed database. The first
round made the structural changes found in R05: it took out the delay
buffer ahead of ``clkbuf_3_3_0_clk_pix_regs``, moved the register on that
net to the nearest leaf, drove the three SRAM clock pins that lay more
than 300 um from their buffer from a buffer at the pin, with the branch
taken one level up the tree, copied the drivers of the three leaf nets over
the clock slew limit, buffered the 18 nets over a slew or capacitance
limit at their drivers, renamed the 89 output
flip-flops that carried their port's name and repaired hold on the
extracted parasitics. The later rounds delayed the leaves that arrived
more than 0.5 ns ahead of the latest sink::

    eco: setup WNS 0.638 ns, hold worst -0.001 ns, 62 slew or capacitance, 47 clock slew, 1 antenna violations, 89 cells named as ports, clk_pix skew 0.615 ns
    eco: setup WNS 0.635 ns, hold worst 0.012 ns, 2 slew or capacitance, 0 clock slew, 0 antenna violations, 0 cells named as ports, clk_pix skew 0.599 ns
    eco: setup WNS 0.615 ns, hold worst 0.047 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, 0 cells named as ports, clk_pix skew 0.620 ns
    eco: setup WNS 0.620 ns, hold worst 0.051 ns, 0 slew or capacitance, 0 clock slew, 0 antenna violations, 0 cells named as ports, clk_pix skew 0.618 ns

===================================== ============= ==========================
Item, ECO's own extraction            Routed (R05)  After five rounds
===================================== ============= ==========================
setup WNS at slow                     +0.638 ns     +0.620 ns
worst hold at fast, merged mode       -0.001 ns     +0.051 ns
pins over a slew or capacitance limit 62            0
clock pins over 0.21 ns at slow       47            0
antenna violations                    1             0
hold buffers added                                  45
early leaves delayed                                117
===================================== ============= ==========================

Clock skew
----------

The spread did not come down under the delays. The project's skew check on
the final database and SPEF reads::

    skew slow: 0.6683 ns over 6120 sinks (8 SRAM) earliest g_front[2].u_front.u_slope_x.triple[1][10]/CLK 3.8493 latest u_row_store.mask_held[3]/CLK 4.5177
    skew typical: 0.3844 ns over 6120 sinks (8 SRAM) ...
    skew fast: 0.2692 ns over 6120 sinks (8 SRAM) ...
    CLOCK SKEW FAIL: slow skew 0.668 ns over 0.6 ns

The earliest leaves are never delayed. The tree builder hangs a dummy load
(``clkload*``, a ``clkbuf_1`` with no output net) on many leaf nets, and
the ECO counts it as a clock buffer, so it takes these leaves for upper
buffers and skips them. Counting only buffers that drive a net is the next
fix. It changes the first round's choices too, so it needs a full ECO run.

Sign-off
--------

``signoff run --record`` in ``make signoff`` passed 27 checks and failed
electrical on one SRAM output pin, which the ECO's own extraction had read
just under its limit::

    FAIL  electrical   17 of 19 items passed, 445 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_prev_slope_odd.u_macro/dout0[7] 28.32 fF (at most 27.56)
    SIGNOFF FAIL haro_hmu (not signed off): 27 passed; failed: electrical; open: goals

antenna, parasitics, power, ir and clocks, which failed in R05, now pass,
with a worst static drop of 0.05% on each rail and no clock pin over the
0.15 ns slew limit. With the pin listed in ``signoff/pending``, the same
command on the same database ends::

    SIGNOFF OPEN haro_hmu (not signed off): 28 passed; open: electrical, goals

============================= ===================================
Figure                        R06
============================= ===================================
setup WNS at slow, both modes +0.619 ns
worst hold, both modes        +0.051 ns
standard-cell area            384,860 um2
wire length                   1,956,100 um
power at the workload         139.87 mW, estimate
============================= ===================================

Own checks
----------

============================== ==============================================================
Check                          Result on the final netlist
============================== ==============================================================
four-state (Icarus)            ``XCHECK PASS`` on the synthesized and the final netlist
scan shift                     ``SCAN SHIFT PASS``, 9 chains of 86 to 772 flip-flops
``clk_pix`` skew               ``CLOCK SKEW FAIL: slow skew 0.668 ns over 0.6 ns``
idle power                     ``IDLE POWER PASS``, 7.930 mW idle against 66.122 mW, 12.0%
cell list                      ``CELL LIST PASS`` on the synthesized, routed, ECO and view netlists
floorplan and scan             ``CHECK PLACED PASS``, 46.03% starting utilization, 1.6012:1
self-test                      ``SELFTEST PASS: 6 checks failed on their bad inputs``
============================== ==============================================================
