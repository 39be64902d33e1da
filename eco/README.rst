Revision B
==========

In revision B a pixel is also saturated when M equals 255, because the
phase unit clips the modulation at full scale. Such a pixel gets quality 0,
and its flag dilates like any other. Ports, registers, latency and
throughput are those of revision A.

The committed files stay as they are. ``eco/revb.patch`` changes the
saturation flag in ``rtl/hmu_lane_front.sv`` and the same rule in the model
and its self-test, adds a case to the generator, and points the testbench
and ``design.json`` at the copy. ``make revb-copy`` copies the base files to
``build/revb``, applies the patch there and regenerates the cases. The copy
is rebuilt when the patch or a copied file changes, and the build stops if
the patch does not apply exactly. You then run ``make revb-model`` for the
model checks and ``make revb-bench`` for the twelve testbench runs.

The case ``full_modulation.hex`` is a trusted 64 x 8 frame with M = 255 at
row 3, column 30, and M = 254 at row 5, column 50, with no intensity at
1023. The corners run checks that the first pixel comes out as quality 0
with the model's integrated height and that its eight neighbours come out
as quality 1. The random case holds pixels of M = 255 too, the workload
case none.

How the ECO is made
-------------------

``make revb-eco`` runs ``flow/eco_revb.tcl`` on revision A's final
database. It writes the base netlist, the free spares (each with every
input on its cluster's tie net) and every instance's place, and calls
``scripts/eco_patch.py``, which

1. simulates the base netlist and the patched copy's synthesized netlist
   on the same random vectors and lists the registers, ports and macro
   pins whose next value differs;
2. finds, for each of them, the smallest cover of the new function over
   nets that the base netlist already has, and maps it with ABC onto the
   masters that free spares offer. A cover that taps no net driven by a
   gate with three or four transistors in series at its output is taken
   over a smaller one that does;
3. places the patch: each gate goes to the free spare of its master that
   makes the patch's wiring shortest, and each tap of an old signal then
   moves to the buffered copy of that signal whose driver reaches the gate
   best. Every connection that is longer than its driver can drive at the
   slow corner within the slew limit gets a chain of free spare repeaters
   (``buf_1``, or an AND or OR with every input on the signal, each input
   beyond the first counted as 13 um of wire), with no hop longer than the
   reach of the cell that drives it. A new load on an old net is counted
   from that net's driver, so that its branch joins the wire near the
   driver. Where the old net's wire leaves its driver less reach than the
   nearest free repeater stands away, that repeater is taken, if it lies
   within the driver's reach. A patch that would need any connection
   beyond its driver's reach is not made: the engine stops with an error.
   The repeaters on the fine lattice of revision A's spares (specification,
   Spare cells) put one within 30 um of every logic cell, inside the 40 um
   reach of the weakest gates;
4. checks the patched netlist against the patched copy on two sets of
   random vectors and proves the changed points equal with a SAT run, and
   only then writes the edit list.

The Tcl script then applies the edits, routes again whole only the nets
that lost a pin, lets the router add branches to the nets that only gained
one, and checks the antenna rules. A pin that breaks them is mended with
free spares too, up to three rounds: on a net of the patch the connection
is split at a spare repeater, and on an old net a spare within 20 um of
the pin joins all its inputs to the net, which adds gate area to the
piece of wire that the pin sees. No cell is added, moved or resized.

``python3 scripts/eco_patch.py --self-test`` runs four cases from
``tests/cases/eco_patch``: a patch that passes, the same patch with its
register 400 um away, which needs a repeater, a patch too large for the
spares, which must fail, and the far patch with its register at 900 um
and no repeater within reach on the way, which must fail too. With the
reach taken as unlimited, so that no repeater is placed, the ``far`` case
fails (``2 passed, 1 failed``; a scratch copy of the engine at 4777f0b).
The engine of 2169417, which only warned where no chain within the reach
existed, makes the ``gap`` patch with four connections of 688 to 887 um
left long, so that case fails on it (``3 passed, 1 failed``).
