Sign-off of revision A
======================

The layout of run record "Revision A at the freeze outline" went through the whole sign-off with
``signoff run signoff/dpt.toml -j 8 --record`` from a clean checkout of commit ``059f2c8``. It took 30
minutes and ended in ``SIGNOFF OPEN``: 26 checks passed, two stayed open on the pending list
(mutants and IR drop), and six had nothing to judge. The block is not signed off.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, placed cells, cell area
     - 58,622, 70,840, 11,151 um2
   * - Worst setup slack, functional mode
     - +30.7 ps (SS), +91.6 ps (TT), +108.5 ps (FF)
   * - Worst hold slack, functional mode
     - +16.2 ps (SS), +10.5 ps (TT), +4.5 ps (FF)
   * - Worst slack, shift mode
     - setup +3,931 ps (SS), hold +4.5 ps (FF)
   * - Clock latency, skew, slew
     - 272.6 ps at SS, 21.3 ps, 26.5 ps
   * - Skew of port registers
     - 11.6 ps
   * - Power on the workload
     - 90.5 mW, of which 65.2 mW in the macros (estimate)
   * - Static IR drop, bump array
     - 7.93% (55.5 mV on VSS), open
   * - Router violations, judged DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.5%
   * - Mutants caught, all and control draws
     - 25 of 30 (83.3%), 18 of 20 (90%)
   * - Node step rate, build cycles per triangle, step latency
     - 1.0, 64.7, 9

What is open
------------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1792 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  ir           0 of 2 items passed, 1692 s
           fail drop/VDD: 5.3133 % (at most 3), 37.2 mV at u_engine/u_queue/u_queue_2/u_macro (95.278, 32.016)
           fail drop/VSS: 7.933 % (at most 3), 55.5 mV at u_engine/u_queue/u_queue_0/u_macro (62.554, 32.016)

**mutants.** The five survivors of the draw over all modules were each worked through against the RTL
and the testbench. None changes a port for any input that we found: a term of the height rounding
that needs a reciprocal exponent of 27 or more (the largest is 16), one bit of the bank read word on
its hold path, which a step uses only after a fresh read, the queue data for positions 3 and 7, which
are never write-enabled (a SAT check of the write enable, mask and data confirmed it), idle rewrites
of an unchanged record by the reciprocal unit, and a queue regfile read enable whose extra reads are
never captured. The sign-off could not prove them equivalent, so they count as survivors and the
check stays open at 25 of 30, one short of the bar.

**ir.** The drop is measured from the bump array of the integration notes, fed as points on the M9
straps under each 16 um pad. Both worst points are the nodes on which the analysis puts a regfile's
whole current, at the macro's centre. That current is 7.35 mW a regfile, 5.85 mW of the fake view's
Liberty power on top of the 1.5 mW that the specification assumes. Read from the check's own voltage
file, the cells drop at most 15.1 mV on VDD (2.2%) and 26.0 mV on VSS (3.7%). The VSS figure is
worst south of the queue regfiles, which lie 25 um or more from the nearest VSS bump row, so that rail
misses 3% even without the macro nodes. The pending rows start with 'tool:' for the macro node, and
the VSS rail stays open on its own account.

Not checked
-----------

DRC ran on 69 of the die's 345 windows, and three more samples of 69
(``--only drc --seed 2``, 3 and 4) passed on the same layout. The 36,094 markers of the 16 rules that stock blocks also
break were not judged. The SRAMs are black boxes in LVS and DRC, and their timing and power come from
typical-only views, so every path through them, the power and the IR drop are estimates. The block is
flat, so there is no hierarchy to time flat. Scan chains are not traced by the sign-off; the project's
shift simulation covers them.
