Release 1.3 sign-off of revisions A, B, B1 and C and the speed grade
====================================================================

Release 1.3 is commit ``61011d3``. It adds revision C, the full-mask stepping
with register map version 2 and gated SRAM clocks on revision B's outline
(run record "Revision C"), and settles two items of release 1.2: revision
B1's equivalence and the four-state run on the routed netlists. Revisions A,
B and B1 and the speed grade are built from the same files as in release
1.2.

All five configurations were built from a clean checkout of ``61011d3``
with an empty ``build/`` and judged by one ``make signoff-record`` at eight
jobs: revision A, B, B1, the grade and then revision C, each to GDS with its
own checks and its sign-off with ``--record``. The whole command took 165.5
minutes and exited 2, because revision C's own checks stopped at the
four-state run on its RTL, whose file list had no model of the ``ICGx5``
cell (``no module ... named ICGx5_ASAP7_75t_L``). Commit ``7ddcaf9`` adds
the kit's cell models to that list. The own checks that the stop left out
(the four-state runs on RTL, synthesized and routed netlists, our
equivalence run and the hold-buffer count) then ran on a working build whose
synthesized netlist, DEF, routed netlist and SPEF equal the release's byte
for byte, and passed. Each configuration ends in ``SIGNOFF OPEN`` with only
the mutants check open. **None of the five is signed off**, and ``signoff
run --release`` was not run on any of them.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-c (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Revisions A, B and B1 and the grade
-----------------------------------

Their routed DEF, netlists and parasitics are those of a working build made
in the same session from the release 1.2 scripts (revision B1's from
revision B's layout before any change to the tree's hooks), byte for byte,
and every recorded figure of revisions A and B and the grade in
``runs/signoff.csv`` came out as committed. The one changed row is revision
B1's ``synth_cells``, 58,525 in place of 58,667, because its ``files.synth``
is now the synthesis of the patched RTL with revision A's operators (run
record "Revision B1", section Equivalence). With it the sign-off's equiv
check passes on revision B1, 14,451 of 14,451 registers, and its pending row
is gone. Revision B1's layout and its other figures are release 1.2's.

.. code-block:: text

   dpt-a    setup/func/SS 0.038494 ns, TT 0.22761 ns, FF 0.2862 ns; hold/func/SS 0.027122 ns, FF 0.006648 ns, hold/shift/FF 0.006013 ns
   dpt-b    setup/func/SS 0.033441 ns, TT 0.21888 ns, FF 0.27631 ns; hold/func/SS 0.018035 ns, FF 0.007768 ns, hold/shift/FF 0.007756 ns
   dpt-b1   setup/func/SS 0.033441 ns, TT 0.2186 ns, FF 0.27607 ns; hold/func/SS 0.018035 ns, FF 0.007753 ns, hold/shift/FF 0.007731 ns
   dpt-b1   PASS  equiv  6 of 6 items passed, 562 s
   dpt_1g2  setup/func/SS 0.030119 ns, TT 0.17084 ns, FF 0.21101 ns; hold/func/SS 0.028134 ns, FF 0.011235 ns, hold/shift/FF 0.010104 ns

The four-state run on every routed netlist is in run record "Four-state
reset run on the final netlists". The mutants check gives release 1.2's
verdicts on all four (run record "Mutants of the all-modules draw", section
Signoff 1.6d); the rows of revisions A and B and the grade stay 'tool:'
rows, and revision B1's is now a plain listed miss.

Revision C
----------

.. code-block:: text

   dpt-c    frozen: ports, pins and outline against revision B's routed layout, 0 changes
   dpt-c    setup/func/SS 0.036298 ns, TT 0.23006 ns, FF 0.28489 ns; hold/func/SS 0.012909 ns, FF 0.002191 ns, hold/shift/FF 0.002191 ns
   dpt-c    drop/VDD 1.3339 %, drop/VSS 1.4306 %; total 59.6 mW, 32.6 mW of it in the macros, cell_power_mw 26.97
   dpt-c    cell_area_um2 11043.9 (goal at most 11500), power_mw 59.57 (goal at most 75)
   own      PASS utilization ceiling: 55.55% of the free core area, at most 56.00% allowed
   own      PASS utilization: 10430.2 um2 of cells on 18132.0 um2 of free core area is 57.5% (placed)
   own      check_vt: PASS, SLVT 4.9% of 63048 cells (placed), 5.2% of 67972 cells (final)
   own      check_clocks: core_clk skew 21.5 ps, insertion 269.0 ps; cfg_clk skew 3.1 ps, insertion 258.6 ps
   own      SCAN PASS: 16 chains, up to 903 flops, 64 bits checked on each
   own      clock_gated_share: PASS, 15 SRAM clock pins, 23.7% of the edges on average
   working  XCHECK PASS on the RTL, the synthesized and the routed netlist; equivalence run passed
   working  hold_buffers: PASS, 3598 hold buffers of 145932 cells, 251.4 um2, limit 6000

The run renewed ``runs/signoff.csv`` with revision C's rows. Its views, the
SRAM clock arrivals at FF and twenty-four further DRC seeds ran on the working
build's identical layout (run record "Revision C").
