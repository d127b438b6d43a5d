Release 1.4 sign-off of revisions A, B, B1 and C, the speed grade and the derivative
====================================================================================

Release 1.4 is commit ``3d4404d``. It adds the derivative ``dpt_wide``,
revision C's synthesized netlist laid out again on a landscape outline of
229.392 x 143.370 um (run record "Derivative dpt_wide"). Revisions A, B, B1
and C and the speed grade are built from the same files as in release 1.3.

Before the release, revision C's own checks ran once from an empty build
folder in a clean checkout of ``1f26140`` (``make own-checks-c``, 4 minutes
40 seconds): synthesis, the flow to GDS and every own check passed, the
four-state run on the RTL included, with 3,598 hold buffers as in release
1.3. No file list or rule of revision C leans on a file that only a working
build has.

All six configurations were built from a clean checkout of ``3d4404d``
with an empty ``build/`` and judged by one ``make signoff-record`` at eight
jobs: revisions A, B, B1, the grade, revision C and then the derivative, each
to GDS with its own checks and its sign-off with ``--record``. The whole
command took 217 minutes and exited 0. CI ran on the same commit from a
clean checkout beside it and passed in 1,337 seconds.

Each configuration ends in ``SIGNOFF OPEN`` with only the mutants check
open. **None of the six is signed off**, and ``signoff run --release`` was
not run on any of them.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-c (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_wide (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The run tried the 'tool:' rows of revisions A and B and the grade again.
Their mutants checks gave release 1.3's lines: the five proof logs empty
under ``prlimit --cpu=20``, and the RAM-pin analysis of survivor 23 ending
``Output 0 of miter "spread" was asserted in frame 0``. The rows stand.

Revisions A, B, B1 and C and the speed grade
--------------------------------------------

Their synthesized netlists, routed DEF, routed netlists and SPEF are byte
for byte those of the working build that matched release 1.3 (SHA-1 of each
compared), and the run left their rows of ``runs/signoff.csv`` unchanged:
the only change to that file is the derivative's new rows.

The derivative
--------------

.. code-block:: text

   dpt_wide setup/func/SS 0.041751 ns, TT 0.20049 ns, FF 0.26641 ns; hold/func/SS 0.01372 ns, FF 0.001883 ns, hold/shift/FF 0.001883 ns
   dpt_wide drop/VDD 1.8603 %, drop/VSS 1.9501 %; total 60.5 mW, 32.7 mW of it in the macros, cell_power_mw 27.87
   dpt_wide cell_area_um2 11458.5 (goal at most 11500), power_mw 60.53 (goal at most 75), die_area_um2 32888 (at most 32916)
   dpt_wide frozen: ports 0 changes, pin_order 0 changes against revision C's routed layout
   own      PASS utilization: 10070.8 um2 of cells on 20132.9 um2 of free core area is 50.0% (target 50% within 0.5 points)
   own      check_clocks: core_clk skew 23.3 ps, insertion 265.3 ps; cfg_clk skew 4.2 ps, insertion 262.8 ps (SS)
   own      hold_buffers: PASS, 4218 hold buffers of 151138 cells, 287.0 um2, limit 6000
   own      clock_gated_share: PASS, 15 SRAM clock pins, 23.7% of the edges on average

The derivative's views and twenty-four further DRC seeds ran on the working
build, whose DEF, routed netlist and SPEF equal the release's byte for byte
(run record "Derivative dpt_wide").
