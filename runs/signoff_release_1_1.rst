Release 1.1 sign-off of revisions A and B and the speed grade
=============================================================

Release 1.1 is commit ``8bed036``. It adds the speed grade ``dpt_1g2``
(run record "Speed grade dpt_1g2") and changes nothing that revisions A and B
are built from: their RTL, constraints, flow settings and layouts are those
of release 1.0.1.

All three configurations were built from a clean checkout of ``8bed036``
with an empty ``build/`` and judged by one ``make signoff-record`` at eight
jobs: revision A to GDS, its own checks and ``signoff run signoff/dpt.toml
--record``, then revision B, then the grade, each the same way. The whole
command took 96.4 minutes and exited 0. Each configuration ends in
``SIGNOFF OPEN`` with only the mutants check open, so **neither revision nor
the grade is signed off**, and ``signoff run --release`` was not run on any
of them.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the rows of all three configurations to ``runs/signoff.csv``.
They came out the same as the rows already committed (release 1.0.1's for
the revisions, and the grade's from ``make signoff-record-1g2`` on
``d279775``), so the file did not change. The routed DEF, netlist and
parasitics of revisions A and B are release 1.0.1's byte for byte, and the
grade's are those of the run in run record "Speed grade dpt_1g2"; the GDS
files differ only in their time stamps.

Revisions A and B
-----------------

Every figure matches release 1.0.1 (run record "Release 1.0.1 sign-off of
revisions A and B") to the last digit:

.. code-block:: text

   dpt-a  setup/func/SS 0.038494 ns, u_engine/u_clip/round_min_4[0]$_DFFE_PP_/QN to u_engine/u_clip/slab_crossing[1].u_slab/exit[8]$_DFFE_PP_/D
   dpt-a  hold/func/FF 0.006648 ns, hold/shift/FF 0.006013 ns
   dpt-a  drop/VDD 2.4216 %, drop/VSS 2.1646 %; total 91.3 mW
   dpt-b  frozen: logic 0 changes, ports 0 changes, pin_order 0 changes
   dpt-b  setup/func/SS 0.02692 ns, u_intake/u_reciprocal/stage_divisor[1][0]$_DFF_P_/QN to u_intake/u_reciprocal/stage_state[2][1]$_DFF_P_/D
   dpt-b  hold/func/FF 0.006344 ns, hold/shift/FF 0.00576 ns
   dpt-b  drop/VDD 2.386 %, drop/VSS 2.2447 %; total 91.55 mW

Both mutants checks give 25 of 30 (control 18 of 20) with the same five
survivors as before, on their 'tool:' rows.

Speed grade dpt_1g2
-------------------

The grade's figures are those of run g3 in run record "Speed grade
dpt_1g2", to the last digit:

.. code-block:: text

   PASS  frozen       ports 0 changes; pins 0 changes; outline 0 changes
   PASS  slack        setup/func/SS 0.030119 ns, u_engine/u_clip/axis_crossing[2].u_axis/u_mul/product_low[8]$_DFFE_PP_/QN to ...midline...
                      output_setup/func/SS 0.047296 ns, u_clocking/phase_q$_DFF_P_/QN to csr_phase
                      hold/func/FF 0.011235 ns, hold/shift/FF 0.010104 ns, hit_data[22] to u_engine/u_hit_return/message[22]$_DFF_P_/D
   PASS  ir           drop/VDD 2.7031 % (at most 3), drop/VSS 2.4926 % (at most 3)
   PASS  power        total 103.8 mW on the run test=workload, mode func, corner TT
   PASS  goals        die_area_um2 30825 (at most 30825)
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught; control: 90 %, 18 of 20 caught

The survivors are again 0, 3, 4, 9 and 23, the 60 command files again carry
'prlimit --cpu=20' (51) and 'prlimit --cpu=23' (9), and survivor 23's
analysis again ends 'Output 0 of miter "spread" was asserted in frame 0'.
The grade's own checks, run by the same command, pass:

.. code-block:: text

   PASS utilization ceiling: 55.70% of the free core area, at most 56.00% allowed
   check_vt: PASS, SLVT 5.8% of 63586 cells, limit 28%
   check_vt: PASS, SLVT 6.2% of 76992 cells, limit 28%
   check_clocks: core_clk PASS, 14361 registers, latency 249.4 to 270.0 ps (mean 261.9), skew 20.7 ps (limit 30), insertion 270.0 ps (limit 300)
   SCAN PASS: 16 chains, up to 903 flops, 64 bits checked on each
   XCHECK PASS: 400 cycles after reset with no unknown control output

The equivalence run of the placed netlist with the RTL passed as well. Its
verdict line is in the log excerpts of ``tools/``.

Views
-----

``make views views-check`` in the release checkout, after the sign-off.
Revision A's views read back on ``8bed036``. On that commit the same step
for revision B recursed and stopped ("Cannot fork"): the rule that builds
revision B's abstract for the grade's read-back also took the place of
revision B's own abstract rule. Commit ``d40498b`` gives that rule to the
grade alone and changes nothing else, and the views of revision B and the
grade were built and read back on it in the same checkout, from the same
routed databases.

.. code-block:: text

   a:   check_views: PASS, 1668 port figures at fast and slow within 1 ps
   b:   check_views: PASS, 1668 port figures at fast and slow within 1 ps
   1g2: check_views: timing slow: disp_tvalid min slack -131.60 ps in the model, -128.20 ps in the block (-3.40 ps, tolerance 1 ps)
   1g2: check_views: timing fast: disp_tvalid min slack -119.05 ps in the model, -116.47 ps in the block (-2.58 ps, tolerance 1 ps)
   1g2: check_views: FAIL, 2 misses

The grade's read-back fails on the one arc described in run record "Speed
grade dpt_1g2", section Views. Its pins, supply pins and delivered
constraints pass, as there.

DRC on further samples
----------------------

Eight more seeds (``signoff run signoff/dpt_1g2.toml --only drc --seed N``,
N = 1 to 8) ran on the grade's layout in the working build, whose routed DEF
is the release's byte for byte. All eight pass. Counted by window centre on
the die's 15 x 22 grid, the release run and the eight seeds together judged
233 of the 330 windows (71%). The rest was not checked.
