RTL mends of revision C and the derivatives
===========================================

Three defects were found in the RTL that every configuration shares. Revision
C's patch (``revision_c/rtl.patch``) now mends all three, and so revision C,
``dpt_wide`` (revision C's netlist) and ``dpt_4l`` (revision C's patched
copy) carry the mends. Revisions A and B keep their frozen RTL, revision B1
is revision B's layout changed in metal from its spares, and the speed
grade is by its specification revision B's RTL unchanged, so those four keep
the defects, and the README lists them. Each defect has a test of its own
that fails on the frozen RTL and passes on revision C's and at four lanes.
The three layouts were built again and went through the whole sign-off in
release 1.5 (run record "Release 1.5 sign-off of revisions A, B, B1 and C,
the speed grade and the derivatives"); the runs below are from a working
build of commit ``3dfeb19`` and later, whose layouts the release repeats.

Slot replaced within the builder's pipeline
-------------------------------------------

The builder told the current triangle of a slot from replaced ones by a
one-bit parity per slot, flipped at each start and carried by each beat and
by the final write request. A final request three cycles behind its beat
compares its parity with the slot's, and when two more triangles of that
slot have started in between, the two match. The first triangle's final
request then set the slot's ``draining`` flag, and the slot turned READY as
soon as its words had left the write buffers: over FAILED when the third
triangle failed, and in the middle of the build when it was a long one. We
replaced the parity by a three-bit tag per slot, stepped at each start and
compared in both places (the failure check and the final request). Up to
four triangles of one slot can be between the port register and the write
request, and three bits tell them apart.

``make slot-tags`` runs the two directed cases (``tb/slot_tags_tb.sv``).
``failed_replaced`` sends three single-beat triangles of slot 1 back to back,
the third failing on BEAT_LEVEL, then a ray for slot 1. ``ready_early`` sends
two short triangles of slot 2 and the first beat of a level-3 one, holds the
stream for 80 cycles, and sends a ray that waits at the intake; the bench
expects BUILDING until the last word, then the one leaf (62) that the
reference model gives for that ray.

.. code-block:: text

   revision C (design_c.json), dpt_4l (design_4l.json, four lanes)
   SLOT_TAGS PASS failed_replaced
   SLOT_TAGS PASS ready_early
   revision A (design.json), the same on revision B1 (design_b1.json)
   SLOT_TAGS ERROR failed_replaced: SLOT_STATE read 0x00000008, expected 0x0000000c (mask 0xffffffff) (cycle 109)
   SLOT_TAGS ERROR failed_replaced: ray id 4 record 0: got {id 4 slot 1 leaf 3 entry 2047 exit 2049 end 1}, expected {id 4 slot 1 error cause 2 end 1} (cycle 186)
   SLOT_TAGS ERROR ready_early: SLOT_STATE read 0x000020 (slot 2 in state 2, not BUILDING) 12 cycles after the level-3 first beat, before its last beat (cycle 41)
   SLOT_TAGS ERROR ready_early: ray id 7: 0 records, expected 1 (cycle 596)

On the frozen RTL the ray of the second case never ends in our four-state
simulator: the level-3 rows are not yet written, so it steps on unknown
words, and the clip array's own check fires 740 times. With the bank memory
forced to 0 in a one-off trial it got a wrong leaf instead. Either way the
bench fails, and the early READY is caught first.

Reset racing a clock edge
-------------------------

The register logic used ``cfg_run``, the synchronizer output gated by the
internal reset, which falls at once with ``cfg_rst_n``. A write that was
pending when the port fell a few picoseconds before a ``cfg_clk`` edge was
applied or not flop by flop: the error-clear strobes, the CONTROL enables and
the counter-clear strobe each resolved on their own, and the core, which a
register reset leaves running, kept the split result. The write handshake,
the read valid and the bvalid and rvalid clears took the same term through
the gated ports. The core domain had the same pattern: the intake, the
builder, the hit port and the leaf FIFO took transfers through their gated
ready and valid, so a core reset racing a core edge split a take, which the
core reset then clears two edges later. The design review's row C4 claimed
that neither happens.

Each domain now has a live signal from the two delay flops of its reset
chain (``cfg_live = !cfg_reset_1 && !cfg_rst``, and the same for the core),
which changes only on clock edges. Every flop's data input takes it, and the
asynchronous gate stays on the ready and valid outputs alone. The port then
reaches the logic only through ``cfg_reset_1``, the first flop behind the
synchronizer. A write pending at the racing edge is applied at it in both
runs, and one taken at that edge is not applied, since ``cfg_live`` has
fallen by the next. ``cfg_started`` takes ``cfg_live`` too.

``make reset-race`` (``tb/reset_race_tb.sv``, ``scripts/flop_list.py``,
``scripts/flop_compare.py``) simulates the gate netlist twice per case, the
port falling 3 ps before the edge in one run and 3 ps after it in the other,
dumps every sequential cell 20 ps after the edge and compares the two dumps.
The sequential cells come from the kit's Liberty, not from a list, and the
port's synchronizer and ``cfg_reset_1`` (or ``core_reset_1``) are left out.
The six cases are a write to ERROR, to CONTROL and to COUNTER_CLEAR pending
at the edge, the edge that completes a write handshake, and a core edge that
takes a ray, a beat and a hit, or a leaf record, a beat and a hit. Each runs
from the unknown start and from two seeded starts, since a flop without a
reset stays unknown from the first and would compare equal whatever it
loads.

.. code-block:: text

   RACE c_dpt PASS: 18 run pairs agree on every flop          (14,596 flops, 3 left out)
   RACE c_6_final PASS: 18 run pairs agree on every flop      (14,691 flops)
   RACE 4l_dpt PASS: 18 run pairs agree on every flop         (15,778 flops)
   RACE wide_6_final PASS: 18 run pairs agree on every flop
   RACE a_dpt FAIL: 18 of 18 run pairs differ or did not finish

.. list-table:: Flops that differ between the two runs on revision A's synthesized netlist (seed 1)
   :header-rows: 1

   * - Case
     - Flops
   * - Write to ERROR pending
     - 13: ``u_regs/error_clear_request[0..10]``, ``bvalid_q``, ``rvalid_q``
   * - Write to CONTROL pending
     - 4: ``u_regs/ray_enable``, ``disp_enable``, ``bvalid_q``, ``rvalid_q``
   * - Write to COUNTER_CLEAR pending
     - 3: ``u_regs/counters_clear_request``, ``bvalid_q``, ``rvalid_q``
   * - Write handshake
     - 15: ``write_pending_q``, ``read_pending_q``, address, data and strobe bits
   * - Core edge taking a ray
     - 78: ``u_intake/port_valid``, ``port_ready_q``, 73 bits of ``port_ray``,
       the builder's ``main_valid`` and ``main_fresh``, the hit port's
       ``message_valid``
   * - Core edge taking a leaf record
     - 40: the leaf FIFO's ``out_valid``, ``sent_leaf`` and 34 data bits, the
       builder's flops, ``message_valid``

To see that the comparison can fail on revision C too, we left out only the
synchronizer: it then failed on ``cfg_reset_1`` alone (and on
``core_reset_1`` for the core cases), so the race does fall on the edge. The
runs are zero-delay, so "before" and "after" only order the events against
an ideal edge; clock skew and the synchronizer's recovery and removal are
not modelled. The contents of the SRAM macros are not compared. Revision
B1's netlist and both ports falling together were not run.

Loaded cycles
-------------

A loaded cycle is one in which at least nine rays are able to step. At two
lanes the cycle after an issue cannot issue, and the scheduler left a
stepless loaded cycle out of LOADED_CYCLES whenever the cycle before it was
not loaded. That also left out a loaded cycle that follows a stepless
unloaded one (eight rays able and no issue, then nine and no issue), which
shows a missed issue. The rule now leaves a stepless loaded cycle out only
when the cycle before it issued without being loaded, and the specification
says so in the definition and in the LOADED_CYCLES row.

The testbench never reaches the case: a ray becomes able either right after
an issue or together with one, because a new ray's take is itself an issue
and a ray stops waiting for credit only when the pick has seen it fit. So
``make loaded-cycles`` has two parts. A bench of the scheduler alone
(``tb/loaded_cycles_tb.sv``) raises a held ray's traversing bit directly to
make the three two-lane cases, and a monitor bound into the scheduler
(``tb/loaded_cycles.sv``) recomputes the rule in every cycle of that bench
and of each testbench run, and on the workload compares its count with
LOADED_CYCLES.

.. code-block:: text

   revision C: CASES ninth ray able after an idle unloaded cycle: loaded 1
               CASES ninth ray able after an unloaded issue: loaded 0
               CASES tenth ray able after a loaded issue: loaded 1
               workload: LOADED_CYCLES 4680, monitor 4680
   dpt_4l:     all three cases loaded 1; workload: LOADED_CYCLES 2405, monitor 2405
   revisions A and B1:
               ERROR: tb/loaded_cycles_tb.sv:62: CASES ninth ray able after an idle unloaded cycle: loaded 0, 1 expected
               ERROR: tb/loaded_cycles.sv:56: LOADED mismatch at 265000: loaded 0 for the cycle before, rule gives 1

A copy of revision C with the rule removed (``loaded = loaded_step``) made
the monitor fail on the workload with 10 mismatches, so it is not a check
that cannot fail. The workload's count is 4680 on every RTL, and the
sign-off's bench gives 4,626 loaded cycles and 2,313 loaded steps on revision
C before and after (rate 1.0), so the mend changes no recorded figure.

Layouts
-------

By the RTL the mends add 36 flops to the builder (two more bits in twelve
slot tags and in six pipeline registers) and one to the scheduler, and
change a few gates at the ports. Revision C was synthesized and laid out
again with unchanged settings; ``dpt_wide`` takes its netlist, and
``dpt_4l`` its own synthesis. The whole sign-off of revision C and
``dpt_4l`` in the working build passed every check but the mutants (open,
the same draw and survivors as before) and the record, whose recorded cell
power had moved (27.7 against 27.0 mW on revision C) and which release 1.5
renews. Revision C's frozen check could not run there, since the working
build had no revision B layout. A partial sign-off of ``dpt_wide`` (lock,
placement, grid, frozen, routing, parasitics, slack, corners, electrical and
clocks) passed all ten, with setup +30.2 ps at SS and hold +1.6 ps.

.. list-table:: Sign-off figures before (release 1.4, and the working build of ``05b9d9b`` for dpt_4l) and after (working build)
   :header-rows: 1

   * - Figure
     - Revision C before
     - Revision C after
     - dpt_4l before
     - dpt_4l after
   * - Setup at SS
     - +36.3 ps
     - +28.3 ps
     - +45.5 ps
     - +37.8 ps
   * - Hold
     - +2.2 ps
     - +1.8 ps
     - +2.4 ps
     - +3.1 ps
   * - Cells synthesized
     - 57,632
     - 57,288
     - 62,381
     - 62,710
   * - Cell area
     - 11,043.9 um2
     - 11,151 um2
     - 12,380.0 um2
     - 12,430 um2
   * - Power on the workload
     - 59.6 mW
     - 60.4 mW
     - 74.5 mW
     - 74.7 mW
   * - Wire
     - 518,142 um
     - 521,490 um
     - 571,864 um
     - 587,420 um

Release 1.5 built the three layouts from a clean checkout and gave revision
C and ``dpt_4l`` the figures above. Its whole sign-off of ``dpt_wide`` gave
setup +30.2 ps at SS and hold +1.6 ps at FF (release 1.4: +41.8 ps and +1.9
ps), 60.6 mW on the workload (60.5 mW), 11,383.4 um2 of cells (11,458.5 um2)
and 4,115 hold buffers (4,218), with every check but the mutants passing.
Revision C's register skew at SS is 25.0 ps and ``dpt_wide``'s 29.5 ps,
against the plan's 30 ps (21.5 and 23.3 ps before).

The hand-off views of the three new layouts were written and read back in
the working build, and again from release 1.5's build (``make views
views-check`` with ``FLOW_VARIANT=c``, ``wide`` and ``4l``): all pass, with
1,668 port figures within 1 ps on revision C at the slow and fast corners
and 2,502 on each derivative at three corners.

The pictures of the three routed layouts in ``doc/`` (``layout_c.png``,
``layout_wide.png``, ``layout_4l.png``) and of their placements were drawn
again from release 1.5's build (``make picture`` with each
``FLOW_VARIANT``).

Loop stages of dpt_4l at placement
----------------------------------

Release 1.5's own checks of ``dpt_4l`` (``make loop-distances
FLOW_VARIANT=4l``) compare each loop stage's longest path at placement with
the mended revision C's placement. Five stages are now longer with less
slack, against three on the layouts before the mends:

.. code-block:: text

   stage                                            longest c / 4l (um)   worst slack c / 4l (ps)
   Issue: pyramid address from scheduler and intake   136.8 / 192.9          115.2 / 92.6
   Multiply and scale                                  82.1 / 131.7           24.5 / 22.5
   Select                                              83.6 / 146.0          114.0 / 99.4
   Next: next address                                  83.3 /  87.9          128.2 / 106.9
   Next: write-back, scheduler and leaf records       145.0 / 198.1          180.9 / 175.2

The stages of the issue's macro addresses and enables and of the queue
write, longer with less slack before, are no longer so. The
multiply-and-scale stage's worst path at placement is 63.3 um long on
``dpt_4l`` (67.2 um on revision C); we did not read its paths further. The
routed derivative meets setup with +37.8 ps at SS. No floorplan change was tried on the new layout, so the
five stages are a listed miss.

Loop stages of dpt_wide at placement
------------------------------------

The same table for ``dpt_wide`` (``make loop-distances FLOW_VARIANT=wide``
in release 1.5's own checks) has three stages longer than the mended
revision C's with less slack, against six on the layouts before the mends:

.. code-block:: text

   stage                                            longest c / wide (um)  worst slack c / wide (ps)
   Issue: pyramid address from scheduler and intake   136.8 / 176.6          115.2 / 57.0
   Issue: cycle 1 registers                           132.3 / 135.0          186.3 / 177.8
   Read: bank macros to node word                      89.7 / 119.8          435.4 / 400.0

The issue's pyramid address has the least slack of the three; its worst
path at placement is 116.6 um long, against 76.1 um on revision C. No
floorplan change was tried on the new layout, so the three stages are a
listed miss. The routed derivative meets setup with +30.2 ps at SS.

Ray-state SRAM orientation on revision C
----------------------------------------

``make check-floorplan FLOW_VARIANT=c`` fails on one item after the mends:

.. code-block:: text

   FAIL orientation u_engine/u_ray_state/u_macro: MY, pins east, 363 of the 555 connected cells beside it lie west

Before the mends 451 of 526 lay east. The SRAM stands 15 um in from the
west core edge with its pins facing the clip array, and the rows west of it
are planned for the hit and ray port logic. The new placement moved the
engine's state registers there (``state_2``: 92 of 156 west of x = 15 um,
against 73), and with them the SRAM's write and read logic; the engine's
larger groups changed places too (the ray table from y = 99 to 29 um, the
leaf FIFO from 9 to 73 um). The rows held 57% of their area in cells before
and after, so they were not overfilled, only filled with other logic.

We tried one fix at placement: a 30% density cap on those rows (a trial
variant, ``create_blockage -max_density``). The floorplan stopped at once,
because the cap's 606 um2 come off the free area that the starting
utilization counts:

.. code-block:: text

   spare_cells: ... 10072.9 um2 of cells with the spares on 17525.5 um2 of free core area is 57.48%, ceiling 56.00%

Revision B's outline leaves 0.45 points under the ceiling, about 80 um2, so
no cap that moves the logic fits, and the cap was dropped. Setup and hold
are met on the routed layout, and the miss stands in ``signoff/pending`` as
``floorplan-c``. Neither ``dpt_wide`` nor ``dpt_4l`` fails the check.

Further DRC seeds
-----------------

Four further DRC seeds ran on each new layout (``make drc-windows`` with
``DRC_WINDOW_CONFIG`` naming the configuration, seeds 1 to 4): on revision C
in the working build, and on ``dpt_4l`` and ``dpt_wide`` in release 1.5's
build. Revision C's routed DEF in the release has the SHA-256 that the
working build's tally names, so its seeds judged the released layout. No
seed found a violation. The tallies, generated by ``scripts/drc_windows.py``,
are the run records "DRC window coverage" in ``runs/drc_windows_c_mends.rst``,
``runs/drc_windows_4l_mends.rst`` and ``runs/drc_windows_wide_mends.rst``;
each names the windows that no seed reached, which were not checked.

.. code-block:: text

   revision C   66 windows a seed, 177 of 330 judged, 153 not reached
   dpt_4l       72 windows a seed, 199 of 360 judged, 161 not reached
   dpt_wide     69 windows a seed, 177 of 345 judged, 168 not reached

What was not done
-----------------

Revisions A, B and B1 and the speed grade were not mended, and keep all
three defects. The directed tests show them on revisions A and B1, and the
reset race on revision A's netlist; revision B and the grade share revision
A's RTL and were not run separately. The further DRC seeds of the earlier
revision C, ``dpt_wide`` and ``dpt_4l`` layouts no longer apply; the new
layouts have the sign-off's default sample and the four seeds named above.
