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
