Release 1.5 sign-off of revisions A, B, B1 and C, the speed grade and the derivatives
=====================================================================================

Release 1.5 is commit ``4bf82d9``. It adds the derivative ``dpt_4l``,
revision C at four clip lanes on a portrait outline of its own (run record
"Derivative dpt_4l"), and the mends of three RTL defects in revision C's
patches, which reach ``dpt_wide`` through revision C's netlist and
``dpt_4l`` through its copy of revision C's RTL (run record "RTL mends of
revision C and the derivatives"). Revisions A, B and B1 and the speed grade
are built from the same files as in release 1.4 and keep the defects.

All seven configurations were built from a clean checkout of ``4bf82d9``
with an empty ``build/`` and judged by one command:

.. code-block:: text

   make signoff-record SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=6

It builds the seven layouts one after another at eight threads each (A, B,
B1's synthesis and ECO stage, the grade, C, ``dpt_wide``, ``dpt_4l``), then
runs each configuration's own checks and its sign-off with ``--record``, two
configurations side by side at six jobs each, the derivative ``dpt_4l``
first. It ran from 06:16 to 09:23 UTC, 11,235 seconds (187 minutes), and
exited 2. For its first 23 minutes a CI run shared the machine (section CI),
and from about 07:25 the rebuild of release 1.4's layouts, the views and the
further DRC seeds ran beside it at the lowest priority.

Every configuration ends in ``SIGNOFF OPEN`` with only the mutants check
open. **None of the seven is signed off**, and ``signoff run --release`` was
not run on any of them. The exit status 2 comes from revision C's own checks
(section Own checks), not from a sign-off.

.. code-block:: text

   SIGNOFF OPEN dpt-a (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_4l (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-b1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt-c (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpt_wide (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   make[3]: *** [Makefile:156: own-checks-c] Error 1
   make[2]: *** [Makefile:147: signoff-c] Error 1
   make: *** [Makefile:117: signoff-record] Error 2

The 'tool:' rows
----------------

The run tried the 'tool:' rows of revisions A and B and the grade again, on
signoff 1.6d. Their mutants checks gave release 1.4's lines: 25 of 30, the
five proof logs of the survivors (0, 3, 4, 9 and 23) empty under ``prlimit
--cpu=20``, the RAM-pin analyses of survivors 0, 3, 4 and 9 ended under
``prlimit --cpu=23`` without a verdict (on revision A the logs of 0 and 3
are empty and those of 4 and 9 stop mid-search), and that of survivor 23
ended ``Output 0 of miter "spread" was asserted in frame 0``. The rows
stand.

Revisions A, B and B1 and the speed grade
-----------------------------------------

Their files are release 1.4's. A clean checkout of release 1.4's commit
``3d4404d`` built the four layouts again beside the release (``make
FLOW_VARIANT=a gds``, then ``b``, ``b1`` and ``1g2``), and each file below
has the same SHA-1 in both builds. The GDS files differ only in their time
stamps: ``scripts/gds_sha1.py`` zeroes the date fields of the library and
cell records and hashes the rest. Revision B takes revision A's synthesized
netlist.

.. code-block:: text

   config  file                          SHA-1 (release 1.5 = release 1.4's commit rebuilt)
   a       synthesized netlist           df31645643a61bbe0a5991723de1f107c69f4975
   a       6_final.def                   1982fc54a4f993ed816d6a24220b461db2d7f396
   a       6_final.v                     d597644a1cd6c1b59ed36daf75baf9b9a871cb17
   a       6_final.spef                  1a124ccd9fed4a0ec4748e977ecb1378b14a35ec
   a       6_final.gds, times zeroed     4ec6185df83531d1e8a996eba9114eec4c66f09f
   b       6_final.def                   c2e008bb95de9c996969a1afec03dc768d5f128d
   b       6_final.v                     d80a74cd405646e39cfd484b70f762be993edb6c
   b       6_final.spef                  1ac1d8e777eebf59f5b8b1d66761a33326ea0887
   b       6_final.gds, times zeroed     80c8074f75713b7a5800493d2c391c4d0a929ab3
   b1      synthesized netlist           511c82043665725ce9e889f6e4832fc37979f090
   b1      6_final.def                   2fc442091e3be14275aae6fa25584c8fe2a750db
   b1      6_final.v                     974ef5d4227094fed7fe06e72d86417303c1ad55
   b1      6_final.spef                  62a321b4a498c9d68b6f43c885fab04c4df304a0
   b1      6_final.gds, times zeroed     77ceec601ed2cd65600b34e33c0a9dd897e37fcc
   1g2     synthesized netlist           708881a7ea606cbc18875259b59e259b28387cc1
   1g2     6_final.def                   72e5378d0af5c59aedd779f00fd51fc53cbc6f58
   1g2     6_final.v                     8dbcd2f809ad9634ca2a8f07234ee41fccd10823
   1g2     6_final.spef                  521e541de57e23235316f924d14a07342d301fa8
   1g2     6_final.gds, times zeroed     50f18e4ad5fdca39e6143fda6fe05cd4e7b40493

Their sign-offs gave release 1.4's figures, and ``--record`` left their
rows of ``runs/signoff.csv`` unchanged: the run changed only the rows of
revision C and ``dpt_wide`` and added those of ``dpt_4l``.

These four keep the three RTL defects that revision C mends (README,
section Status): revisions A and B have frozen RTL, revision B1 is revision
B's layout changed in metal from its spares, and the grade is by its
specification revision B's RTL unchanged.

Revision C and the derivatives
------------------------------

Their layouts are new, built with the RTL mends (run record "RTL mends of
revision C and the derivatives"). Revision C's routed DEF has the SHA-256 of
the working build's on which its four further DRC seeds ran (``d66b11dc...``),
and the sign-off figures of revision C and ``dpt_4l`` agree with every
figure of the working build's whole sign-offs that run record gives. With
``--record`` the record check is not applicable, and the run wrote their new
rows of ``runs/signoff.csv``.

.. code-block:: text

   dpt-c    setup/func SS +28.3 ps, TT +254.7 ps, FF +298.6 ps; hold/func SS +9.1 ps, FF +1.8 ps; hold/shift FF +2.1 ps
   dpt-c    drop VDD 1.86 %, VSS 2.07 %; power 60.4 mW (goal at most 75), 32.6 mW in the macros, 27.7 mW in the cells
   dpt-c    cell_area_um2 11150.8 (goal at most 11500), synth_cells 57288, placed cells 68440, wire 521,486 um
   dpt-c    frozen: ports, pins, outline 0 changes against revision B's routed layout
   dpt-c    mutants 25 of 30 (survivors 0, 3, 4, 9, 25), control 18 of 20; lines 99.79 %, branches 99.46 %
   dpt_wide setup/func SS +30.2 ps, TT +214.8 ps, FF +274.5 ps; hold/func SS +10.0 ps, FF +1.6 ps; hold/shift FF +1.6 ps
   dpt_wide drop VDD 2.06 %, VSS 1.65 %; power 60.6 mW (goal at most 75), 32.7 mW in the macros, 27.9 mW in the cells
   dpt_wide cell_area_um2 11383.4 (goal at most 11500), die_area_um2 32888 (at most 32916), placed cells 68471, wire 538,905 um
   dpt_wide frozen: ports, pin_order 0 changes against revision C's routed layout
   dpt_wide mutants 25 of 30 (survivors 0, 3, 4, 9, 25), control 18 of 20; lines 99.79 %, branches 99.46 %
   dpt_4l   setup/func SS +37.8 ps, TT +197.2 ps, FF +259.9 ps; hold/func SS +18.6 ps, FF +3.2 ps; hold/shift FF +3.1 ps
   dpt_4l   drop VDD 2.07 %, VSS 1.59 %; power 74.7 mW, 41.4 mW in the macros, 33.3 mW in the cells
   dpt_4l   cell_area_um2 12429.9, synth_cells 62710, placed cells 75537, wire 587,416 um
   dpt_4l   goals: node_step_rate 1, build_cycles_per_triangle 64.778, bench_step_latency 8, bench_clip_lanes 4, die_aspect 1.6007
   dpt_4l   frozen: ports, pin_order 0 changes against revision C's routed layout
   dpt_4l   mutants 24 of 30 (survivors 0, 2, 3, 4, 9, 25), control 18 of 20; lines 100 %, branches 99.65 %

Their mutants draws and survivors are those of rows ``dpt-c:mutants``,
``dpt_wide:mutants`` and ``dpt_4l:mutants`` in ``signoff/pending``; the
statements of the survivors moved by a line or two in the mended RTL.

The hand-off views of the three layouts were written and read back from
the release's build after the run (``make views views-check`` with
``FLOW_VARIANT=c``, ``wide`` and ``4l``): revision C passed with 1,668 port
figures within 1 ps at the slow and fast corners, and each derivative with
2,502 at three corners.

Four further DRC seeds on each derivative's layout (``make drc-windows``
seeds 1 to 4) ran on the release's build beside it and after it, and found
no violation: ``dpt_4l`` 199 of its 360 windows judged, ``dpt_wide`` 177 of
345 (tallies in ``runs/drc_windows_4l_mends.rst`` and
``runs/drc_windows_wide_mends.rst``, which name the windows no seed
reached). Revision C's four seeds ran on the working build's identical
layout (177 of 330).

Own checks
----------

Every configuration's own checks ran before its sign-off. Those of
revisions A, B and B1, the grade, ``dpt_wide`` and ``dpt_4l`` passed. Those
of revision C failed on one item, the ray-state SRAM's orientation, which
is row ``floorplan-c`` of ``signoff/pending`` (run record "RTL mends of
revision C and the derivatives"); every other own check of revision C ran
and passed, since ``make own-checks-c`` runs each and fails at the end:

.. code-block:: text

   FAIL orientation u_engine/u_ray_state/u_macro: MY, pins east, 363 of the 555 connected cells beside it lie west
   FAIL: 1 failed
   make[3]: *** [Makefile:156: own-checks-c] Error 1
   make[2]: *** [Makefile:147: signoff-c] Error 1

The figures of the new layouts:

.. code-block:: text

   c     start utilization 55.57 % (ceiling 56 %), placed 57.6 %; SLVT 5.7 % placed, 6.0 % final
   c     core_clk skew 25.0 ps, insertion 259.8 ps; cfg_clk 5.4 ps, 243.9 ps; SRAM clocks 46.3 to 75.1 ps ahead (SS)
   c     hold_buffers PASS, 4692 (limit 6000); clock_gated_share PASS, 15 pins, 23.7 % of the edges on average
   c     slot-tags PASS (failed_replaced, ready_early); loaded-cycles CASES PASS, LOADED_CYCLES 4680, monitor 4680
   c     reset race PASS on the synthesized and the routed netlist, 18 run pairs each
   wide  start utilization 50.04 % (50 % within half a point), placed 51.8 %; SLVT 5.8 % placed, 6.1 % final
   wide  core_clk skew 29.5 ps, insertion 264.1 ps; cfg_clk 2.9 ps, 251.6 ps; SRAM clocks 56.4 to 79.9 ps ahead (SS)
   wide  hold_buffers PASS, 4115 (limit 6000); clock_gated_share PASS, 15 pins, 23.7 % of the edges on average
   wide  reset race PASS on the routed netlist, 18 run pairs; loop stages: three longer than revision C's with less slack
   4l    start utilization 50.22 % (50 % within half a point), placed 52.0 %; SLVT 4.6 % placed, 5.3 % final
   4l    core_clk skew 26.9 ps, insertion 266.0 ps; cfg_clk 5.3 ps, 262.1 ps; SRAM clocks 63.6 to 84.0 ps ahead (SS)
   4l    hold_buffers PASS, 5106 (limit 6000); clock_gated_share PASS, 15 pins, 44.3 % of the edges on average
   4l    16 scan chains of 977 to 978 flops; loop stages: five longer than revision C's with less slack at placement
   4l    step stalls: with nine or more traversing, no step lost except to the held link (stall, leaf_hold runs)
   4l    slot-tags PASS; loaded-cycles CASES PASS, LOADED_CYCLES 2405, monitor 2405
   4l    reset race PASS on the synthesized and the routed netlist, 18 run pairs each

The loop-stage tables of ``dpt_wide`` and ``dpt_4l`` against the mended
revision C are in run record "RTL mends of revision C and the derivatives".

CI
--

CI (``.ci/run`` from a clean checkout, with an empty ``HOME`` and only the
system's own ``PATH``) stopped at its first step on ``4bf82d9``: the system's
``python3`` refused ``pip install`` for pytest and docutils, since Debian
marks its Python as externally managed. Commit ``9e3a815`` installs Debian's
``python3-pytest`` and ``python3-docutils`` there, and a clean run of it
passed in 1,406 seconds (23.4 minutes) with the release beside it on the
machine.

A clean run of commit ``f7bdecc``, which adds the release's figures, pictures
and document patches to ``9e3a815``, passed in 1,219 seconds (20.3 minutes),
with two DRC seeds of ``dpt_wide`` running beside it. Later commits change
only documents: the README, run records, the pending list's reasons and
``dpt_wide``'s integration figures in revision C's document patch.

Earlier attempts
----------------

The first attempt ran four sign-offs side by side and ran out of memory (run
record "Release 1.5, first attempt"). A second ran the same command as above
from a clean checkout of ``561ed48``, whose build inputs are those of
``4bf82d9``, and was cut off with its machine after about two hours and forty minutes, while the
sign-off of ``dpt_wide`` was still running. Revisions A, B, B1 and C, the
grade and ``dpt_4l`` had ended in ``SIGNOFF OPEN`` with only the mutants
check open. Its build folder was lost with the machine, and no figure of it
is used here.
