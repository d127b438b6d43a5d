RTL freeze
==========

The RTL of LAUDATION-DPT is frozen at commit ``1100729`` ("Hold the ray and stream enables off until
the register domain has run once"), with ``CLIP_LANES`` at 2. No file under ``rtl/`` has changed
since. From here on an RTL change needs a reason from a sign-off report, a review finding or a failing
test, and that reason goes in its commit message.

The freeze rests on these results on the frozen RTL:

* every testbench run passes in Verilator and in the four-state simulator, with 99% of lines and
  branches covered;
* the synthesized and the routed netlists pass the same runs from random and all-ones starts
  (sign-off check ``gatesim``);
* placed timing at the slow corner meets the clock (run record "Revision A at the freeze outline"), so no path calls for an
  RTL change;
* the review findings R1 to R11 and C1 to C6 are fixed in the RTL or the interface rules
  (LAUDATION-DPT design review).

Outline at freeze
-----------------

The outline is fixed with the RTL. The scan netlist of the frozen RTL holds 10,072 um2 of standard
cells, and 50% starting utilization of the free area (core less macros, halos and channel blockages)
gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 143.424
     - 229.500
     - 32,916
   * - Core
     - 139.104
     - 225.180
     - 31,323

The pin positions are those of the run record "Revision A at the freeze outline". In revision B the west, east and south pins keep
their coordinates and the north pins keep their order.
