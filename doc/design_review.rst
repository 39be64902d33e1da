Haro-HMU design review
======================

Each row is a failing case found in the plan, first before design work
and again later from the plan alone, with the fix that went into the plan
or the design and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset every section is empty, so every coarse gate is closed and
       the first beat never reaches lane 0.
     - high
     - A gate is enabled while a beat is in its section or at its input and
       the pipeline advances.
     - Every bench run starts from idle; ``gaps`` (gaps of 1, 2 and many
       cycles); gate-level simulation.
   * - DR-2
     - Calibration cannot be loaded or read back between frames, because
       accesses had only the beats between prefetch reads.
     - high
     - Calibration accesses take any cycle without a prefetch read, and the
       calibration gate opens for a pending access.
     - ``calibration`` (1,024 words from reset, read back, then a frame, then
       a write during a frame).
   * - DR-3
     - A frame-end flush cost W cycles a frame, hidden from the throughput
       figure.
     - medium
     - Frames stream back to back, the deferred row is finished in the next
       frame's first stripe-row, and only an idle gap starts a flush.
     - ``workload`` (FIGURE mpixel_per_s at least 320); ``gaps``; ``frames``.
   * - DR-4
     - The integrator's halving rounded every tie down, so an untrusted tilted
       patch drifted by min(x, y)/2.
     - medium
     - The three-term add takes the column's parity as its carry-in.
     - ``corners`` with the tilted-plane case; the model's own self-test.
   * - DR-5
     - ``reg_ack`` could acknowledge a write that a ``clk_pix`` reset then
       cleared.
     - medium
     - The pixel reset is taken into ``clk_reg`` first, drops ``reg_ack``
       there and only then resets the pixel domain. An unacknowledged access
       is carried out after the reset.
     - ``reset_pix`` (a reset in each ``clk_reg`` cycle of an access); the
       register port unit bench.
   * - DR-6
     - A zero denominator gave a near full-scale slope.
     - medium
     - The quotient is forced to 0 when the denominator is 0.
     - ``corners`` with dark runs and full-scale intensities; the divider
       unit bench (every input pair).
   * - DR-7
     - Row-store slots collided at 3 or 5 lanes.
     - low
     - Slots follow the read column's parity, not the lane count.
     - The bench compiled and run at 3, 4 and 5 lanes by
       ``scripts/run_bench.sh``.
   * - DR-8
     - Register-port paths could not meet 25 ns with the port on
       ``clk_pix``.
     - high
     - Request fields and ``reg_rdata`` are registered on ``clk_reg``, and
       only held data crosses.
     - Sign-off timing of the ``reg_`` ports in ``func``.
   * - DR-9
     - Yosys's fine clock gates had no scan enable.
     - high
     - The project's own gate map to ``sdlclkp`` with ``SCE`` on
       ``scan_en``.
     - Scan shift simulation through every chain; the cell-list check.
   * - DR-10
     - The stage budget was 1.5 ns too generous.
     - medium
     - The budget is 9.8 ns, derived in the specification, and the divider
       takes one or two quotient bits a stage as placed timing allows.
     - Sign-off setup timing at the slow corner, +0.741 ns in R14, and the
       divider stage class of ``make path-classes`` at +2.878 ns in R14.
   * - DR-11
     - No cell meets the SRAMs' 0.04 ns input slew limit.
     - medium
     - A run-time copy of the SRAM views without the limit, a real maximum
       transition in the SDC, and the pins listed as macro pins.
     - Sign-off electrical checks.
   * - DR-12
     - The cell estimates did not add up.
     - low
     - Totals corrected; the first synthesis replaces them and sets
       ``LANES``.
     - The cell count of the first synthesis in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A back-to-back frame that changes W carries the previous frame's
       tail in its first beats, so the block can neither accept it nor
       drain the previous frame.
     - high
     - A frame with a new W must follow the previous frame's tail beats. It
       then starts a flush at once. A frame that breaks the rule is taken
       with the previous W and sets ``SIZE_ERR``, so the block never hangs.
     - ``frames`` (size changes with the tail sent, and one without it).
   * - R2-2
     - An asynchronous reset edge close to a clock edge can cut a calibration
       write and corrupt another column.
     - high
     - The pixel reset asserts on a ``clk_pix`` edge, and memory accesses
       stop one cycle earlier. The held request fields have no reset and
       stay stable until the pixel domain drops the request.
     - ``reset_both`` (calibration read back after resets in each cycle of a
       write); the register port unit bench.
   * - R2-3
     - A calibration access during backpressure replaced the prefetched gain
       and offset.
     - high
     - A prefetch read is captured in the cycle after its issue in a
       register that only prefetch reads load, and register accesses never
       advance the calibration pipeline.
     - The calibration unit bench (prefetches with random stalls and
       interleaved accesses); ``calibration``.
   * - R2-4
     - ``reg_ack`` fell asynchronously into a running ``clk_reg`` master on a
       pixel reset.
     - medium
     - ``reg_ack`` drops on a ``clk_reg`` edge, and the pixel domain enters
       reset only after that.
     - The register port unit bench (``reg_ack`` changes only on ``clk_reg``
       edges); ``reset_pix``.
   * - R2-5
     - A configuration written during a frame reached the previous frame's
       last pixels in lanes 1 to L-1 and its deferred row.
     - medium
     - Each frame's configuration is copied into one of four slots when its
       ``pix_in_sof`` is accepted, and every pixel carries its slot number.
     - ``frames`` (threshold changes between frames streamed back to back).
   * - R2-6
     - "Trusted" was undefined, and reading it as "unflagged" made the blend
       do nothing.
     - medium
     - Trusted means unflagged after dilation with confidence at or above
       ``TRUST_MIN``. The weight is zero wherever the dilated flag is set.
     - ``corners`` with the trust case; the model's trust example.

Revision B review
-----------------

Revision B makes a pixel with M = 255 saturated. Its patch
(``eco/revb.patch``) was read against the requirements and this
specification alone, and each finding below has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - A second place that decides saturation would leave revision B
       incomplete.
     - high
     - None needed. ``flags[1].saturated`` in the lane front half is the
       only place. Quality 0, dilation and the row store's causes follow it.
     - A search of the RTL for ``3FF`` finds only that line; the revision B
       bench (``corners``) checks quality and dilation at the pixel.
   * - RB-2
     - M = 255 with a ``MOD_MIN`` above 255 would change the low-modulation
       case too.
     - low
     - None needed. ``MOD_MIN`` is 8 bits wide, so M = 255 is never below it.
     - The model's range check on ``MOD_MIN`` (0 to 255).
   * - RB-3
     - The directed check would pass on revision A if the pixel's
       intensities reached 1023, and an M = 254 pixel flagged by mistake is
       seen only by the general comparison.
     - medium
     - The generator refuses to write the case unless the pixel is quality 0
       only through M. The M = 254 pixel is compared with the model like
       every other pixel.
     - Revision B's bench fails on revision A's RTL (``corners``:
       ``frame 4 row 2 column 29 has quality 3, expected 1``); the
       generator with the old model stops with an error.
   * - RB-4
     - M = 255 at a frame edge, in back-to-back frames or on the deferred
       row's path is not tested.
     - medium
     - Not fixed. The random case has 14 pixels with M = 255 at random
       places, read by the three ``stalls`` runs.
     - ``stalls`` on revision B (481 expected words change against revision
       A). Edge and deferred-row placements stay untested.
   * - RB-5
     - Case files written by the old rule become wrong.
     - high
     - Revision B's cases are generated again by the patched generator in
       the copy, and its bench reads only those.
     - The base bench fails on revision B's RTL (three ``stalls`` runs);
       ``make revb-model`` (generator check on the copy).
   * - RB-6
     - The patched bench reads its cases from a path relative to the project
       root.
     - low
     - The copy holds a link so that the path also resolves from its own
       root, where ``revb-bench`` runs.
     - ``make revb-bench`` (12 runs pass) and sign-off's bench on revision B
       from the project root.
   * - RB-7
     - The specification still states the old saturation rule.
     - medium
     - Specular flags and dilation now gives revision B's rule beside
       revision A's.
     - Read of the section.
   * - RB-8
     - Without spare cells a metal-only change is impossible, since the
       change needs an eight-input AND and a wider OR in each lane.
     - high
     - Revision A carries spare cells (Spare cells under Floorplan).
     - The ECO on R16's database maps the change onto 12 spares (and4_1 x6,
       a21oi_1 x3, inv_1 x3), and revision B's frozen check passes. The
       spares lie up to 261 um from their inputs, which breaks the slew
       limit on 28 pins (R16-B); RB-9 and RB-10 mend it.
   * - RB-9
     - Spares taken one gate at a time, nearest first, spread a lane's
       patch over clusters up to 261 um apart, and ``_1`` spares and the
       old next-state driver then drive those nets: 28 pins over the slew
       limit and 2 over capacitance at the slow corner (R16-B).
     - high
     - The engine places the patch by wiring cost and gives each
       connection beyond its driver's slow-corner reach a chain of spare
       repeaters (eco/README.rst).
     - ``--self-test`` case ``far`` (a repeater on a 400 um connection);
       R16-B2 and R18-B: electrical passes, 19 of 19 items.
   * - RB-10
     - Routing the 24 tapped modulation nets again whole drops the jumpers
       that revision A's global route gave them, and 7 nets break the
       antenna rule; diodes would add cells (R16-B).
     - high
     - Nets that only gain a pin keep their wires, new loads are counted
       from the old driver, and antenna pins left after routing are mended
       with spares (a split, or gate area beside the pin), up to three
       rounds.
     - R16-B2 and R18-B: 2, then 1, then 0 violations; antenna passes.

Release 1.3 review
------------------

Release 1.3 rebuilds the clock tree for power (specification, Clock tree).
The new tree and its measurement were read against the requirements, the
plan and the specification alone before the tree was built, and each
finding below has a run. Trials t1 to t10 ran the tree stage on R18's saved
placement, and R21 is the release's ``make signoff`` from an empty build
folder.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-1
     - The targets count from R18 and R14, but R14's Clock group came from
       another database, and R18's activity does not cover the new tree's
       nets, so a saving could come from the measurement.
     - high
     - R18's revision A is measured again with the release's own scripts
       (cells 64.80 mW, Clock group 24.15 mW), and the idle-power check
       simulates the workload again on each new netlist before it measures.
     - ``make clock-power`` on R18 (runs/r19_release.rst); R21's
       idle-power and clock-power checks on its own netlist.
   * - CT-2
     - A shorter tree clocks the phase unit and the defect classifier late
       against the block on a chip balanced for release 1.2.1 (R21's mean
       arrival is 0.13 ns earlier at slow and 0.05 ns at fast), which costs
       setup at ``pix_in_`` and hold at ``hgt_out_`` on the chip's side.
     - high
     - Each Liberty view notes the mean ``clk_pix`` arrival at its corner,
       and the integration guide gives the new arrivals and says that
       release 1.3 replaces release 1.2.1 only with the chip's clock
       balanced to them.
     - R21's views (one note a corner) and sign-off's clock arrival figures;
       integration guide, Clocks.
   * - CT-3
     - The gates move from the middle of the core to their registers, so the
       trunk to them runs between frames, and the delay chains ahead of the
       free tree too. The idle ratio could pass 15% as full load falls.
     - high
     - The idle ratio is measured at the tree stage and on the routed block.
     - t11: 6.92 of 58.93 mW (11.7%) against R18's 11.1% at the same stage;
       R21's idle-power check.
   * - CT-4
     - The tree-stage table had no row for the tree that is built, and the
       power target rests on the fall from the tree stage to routing seen
       in R18.
     - medium
     - The t11 row is the release's tree; the routed figure comes from R21
       with activity simulated on its netlist.
     - t11; R21's idle-power and clock-power checks.
   * - CT-5
     - Setup at the tree stage is +0.14 ns in t11, under the +0.25 ns target,
       and rests on routing and the ECO to gain as in R18.
     - medium
     - Setup is judged by sign-off's slack check on the final block.
     - R21's sign-off, both modes.
   * - CT-6
     - With 260 delay buffers in place of 582, the spread could exceed the
       skew limit after routing, with the SRAM pins added after balancing.
     - high
     - The leaf rounds keep their 0.3 ns target, and the skew check counts
       the SRAM clock pins.
     - t11: 0.298 / 0.196 / 0.150 ns at the tree stage; R21's skew check at
       every corner.
   * - CT-7
     - Each SRAM is clocked beside one leaf, and the pin buffer of a far pin
       adds a stage the registers around it do not have, so hold at the SRAM
       inputs at ff rests on the typical-only view.
     - medium
     - Unchanged from release 1.2.1. The SRAM cells carry the extra 10%
       derate of the constraints, and sign-off times hold at ff.
     - R21's sign-off slack check at ff, both modes.
   * - CT-8
     - The first reading of the missed insertion delay put it on the wire to
       the far registers alone, where the trees' branching and balancing
       take about 1 ns more than a straight line.
     - low
     - The specification gives the measured split (t4: 1.63 ns to the first
       front gate, 2.27 ns below it).
     - t4; specification, Insertion delay.
   * - CT-9
     - Larger leaves and leaves sized down to ``clkbuf_4`` push the clock pin
       slew towards sign-off's 0.15 ns at the typical corner.
     - medium
     - The flow holds 0.18 ns at slow on the estimate, about 80% of the
       limit, for every split and sized leaf.
     - R21's sign-off clock slew at the typical corner.
   * - CT-10
     - The flow repairs only the merged mode, so scan shift at 20 MHz and the
       reset removal paths of shift mode are not repaired by it.
     - medium
     - Power recovery is left out, since it shrank those reset buffers
       (t9: shift slack 6.04 to 0.04 ns). Sign-off times both modes.
     - t9; R21's sign-off in shift mode and its scan shift check.
   * - CT-11
     - The port registers could sit away from the mean arrival, which the
       port budgets count from.
     - medium
     - Sign-off's port skew check holds the port registers to the mean.
     - R21's sign-off clocks check.
   * - CT-12
     - Paths between sections split high in the tree and take 5% of the
       unshared latency each side.
     - low
     - The constraints' 5% derate applies to clock paths too, with the
       common part credited.
     - R21's sign-off slack check.
   * - CT-13
     - Long trunk nets could break the antenna rule, and diodes add load to
       the clock.
     - medium
     - The flow's antenna repair runs after global routing, and the skew
       check reads the routed block.
     - R21's sign-off antenna check and skew check.
   * - CT-14
     - One split pass left 33 leaves over the slew bound (t10), and the ECO
       split two of them again after routing. The router then ended with 94
       shorts and spacing violations around the new clock nets (R19).
     - high
     - The tree step splits slow leaves again, up to four passes, until none
       is over 0.18 ns at the slow corner.
     - t11: 146, 19, 1 and 0 splits; R21's ECO rounds and sign-off DRC.
   * - CT-15
     - The ECO's detailed route stopped with DRT-1231 on a pin of a net that
       the ECO had not touched (R19, ``u_input.flush_column[0]/RESET_B``).
     - high
     - The ECO takes up that pin's net, gives it new guides and routes again,
       up to five times, in both revisions.
     - R19 run again at bc8e945: the second route ran past the pin.

Release 1.5 findings
--------------------

Release 1.5 mends two figures that release 1.4's layout (R22) made worse,
and two faults that its runs met on the way. Each item below has a run;
R26 is the release's ``make signoff`` from an empty build folder
(runs/r26_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - Revision B's patch taps the output of lane 0's ``o41ai_1``, whose
       reach at the slow corner is about 40 um, and the nearest free spare
       repeater stood 103 um away: 1.505 ns and 19.13 fF on that net (R22).
     - high
     - Revision A carries a ``buf_1`` on a 30 um lattice wherever logic
       lies (specification, Spare cells).
     - R26: revision B's patch takes its first hops on lattice repeaters,
       sign-off's electrical check passes on revision B.
   * - R15-2
     - Where no repeater chain within reach existed, the engine stretched a
       hop to 1.4 times its reach or left the connection long with a
       warning; a ``buf_1`` drove 271 um at 1.06 ns (R22).
     - high
     - No hop beyond the reach of the cell that drives it; a connection that
       cannot be kept within reach stops the engine with an error.
     - ``--self-test`` case ``gap``, which the engine of 2169417 patches
       (``3 passed, 1 failed``); R26's engine log.
   * - R15-3
     - The tree builder's delay buffers ahead of the skid entries' gate made
       those registers the latest of the tree, 4.04 ns against 3.98 ns in
       release 1.3 (R22).
     - medium
     - The tree step takes delay buffers off the branches later than every
       branch without one, where no leaf below falls before the earliest.
     - Tree-stage trials on R22's placement; R26's skew check (latest
       3.87 ns).
   * - R15-4
     - With the lattice, the incremental route after the antenna repair
       stopped on one gcell edge one track over (GRT-0232, R23).
     - high
     - That repair may leave congestion to detailed routing.
     - R26: detailed routing ends with 0 violations, sign-off DRC.
   * - R15-5
     - The antenna repair after detailed routing put a diode inside a lattice
       tie cell's padding, which the ECO's placement check refused (R24).
     - medium
     - The ECO counts such cells as a reason to repair and lets them move.
     - R26's ECO: the diode moved and the placement check passed.
