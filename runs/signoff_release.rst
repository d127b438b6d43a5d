Release sign-off of revisions A and B
=====================================

Both revisions were built from a clean checkout of commit 0a370f0 with an empty ``build/`` and judged
by ``make signoff-record``: revision A to GDS, the project's own checks, ``signoff run
signoff/dpt.toml --record``, then revision B to GDS, its own checks, and ``signoff run
signoff/dpt-b.toml --record``, all at eight jobs. Each ends in ``SIGNOFF OPEN`` with only the mutants
check open, so neither revision is signed off.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Revision A
----------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 529 s
     setup/func/SS 0.038494 ns, u_engine/u_clip/round_min_4[0]$_DFFE_PP_/QN to u_engine/u_clip/slab_crossing[1].u_slab/exit[8]$_DFFE_PP_/D
     hold/func/FF 0.006648 ns, hit_data[2] to u_engine/u_hit_return/message[2]$_DFF_P_/D
     hold/shift/FF 0.006013 ns, hit_data[2] to u_engine/u_hit_return/message[2]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 1454 s
     drop/VDD 2.4216 % (at most 3), 17 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
     drop/VSS 2.1646 % (at most 3), 15.2 mV at u_engine/u_tmax/u_macro (24.484, 32.016)
   PASS  electrical   13 of 13 items passed, 526 s
   PASS  drc          3 of 3 items passed, 1520 s
     note: the deck ran on 69 of the die's 345 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 1668 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
     die_area_um2 32916 (at most 32916)

Revision B
----------

.. code-block:: text

   PASS  frozen       3 of 3 items passed
     logic 0 changes; ports 0 changes; pin_order 0 changes
   PASS  slack        42 of 42 items passed
     setup/func/SS 0.02692 ns, u_intake/u_reciprocal/stage_divisor[1][0]$_DFF_P_/QN to u_intake/u_reciprocal/stage_state[2][1]$_DFF_P_/D
     hold/func/FF 0.006344 ns, disp_tdata[80] to u_builder/skid_beat[55]$_DFFE_PP_/D
     hold/shift/FF 0.00576 ns, disp_tdata[80] to u_builder/skid_beat[55]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 1704 s
     drop/VDD 2.386 % (at most 3), 16.7 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
     drop/VSS 2.2447 % (at most 3), 15.7 mV at u_engine/u_tmax/u_macro (24.484, 32.016)
   PASS  drc          3 of 3 items passed, 1482 s
     note: the deck ran on 66 of the die's 330 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 1607 s
   PASS  goals        9 of 9 items passed, 0 s

The first run of revision B ended ``SIGNOFF FAIL`` on the record check alone: its pending row
``dpt-b:record`` stood for the rows that revision B did not yet have in ``runs/signoff.csv``, and the
run wrote them. With the row removed, ``signoff run signoff/dpt-b.toml -j 8 --record`` was run again on
the same layouts, and the lines above and the verdict are from that second run.

Before and after, per class
---------------------------

Revision A before is the sign-off of commit 059f2c8 (run record "Sign-off of revision A"); revision B
had no whole sign-off before this one.

.. list-table::
   :header-rows: 1

   * - Class
     - Revision A before
     - Revision A after
     - Revision B
   * - Setup at SS, functional mode
     - +30.7 ps
     - +38.5 ps
     - +26.9 ps
   * - Hold at FF, both modes
     - +4.5 ps
     - +6.0 ps
     - +5.8 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 5.31% / 7.93%, open
     - 2.42% / 2.16%
     - 2.39% / 2.24%
   * - IR drop at the cells, VDD / VSS
     - 15.1 / 26.0 mV
     - 9.7 / 11.3 mV (run ir5, same grid)
     - not read
   * - Power on the workload
     - 90.5 mW
     - 91.3 mW
     - 91.6 mW
   * - Clocks, electrical, routing, LVS, equivalence, gatesim, crossings
     - pass
     - pass
     - pass
   * - DRC (sampled windows)
     - pass, 69 of 345
     - pass, 69 of 345
     - pass, 66 of 330
   * - Coverage, lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - Mutants, all / control
     - 25 of 30 / 18 of 20, open
     - 25 of 30 / 18 of 20, open
     - 25 of 30 / 18 of 20, open
   * - Frozen against revision A
     - 
     - 
     - 0 changes
   * - Cells after routing, cell area, utilization of the free area
     - 70,840, 11,151 um2, 55.3%
     - 75,777, 11,676 um2, 57.9%
     - 76,112, 11,700 um2, 64.5%

What changed between the two runs of revision A: the queue and ``t_max`` regfiles stand on the VSS bump
columns, the power grid follows the bump array (run record "Static IR drop of revision A"), the hold
repair keeps 15 ps, ports that the placement repair left on logic get their buffer back, and the
testbench and the units' checks start correctly from random register contents (run record
"Weaknesses of revision A").

Own checks
----------

Both revisions passed the project's own checks in the same ``make`` run, ahead of the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Floorplan (utilization of the placed design, pin sides, orientations, scan chains)
     - pass, 51.7%
     - pass, 57.5%
   * - SLVT share, placed / final (limit 28%)
     - 4.8% / 4.4%
     - 5.1% / 5.3%
   * - ``core_clk`` skew and insertion at SS (limits 30 and 300 ps)
     - 25.0 ps, 286.3 ps
     - 17.9 ps, 278.4 ps
   * - Scan shift through 16 chains, four-state control outputs after reset, equivalence with the RTL
     - pass
     - pass

Not checked
-----------

* ``--release`` was not run as the release of record on either revision, because the mutants check is
  open on both. For its DRC, ``signoff run signoff/dpt.toml --release -j 3`` was run once on revision
  A's layout of the same commit in another checkout. It gave the same figures as the run above, passed
  DRC on 69 of the 345 windows (a release samples the die as an ordinary run does), and ended
  ``SIGNOFF FAIL`` on mutants, where a release allows no pending row, and on record, since that checkout
  still held the earlier rows of ``runs/signoff.csv``.
* DRC ran on 69 of the die's 345 windows of revision A and 66 of 330 of revision B, drawn by the
  sign-off's default seed; the 36,826 markers in the 16 rules that stock blocks also break were not
  judged. Earlier samples of revision A with seeds 1 to 4 are in the run record "Sign-off of revision A".
* The SRAMs are black boxes in LVS and DRC, and their timing and power come from typical-only views, so
  every path through them, the power and the IR drop are estimates.
* Scan chains are not traced by the sign-off; the project's shift simulation covers them.
