Speed grade dpt_1g2
===================

The speed grade ``dpt_1g2`` is revision B's RTL, outline and pins closed at a
0.833 ns core clock (LAUDATION-DPT specification, section Speed grade
dpt_1g2). We measured revision B's routed layout against the grade's
constraints first, then synthesized the RTL again at the new period and laid
it out on revision B's floorplan. The third run closed every timing item of
the sign-off, so the other levers of the plan (more SLVT, moving macros and
cells along the step loop, a new SRAM clock tap, an ECO) were not needed and
were not used.

.. image:: ../doc/layout_1g2.png
   :width: 320
   :alt: Routed block, speed grade dpt_1g2

The gap at the start
--------------------

Revision B's release layout (commit ``1fb048f``, whose DEF, netlist and
parasitics commit ``d279775`` rebuilds byte for byte) under the grade's
constraints. The sign-off's figures come from
``signoff run signoff/dpt_1g2.toml -D layout=b -D tag=-gap --only slack``:

.. code-block:: text

   setup/func/SS -0.08308 ns, u_intake/u_reciprocal/stage_divisor[1][0]$_DFF_P_/QN to u_intake/u_reciprocal/stage_state[2][1]$_DFF_P_/D; 677 of
   output_setup/func/SS 0.039462 ns, u_clocking/phase_q$_DFF_P_/QN to csr_phase
   hold/func/FF 0.006344 ns, disp_tdata[80] to u_builder/skid_beat[55]$_DFFE_PP_/D
   hold/shift/FF 0.00576 ns

So revision B misses the grade by 83.1 ps at SS, as the plan estimated, and
its hold is unchanged. The classes below come from ``make grade-gap``, which
times the same layout with the layout tool's timer and the flow's own
parasitics, one corner a session, and lists every endpoint within 30 ps.
That timer reads the worst path 7 ps worse than the sign-off (-90.0 ps) and
counts 747 failing endpoints where the sign-off counts 677.

.. list-table:: Revision B's routed layout at 0.833 ns, by path class
   :header-rows: 1

   * - Class (SS setup)
     - Failing endpoints
     - Worst (ps)
     - Total negative (ps)
   * - Clip array rounding and slab crossing
     - 501
     - -86.0
     - -23,426.9
   * - Reciprocal stages
     - 73
     - -90.0
     - -4,131.8
   * - Pyramid builder
     - 108
     - -49.6
     - -2,101.7
   * - Intake, scheduler and counters
     - 41
     - -52.3
     - -981.0
   * - Queue and next address
     - 9
     - -66.5
     - -197.3
   * - Bank read (SRAM access and bank mux)
     - 6
     - -31.4
     - -112.3
   * - Ports in
     - 9
     - -15.9
     - -50.3
   * - Sort and select, ports out, ``cfg_clk``
     - 0
     - +6.9 (``csr_phase``), +13.6
     - 0
   * - All
     - 747
     - -90.0
     - -31,001.3

Setup at FF and hold at SS and FF have no failing endpoint. The nearest hold
at FF is +7.1 ps on the displacement inputs, as in revision B's own
sign-off. The clip array's multipliers and rounding and the reciprocal's
divider stages hold 77% of the failing endpoints and 89% of the total
negative slack, which is logic delay that placement cannot remove. The bank read misses by
31 ps only at the bank word register into the clip operands.

Runs
----

Each run used the flow of revision B with the grade's constraints:
revision B's outline, pins and macro places, chains stitched by placement as
in revision A, revision B's ``BUFx16f`` SLVT tree buffers and the same SRAM
clock tap. Figures at placement, the tree and global route are the flow's own
reports (``worst slack max`` and ``min``), with the grade's constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - g1: synthesis at 0.833 ns
     - g2: the same, a longer search
     - g3: the same, the longest search
   * - Synthesized cells, area with macros
     - 59,675, 17,239.5 um2
     - 58,822, 17,197.0 um2
     - 58,776, 17,189.2 um2
   * - Synthesis estimate at 0.833 ns
     - +8 ps
     - +0 ps
     - +3 ps
   * - Starting utilization (ceiling 56%)
     - **56.03%**
     - 55.74%
     - 55.70%
   * - Placement setup, ideal clocks
     - +20.8 ps
     - +18.5 ps
     - +18.1 ps
   * - After the tree and its repair: setup, hold
     - not run
     - +5.4 ps, +15.0 ps
     - +19.3 ps, +14.6 ps
   * - Global route: setup, hold
     - not run
     - +7.5 ps, +15.0 ps
     - +18.6 ps, +15.0 ps
   * - Routed, the flow's extraction: setup, hold
     - not run
     - +11.7 ps, +13.0 ps
     - +21.9 ps, +8.5 ps
   * - Sign-off setup at SS, hold at FF (functional)
     - not run
     - +34.2 ps, +12.6 ps (timing group only)
     - +30.1 ps, +11.2 ps (whole sign-off)

Revision A's netlist was synthesized at 0.943 ns. Synthesis against the
grade's period is the lever that closed the gap: at the same effort as
revision A it met 0.833 ns by its own estimate, but the scan netlist came to
10,159.8 um2 on the floorplan, 56.03% of the free area, over the ceiling of
the specification. That run stopped at placement. A longer search took
53.6 um2 off and met the period with nothing to spare by the estimate. It
reached global route with +7.5 ps, and the routed layout passed the
sign-off's whole timing group with +34.2 ps. The longest search gave a
netlist 7.8 um2 smaller again and +18.6 ps at global route, and it is the
grade. Its sign-off setup came out 4 ps below g2's, after being
11 ps above it at global route. Both routed without overflow, so we took the
run whose global route had the larger margin. The tool's notes in ``tools/``
give the options.

Where the levers went:

* SLVT: the synthesized netlist has 20.7% SLVT cells, and the flow's repair
  at the floorplan swaps most of them back to LVT under its wire-load
  estimate (10,850 Vt changes in g3), leaving 4.5% on the floorplan. The
  repairs after placement and the tree raise it to 5.8% placed and 6.2%
  final. Nothing forced more SLVT, and the 28% limit was never near.
* Placement along the step loop: the macros stand where revision B has them,
  and the cells were placed by the flow as in revision B. After g3 every
  class of the gap table has at least +21.9 ps at SS in the layout timer.
* SRAM clock tap and hold: the tap is revision B's, 60 ps ahead of the
  register tree's mean arrival. The tree and global route added 12,424 hold
  buffers (10,876 inserted with the tree and 1,543 at global route), 887 more than
  revision B's 11,537. Hold at FF improved from +6.3 ps to +11.2 ps.
* ECO: none. The routed layout had no violation to repair.

g3 by class, in the layout tool's timer on the routed layout (endpoints
within 30 ps of failing):

.. code-block:: text

   SS setup   all                                     13 endpoints under 30 ps, worst +12.5 ps
   SS setup   port out (csr_phase)                     1, +12.5
   SS setup   clip array rounding and slab crossing    8, +21.9
   SS setup   intake, scheduler and counters           4, +24.3
   SS hold    all                                      2, worst +28.4
   FF setup   none under 30 ps
   FF hold    all                                  14198, worst +8.8 (disp_tdata[85])

The layout tool's timer puts ``csr_phase`` at +12.5 ps, where the sign-off
gives it +47.3 ps. Its port budget counts from the mean clock arrival at
the port registers, and the two timers take different reference registers for
it, as the hand-off constraints of revision B already showed. The sign-off
is the judge here.

Sign-off
--------

The whole sign-off of g3, ``make signoff-record-1g2`` on commit ``d279775``
(the grade's own checks, then ``signoff run signoff/dpt_1g2.toml --record``).
Every check passes but the mutants check, which is open on its 'tool:' row,
so **the grade is not signed off**. The command took 25.6 minutes at eight
jobs and wrote the grade's first rows into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN dpt_1g2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
     ports 0 changes; pins 0 changes; outline 0 changes
   PASS  slack        42 of 42 items passed
     setup/func/SS 0.030119 ns, u_engine/u_clip/axis_crossing[2].u_axis/u_mul/product_low[8]$_DFFE_PP_/QN to u_engine/u_clip/axis_crossing[2].u_axis/midline...
     output_setup/func/SS 0.047296 ns, u_clocking/phase_q$_DFF_P_/QN to csr_phase
     setup/func/TT 0.17084 ns, leaf_ready to u_engine/u_leaf_fifo/out_data[50]$_DFFE_PP_/D
     setup/func/FF 0.21101 ns, leaf_ready to u_engine/u_leaf_fifo/out_data[50]$_DFFE_PP_/D
     hold/func/SS 0.028134 ns
     hold/func/FF 0.011235 ns, hit_data[22] to u_engine/u_hit_return/message[22]$_DFF_P_/D
     hold/shift/FF 0.010104 ns, hit_data[22] to u_engine/u_hit_return/message[22]$_DFF_P_/D
   PASS  clocks       13 of 13 items passed
     port_skew/func/SS/core_clk 0.011019 ns (at most 0.04165)
     slew/func/TT 23.958 ps (at most 60)
   PASS  ir           2 of 2 items passed
     drop/VDD 2.7031 % (at most 3), 18.9 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
     drop/VSS 2.4926 % (at most 3), 17.4 mV at sram_clock_tap_u_engine_u_queue_u_queue_1_u_macro (63.477, 43.74)
   PASS  power        3 of 3 items passed
     total 103.8 mW on the run test=workload, mode func, corner TT
     period/clk the workload test=workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   PASS  size         2 of 2 items passed
     cells 58533 cells (at most 1e+05), buffers and ties aside; 100000 planned
   PASS  drc          3 of 3 items passed
     note: the deck ran on 66 of the die's 330 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The bench runs the clock at 0.834 ns, so the power is that of a clock 0.1%
slower than the grade's. Of the 103.8 mW, 73.7 mW is in the macros, whose
assumed power the specification scales with the clock.

The mutants check draws the same 30 mutants and 20 controls as release
1.0.1's revision B and gives the same verdict on each. Only the test that
first catches a mutant differs, ``latency`` here where it was ``levels``.
The five survivors are the same (0, 3, 4, 9 and 23), and so are the lines
that make the row a 'tool:' row: every proof runs under 'prlimit --cpu=20'
(51 command files) and every RAM-pin analysis under 'prlimit --cpu=23' (9),
the five proof logs are empty, the analyses of survivors 0, 3, 4 and 9 stop
mid-search at 15 to 20 s, and survivor 23's ends 'Output 0 of miter "spread"
was asserted in frame 0'. The row ``dpt_1g2:mutants`` is therefore a 'tool:'
row, with the port-trace comparison of run record "Mutants of the
all-modules draw" standing in.

Own checks
----------

``make FLOW_VARIANT=1g2 own-checks`` on the same layout:

.. code-block:: text

   PASS utilization ceiling: 55.70% of the free core area, at most 56.00% allowed
   PASS utilization: 10473.8 um2 of cells on 18132.0 um2 of free core area is 57.8% (target 56% within 5 points)
   check_vt: PASS, SLVT 5.8% of 63586 cells, limit 28%
   check_vt: PASS, SLVT 6.2% of 76992 cells, limit 28%
   check_clocks: core_clk PASS, 14361 registers, latency 249.4 to 270.0 ps (mean 261.9), skew 20.7 ps (limit 30), insertion 270.0 ps (limit 300)
   SCAN PASS: 16 chains, up to 903 flops, 64 bits checked on each
   XCHECK PASS: 400 cycles after reset with no unknown control output

The equivalence run of the placed netlist with the RTL passed as well. Its
verdict line is in the log excerpts of ``tools/``.

The starting utilization check was seen to fail on the same floorplan with a
ceiling of 50% (``FAIL utilization ceiling: 55.70% of the free core area, at
most 50.00% allowed``). The final layout uses 11,885.5 um2 of cells, 65.5% of
the free area (revision B 64.5%).

.. list-table:: Against revision B
   :header-rows: 1

   * - Figure
     - Revision B (release 1.0.1)
     - dpt_1g2
   * - Core clock
     - 0.943 ns
     - 0.833 ns
   * - Setup at SS, TT, FF
     - +26.9, +225.5, +281.3 ps
     - +30.1, +170.8, +211.0 ps
   * - Hold at SS, FF (functional)
     - +27.2, +6.3 ps
     - +28.1, +11.2 ps
   * - ``csr_phase`` at SS against 667 ps at 0.833 ns
     - +39.5 ps (the gap run)
     - +47.3 ps
   * - Utilization: starting, placed, final
     - 55.5%, 57.5%, 64.5%
     - 55.7%, 57.8%, 65.5%
   * - SLVT, placed and final
     - 5.1%, 5.3%
     - 5.8%, 6.2%
   * - Clock skew and insertion at SS (own check)
     - 17.9 ps, 278.4 ps
     - 20.7 ps, 270.0 ps
   * - Hold buffers
     - 11,537
     - 12,424
   * - Power on the workload
     - 91.6 mW
     - 103.8 mW
   * - IR drop, VDD and VSS
     - 2.39%, 2.24%
     - 2.70%, 2.49%
   * - Synthesized cells
     - 58,622
     - 58,766

Views
-----

``make FLOW_VARIANT=1g2 views views-check`` builds the grade's GDS, abstract,
models at SS and FF, netlist, SPEF and the four delivered constraint files,
and reads them back. The abstract's 633 signal pins and both supply pins are
revision B's, shape for shape, and every delivered SDC holds each port's
slack within 0.002 ps:

.. code-block:: text

   check_views: reference: 633 pins compared ({'south': 144, 'north': 131, 'west': 292, 'east': 66}), height 214.920 um against 214.920 um, north pins moved by +0.000 um
   check_views: reference: supply pins VDD, VSS compared shape for shape
   check_views: SDC dpt_1g2_func slow: 834 port figures, largest difference 0.001 ps
   check_views: timing slow: disp_tvalid min slack -131.60 ps in the model, -128.20 ps in the block (-3.40 ps, tolerance 1 ps)
   check_views: timing fast: disp_tvalid min slack -119.05 ps in the model, -116.47 ps in the block (-2.58 ps, tolerance 1 ps)
   check_views: FAIL, 2 misses; figures of each port in build/checks/views/1g2/timing.tsv

The read-back fails on one arc: the hold arc of ``disp_tvalid`` in both models
is pessimistic against the routed block, by 3.4 ps at SS and 2.6 ps at FF,
with both timed at zero input slew. Every other port agrees within 0.31 ps.
The model's table gives the same figure when the parasitics are read before
the constraints. Written and timed without parasitics, model and block agree
exactly on this arc (fall hold 94.7 ps at SS in both), so the difference lies
in how the model writer takes the extracted wires of some net on the path.
The path runs from the input buffer, 13 um of M6 from the pin, through an
AND gate and four repair inverters, and we have not found which net it is. It stays a miss of the grade's views. The model errs on the safe
side, so a parent timed with it sees up to 3.4 ps less hold slack on that
port than the block has.

The slow model's no-load points of the register handshake outputs lay 0.86
to 1.03 ps off the routed block's timing, against 0.4 ps in revision B. The
guard that stops ``scripts/model_load_points.py`` from putting one arc's
figures into another's table allows 1.5 ps for the grade, and the models
are exact at the constraints' output loads.

Not checked
-----------

* DRC ran on 66 of the die's 330 windows, the sign-off's sample. No other
  seed was run on the grade.
* The grade was not timed inside a parent.
* The sign-off's setup at SS came out below g2's, and we did not look for
  the cause beyond the two runs.
