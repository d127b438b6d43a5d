Derivative dpt_wide
===================

The derivative ``dpt_wide`` is revision C's synthesized scan netlist laid
out again on a landscape outline, 1.6 times as wide east-west as it is tall,
for the GPU's compact part (revision C's specification, section Derivative
dpt_wide). Its RTL, synthesis, design file, specification, model and bench
are revision C's, and so are its flow settings apart from the outline, the
macro places, the pins, the bumps, one tree setting and the port buffers put
back after the tree's repair. Figures come from the release 1.4 run unless a
paragraph names another (run record "Release 1.4 sign-off of revisions A,
B, B1 and C, the speed grade and the derivative"). That layout was later
replaced: revision C's RTL mends changed the netlist, and release 1.5 laid
it out again and judged it; its figures are in run records "RTL mends of
revision C and the derivatives" and "Release 1.5 sign-off of revisions A, B,
B1 and C, the speed grade and the derivatives". The picture below is of the
new layout.

The derivative ends the whole sign-off in ``SIGNOFF OPEN`` with 28 checks
passed and only the mutants check open (25 of 30, section Mutants below). It
is not signed off. Its power, cell area and hold buffers meet revision C's
targets, on its routed GDS of 229.392 x 143.370 um:

.. code-block:: text

   SIGNOFF OPEN dpt_wide (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   frozen: ports 0 changes, pin_order 0 changes, against revision C's routed layout
   goals: die_area_um2 32888 (at most 32916), die width and height 229.39 and 143.37 um

.. image:: ../doc/layout_wide.png
   :width: 480
   :alt: Routed block, derivative dpt_wide as laid out with the RTL mends in release 1.5

Outline
-------

The floorplan script (``flow/floorplan.py --landscape``) sizes the core from
revision C's scan netlist and spares on its own floorplan, 10,072.1 um2, at
half of the free area, with the die 1.6 times as wide as it is tall:

.. code-block:: text

   floorplan: landscape core 225.072 x 139.050 um (515.09 rows rounded down to 515), die 229.392 x 143.370 um, 32887.9 um2; 10072.1 um2 of cells on 20132.9 um2 free is 50.03%

It rounds the rows down, because 516 rows give 33,011.9 um2, over the
32,916 um2 of the requirements, and it stops on a die over that limit. Given
10,200 um2 of cells it stopped as it should:

.. code-block:: text

   floorplan: landscape core 225.936 x 139.590 um (517.21 rows rounded down to 517), die 230.256 x 143.910 um, 33136.1 um2; ...
   floorplan: die of 33136.1 um2 is over the limit of 32916.0 um2

The spare islands fall on the derivative's own grid, 46 islands on a 12 by
7 grid of 20 um (38 points lie on macros), 61.0 um2 in all. The starting
utilization with the spares is 50.02%, which ``make
check-start-utilization FLOW_VARIANT=wide`` holds within half a point of
50%. The same check fails on revision C's floorplan, whose cells fill 55.55%
of its free area:

.. code-block:: text

   PASS utilization: 10070.8 um2 of cells on 20132.9 um2 of free core area is 50.0% (target 50% within 0.5 points)
   FAIL utilization: 10072.1 um2 of cells on 18132.0 um2 of free core area is 55.5% (target 50% within 0.5 points)

Floorplan
---------

The bank pairs flank a central column, with the ray-state SRAM at the
column's west edge facing the clip array, ``t_max`` and the four queue files
in a row along the south band, and 12 um port strips at the west and east
edges. The macro places, bands and channels are derived in the
specification's section. Three floorplans were placed and judged at
placement:

.. list-table:: Floorplan trials at placement (the layout tool's timing, slow corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Floorplan check
     - Worst setup, ``core_clk``
     - Loop stages longer with less slack
   * - inner banks facing the pairs' channels, as revision C's pairs
     - 3 fail: banks 1 and 2 have most of their cells behind them (89 of
       155, 128 of 235), ray pins outside the middle third
     - +17.5 ps
     - 4
   * - every bank facing east on the west side and west on the east side
       (taken)
     - pass
     - +21.2 ps
     - 6
   * - the same with 20 um port strips, the pairs 8 um nearer the middle
     - 1 fail: 225 of the 389 cells beside the ray-state SRAM lie behind it
     - +17.1 ps
     - 6

Revision C's placement had +18.5 ps. The first trial was also routed and
signed off in full from the working build: every check passed but mutants
and the record, with +37.5 ps of setup at SS and +2.1 ps of hold at FF. The
floorplan check failed it, so it was not kept.

The ray pins take 62 um, more than the middle third of the 143.37 um west
edge (47.8 um), so on this outline they are centred on the edge instead, and
the floorplan check holds their middle to the edge's within one pin pitch.
Given revision C's placement with the centred rule, the check failed as it
should (``ray pins: from 83.92 to 145.60 um, centred at 114.76 um, the
edge's middle at 107.46 um``).

Loop stages at placement
------------------------

``make loop-distances FLOW_VARIANT=wide`` times the placed layout of each
(the slow corner, placement wires) and takes the worst setup path to every
endpoint and from every macro to every endpoint it reaches. For each stage
of the node-step loop the table gives the longest such path and the stage's
worst path, each with its length, in revision C's placement and the
derivative's (``scripts/loop_distances.py``, lengths in um and slacks in
ps):

.. list-table:: Loop stages at placement, revision C against the derivative (make loop-distances FLOW_VARIANT=wide)
   :header-rows: 1
   :widths: 32 17 17 17 17 10

   * - Stage
     - Revision C, longest (slack)
     - Revision C, worst slack (length)
     - dpt_wide, longest (slack)
     - dpt_wide, worst slack (length)
     - Longer with less slack
   * - Issue: pyramid address from the scheduler and intake
     - 171.7 (358.5)
     - 96.0 (16.7)
     - 267.1 (166.5)
     - 50.3 (24.1)
     - yes
   * - Issue: macro addresses and enables
     - 175.2 (252.5)
     - 202.0 (159.2)
     - 195.1 (348.7)
     - 300.8 (96.3)
     -
   * - Issue: cycle 1 registers
     - 125.6 (431.0)
     - 146.7 (112.4)
     - 158.1 (445.6)
     - 178.6 (108.5)
     -
   * - Read: bank macros to node word
     - 74.8 (476.1)
     - 411.8 (6.3)
     - 130.8 (391.6)
     - 329.0 (102.7)
     - yes
   * - Read: bank mux select to node word
     - 74.5 (237.9)
     - 205.3 (65.8)
     - 47.2 (285.7)
     - 172.3 (32.2)
     -
   * - Read: ray state, t-max and queue macros
     - 97.1 (197.7)
     - 52.1 (92.5)
     - 109.9 (531.7)
     - 57.4 (99.5)
     -
   * - Read: cycle 1 to cycle 2 registers
     - 122.1 (302.6)
     - 126.9 (5.4)
     - 143.3 (371.2)
     - 99.2 (3.9)
     - yes
   * - Operands
     - 131.1 (346.5)
     - 96.9 (63.9)
     - 139.9 (479.6)
     - 87.9 (28.0)
     - yes
   * - Multiply 1
     - 129.7 (435.0)
     - 19.5 (17.5)
     - 132.7 (413.8)
     - 21.1 (36.1)
     -
   * - Multiply and scale
     - 99.9 (433.4)
     - 22.5 (50.0)
     - 96.9 (22.8)
     - 22.8 (96.9)
     -
   * - Intervals
     - 70.6 (131.4)
     - 18.3 (33.3)
     - 79.7 (31.6)
     - 26.4 (28.9)
     -
   * - Select
     - 95.5 (407.4)
     - 107.9 (38.1)
     - 83.2 (151.8)
     - 94.6 (54.5)
     -
   * - Next: queue write
     - 77.9 (379.8)
     - 189.6 (61.1)
     - 113.8 (530.3)
     - 185.5 (40.0)
     - yes
   * - Next: next address
     - 122.7 (166.1)
     - 122.0 (84.0)
     - 153.5 (112.3)
     - 69.1 (135.4)
     - yes
   * - Next: write-back, scheduler and leaf records
     - 115.6 (332.9)
     - 23.9 (29.0)
     - 125.6 (299.6)
     - 29.1 (28.8)
     -

Six stages came out longer with less slack. In four of them the stage's
worst path is short (3.9 to 40 um) and its slack is set by logic, not by
the wire: the cycle 1 to cycle 2 registers (99.2 ps over 3.9 um), the
operands (87.9 ps over 28 um), the issue stage from the scheduler (50.3 ps
over 24.1 um) and the queue write (185.5 ps over 40 um). Their longest paths
are fan-outs of valid and tag registers with 166 to 530 ps of slack. Two are
longer because of the outline:

* The bank reads run up to 130.8 um (74.8 um on revision C), because the
  outer banks stand some 80 um from the node word register in the column.
  They keep 329 ps of slack at placement.
* The next address runs 135.4 um from the clip array's output count to the
  pyramid address registers beside the east banks, with 69.1 ps of slack
  (122.0 ps over 84 um on revision C).

The plan asks for such stages to be fixed in the floorplan before routing.
Two changes were tried (the trials above), and neither shortened them: the
wider port strips brought the bank reads to 105 um and flagged three other
stages instead. They are not fixed, and this is a listed miss of the plan's
rule (design review, finding D3). The routed block meets setup with
+41.8 ps at SS in the sign-off, against revision C's +36.3 ps.

Clock tree
----------

With revision C's tree settings (sink clusters of 30) the routed tree had
32.4 ps of skew at SS, over the plan's 30 ps. The registers' latencies show
where: the west half of the die came about 16 ps later than the east half
once routed, although the tree builder had estimated 20.3 ps. Trials from the
same placement, routed and measured with ``make check-clocks-final``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree setting
     - Tree's estimate
     - Routed skew at SS
     - Insertion at SS
   * - revision C's (clusters of 30)
     - 20.3 ps
     - 32.4 ps
     - 275.2 ps
   * - a tighter skew bound (10 ps)
     - 20.3 ps, the same tree
     - not routed
     -
   * - non-default rule on every level of the clock nets
     - 20.3 ps
     - 31.7 ps
     - 273.7 ps
   * - clusters at most 30 um across
     - 14.8 ps
     - 30.8 ps
     - 263.1 ps
   * - the same with the rule on every level
     - 14.8 ps
     - 30.8 ps
     - 263.7 ps
   * - clusters at most 20 um across (taken)
     - 15.3 ps
     - 22.9 ps
     - 264.9 ps

Smaller clusters keep the leaf nets short, which is where routing added the
delay. The derivative's tree bounds each sink cluster to 20 um across
(``tools/flow.mk``).

Port buffers
------------

A partial sign-off of that layout (``--only slack,electrical,clocks,timing``)
failed one item, ``port_buffers: 1 ports meet logic with no buffer or pad
between: leaf_ready``. Placement puts a buffer beside every port pin, and
the timing repair after the tree had taken eight of them out again. On the
derivative the flow now puts them back after that repair
(``flow/scripts/port_buffers.tcl``, the same step as at placement, now in a
script of its own). The other layouts keep their buffers through the tree,
and their layouts are kept as released. With the buffers back the routed
skew is 23.3 ps at SS and 24.2 ps at FF in the working build, and the
electrical check passes.

Revision C and the derivative
-----------------------------

.. list-table:: Revision C (release 1.3, the same figures in release 1.4) against the derivative (release 1.4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision C
     - dpt_wide
     - Target
   * - Die
     - 143.424 x 214.92 um, 30,824.7 um2
     - 229.392 x 143.370 um, 32,887.9 um2
     - at most 32,916 um2
   * - Setup, functional: SS, TT, FF
     - +36.3, +230.1, +284.9 ps
     - +41.8, +200.5, +266.4 ps
     - met at SS
   * - Hold, functional: SS, FF
     - +12.9, +2.2 ps
     - +13.7, +1.9 ps
     - met
   * - Scan shift: setup at SS, hold at FF
     - +4,820.6, +2.2 ps
     - +4,811.9, +1.9 ps
     - met
   * - Power on the workload
     - 59.6 mW
     - 60.5 mW
     - at most 75 mW
   * - Macros, cells (power minus macros)
     - 32.6, 27.0 mW
     - 32.7, 27.9 mW
     - recorded
   * - Sequential, clock, combinational, leakage
     - 12.68, 7.63, 6.66, 1.48 mW
     - 12.64, 8.34, 6.89, 1.60 mW
     -
   * - Cell area
     - 11,043.9 um2
     - 11,458.5 um2
     - at most 11,500 um2
   * - Cells synthesized, placed, final
     - 57,632, 63,048, 67,972
     - 57,632, 62,858, 69,110
     -
   * - Hold buffers (``make hold-buffers``)
     - 3,598 (251.4 um2)
     - 4,218 (287.0 um2)
     - at most 6,000
   * - Utilization: start with spares, placed, final
     - 55.55%, 57.5%, 66.7%
     - 50.02%, 51.8%, 63.8%
     - start within half a point of 50%
   * - Wire length, vias
     - 518,142 um, 753,644
     - 554,240 um, 777,858
     -
   * - IR drop, VDD and VSS
     - 1.33%, 1.43% (revision B's bumps)
     - 1.86%, 1.95% (its own array)
     - at most 3% a rail
   * - SLVT share, placed and final
     - 4.9%, 5.2%
     - 6.0%, 5.7%
     - at most 28%
   * - ``core_clk`` skew and insertion at SS (own check)
     - 21.5, 269.0 ps
     - 23.3, 265.3 ps
     - 30 ps, 300 ps
   * - ``core_clk`` skew and insertion at FF (own check)
     - 25.6, 189.1 ps
     - 24.2, 180.2 ps
     -
   * - ``cfg_clk`` skew and insertion at SS (own check)
     - 3.1, 258.6 ps
     - 4.2, 262.8 ps
     - 30 ps, 300 ps
   * - SRAM clocks ahead of the registers' mean, SS and FF
     - 52.8 to 86.4 ps, 37.3 to 65.5 ps
     - 55.5 to 69.5 ps, 39.4 to 53.2 ps
     - recorded

The cell area is 414.6 um2 over revision C's and 41.5 um2 under the target.
Two things add it: the tree with smaller sink clusters (8.34 against 7.63 mW
of clock power) and 620 more hold buffers, most of them on the scan shift
paths (3,832 before scan inputs). We did not look further into the hold
buffers' cause on this outline. The IR drop is higher than revision C's because
the array falls otherwise on this die, with strips of about 32 um at the
west and east edges without a VSS bump column. The worst VSS point is near
the west edge (12.6, 94.0), as the specification expected.

Each SRAM clock's arrival, by ``make check-clocks-final`` and
``check-clocks-final-fast`` in the release's own checks:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Lead at SS
     - Lead at FF
   * - banks 0 to 3, ``clk``
     - 58.9, 62.7, 69.5, 67.4 ps
     - 38.2, 41.1, 53.2, 51.2 ps
   * - ray-state memory, ``clk``
     - 66.8 ps
     - 51.8 ps
   * - ``t_max``, ``wclk`` and ``rclk``
     - 67.9, 68.3 ps
     - 52.6, 52.9 ps
   * - queue register files 0 to 3, ``wclk``
     - 60.5, 56.9, 55.9, 62.3 ps
     - 44.4, 40.8, 39.8, 45.5 ps
   * - queue register files 0 to 3, ``rclk``
     - 60.6, 56.7, 55.5, 62.2 ps
     - 44.5, 40.6, 39.4, 45.5 ps

The gated share of the SRAM clocks' edges is revision C's, 23.7% on average
(``make clock-gated-share`` on the derivative's power activity).

Setup and hold by path class, from the layout tool's timer on the flow's
extraction, each corner in a session of its own (``make timing-classes``
with ``TIMING_CLASS_SLACK_PS=150`` on the working build, whose layouts equal
the release's). The sign-off's own worst figures are in the table above.

.. list-table:: Worst slack by class in ps, revision C / dpt_wide (the layout tool's timing; "over 150" where no end is within 150 ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - port in
     - 94.3 / 74.1
     - 27.0 / 30.1
     - over 150 / over 150
     - 5.9 / 4.4
   * - port out
     - 20.7 / 26.9
     - 46.7 / 44.6
     - 97.2 / 81.0
     - 17.7 / 17.9
   * - cfg_clk
     - over 150 / over 150
     - 31.6 / 33.9
     - over 150 / over 150
     - 9.2 / 11.2
   * - bank read
     - 127.1 / 138.6
     - 19.7 / 23.5
     - over 150 / over 150
     - 3.1 / 3.9
   * - reciprocal stages
     - 43.8 / 48.0
     - 23.0 / 25.0
     - over 150 / over 150
     - 3.1 / 7.0
   * - sort and select
     - 89.3 / 80.7
     - 35.6 / 38.8
     - over 150 / over 150
     - 10.9 / 12.1
   * - clip array rounding and slab crossing
     - 31.2 / 35.8
     - 14.6 / 21.7
     - over 150 / over 150
     - 4.2 / 3.3
   * - queue and next address
     - 77.1 / 83.9
     - 16.2 / 24.6
     - over 150 / over 150
     - 3.1 / 3.2
   * - pyramid builder
     - 25.6 / 36.3
     - 17.8 / 22.0
     - over 150 / over 150
     - 3.6 / 3.6
   * - intake, scheduler and counters
     - 53.6 / 47.8
     - 13.5 / 14.1
     - over 150 / over 150
     - 3.0 / 3.0

Views
-----

The derivative's views (LEF with open supply straps, timing models at SS, TT
and FF, self-contained SDC of each mode at each corner, GDS, netlist and
SPEF) were written in the working build and read back with ``make views
views-check FLOW_VARIANT=wide``: 2,502 port figures at the three corners
within 1 ps of the routed block's own timing. Each model is written in a
session with only its corner's libraries loaded. The typical model is timed
on the same extracted wires as the other two. There is no earlier abstract
of the derivative, so the read-back holds its pins to the netlist and the
routed layout only.

DRC on further samples
----------------------

Twenty-four further seeds of the sign-off's DRC (``make drc-window-runs
DRC_WINDOW_CONFIG=signoff/dpt_wide.toml DRC_WINDOW_NAME=wide``) ran on the
working build's layout, whose DEF equals the release's, each on 69 of the
345 windows, all with no violation. Together they judged 292 windows. The
count had nearly stopped growing: the last twelve seeds added 1 to 4 windows
each (20 in all), and the runs were then stopped. The 53 windows that no
seed reached, most over the SRAM macros and the ray-state SRAM, are named in
``runs/drc_windows_wide.rst``, generated by ``scripts/drc_windows.py``.

Mutants
-------

The derivative's RTL and bench are revision C's, and its mutants check drew
the same 30 mutants and kept the same five survivors (0, 3, 4, 9 and 25,
with 19 set aside and redrawn), 25 of 30 caught, one short of the bar. It is
a listed miss in its own row, ``dpt_wide:mutants``. The survivors and the
port traces that show none of them at any port are in run record "Mutants
of the all-modules draw", section Revision C's draw.

Not checked
-----------

* The six loop stages above that are longer with less slack were not fixed.
* The IR drop assumes the parent's bump array laid over this die as the
  specification gives it. No parent floorplan with the compact part's real
  bumps was available.
* The macros' power rests on the views' typical-only Liberty and the
  specification's assumption, as for the other revisions.
* The typical timing model is timed on the same extracted wires as the slow
  and fast ones.
* DRC runs on samples of the die's windows; the windows that no seed
  reached are named in the tally.
* Scan patterns were not generated; the project's shift simulation passes a
  pattern through every chain.
