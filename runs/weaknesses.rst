Weaknesses of revision A
========================

Three weaknesses of revision A were taken up after its sign-off (run record "Sign-off of revision A",
commit ``059f2c8``): the clip array's pass check fired at power-up from random register contents, the
checks' make include carried the simulator's name, and the specification's power estimate no longer
matched the measured power. All runs below were made in this checkout's build folder.

Clip array check at power-up
----------------------------

With two clip lanes, ``dpt_clip`` checks that no step arrives while the second pair of children is
in the lanes (``in_valid`` and ``valid_3`` never high together). The check was guarded by ``!rst``
alone. The clip array's ``rst`` is the last register of the core reset pipeline in ``dpt_clocking``
and has no reset of its own, so at power-up it holds any value until the port reset has passed
through the synchronizer and two more flops. Until the first clock edge with ``rst`` high, the step
registers hold any value too. In the four-state simulator all of them start unknown and the guard
stays closed, which is why no earlier run saw the fault. From random two-state contents ``rst`` is
often low at the first or second clock edge, and the check fires wherever ``in_valid`` and
``valid_3`` happen to be high together.

The check now also waits for a flag, ``reset_seen``, which starts at 0 and is set at the first edge
with ``rst`` high. That edge clears the step registers of the clip array and of the engine before
it, so from the next edge on the check is exactly the one before the change. Nothing reads the flag
but the check, so synthesis removes it. Its start value holds only in simulation, and synthesis warns
about that. A ``disable iff (rst)`` would not help, because ``rst`` itself is the register that
starts at any value. A concurrent property that waits for a past reset
(``rst ##1 !rst [*1:$] |-> ...``) was tried first. It passed in the simulator, but Verilator, which
runs the sign-off's testbench, does not accept it.

``make bench-random`` runs the workload of the testbench with every register of ``dpt`` drawn at
random by a seed (``sim_random_start`` of the simulator's include) and passes only on a zero exit and
a closing ``BENCH PASS``. Its seeds, 76, 78, 90, 147, 152 and 194, are those of 1 to 200 in which the
frozen RTL failed on the clip array's check alone. It fails on the frozen RTL and passes with the
change, and ``ci`` runs it. Two self-tests run it on a small stand-in whose check trusts its
registered reset (it fails) and on one that waits for its reset (it passes).

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - With the change
   * - ``make bench-random``, six seeds
     - 6 fail, clip array check at 0.472 or 1.416 ns
     - 6 pass
   * - The same over seeds 1 to 200
     - 105 pass, clip array check fires in 29
     - 111 pass, clip array check fires in none
   * - Probe bench of ``dpt_clip`` alone, two steps in a row after reset
     - fires
     - fires
   * - ``signoff run --only design,bench`` (Verilator)
     -
     - both pass, 14 of 14 items each, ``bench_cycles`` 5,230 as before

The frozen RTL's side of the sweep ran in a worktree at ``b98d3b1``, whose RTL is that of the RTL
freeze, with ``make -k -j3 bench-random BENCH_RANDOM_SEEDS="$(seq -s ' ' 1 200)"``. The probe bench
was a scratch file and is not committed.

Netlist
~~~~~~~

``make synth`` of the changed RTL and of commit ``f44b489``, the one before the change, whose RTL is
byte for byte that of the freeze, gave the same netlist:

.. code-block:: text

   e6e9a2df7a599ee6a1069a840b96d05e52f44c6edfaefe5d35c279c2aa08d98e  build/flow/synth/a/dpt.v
   e6e9a2df7a599ee6a1069a840b96d05e52f44c6edfaefe5d35c279c2aa08d98e  frozen/build/flow/synth/a/dpt.v
   cells 58632
   registers 14449

Synthesis is deterministic here. Both sources, read from different folders, gave identical bytes,
and the changed RTL gave them again after a second run. Since the files are identical, the
equivalence checker was not run netlist against netlist. The changed RTL against the placed netlist
is proved by ``make equiv`` in ``ci`` (below).

What stays open
~~~~~~~~~~~~~~~

The sweep shows the same fault in checks of other units, which this change leaves as they are. Each
fires only at the first three clock edges (up to 2.36 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Seeds of 200 in which it fires, before and after
   * - Leaf credit range, scheduler
     - 69
   * - Leaf FIFO overrun
     - 42
   * - Records against the reserve, engine
     - 12
   * - Hand-off of a busy ray id, ray table
     - 5
   * - Overflow drop count and root child, engine
     - 1

The testbench reported its own errors in 14 of the seeds: register ports not gated while
``cfg_rst_n`` is low, read and write responses that change early, and in seed 133 a workload that
never starts. The testbench declares ``rst_n`` and ``cfg_rst_n`` low from time zero, which gives the
reset synchronizers no falling edge, so their asynchronous clear acts only at an edge of their own
clock. The register domain's clock is stopped while both resets are low, so from some starts that
domain never sees its reset. A scratch copy of the testbench that starts both resets high and drops
them at 0.1 ns removed every testbench error over the same 200 seeds, and 119 passed, the rest
failing only on the checks in the table. The testbench is not part of this change and was left as it
is.

Until those checks are guarded too, ``bench-random`` keeps to the six seeds above, and it covers the
workload test alone.

Simulator include
-----------------

``checks.mk`` included the simulator's settings from a file named after the simulator. The file is
now ``tools/sim.mk``, and the tool table and file list in ``tools/`` name it. It was added in a
commit of its own (``61f95f1``), ``checks.mk`` moved over in the next one (``3c35499``), and the old
file went in a third (``4ba4223``), so that every commit builds. ``make -n xcheck-rtl`` gives the same
commands as before.

Power of revision A
-------------------

The sign-off's per-instance power was not in this build folder, so revision A was rebuilt with
``make gds`` and ``signoff run signoff/dpt.toml --only power -j 4 --out build/signoff/power``. The
flow, constraints and sign-off settings are those of ``059f2c8``, and the netlist is the one above.
The run took 585 s and gave the total of the sign-off again:

.. code-block:: text

   PASS  power        3 of 3 items passed, 585 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeregfile_64x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=90.471

.. list-table::
   :header-rows: 1

   * - Figure of the power check
     - mW
   * - Macros
     - 65.21
   * - Registers (sequential)
     - 12.68
   * - Clock network
     - 5.75
   * - Logic (combinational)
     - 6.83
   * - Total
     - 90.47
   * - Internal, switching, leakage
     - 59.33, 8.70, 1.44

The workload window is 4,937.6 ns and its energy 446.7 nJ. The check's instance list gives each macro
2.99 mW (bank), 5.84 mW (regfile) or 3.03 mW (ray-state RAM) of Liberty power, 44.21 mW in all, of
which 42.85 mW internal, 1.29 mW leakage and 0.07 mW switching. On top of that the sign-off adds
the 21 mW that the specification assumes for the macros, which makes the 65.21 mW. The 14,449
registers draw 12.68 mW. The specification, section Power, derives these figures against the
estimate and says why they are pessimistic.

Checks after the change
-----------------------

``make ci SIGNOFF_JOBS=4`` ran on this checkout with the layout rebuilt above.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``model-test``
     - 84 tests pass, the two self-tests of ``bench-random`` among them
   * - ``xcheck``
     - RTL and netlist pass, 400 cycles after reset with no unknown control output
   * - ``bench-random``
     - 6 of 6 seeds pass
   * - ``function``
     - fails: design, bench and coverage pass, mutants open at 25 of 30 as before, and goals fails
       because the run measures no die area
   * - ``check-floorplan``, ``check-vt``
     - pass, 51.8% utilization, 6.5% SLVT
   * - ``scan-sim``
     - passes, 16 chains of up to 903 flops
   * - ``equiv``
     - the changed RTL is proved equal to the placed netlist
   * - ``early``
     - lock, placement, constrained, exceptions and sdc pass

The goals failure is not caused by this change. The die-area goal of the locked limits (frozen at
the commit before this work) names a figure that only a layout run measures, and ``function`` runs
the goals check on the RTL alone:

.. code-block:: text

   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; it has bench_build_cycles, ...

The mutant draw did not move, and the five survivors are those of the sign-off. One of them now sits
at line 287 of ``rtl/dpt_clip.sv`` instead of 275, because the guard added lines above it, so the
pending row that names line 275 is out of date.

Not checked
-----------

The netlists were compared byte for byte, not by the equivalence checker. ``bench-random`` runs one
test and six seeds, and the unit checks named above still fail from other random starts. The clip
array's own unit testbench has no make target and was not run. The power figures rest on the fake
macros' typical-only views, as in the sign-off.

Unit checks at power-up
-----------------------

The open checks of the clip array section had the same cause as the clip array's. Each was guarded
by ``!rst`` alone, and ``rst`` is the unreset last flop of the core reset pipeline, so from random
two-state contents it can be low at the first clock edges while the registers that the check reads
hold any value. The checks then fired at the first three edges (0.472, 1.416 and 2.360 ns). In seed
47, for example, the scheduler reported ``leaf credit out of range: -22`` at 0.472 ns and a credit of
-20 at the next two edges, and the credit is set to 32 by the reset that came after.

We gave each module the clip array's guard. A ``reset_seen`` flag starts at 0, is set at the first
edge with ``rst`` high, and the checks run only with ``reset_seen && !rst``. That first edge clears
what the checks read, and from the next edge on the guard is the old ``!rst``, so nothing is checked
less after reset. No other RTL line changed.

.. list-table::
   :header-rows: 1

   * - Module
     - Checks
     - Cleared by the first reset edge
   * - ``dpt_scheduler``
     - leaf credit range, a step issued with nine rays able to step
     - the credit, the ray table's states, ``blocked``
   * - ``dpt_leaf_fifo``
     - overrun
     - both pointers, and ``valid_7``, which zeroes the push count
   * - ``dpt_engine``
     - overflow drop count, second overflow, root child, records against the reserve
     - ``valid_7`` in the clip array
   * - ``dpt_ray_table``
     - hand-off of a busy ray id
     - every ray's state, and the intake's buffer flags behind the hand-off

The loaded-cycle check of the scheduler never fired in the sweep, but it sits in the same block and
reads the same unreset registers, so it is guarded too.

Sweep
~~~~~

The sweep ran ``make -k -j4 bench-random BENCH_RANDOM_SEEDS="$(seq -s ' ' 1 200)"`` with the
workload test, before the change at ``6272998`` and after it. A seed can fire several checks, so the
rows add up to more than the failing seeds.

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 200
     - Before
     - After
   * - Pass
     - 111
     - 186
   * - Leaf credit range, scheduler
     - 69
     - 0
   * - Leaf FIFO overrun
     - 42
     - 0
   * - Records against the reserve, engine
     - 12
     - 0
   * - Hand-off of a busy ray id, ray table
     - 5
     - 0
   * - Overflow drop count and root child, engine
     - 1
     - 0
   * - Testbench errors
     - 14
     - 14

After the change the same run over seeds 201 to 1000 gave 734 passes and 66 failures, each of them on
testbench errors alone. No RTL check fired in any of the 1,000 seeds.

The 14 seeds that still fail in 1 to 200 are 8, 25, 37, 47, 63, 96, 101, 105, 131, 133, 135, 155, 168
and 174. Their errors are those described above: register ports not gated while ``cfg_rst_n`` is low,
read and write responses that change before they are taken, and in seed 133 a workload that never
starts, which the testbench ends at cycle 40,019 with ``traffic did not finish``. The cause is the
testbench's reset start (both resets low from time zero), which is outside this change.

``bench-random`` now runs the 186 passing seeds and took 53 s with ``make -j3``. The 14 others are
kept as ``BENCH_RANDOM_OPEN_SEEDS``, and ``make bench-random-open`` runs them. It fails until the
testbench starts its resets high. The self-tests of the bench now also check that a stand-in whose
check waits for its reset still fails when it miscounts after reset, and that the two seed lists
split 1 to 200 between them.

Netlist
~~~~~~~

Synthesis ran on the changed RTL and on a worktree of ``6272998``, with the commands of
``make synth`` at four threads instead of the flow's eight. Both netlists are byte for byte the one
of the clip array change, which ran at eight threads:

.. code-block:: text

   e6e9a2df7a599ee6a1069a840b96d05e52f44c6edfaefe5d35c279c2aa08d98e  build/flow/synth/a/dpt.v
   e6e9a2df7a599ee6a1069a840b96d05e52f44c6edfaefe5d35c279c2aa08d98e  build/before-wt/build/flow/synth/a/dpt.v
   cells 58632
   registers 14449

Synthesis warns once for each flag that its start value is not held by cells, and removes it because
only checks read it.

Checks run
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dpt.toml --only design,bench -j 4 --out build/signoff/bench``
       (Verilator)
     - design and bench pass, 14 of 14 items each, ``bench_cycles`` 5,230 as before
   * - ``python3 -m pytest -q tests``
     - 97 pass, the four self-tests of ``bench-random`` among them
   * - ``make -j3 bench-random``
     - 186 of 186 seeds pass
   * - ``make -k -j3 bench-random-open``
     - 14 of 14 seeds fail, on testbench errors

The other tests of the testbench were not run from random starts, and the equivalence checker was
not run, because the netlist did not change. The queue's check that a row is not read
and written in one cycle has no reset guard at all, since ``dpt_queue`` has no reset input. Its two
valid inputs are cleared by the first reset edge, so it too could fire from random contents before
that edge. It did not fire in the 1,000 seeds, and it is left as it is.

Testbench reset start
~~~~~~~~~~~~~~~~~~~~~

The 14 seeds that still failed came from the testbench: it held ``rst_n`` and ``cfg_rst_n`` low from
time zero, so the synchronizers' asynchronous clear never saw a falling edge, and registers that start
random stayed so until the first clock. Both resets now start high and fall at 0.1 ns, before the
first clock edge. ``make -k -j6 bench-random`` then passes all 200 seeds, and ``bench-random`` runs
the whole sweep (the open list is gone). ``signoff run signoff/dpt.toml --only design,bench -j 4``
passes 14 of 14 items each, with ``bench_cycles`` 5,230 as before.
