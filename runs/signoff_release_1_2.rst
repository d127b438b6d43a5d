Release 1.2 sign-off of revisions A, B and B1 and the speed grade
==================================================================

Release 1.2 is commit ``923ef06``. It adds spare cells to revision B's base,
and revision B1, a metal-only change on that base for version 2 of the
register map (run record "Revision B1"). Revision A and the speed grade are
built from the same files as in release 1.1.

All four configurations were built from a clean checkout of ``923ef06``
with an empty ``build/`` and judged by one ``make signoff-record`` at eight
jobs: revision A to GDS, its own checks and its sign-off with ``--record``,
then revision B, then revision B1 (the patches applied, the patched RTL
synthesized, the ECO stage on revision B's routed database, B1's own checks
and its sign-off), then the grade. The whole command took 149.4 minutes and exited 0. Each configuration ends in ``SIGNOFF OPEN``. **None of the four is
signed off**, and ``signoff run --release`` was not run on any of them.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b1 (not signed off): 27 passed; open: mutants, equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The run renewed the rows of ``runs/signoff.csv``. Those of revision A and
the grade came out as committed, so only revision B's rows changed (spares,
new timing) and revision B1's rows are new. Revision A's and the grade's
synthesized netlists, routed DEF, netlists and parasitics are release 1.1's
byte for byte, and their GDS files equal release 1.1's with the date fields
of the GDS records blanked (a one-off comparison of the record streams, not
a committed check; it tells revision A's GDS from revision B's).

Revision A and the grade
------------------------

Every figure matches release 1.1 (run record "Release 1.1 sign-off of
revisions A and B and the speed grade") to the last digit:

.. code-block:: text

   dpt-a    setup/func/SS 0.038494 ns, TT 0.22761 ns, FF 0.2862 ns; hold/func/SS 0.027122 ns, FF 0.006648 ns, hold/shift/FF 0.006013 ns
   dpt-a    drop/VDD 2.4216 %, drop/VSS 2.1646 %; total 91.3 mW
   dpt_1g2  setup/func/SS 0.030119 ns, TT 0.17084 ns, FF 0.21101 ns; hold/func/SS 0.028134 ns, FF 0.011235 ns, hold/shift/FF 0.010104 ns
   dpt_1g2  output_setup/func/SS 0.047296 ns (csr_phase); drop/VDD 2.7031 %, drop/VSS 2.4926 %

Revision B on its new base
--------------------------

.. code-block:: text

   dpt-b    frozen: logic, ports and pin_order against revision A, 94 changes allowed by frozen.except (spare_*)
   dpt-b    setup/func/SS 0.033441 ns, u_intake/u_reciprocal/stage_divisor_3[0][0]$_DFF_P_/QN to u_intake/u_reciprocal/stage_state[1][11]$_DFF_P_/D
   dpt-b    setup/func/TT 0.21888 ns, FF 0.27631 ns; hold/func/SS 0.018035 ns, FF 0.007768 ns, hold/shift/FF 0.007756 ns
   dpt-b    drop/VDD 2.3854 %, drop/VSS 2.247 %; total 91.7 mW, 65.2 mW of it in the macros
   own      PASS utilization ceiling: 55.89% of the free core area, at most 56.00% allowed
   own      PASS utilization: 10499.8 um2 of cells on 18132.0 um2 of free core area is 57.9% (placed)
   own      check_vt: PASS, SLVT 6.3% of 64320 cells (placed), 5.4% of 77365 cells (final)
   own      check_clocks: core_clk skew 22.0 ps, insertion 280.1 ps; cfg_clk skew 3.5 ps, insertion 267.4 ps
   own      SCAN PASS: 16 chains; XCHECK PASS on the RTL and the netlist; equivalence run passed

Revision B1
-----------

.. code-block:: text

   dpt-b1   frozen: base_layers, ports, pins, outline 0 changes; M6, M7, M8, M9, V5, V6, V7, V8 0 changes
   dpt-b1   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0; nets_rerouted 37
   dpt-b1   setup/func/SS 0.033441 ns, TT 0.2186 ns, FF 0.27607 ns; hold/func/SS 0.018035 ns, FF 0.007753 ns, hold/shift/FF 0.007731 ns
   dpt-b1   drop/VDD 2.3854 %, drop/VSS 2.247 %; total 91.7 mW
   dpt-b1   rtl: 14072 of 14451 registers' next states proved equal to the RTL, the rest on random cycles
   dpt-b1   equiv: 1 of 14451 registers' next states are undecided: u_engine.u_scheduler.loaded_step
   dpt-b1   bench 15 of 15, gatesim 24 of 24, coverage 99.794 % lines, 99.463 % branches
   own      check_vt: PASS, SLVT 5.4% of 77365 cells; cfg_clk 90 registers, skew 3.5 ps; SCAN PASS; XCHECK PASS
   own      eco_paths: worst hold through the change +47.1 ps (FF), worst setup +272.8 ps (SS)

Revision B1's timing is revision B's to a fraction of a picosecond. The
equivalence miss and its cause are in run record "Revision B1", section
Equivalence.

Mutants
-------

Revision B1's mutants check ran on the patched RTL and testbench. Its draw
follows release 1.1's, shifted by the patched RTL: the mutant of the unused
read of the kit's register file (``dpt_regfile.sv:13``, ``u_engine.valid_0``
stuck at 1 at ``ren_in`` of ``u_queue_1``) is number 24 here (23 in release
1.1), and the control draw's second survivor, ``cnt_loaded_cycles[22]``
stuck at 0, sits at ``dpt_engine.sv:787`` as number 109 (line 785, number
108), since the patch adds two lines ahead of it. The survivors are the same five
mutants at the same statements, 0, 3, 4, 9 and 24, with 25 of 30 caught
(control 18 of 20, survivors 90 and 109). The proofs again run under
'prlimit --cpu=20' (51 command files) and 'prlimit --cpu=23' (9), the
survivors' proof logs are empty, and survivor 24's analysis ends 'Output 0
of miter "spread" was asserted in frame 0'. So ``dpt-b1:mutants`` is a
'tool:' row like those of the other three. No survivor touches the change,
so the patched bench's new run gave no better test to write.

Views
-----

The views of revision B and B1 were built and read back in the working
build (``make views views-check FLOW_VARIANT=b1``, then ``make views-check
FLOW_VARIANT=b``), from routed DEF and netlists equal to the release's
byte for byte:

.. code-block:: text

   b1:  check_views: reference: 633 pins compared, north pins moved by +0.000 um; supply pins VDD, VSS compared shape for shape
   b1:  check_views: PASS, 1668 port figures at fast and slow within 1 ps
   b:   check_views: PASS, 1668 port figures at fast and slow within 1 ps

DRC on further samples
----------------------

Thirty further seeds (``make drc-windows``, that is ``signoff run
signoff/dpt-b1.toml --only drc --seed N`` for N = 1 to 30, two at a time)
ran on revision B1's layout in the working build, whose routed DEF is the
release's byte for byte and whose GDS equals it with the dates blanked. All
thirty pass with no judged marker. ``scripts/drc_windows.py`` places each
window by its routing vias and counts 284 of the die's 330 windows judged at
least once (86%). The seeds reach windows over the SRAM macros far less often
than the others, so more seeds add little: the last ten added 12 windows. We
stopped there, and these 46 windows (column and row on the 15 x 22 grid of
10 um windows from the south-west corner) were judged by no seed:

.. code-block:: text

   c03r02 c02r04 c03r04 c02r05 c03r05 c04r05 c04r06 c02r07
   c03r07 c02r08 c02r09 c03r09 c04r09 c02r12 c03r12 c07r12
   c08r12 c11r12 c06r13 c07r13 c08r13 c11r13 c03r14 c07r14
   c11r14 c00r15 c03r15 c06r15 c08r15 c11r15 c03r16 c06r16
   c07r16 c08r16 c11r16 c03r17 c06r17 c07r17 c11r17 c03r18
   c06r18 c08r18 c03r19 c06r19 c07r19 c08r19

Most lie over the SRAM macros, in both halves of the die, or beside
them. They were not checked.
