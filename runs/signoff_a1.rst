First sign-off of revision A
============================

The layout of the first route of revision A (two clip lanes, 70,946 cells) went through the whole
sign-off with ``signoff run signoff/dpt.toml -j 8``. It took 63 minutes and ended in
``SIGNOFF FAIL``: 24 checks passed, five failed, and five had nothing to judge. Timing, clocks,
electrical rules, routing, LVS, crossings, equivalence with the synthesized netlist and with the RTL,
power, IR drop and the throughput goals all passed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, cell area
     - 70,946, 11,187 um2 (61.1% of the core with macros and taps)
   * - Worst setup slack, functional mode
     - +35.4 ps (SS), +101.3 ps (TT), +115.9 ps (FF)
   * - Worst hold slack, functional mode
     - +15.4 ps (SS), +10.3 ps (TT), +4.4 ps (FF)
   * - Worst slack, shift mode
     - setup +3,965 ps (SS), hold +4.4 ps (FF)
   * - Clock latency, skew, slew
     - 284 ps at SS, 29.0 ps, 26.9 ps
   * - Skew of port registers from the mean
     - 14.0 ps
   * - Power on the workload
     - 90.1 mW, of which 65.2 mW in the macros (estimate)
   * - Static IR drop
     - 1.51% (10.6 mV)
   * - Router violations
     - 0
   * - Node step rate, build cycles per triangle, step latency
     - 1.0, 64.7, 9

The power and the drop rest on the macros' typical-only views and their stated power, so both are
estimates. The macros draw three times the plan's 21 mW, which comes from the Liberty internal power
of the fakeram views on top of the specification's figures.

What failed
-----------

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 105 s
           fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output": csr_bresp[0], csr_bresp[1], csr_rresp[0], csr_rresp[1], leaf_data[56] and 7 more
           fail unread_input: 200 unread inputs not listed under [[allow]] what = "unread_input": csr_araddr[0], csr_araddr[1], csr_awaddr[0], csr_awaddr[1], csr_wdata[11] and 195 more
   FAIL  drc          3 of 4 items passed, 2794 s
           fail rule/M6.W.2: 34 of 'Max. vertical width of M6 : 640nm' at (97.50, 29.90) in dpt, (98.70, 32.60) in dpt, (97.50, 35.30) in dpt and 31 more; stock blocks have none
   FAIL  gatesim      18 of 22 items passed, 2728 s
           fail synth/test=reset_cfg: fails from seed1, seed2, seed3, ones: BENCH FAIL (9 errors), after: ERROR reset_cfg: ray 48 never ended (cycle 1657)
           fail synth/test=rebuild: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR rebuild: ray 31 never ended (cycle 1505)
           fail final/test=reset_cfg: fails from seed1: BENCH FAIL (9 errors), after: ERROR reset_cfg: ray 48 never ended (cycle 1657)
           fail final/test=rebuild: fails from seed1, seed3, ones: BENCH FAIL, after: ERROR rebuild: ray 31 never ended (cycle 1505)
   ERROR mutants      0 of 1 items passed, 2677 s
           error run: with no mutant on, run test=reset_cfg of dpt_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (9 errors), after: ERROR reset_cfg: ray 48 never ended (cycle 1657)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpt-a: run once with --record, and commit it

**structure.** The constant outputs and unread inputs are fields that the specification fixes or
ignores: every AXI4-Lite response is OKAY, bits 63:56 of a leaf record are zero, the register
addresses are word-aligned, no writable register has bits above 10, and the ray, hit and displacement
words have ignored bits. Each group now has an ``[[allow]]`` entry with that reason. The lockup latch
was listed before the run and passed.

**drc.** Every marker lies on a via stack of the macro grids, where an M5 strap of an SRAM meets an M8
strap. The stack spans the 0.8 um width of the M8 strap, so its M6 pad is 0.8 um tall, above the
deck's 0.64 um limit. The flow's own router check does not look at supply stacks, and the 42,448
markers of the 17 rules that stock blocks break too were not judged. The stack now has at most four
rows of cuts (``-max_rows 4``), which leaves M6 pads under 0.3 um.

**gatesim and mutants.** The testbench passes on the RTL in Verilator, but ``reset_cfg`` fails on the
RTL as Yosys reads it, on the synthesized netlist and on the final netlist, and ``rebuild`` fails on
both netlists from random and all-ones starts. In both runs rays never end (rays 48 to 55 after the
register reset, ray 31 in the rebuild). The failure is the same before and after layout, so it lies in
the RTL or the testbench and not in the layout. Because the mutants check needs a clean run first, it
did not draw any mutants.

**record.** There is no row for ``dpt-a`` in ``runs/signoff.csv`` yet. It is written by a whole run with
``--record`` once the layout is the one to keep.

After the run
-------------

The layout was rebuilt with the grid fix, on the RTL as it then stood (58,632 cells after synthesis,
70,807 placed, +20.3 ps of setup and +4.6 ps of hold after extraction), and the structure check was
given its ``[[allow]]`` entries. Both checks were then run again on their own:

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run
     - After the fixes
   * - structure
     - 12 constant outputs, 200 unread inputs
     - passed, with 12 constant outputs and 200 unread inputs listed
   * - drc
     - 34 markers of M6.W.2 in 72 windows
     - passed in the same 72 windows

Not checked
-----------

The sign-off does not trace the scan chains, and no shift simulation has run on
``scan_chains.tsv`` yet. DRC ran on 72 of the die's 360 windows. The SRAMs are black boxes in LVS and
DRC, and their timing and power come from typical-only views.
