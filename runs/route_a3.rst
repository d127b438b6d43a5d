Revision A at the freeze outline
================================

This run rebuilt revision A from the frozen RTL (commit ``1100729``) on the outline that puts the
scan netlist at 50% of the free core area, and it is the layout that the whole sign-off of revision A
judges. It took four rounds, each from scratch, at eight threads. Timing is in the functional mode,
setup at the slow corner and hold at the fast one, after extraction unless the stage says otherwise.

Outline
-------

The scan netlist of the earlier layout held 10,072 um2 of standard cells on ``2_floorplan.odb``, 3%
less than the 10,525 um2 that the 141.102 um core had been sized for. ``flow/floorplan.py --cell-area
10072`` gives the outline below. West, east and south pins keep their places against a later move of
the north edge, as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die
     - 143.424 x 229.500
     - 32,916
   * - Core
     - 139.104 x 225.180
     - 31,323
   * - Free core area (core less macros, their 2 um halos and the channel blockages)
     -
     - 20,160

First round: clock skew
-----------------------

With the stock tree cells (``BUFx12`` in LVT) the routed block met timing, but the project's clock
check failed on skew:

.. code-block:: text

   check_clocks: core_clk FAIL, 14361 registers, latency 256.4 to 292.2 ps (mean 273.6), skew 35.8 ps (limit 30), insertion 292.2 ps (limit 300)

The tree builder's own estimate at the tree stage was 29.6 ps. A map of the routed latencies in
15 um bins showed the registers north of the bank SRAMs 20 to 25 ps later than those of the clip array
in the south, so the difference comes from the long routed branches to the north. Three trials, each
a whole flow run in its own variant folder:

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree estimate (skew)
     - Routed latency (ps)
     - Routed skew (ps)
     - Setup (ps)
   * - LVT, no skew bound
     - 29.6
     - 256.4 to 292.2
     - 35.8
     - +13.9
   * - LVT, skew bound 20 ps
     - 16.0
     - 294.3 to 330.1
     - 35.8
     - +24.1
   * - SLVT, no skew bound
     - 26.6
     - 221.9 to 260.4
     - 38.5
     - +27.7
   * - SLVT, skew bound 15 ps
     - 15.6
     - 258.8 to 282.7
     - 23.9
     - +24.7

A bound alone balances the tree by delaying its early branches, which took the LVT tree over the
plan's 300 ps of insertion. SLVT tree buffers are 35 to 40 ps faster and leave room for the bound, so
the flow now builds the tree from ``BUFx12`` in SLVT under a 15 ps bound. The tree adds about 1,000
SLVT cells, and the SLVT share stays far under 28%. A setting that routes the trunk nets on M4 to M7
was also tried and changed nothing in the routed database, so it was dropped.

Second round: placement
-----------------------

The first round placed at -73.1 ps of WNS and -2,853 ps of TNS at the slow corner, against +18.7 ps
for the wider core. The worst paths start at the clip array's crossing flops, whose first nets were
long and unbuffered (197 ps slew after an ``SDFHx1``). The flow repairs timing only after the tree, so
the placed figure had nothing to do with the RTL. The placement hook now runs ``repair_timing`` for
setup and legalizes again before the placed report. It also helped the routed result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Without placement repair
     - With placement repair
   * - Placed cells, cell area
     - 64,561, 10,446 um2
     - 63,778, 10,431 um2
   * - Placed WNS, TNS (SS, ideal clocks)
     - -73.1 ps, -2,853 ps
     - +19.3 ps, 0
   * - Final cells, cell area
     - 71,888, 11,210 um2
     - 70,797, 11,117 um2
   * - Final setup (SS), hold (FF)
     - +24.7 ps, +4.9 ps
     - +32.3 ps, +4.3 ps
   * - Register skew, insertion (SS)
     - 23.9 ps, 282.7 ps
     - 23.0 ps, 278.5 ps

Third round: power grid
-----------------------

The first two rounds kept the grid of the first route. The sign-off's IR check passed it at 2.2%, but
that check fed each net over the whole length of every M9 strap. Fed instead from the bump array that
the specification assumes (50 um pitch a rail, each bump as points on the M9 straps under its 16 um
pad), the same grid dropped far too much, because M8 ran only over the macros and nothing joined the
M9 straps east to west over the rows. Each run below is ``signoff run --only power,ir`` on a whole
flow run with the named grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, worst / cells (mV)
     - VSS, worst / cells (mV)
   * - First route's grid
     - 75.1 / 51.2
     - 118.1 / 77.5
   * - M8 over each rail (0.144 um, own net)
     - 39.2 / 13.7
     - 60.4 / 32.4
   * - and macro M5 straps at 2.7 um
     - 33.6 / 13.5
     - 53.4 / 32.8
   * - and 1.6 um M9 and macro M8 straps
     - 37.1 / 15.0
     - 55.0 / 25.5
   * - and rail copies run into the macro M8 straps of their net
     - 37.1 / 15.0
     - 54.4 / 24.8

The grid builder refuses M8 over the rows, since a wide strap of one net covers rails of the other
and blocks their stacks to M9. A strap as narrow as one rail blocks nothing, so the hook after the
grid copies every rail segment to M8 on its own net. The worst node in each run is the one on which
the analysis puts a queue or ``t_max`` regfile's whole current, at the macro's centre. It stays 20 to
35 mV above the grid around it whatever the macro grid is, while the cells improve with each change.
Joining the rail copies to the macros' own M8 straps moved the macro nodes by under 1 mV, so that
change was not kept, and the grid before it is the one in the layout. Its VSS drop is still over 3% at the cells south of the queue regfiles, which
are 25 um or more from the nearest VSS bump row, so the IR drop stays open.

A second sample of DRC windows (``signoff run --only drc --seed 2``) then found 102 markers of
M8.L.1, the 40 nm minimum feature length, along bank 3's west side. A rail strap that ended inside a
1.6 um M9 strap of its net left an 8 nm jog against the M8 pad of that crossing's via stack. Such ends
now stop 0.1 um before the M9 strap, which drops 60 short VSS straps that no longer cross one, and both
samples pass.

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization of free area
     - Setup (ps)
     - Hold (ps)
   * - Scan netlist at the floorplan
     - 59,090
     - 10,072
     - 50.0%
     -
     -
   * - Placement
     - 63,754
     - 10,433
     - 51.8%
     - +18.5
     -
   * - Final, extracted
     - 70,840
     - 11,151
     - 55.3%
     - +24.5
     - +5.0

Synthesis gave 58,632 cells with 14,449 registers. Global routing left 14 gcell edges on M6 over the
25% adjusted capacity, all with free tracks, so no edge was short of tracks, and the router ended with
no violation. The project's checks on this layout (``make own-checks``) all passed:

.. code-block:: text

   PASS utilization: 10433.1 um2 of cells on 20160.1 um2 of free core area is 51.8% (target 50% within 5 points)
   PASS scan chains: 16 chains of 902 to 903 flops, 14443 of 14443 scan flops
   check_vt: PASS, SLVT 6.5% of 63754 cells, limit 28%
   check_vt: PASS, SLVT 3.1% of 70840 cells, limit 28%
   check_clocks: cfg_clk PASS, 89 registers, latency 272.8 to 275.4 ps (mean 274.6), skew 2.6 ps (limit 30), insertion 275.4 ps (limit 300)
   check_clocks: core_clk PASS, 14361 registers, latency 264.1 to 282.6 ps (mean 271.7), skew 18.5 ps (limit 30), insertion 282.6 ps (limit 300)
   SCAN PASS: 16 chains, up to 903 flops, 64 bits checked on each
   XCHECK PASS: 400 cycles after reset with no unknown control output

The equivalence check proved the placed netlist equal to the RTL with ``scan_en`` at 0.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Span (um, along the edge)
   * - ``ray_*`` (258)
     - west, M4
     - y 83.916 to 145.596
   * - ``hit_*`` (34)
     - west, M4
     - y 73.740 to 81.660
   * - ``leaf_*`` (66)
     - east, M4
     - y 106.956 to 122.556
   * - ``disp_*`` (131)
     - north, M5
     - x 56.124 to 87.324
   * - ``csr_*`` (107)
     - south, M5
     - x 54.540 to 88.860
   * - ``clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``
     - south, M5
     - x 72.300, 71.820, 72.060, 72.540
   * - ``scan_*`` (33)
     - south, M5
     - x 67.980 to 76.620
