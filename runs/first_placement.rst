First synthesis and placement of the RTL
========================================

These runs took the RTL through synthesis, floorplan, power grid, scan flop swap and placement at the
real clock, at both lane counts. Timing is at the slow corner with 5% OCV, 28 ps of setup and 8 ps of
hold uncertainty and ideal clocks, so hold figures are before any repair. At placement the overflow
column is the placer's final density overflow.

Outline
-------

The plan sized the core for 7,000 um2 of cells. Synthesis at four lanes gave 9,453 um2, and the scan
swap adds 0.073 um2 to each of the 14,704 flops (``DFFHQNx1`` to ``SDFHx1``), so the scan netlist holds
10,525 um2. At 50% of the free area that needs 21,050 um2 free, plus 11,163 um2 for the macros with their
halos, a core of 32,213 um2. With the 1.6:1 die and a 2.16 um core margin this is 141.10 um by
228.42 um, and ``CORE_WIDTH`` is set to that. An earlier state of the RTL had been placed at 144.72 um.

Placement adds about 420 um2 of buffers, so the check reads 52.0% on the placed design.

Lane count
----------

The same RTL at both lane counts:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells after synthesis
     - Registers
     - Cells placed
     - Cell area placed (um2)
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - 4
     - 61,976
     - 14,710
     - 67,064
     - 10,948
     - +51.1
     - 0
   * - 2
     - 58,070
     - 14,447
     - 63,536
     - 10,438
     - -17.5
     - -349.9

Registers are most of the design at both counts, so two lanes save only 6% of the cells, and they are
slower. At both counts the worst paths end at ``u_engine/u_clip/u_child_0/exit``. Both counts are
above the planned 50,000 cells, four lanes by 34% and two by 27%. SLVT cells are 12.3% of the four-lane
netlist and 8.4% of the placed design.

T-max regfile orientation
-------------------------

On an earlier state of the RTL the t-max regfile was placed MY, with its pins east like the ray-state
SRAM above it. The floorplan check failed it:

.. code-block:: text

   FAIL orientation u_engine/u_tmax/u_macro: MY, pins east, its 215 connected cells lie west on average

The write side (hit port registers, address and data) sits between the macro and the hit pins on the
west edge, while only 16 bits of read data go east to the clip array. We turned it to R0. The check now
counts only the connected cells level with a macro, and later runs pass with 167 of the 177 cells beside
it on the west.

Pins
----

The first placements put each pin's centre on the die edge, so half of its shape lay outside the die.
The floorplan check now holds pin shapes to the die and failed 633 of the 635 pins of such a placement.
Pins are now set in by half their length, and every later run passes.

Synthesis margins
-----------------

Two settings of the synthesis script came from these runs. Synthesis first missed ``csr_phase`` by
71 ps, because it charged the clock tree's depth to the output, while the budget counts from the mean
arrival at the registers. A clock latency of zero for synthesis removed that. Synthesis also got a late
derate of 10%, 5% above the layout's. On the same RTL and a 144.72 um core:

.. list-table::
   :header-rows: 1

   * - Synthesis derate
     - Cells placed
     - Cell area placed (um2)
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - 5%
     - 67,237
     - 10,925
     - +13.3
     - -9.4
   * - 10%
     - 68,158
     - 10,939
     - +17.0
     - -5.7

The gain is small and costs 0.1% of area, so it is kept. On the earlier RTL, before its counters were
changed, placement missed by 58.7 ps on ``u_engine/cnt_loaded_cycles[31]``, through a chain of 18 OR
gates after the buffered fan-out of ``u_engine/u_scheduler/loaded_step``.

Not checked
-----------

Hold misses are all at SRAM inputs (``u_engine/u_ray_state/u_macro/wd_in[67]`` at -10.2 ps). They wait
for the clock tree, which hangs the SRAM clock pins ahead of the registers. Scan chains are not stitched
yet. Each scan input takes its own flop's output, so shift paths are not timed. Routing, the clock tree
and the static drop have not run.
