Derivative dpt_4l
=================

The derivative ``dpt_4l`` is revision C at four clip lanes, the full-rate
part (the derivative's specification, section Derivative dpt_4l). Its RTL is
revision C's with the patches in ``derivative_4l``: ``CLIP_LANES`` defaults
to 4 and the leaf FIFO holds 48 records. It has its own synthesis, design
file and portrait outline, and revision C's flow settings apart from the
outline, two tree and hold settings and the port buffers put back after the
tree's repair. Figures below come from the whole sign-off of the
derivative's layout in a working build (``make signoff-4l`` on commit
``05b9d9b``, whose flow and RTL are those of ``ad4eab1``) unless a paragraph
names another run. That layout was later replaced: revision C's RTL mends
reach the derivative through its copy, and release 1.5 laid it out again and
judged it with them (run records "RTL mends of revision C and the
derivatives" and "Release 1.5 sign-off of revisions A, B, B1 and C, the
speed grade and the derivatives"). The picture below is of the new layout.

The derivative ends its whole sign-off with 28 checks passed, the mutants
check open (24 of 30, section Mutants below) and the record check failing
only because ``runs/signoff.csv`` had no rows for it then: those come from a
run with ``--record``, which release 1.5 was. It is not signed off.

.. code-block:: text

   SIGNOFF FAIL dpt_4l (not signed off): 28 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpt_4l: run once with --record, and commit it
   goals: node_step_rate 1, build_cycles_per_triangle 64.778, bench_step_latency 8, bench_clip_lanes 4, die_aspect 1.6007
   frozen: ports 0 changes, pin_order 0 changes, against revision C's routed layout

.. image:: ../doc/layout_4l.png
   :width: 320
   :alt: Routed block, derivative dpt_4l as laid out with the RTL mends in release 1.5

Function at four lanes
----------------------

The first run of the sign-off's design and bench checks on the patched copy
(``make function-4l``) passed all twelve runs at four lanes with the
locked goals met, before any layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 410 s
   figures: bench_loaded_cycles=2382 bench_loaded_steps=2382 bench_clip_lanes=4 bench_build_cycles=583 bench_build_triangles=9 bench_cycles=2804 bench_step_latency=8

So no run at four lanes called for an RTL change beyond the two of the
patch. PARAMS reads four lanes and an eight-cycle loop, which the csr run
accepts. The workload takes 2,804 cycles against revision C's 5,230, with a
step issued in each of its 2,382 loaded cycles (revision C: 2,313 steps in
4,626 loaded cycles). The build takes 64.8 cycles a triangle (at most 65).
In the whole sign-off the bench covers 100% of the lines and 99.6% of the
branches (564 of 566), and the gate-level runs pass on the synthesized and
the final netlist.

.. list-table:: Bench figures (revision C's from release 1.4)
   :header-rows: 1

   * - Figure
     - Revision C (two lanes)
     - dpt_4l
     - Goal
   * - ``bench_clip_lanes``
     - 2
     - 4
     - 4
   * - Steps in loaded cycles, loaded cycles
     - 2,313 of 4,626
     - 2,382 of 2,382
     - ``node_step_rate`` at least 1.0
   * - ``node_step_rate``
     - 1.0 (at 4/2 cycles a step)
     - 1.0
     - at least 1.0
   * - ``bench_step_latency``
     - 9
     - 8
     - at most 9
   * - Build cycles a triangle
     - 64.7
     - 64.8
     - at most 65
   * - Workload cycles
     - 5,230
     - 2,804
     -

Missed steps
~~~~~~~~~~~~

A monitor bound into the engine (``tb/step_stalls.sv``, ``make
step-stalls FLOW_VARIANT=4l``) counts the cycles in which nine or more rays
are traversing and no step issues, and splits them by cause: rays held for
leaf credit while the FIFO holds more than 8 records that the link has not
taken (the link limits), rays held for credit with the FIFO nearly empty
(credit held by steps in flight, which a shallow FIFO causes), and nine rays
able to step with no step, which the loop never allows. With 48 entries:

.. code-block:: text

   Run        Cycles  Traversing >= 9  No step  Link (FIFO > 8)  In flight (FIFO <= 8)  Nine able  Unknown
   workload     2766             2405        0                0                      0          0        0
   levels        776              202        0                0                      0          0        0
   stall        2884             1721     1308             1308                      0          0        0
   leaf_hold    3264             1575     1340             1340                      0          0        0
   hits         1594              114        0                0                      0          0        0

The ``stall`` and ``leaf_hold`` runs hold ``leaf_ready`` low or hold the link
for long stretches on purpose, and every cycle they lose waits on records
that the link has not taken. The same runs on a scratch copy with 32 entries
lose steps to credit held in flight, 13 on the workload, 2 on ``levels``, 20
on ``stall`` and 3 on ``leaf_hold``, and the workload's loaded cycles fall
from 2,405 to 2,330 in that count, as the design review's finding F2 says.
The own checks run this target on every sign-off of the derivative, and it
fails on a cycle with nine rays able to step and none issued.

Unit benches
~~~~~~~~~~~~

``make unit-benches-4l`` runs the five unit benches on the derivative's
copy at four lanes. The builder, clip (4,000 random, 4,000 traversal, 4,000
exact and 1,952 corner steps), intake and reciprocal benches pass. The
engine bench runs its full-load phase at four lanes with a step in every
loaded cycle and then fails on its own check after the core reset:

.. code-block:: text

   full load: 8078 steps, 6743 loaded cycles, 6743 loaded steps, 7098 leaves, 0 restarts
   FAIL 35762000: core reset frees every id and empties the leaf port
   234390 passed, 1 failed

The bench raises ``core_run`` and reads ``hit_ready`` in the same time step,
and ``hit_ready`` follows ``core_run`` through a continuous assignment, so
the check reads the value before the update. It fails the same way on the
unpatched RTL and on revision C's copy at both lane counts, so it is a race
in the bench, which is locked, and not a fault of the four-lane RTL. It is a
listed miss, and the target stays apart from the own checks that a sign-off
runs.

Four-state and scan
~~~~~~~~~~~~~~~~~~~

The four-state reset run passes on the RTL at four lanes, the synthesized
netlist and the routed netlist (ten control outputs judged, none unknown in
400 cycles after reset). The shift simulation passes through the 16 chains
of 975 to 976 flops, 64 bits on each.

Synthesis and size
------------------

Synthesis takes revision C's settings (``-effort high``) and SRAM clock
gates on the derivative's copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-lane trial (run record "First synthesis and placement of the RTL")
     - Revision C (release 1.4)
     - dpt_4l
   * - Cells synthesized (registers)
     - 61,976 (14,710)
     - 57,632 (14,450)
     - 62,381 (15,616)
   * - Cells placed
     - 67,064
     - 63,048
     - 68,026
   * - Cells final
     -
     - 67,972
     - 75,214
   * - Cell area placed
     - 10,948 um2
     - 10,426 um2
     - 11,354.9 um2
   * - Cell area final (sign-off)
     -
     - 11,043.9 um2
     - 12,380.0 um2

Against revision C the netlist has 8.2% more cells and 1,166 more
registers: 896 of them are the FIFO's 16 new entries of 56 bits, and the
rest the second pair of clip lanes. The trial of the first synthesis had 32
FIFO entries and an earlier state of the RTL without revision B1's and C's
changes. ``equiv`` proves the final netlist against the derivative's own
synthesis, and ``rtl`` passes against its patched RTL. The project's own
proof of the placed netlist against the patched RTL passes too.

Outline
-------

The scan netlist and spares on a first floorplan hold 10,985.8 um2 (793
spare cells of 80.9 um2 among them). ``flow/floorplan.py --cell-area
10985.8`` sizes the core for half of the free area at 1.6:1, with the width
rounded up to whole sites and the height to whole rows: core 143.100 x
231.66 um (2,650 sites, 858 rows), die 147.42 x 235.98 um, 34,788.2 um2,
height over width 1.6007. The free area is 21,987.2 um2, and the check
holds the starting utilization within half a point of 50%:

.. code-block:: text

   NOTE spare cells: 793 cells of 80.9 um2, counted in the utilization
   PASS utilization: 10985.8 um2 of cells on 21987.2 um2 of free core area is 50.0% (target 50% within 0.5 points)
   PASS utilization ceiling: 49.96% of the free core area, at most 50.50% allowed

The width and height are goals of ``signoff/dpt_4l.toml``, and the locked
aspect goal reads 1.6007. The plan expected about 145.6 x 232.9 um from
about 10,560 um2 of cells; the measured netlist is 4% larger.

Floorplan and congestion
------------------------

The macros stand as on revision A, scaled to the die. The extra 21 um of
height over revision C falls between the bank row and the queue row, 91.6
um against 70.5 um, where the clip array, sort and select sit.

The congestion map at global route (``make congestion FLOW_VARIANT=4l``)
routes the database again with the flow's layers and adjustment and draws
the use of each gcell. Its table gives the gcells under each group of logic.
Synthesis flattens the design, so a register keeps its module's name and
each gate joins the register whose data cone it lies in.

.. image:: ../doc/congestion_4l.png
   :width: 320
   :alt: Routing congestion at global route, derivative dpt_4l

.. list-table:: Routing use of the gcells under each group at global route, percent of what detailed routing can fill
   :header-rows: 1

   * - Cells of
     - Revision C: cells, gcells
     - Mean, 95th percentile, highest
     - Gcells at 90% or more
     - dpt_4l: cells, gcells
     - Mean, 95th percentile, highest
     - Gcells at 90% or more
   * - clip array, sort and select
     - 17,534, 10,073
     - 60.9, 77.8, 100.0
     - 0.2%
     - 20,662, 12,172
     - 62.2, 78.4, 94.3
     - 0.1%
   * - bank mux and write buffers
     - 8,303, 5,784
     - 65.2, 83.8, 97.2
     - 1.1%
     - 8,366, 5,757
     - 68.5, 88.6, 97.1
     - 3.1%
   * - rest of the engine
     - 20,675, 14,505
     - 60.9, 75.0, 97.2
     - 0.1%
     - 21,972, 15,677
     - 61.5, 77.8, 97.1
     - 0.2%
   * - the rest
     - 21,257, 14,393
     - 60.8, 82.9, 100.0
     - 1.1%
     - 23,208, 16,252
     - 59.8, 80.6, 100.0
     - 0.8%
   * - whole die, macros included
     - 67,769, 94,627
     - 65.9, 91.4, 100.0
     - 7.5%
     - 74,208, 106,812
     - 64.0, 91.4, 100.0
     - 6.2%

The global route of the routed layout ends with 30 gcell edges over the
adjusted capacity by 30 tracks, all with free tracks, and none short of
tracks (revision C: 10). The detailed route ends with no violation.

The bank mux is the busiest logic, as on revision C, at the mouths of the
bank channels and under the bank row. The four-lane array has 19% more
cells than revision C's two-lane one, spread over 21% more gcells, and its
use grows by about one point on average. No gcell is over 100%, and the
global route ends with no gcell edge short of tracks. We therefore kept the
12 um bank channels and left the whole middle of the die to the array, with
no blockage or fence of its own, and routed.

Loop stages at placement
------------------------

``make loop-distances FLOW_VARIANT=4l`` gives each loop stage's longest
placed path and the worst slack, against revision C's placement. Three
stages come out longer with less slack:

.. list-table:: Longest path (um) and worst slack (ps) at placement
   :header-rows: 1

   * - Stage
     - Revision C
     - dpt_4l
     - dpt_4l with the bank row 21 um lower (trial)
   * - Issue: macro addresses and enables
     - 175.2 um, 202.0 ps
     - 232.5 um, 168.2 ps
     - 219.3 um, 196.8 ps
   * - Next: queue write
     - 77.9 um, 189.6 ps
     - 114.1 um, 152.5 ps
     - 173.8 um, 161.2 ps
   * - Next: next address
     - 122.7 um, 122.0 ps
     - 132.9 um, 118.3 ps
     - 121.5 um, 106.9 ps
   * - Operands
     - 131.1 um, 96.9 ps
     - 112.5 um, 76.6 ps
     - 179.0 um, 56.4 ps
   * - Multiply and scale (cycle 4)
     - 99.9 um, 22.5 ps
     - 108.1 um, 28.3 ps
     - 118.4 um, 25.5 ps

The taller die puts the bank row farther from the issue registers in the
middle, and the four-lane array spreads the select registers farther from
the queue files in the south row. We tried one floorplan change: the bank
row 21 um lower, with the extra height in the builder's band under the
north pins, which brings the gap between banks and queue files back to
revision C's. The issue paths shortened and the next address met revision C,
but the array was squeezed, the operands and queue writes lengthened, and
three stages were still longer with less slack, so the trial was dropped.
The three stages keep over 118 ps of slack at placement and are listed here
as longer than revision C's; the stage that binds the loop is the multiply
and scale, inside the array.

Clock tree
----------

Revision C's tree (clusters of at most 30 sinks) left the routed registers
38.3 ps apart at SS, over the plan's 30 ps, with the builder and bank write
buffers at the north edge latest and the clip array earliest:

.. code-block:: text

   check_clocks: core_clk FAIL, 15527 registers, latency 230.2 to 268.5 ps (mean 247.1), skew 38.3 ps (limit 30), insertion 268.5 ps (limit 300)

The tree builder reported 19.3 ps at the tree and up to 19.1 ps more from
routing. Bounding each sink cluster's span, as on ``dpt_wide``, took the
north and south branches closer together:

.. list-table:: Routed register clock at SS (own check), one layout each
   :header-rows: 1

   * - Largest sink cluster span
     - Skew
     - Insertion
     - Hold buffers
   * - none (revision C's setting)
     - 38.3 ps
     - 268.5 ps
     - 5,076
   * - 40 um
     - 32.5 ps
     - 287.8 ps
     - 5,276
   * - 30 um
     - 31.5 ps
     - 261.9 ps
     - 5,902
   * - 25 um
     - 30.6 ps
     - 253.9 ps
     - 5,021
   * - 20 um (kept)
     - 22.6 ps
     - 298.2 ps
     - 5,368

Only 20 um meets the 30 ps, and it leaves 1.8 ps of the 300 ps insertion
limit. The flow repeats this layout exactly, so the figure holds, but the
margin is thin. The sign-off's own clock check passes, with the registers
at the ports within 8.4 ps of the mean arrival.

Hold and the hold ECO
---------------------

On the first routed layout the sign-off missed hold at FF on 42 input
paths, the hit and stream inputs into registers that the tree clocks late:

.. code-block:: text

   fail hold/func/FF: -0.005858 ns (at least 0), hit_data[15] to u_engine/u_hit_return/message[15]$_DFF_P_/D; 42 of 32449 endpoints miss, by 0.06557 ns in all

The hold ECO measured these paths with the port budgets counted from the
registers' mean clock arrival as it stood before routing. It now sources
the functional constraints again on the routed tree, as the final report and
the sign-off do, which left one path at -0.23 ps. The ECO times both
corners in one session, where the reference register is a compromise
between their means, while the sign-off takes at FF the register nearest
that corner's own mean; on this path the two differed by 3.3 ps. With the
ECO's margin raised from 3 to 5 ps every hold path met. Both settings are
the derivative's own, and revision C's and ``dpt_wide``'s layouts are
unchanged.

Timing by stage
---------------

``make timing-classes FLOW_VARIANT=4l`` lists every endpoint within 30 ps of
failing at SS and FF on the routed layout, by the loop-distance table's
stages and the classes outside the loop (the layout tool's timer, each
corner in a session of its own).

.. list-table:: Worst slack by stage and class, own timer on the routed layouts (ps)
   :header-rows: 1

   * - Stage or class
     - Revision C, setup at SS
     - dpt_4l, setup at SS
   * - Multiply 1 (cycle 3)
     - +31.2
     - +38.9
   * - Multiply and scale (cycle 4)
     - +36.6
     - +39.2
   * - Intervals (cycle 5)
     - +37.8
     - +49.2
   * - Operands (cycle 2)
     - +58.7
     - +77.1
   * - Read: cycle 1 to cycle 2 registers
     - +77.1
     - +63.1
   * - Next: queue write
     - +84.0
     - +88.9
   * - Next: next address
     - over 150
     - +101.8
   * - Issue: macro addresses and enables
     - +145.5
     - +136.5
   * - pyramid builder (outside the loop)
     - +25.6
     - +40.4
   * - port out (``csr_phase``)
     - +20.7
     - +37.7
   * - all paths, hold at FF
     - +3.0
     - +3.9

Every stage and class meets at both corners. Setup at FF is over 89 ps on
every path in both layouts.

The multiply-and-scale stage (cycle 4) meets in its own cycle with +39.2 ps
at SS, from a product register to ``midline_entry`` in an axis crossing, so
the eight-cycle loop stands without the fallback. The first multiply
(cycle 3) is the tightest loop stage, at +38.9 ps. The sign-off gives setup +45.5 ps at SS, +94.2 ps at TT and
+107.5 ps at FF, and hold +13.4 ps at SS and +2.4 ps at FF (+2.5 ps in the
shift mode), over all paths.

Recorded figures
----------------

.. list-table:: Whole sign-off of each layout; own checks marked
   :header-rows: 1

   * - Figure
     - Revision C (release 1.4)
     - dpt_4l
   * - Power on the workload, total
     - 59.6 mW
     - 74.5 mW
   * - in the macros
     - 32.6 mW
     - 41.4 mW
   * - in the cells (clock 8.8, sequential 14.7, combinational 9.5, leakage 1.6 mW on dpt_4l)
     - 27.0 mW
     - 33.0 mW
   * - Workload energy
     -
     - 197.1 nJ in 2,647 ns
   * - Cell area, final
     - 11,043.9 um2
     - 12,380.0 um2
   * - SLVT share, placed and final (own check)
     - 4.9%, 5.2%
     - 4.8%, 6.0%
   * - SRAM clock edges that the gates pass, mean of the 15 pins (own check)
     - 23.7%
     - 44.3%
   * - SRAM clocks ahead of the registers' mean, SS and FF (own check)
     - 52.8 to 86.4 ps at SS
     - 61.2 to 80.7 ps at SS, 44.6 to 59.1 ps at FF
   * - Hold buffers (own check)
     - 3,598
     - 5,368 (at most 6,000)
   * - Wire length
     - 518,142 um
     - 571,864 um
   * - Static IR drop, VDD and VSS
     - 1.33%, 1.43% (revision B's bumps)
     - 1.63%, 1.50% (the array laid over this die)

Power rises by 14.9 mW. The macros take 8.8 mW of it: at one step a cycle
the loop reads a bank, the ray-state SRAM and the t-max file in every loaded
cycle, and their clock gates pass 44.3% of the clock's edges on average
against 23.7% on revision C (87.0% at the ray-state, t-max and queue read
clocks, 27 to 31% at the banks). The cells take 6.0 mW more, in the second
pair of clip lanes, the deeper FIFO and the higher toggle rate of the loop.
The workload ends in 2,647 ns, so the energy of the same work is lower than
at two lanes, where it took nearly twice the cycles. The macro power rests
on the fake views' typical figures and the specification's assumption, so
power and IR drop are estimates.

Mutants
-------

The sign-off's mutants check catches 24 of the 30 mutants of the all draw
(85% needed) and 18 of 20 of the control draw. Five survivors are revision
C's: 0 (``dpt_clip.sv:287``), 3 (``dpt_banks.sv:223``), 4
(``dpt_queue.sv:45``), 9 (``dpt_reciprocal.sv:90``) and 25 (``scan_en``
inverted at the SE pin of ``u_queue_0``'s read clock gate). Survivor 2 is
new: bit 35 of ray 3's ``row_position`` in the ray table inverted at its
flop (``dpt_ray_table.sv:122``).

We applied the six changes by hand to a scratch copy of the four-lane RTL,
behind a plusarg, and ran the twelve bench runs at ``+seed=1``, 2 and 3 on
it and on an unchanged copy, with every output of ``dpt`` traced in every
cycle. A deliberately visible change (``leaf_data[0]`` inverted) changed
1,162,062 of 1,178,592 lines and failed all 36 runs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Internal effect
     - Output lines that differ
   * - 0
     - none, the largest height exponent in a step is 12
     - 0 of 73,107
   * - 2
     - bit 35 is bit 2 of the ray's restart time, used only by a restart
       step; only the ``overflow`` run reads it while it matters, and there
       ray 40 restarts at 932 instead of 928 and ends three steps early
     - 411 of 73,107, all in ``overflow``, which fails on its STEPS count
   * - 3
     - the held node word loses bit 69 between loads; only error steps with
       mask 0 see it
     - 0 of 73,107
   * - 4
     - none, offset 3 is never enabled at position 5
     - 0 of 73,107
   * - 9
     - extra record writes, one of which changes a record after the core
       reset of ``reset_core`` for four cycles before its own feed
     - 0 of 73,107
   * - 25
     - 45,276 extra read clock edges at ``u_queue_0`` with its read enable low
     - 0 of 73,107

Under our simulator the bench catches survivor 2 at every ``+seed``, but the
retire delays of the locked bench follow the simulator's own seed, not the
bench's, and under the sign-off's simulator the overflow run takes 2,306
cycles against our 2,304 and the flipped bit lands on the harmless restart
only. With our simulator's seeds 2 to 9 the change is caught at seed 7
alone. A bench that aimed an overflow case at ray id 3, or drew the retire
delays from its own seed, would catch it; the bench is locked, so the check
stays open with a plain row ``dpt_4l:mutants``.

DRC on further samples
----------------------

Six seeds of the sign-off's DRC (``make drc-windows
DRC_WINDOW_CONFIG=signoff/dpt_4l.toml DRC_WINDOW_NAME=4l
DRC_WINDOW_SEEDS="1 2 3 4 5 6"``) judged 72 windows each on the final GDS,
with no violation, and together reached 228 of the die's 360 windows. The
last seed added 12 new windows. The 132 windows that no seed reached are
named in the generated tally "DRC window coverage" of the derivative,
written by ``scripts/drc_windows.py`` and kept with the run records, and
were not checked; the tally fails while any window is unreached, as it
should. Two of the six seeds ran beside the first release attempt on the
same GDS and DEF (the tally holds every run to one SHA-256 of each).

Views
-----

``make views views-check FLOW_VARIANT=4l`` writes the abstract, the timing
models at SS, TT and FF, the constraints of each mode at each corner, the
GDS, netlist and SPEF, and reads them back. On the final routed layout the
read-back passes:

.. code-block:: text

   check_views: PASS, 2502 port figures at fast and slow and typical within 1 ps; figures of each port in build/checks/views/4l/timing.tsv

There is no earlier abstract of the derivative, so the pins are held to the
netlist and the routed layout only.

What failed or went unchecked
-----------------------------

* Mutants: 24 of 30, one short of the bar more than revision C (section
  Mutants).
* The engine unit bench fails on its own race after the core reset, on every
  RTL (section Unit benches).
* Three loop stages are longer than revision C's with less slack at
  placement, and one floorplan change did not fix them (section Loop stages
  at placement).
* The clock insertion at SS is 298.2 ps against the plan's 300 ps.
* DRC: 132 of the 360 windows were not reached by any seed (section DRC on
  further samples).
* The layout of this record has no rows in ``runs/signoff.csv``. Release
  1.5 judged the derivative's layout with the RTL mends from a clean
  checkout and recorded its rows (run record "Release 1.5 sign-off of
  revisions A, B, B1 and C, the speed grade and the derivatives").
* The leaf FIFO's head is read with a row index that synthesis sees reach
  past the twelfth row (``SV-276``); the row pointer wraps at 11, so the
  value is never used, and the proofs pass.

CI
--

CI runs the derivative's function checks at four lanes (``make
function-4l``: lock, design and the twelve bench runs). With its early
layout check as well (``make early-4l``), a clean run of commit ``ad4eab1``
with nothing beside it took 27 minutes 31 seconds, over the 25 minutes
allowed for it, so the early check was left out. A clean run of commit
``05b9d9b`` without it took 21 minutes 50 seconds, with the derivative's
sign-off and DRC seeds running beside it for most of that time, and a
clean run of commit ``299ab4f`` with nothing beside it passed in 20 minutes
6 seconds.
