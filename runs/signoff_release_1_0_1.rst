Release 1.0.1 sign-off of revisions A and B
===========================================

Release 1.0.1 is commit ``1fb048f``. Against release 1.0 it changes no RTL, testbench or constraints, and
its flow changes touch only the views step. It adds the self-contained hand-off constraints, the abstract with open
supply straps and the output load points of the timing models (run record "Hand-off views of revision
A read back"), and it answers the mutants check's survivors with the evidence in run record "Mutants
of the all-modules draw", which turned both pending rows into 'tool:' rows.

Both revisions were built from a clean checkout of ``1fb048f`` with an empty ``build/`` and judged by
one ``make signoff-record`` at eight jobs: revision A to GDS, its own checks and ``signoff run
signoff/dpt.toml --record``, then revision B to GDS, its own checks and ``signoff run
signoff/dpt-b.toml --record``. The whole command took 70.5 minutes and exited 0. Each revision ends in
``SIGNOFF OPEN`` with only the mutants check open, so **neither revision is signed off**.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the rows of both revisions to ``runs/signoff.csv``, and they came out the same as the
rows of release 1.0, so the file did not change. Both layouts are the same as release 1.0's: every
figure below matches that run to the last digit.

Revision A
----------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1626 s
     setup/func/SS 0.038494 ns, u_engine/u_clip/round_min_4[0]$_DFFE_PP_/QN to u_engine/u_clip/slab_crossing[1].u_slab/exit[8]$_DFFE_PP_/D
     hold/func/FF 0.006648 ns, hit_data[2] to u_engine/u_hit_return/message[2]$_DFF_P_/D
     hold/shift/FF 0.006013 ns, hit_data[2] to u_engine/u_hit_return/message[2]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 1742 s
     drop/VDD 2.4216 % (at most 3), 17 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
     drop/VSS 2.1646 % (at most 3), 15.2 mV at u_engine/u_tmax/u_macro (24.484, 32.016)
   PASS  power        3 of 3 items passed, 1644 s
     total 91.3 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 1574 s
     note: the deck ran on 69 of the die's 345 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 1736 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
     die_area_um2 32916 (at most 32916)

Revision B
----------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 176 s
     logic 0 changes; ports 0 changes; pin_order 0 changes
   PASS  slack        42 of 42 items passed, 228 s
     setup/func/SS 0.02692 ns, u_intake/u_reciprocal/stage_divisor[1][0]$_DFF_P_/QN to u_intake/u_reciprocal/stage_state[2][1]$_DFF_P_/D
     hold/func/FF 0.006344 ns, disp_tdata[80] to u_builder/skid_beat[55]$_DFFE_PP_/D
     hold/shift/FF 0.00576 ns, disp_tdata[80] to u_builder/skid_beat[55]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 1447 s
     drop/VDD 2.386 % (at most 3), 16.7 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
     drop/VSS 2.2447 % (at most 3), 15.7 mV at u_engine/u_tmax/u_macro (24.484, 32.016)
   PASS  power        3 of 3 items passed, 1363 s
     total 91.55 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 1395 s
     note: the deck ran on 66 of the die's 330 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 1529 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
     die_area_um2 30825 (at most 30825); die_width_um 143.42; die_height_um 214.92

The mutants check printed both revisions' pending row with the verdict, and the five survivors of the
all-modules draw are those of release 1.0 (``dpt_clip.sv:287``, ``dpt_banks.sv:218``,
``dpt_queue.sv:44``, ``dpt_reciprocal.sv:90`` and ``dpt_regfile.sv:13`` on ``u_queue_1``).

Before and after, per class
---------------------------

Release 1.0 is the sign-off of commit ``0a370f0`` (run record "Release sign-off of revisions A and
B"). Each figure is the same for revision A and B as in that run unless two are given.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, A / B
     - Release 1.0.1, A / B
   * - Verdict
     - OPEN / OPEN, mutants open
     - OPEN / OPEN, mutants open on a 'tool:' row
   * - Setup at SS, functional mode
     - +38.5 / +26.9 ps
     - +38.5 / +26.9 ps
   * - Hold at FF, both modes
     - +6.0 / +5.8 ps
     - +6.0 / +5.8 ps
   * - Static IR drop, VDD and VSS (limit 3%)
     - 2.42% and 2.16% / 2.39% and 2.24%
     - the same
   * - Power on the workload
     - 91.3 / 91.6 mW
     - 91.3 / 91.6 mW
   * - DRC (sampled windows)
     - pass, 69 of 345 / 66 of 330
     - the same
   * - Clocks, electrical, routing, LVS, equivalence, gatesim, crossings, coverage
     - pass
     - pass
   * - Mutants, all / control
     - 25 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - Frozen against revision A (B)
     - 0 changes
     - 0 changes
   * - Own checks: utilization placed, SLVT final, ``core_clk`` skew and insertion
     - 51.7%, 4.4%, 25.0 and 286.3 ps / 57.5%, 5.3%, 17.9 and 278.4 ps
     - the same
   * - Views read-back (``make views-check``)
     - A passes, B misses 1 ps on ``csr_rdata[29]``; the SDCs need the sign-off's procedures
     - both pass; self-contained SDC of each mode at each corner; supply straps open in the abstract

Own checks
----------

Both revisions passed the project's own checks in the same ``make`` run, ahead of the sign-off: the
floorplan check (51.7% and 57.5% of the free area placed), the SLVT share (4.8% and 5.1% placed, 4.4%
and 5.3% final, limit 28%), ``core_clk`` skew and insertion at SS (25.0 and 286.3 ps, 17.9 and
278.4 ps, limits 30 and 300 ps), the shift simulation through all 16 chains, the four-state check of
the control outputs after reset on the RTL and the placed netlist, and equivalence of the placed
netlist with the RTL.

Views
-----

After the sign-off, ``make FLOW_VARIANT=a views views-check`` and the same for ``b`` wrote the hand-off
views of both release layouts in the same checkout and read them back. Both pass:

.. code-block:: text

   open_supply_pins: 51 supply shapes cut out of M9, 108 obstruction rectangles left there
   check_views: LEF: obstruction rectangles by layer LVTN:1 LVTP:1 M1:1 M2:1 M3:1 M4:1 M5:1 M6:1 M7:1 M8:1 M9:108 SLVTN:1 SLVTP:1; supply pin shapes on M9
   check_views: SDC dpt_func slow: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_shift slow: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_func fast: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_shift fast: 834 port figures, largest difference 0.002 ps
   check_views: PASS, 1668 port figures at fast and slow within 1 ps; figures of each port in build/checks/views/a/timing.tsv

Revision B prints the same lines with its own folder. The largest difference between a timing model
and the routed block, reset ports aside, is 0.01 ps on revision A and 0.14 ps on revision B (inputs of
the register interface at SS), where release 1.0 read 1.16 ps on ``csr_rdata[29]`` of revision B. The
reset ports' recovery arcs count the synchronizers' clock latency, 250 and 223 ps at SS, as run record
"Hand-off views of revision A read back" explains.

DRC on further samples
----------------------

The sign-off's DRC runs the deck on a fifth of the die's windows, drawn by a seed. After the release
run we ran the DRC check alone on the same release layouts with eight further seeds, ``signoff run
signoff/dpt.toml --only drc --seed N`` for N from 1 to 8 and the same with ``signoff/dpt-b.toml``, each
into a folder of its own. All 16 runs pass, on 69 windows of revision A and 66 of revision B each:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 706 s
     note: the deck ran on 69 of the die's 345 windows; --seed draws others

The draws overlap. We counted the windows that the nine draws reach together by the centre of each
window's GDS on the grid of 15 by 23 windows (15 by 22 on revision B), and they reach 246 of revision
A's 345 windows and 232 of revision B's 330, about 70% of each die. The markers in the rules that
stock blocks also break (34,139 to 38,200 a run) were not judged, as in every run.

Not checked
-----------

* ``signoff run --release`` was not run, because neither revision ends ``SIGNOFF PASS``. A release
  allows no open item, and the mutants check is open on both.
* The mutants check stays open at 25 of 30. Its rows in ``signoff/pending`` start with 'tool:'
  because the sign-off's proofs and RAM-pin analyses stop at fixed CPU limits of 20 s and 23 s,
  which the patience setting does not lengthen. The port-trace comparison of run record "Mutants of
  the all-modules draw" stands in. It covers the stimulus of the eleven bench runs only.
* DRC ran on 69 of the die's 345 windows of revision A and 66 of 330 of revision B in the release
  run, and on about 70% of each die over nine seeds (section DRC on further samples). The rest of
  the windows were not checked, and the markers in the rules that stock blocks also break were not
  judged.
* The SRAMs are black boxes in LVS and DRC, and their timing and power come from typical-only views,
  so every path through them, the power and the IR drop are estimates.
* Scan chains are not traced by the sign-off. The project's shift simulation covers them.
