Revision B on the shorter outline
=================================

Revision B is revision A's synthesized netlist, the same file, floorplanned, placed, given a clock tree
and routed again on an outline without the strip that the BVH traversal unit takes along the north
edge. Every layout below is a whole flow run from that netlist at eight threads, in a results folder
of its own (``FLOW_VARIANT=b`` or a ``b-*`` trial), next to revision A rebuilt from the same checkout.
Timing is in the functional mode, setup at the slow corner and hold at the fast one, from the flow's
own reports (ideal clocks at placement, estimated wires up to global route, extracted wires at the
end). The layout that this record describes is the one that ``make gds FLOW_VARIANT=b`` builds at
commit ``c6d5905``.

Outline
-------

The strip is derived in the specification, section Revision B. It gives up a tenth of revision A's
20,160.1 um2 of free area, 2,016.0 um2, in the fewest whole rows that reach it. A row across the
139.104 um core holds 37.56 um2, so that is 54 rows, 14.58 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die (um)
     - 143.424 x 229.500 (32,915.8 um2)
     - 143.424 x 214.920 (30,824.7 um2)
   * - Core (um)
     - 139.104 x 225.180 (31,323.4 um2)
     - 139.104 x 210.600 (29,295.3 um2)
   * - Free area (core less macros and halos)
     - 20,160.1 um2
     - 18,132.0 um2
   * - Scan netlist, 10,071.6 um2 of cells
     - 50.0%
     - 55.5%

``flow/floorplan.py --north-strip 0.1`` works this out from revision A's core, which stays the frame
for the west, east and south pins. The bank row keeps its band under the north edge and moves down
with it, and the south macros keep their places.

First trial: chains stitched by revision B's placement
------------------------------------------------------

The flow stitches the 16 scan chains by location after the first global placement. Run on the new
outline as it is, it met timing with room to spare (+34.3 ps setup, +3.0 ps hold at the end) and with
no routing problem, but the sign-off's frozen check refused it:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 112 s
           fail logic: 14351 changes: scan_lockup_15 (its logic differs from u_engine.u_ray_table.row[33].u_gate.u_icg.GCLK on), scan_out[0] (its cell or an input differs), ...

A new order connects every scan input to another flop, and the check admits only sizes, buffers,
inverter pairs, cloned gates and swaps of like pins. Revision B therefore stitches its chains in
revision A's order, read flop for flop from revision A's ``scan_chains.tsv``
(``SCAN_CHAIN_ORDER``). The stitching script checks that the file lists exactly the design's scan
flops and the chain lengths that it would give itself.

Second trial: revision A's order, and the repair after the clock tree
---------------------------------------------------------------------

With revision A's order the frozen check, still against revision A's routed layout, found 10,314
changes. They come from the repair after the clock tree, which rebuilt 784 logic cones in revision A
and 240 in revision B. Revision A's cones cannot be built again the same way from a new
placement, so the frozen table now starts from revision A's placed layout, whose netlist has the scan
chains and the placement repair but not those cones, and revision B's repair after the tree keeps the
logic and pin order of every gate (``SKIP_PIN_SWAP=1``). With both, the check passed. Revision A's own
sign-off proves its final netlist equal to the synthesized one, and that proof covers the cones rebuilt
there.

Third trial: where the chains are stitched
------------------------------------------

Revision A's order does not follow revision B's placement, and stitched after global placement it cost
wire and routing room:

.. list-table::
   :header-rows: 1

   * - Run
     - Wire at global route (um)
     - Edges over capacity
     - Setup at global route (ps)
     - Final setup, hold (ps)
   * - Revision A
     - 662,876
     - 10
     - +20.7
     - +24.5, +5.0
   * - B, own order (first trial)
     - 669,628
     - 13
     - +34.7
     - +34.3, +3.0
   * - B, A's order stitched after global placement (second trial)
     - 836,955
     - 319
     - +14.8
     - +22.7, +5.8
   * - the same with ``SKIP_PIN_SWAP=1``, placed again incrementally after stitching (``b-again``)
     - 805,341
     - 227
     - +7.9
     - +21.8, +4.5
   * - B, A's order stitched before global placement (kept)
     - 669,360
     - 10
     - +16.2
     - +23.0, +4.8

Every run in this table builds its clock tree from revision A's ``BUFx12``. The edges over capacity
are gcell edges over the adjusted capacity that still have free tracks. None was short of tracks in
any run, and every run routed with no violation. An incremental placement after stitching
(``global_placement -incremental``) took back only 31,000 um and lost setup at global route. Since
revision A's order does not depend on the placement at all, revision B now stitches it before global
placement (``PRE_GLOBAL_PLACE_TCL``), where the placer sees the chains with the other nets. Wire and
congestion are then those of revision A. One run between the trials kept a floorplan from before
``SKIP_PIN_SWAP`` was set and ended 11 ps better on setup from a single different inverter size there,
which shows how far a run's slack moves on its own. The record uses the clean run only.

Fourth trial: the clock tree
----------------------------

With the chains in place the block met timing, but the project's clock check failed on insertion:

.. code-block:: text

   check_clocks: core_clk FAIL, 14361 registers, latency 279.8 to 303.1 ps (mean 290.2), skew 23.3 ps (limit 30), insertion 303.1 ps (limit 300)

The tree builder had estimated 275.5 to 289.1 ps for revision B against 253.9 to 269.9 ps for
revision A, and earlier revision B runs had come out between 253.7 and 273.3 ps, so the tree moves with
the placement by about 20 ps. The partial sign-off of that layout passed (setup +29.4 ps, hold
+4.5 ps, skew 21.6 ps). Two other SLVT buffers were tried from the same placement:

.. list-table::
   :header-rows: 1

   * - Tree buffer
     - Tree estimate (ps)
     - Routed insertion, skew (ps)
     - SRAM clocks ahead of the registers (ps)
     - Hold buffers
     - Final setup, hold (ps)
   * - ``BUFx12`` (revision A's)
     - 275.5 to 289.1
     - 303.1, 23.3
     - 47.6 to 72.3
     - 5,277
     - +23.0, +4.8
   * - ``BUFx12f``
     - 221.1 to 235.8
     - 270.2, 15.4
     - 12.8 to 50.5
     - 5,116
     - +25.9, +4.9
   * - ``BUFx16f`` (kept)
     - 231.4 to 246.9
     - 253.3, 20.0
     - 45.3 to 58.1
     - 6,711
     - +27.2, +4.0

Both meet the plan's 300 ps. We keep ``BUFx16f``, because its taps put every SRAM clock 45 to 58 ps
ahead of the registers, near the 60 ps that the specification plans for the SRAM input hold and the
read paths (revision A has 40 to 71 ps). With ``BUFx12f`` the ray-state RAM's clock came only 12.8 ps
ahead. The price is 1,600 more hold buffers, about 210 um2.

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Scan netlist: cells, area, utilization
     - 59,090, 10,071.6 um2, 50.0%
     - 59,090, 10,071.7 um2, 55.5%
   * - Placement: cells, area, utilization
     - 63,754, 10,433.1 um2, 51.8%
     - 63,484, 10,428.9 um2, 57.5%
   * - Placement: setup (ideal clocks)
     - +18.5 ps
     - +25.4 ps
   * - Clock tree: setup, hold
     - +30.7 ps, +5.7 ps
     - +22.2 ps, +5.9 ps
   * - Global route: setup, hold
     - +20.7 ps, +7.0 ps
     - +22.0 ps, +6.9 ps
   * - Global route: wire, edges over capacity, short of tracks
     - 662,876 um, 10, 0
     - 670,653 um, 9, 0
   * - Final: cells, area, utilization
     - 70,840, 11,151.2 um2, 55.3%
     - 72,424, 11,445.0 um2, 63.1%
   * - Final: setup SS, setup FF, hold SS, hold FF
     - +24.5, +92.6, +16.2, +5.0 ps
     - +27.2, +85.0, +16.7, +4.0 ps
   * - Router violations
     - 0
     - 0

Cell areas leave out taps, fill and decap cells, and utilization is over each revision's free area.
Revision B's tree has 1,155 buffers against 834, its repair added 6,711 hold buffers against 5,169,
and its final cell area is 294 um2 above revision A's. The scan netlists differ by 0.1 um2 in sizes
that the floorplan's repair chose, which in revision B swaps no pins. The pins are compared
in "Pins and utilization of revisions A and B": the 502 west, east and south pins kept their
coordinates, and the 131 north pins kept their order and layer and moved 14.58 um down with the edge.

Partial sign-off
----------------

``signoff run signoff/dpt-b.toml --only lock,placement,macros,grid,routing,timing,clocks,equiv -j 4
--out build/signoff/b-part`` on this layout passed every one of the 14 checks that it ran and ended in
``SIGNOFF PARTIAL``. A second run, ``--only frozen,placement``, passed the frozen check with no change
in logic, ports or pin order against revision A's placed layout. The equivalence check proved 110
outputs, 14,450 registers and 1,541 macro inputs of the final netlist equal to revision A's synthesized
netlist, with ``scan_en`` and ``test_mode`` at 0. Revision A's figures are those of its whole sign-off
(run record "Sign-off of revision A").

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, functional mode (SS, TT, FF)
     - +30.7, +91.6, +108.5 ps
     - +35.2, +85.8, +101.9 ps
   * - Hold, functional mode (SS, TT, FF)
     - +16.2, +10.5, +4.5 ps
     - +18.0, +9.8, +1.7 ps
   * - Shift mode, setup at SS and hold at FF
     - +3,931 ps, +4.5 ps
     - +3,923 ps, +3.3 ps
   * - Clock latency at SS, skew, slew
     - 272.6 ps, 21.3 ps, 26.5 ps
     - 239.6 ps, 17.2 ps, 19.4 ps
   * - Skew of port registers
     - 11.6 ps
     - 6.5 ps
   * - Signal wire, router violations
     - 518,144 um, 0
     - 523,810 um, 0

The project's own checks (``make own-checks FLOW_VARIANT=b``) all passed on this layout:

.. code-block:: text

   PASS utilization: 10428.9 um2 of cells on 18132.0 um2 of free core area is 57.5% (target 56% within 5 points)
   PASS pin sides: 635 of 635 pins on their planned edge
   PASS scan chains: 16 chains of 902 to 903 flops, 14443 of 14443 scan flops
   check_vt: PASS, SLVT 6.4% of 63484 cells, limit 28%
   check_vt: PASS, SLVT 4.4% of 72424 cells, limit 28%
   check_clocks: cfg_clk PASS, 89 registers, latency 244.9 to 248.9 ps (mean 247.0), skew 4.0 ps (limit 30), insertion 248.9 ps (limit 300)
   check_clocks: core_clk PASS, 14361 registers, latency 233.3 to 253.3 ps (mean 242.5), skew 20.0 ps (limit 30), insertion 253.3 ps (limit 300)
   SCAN PASS: 16 chains, up to 903 flops, 64 bits checked on each
   XCHECK PASS: 400 cycles after reset with no unknown control output

The equivalence check of the placed netlist with the RTL, with ``scan_en`` at 0, passed too. The
floorplan check's target is revision A's 50% carried to the smaller free area, 55.6%, which it prints
rounded.

On the new floorplan and grid
-----------------------------

Revision A's power grid and queue regfiles then moved for the IR drop (run record "Static IR drop of
revision A"), and the hold repair margin went to 15 ps and ports left on logic get their buffer back.
Revision B takes all of that with its own settings above. Built again from commit 0a370f0, it routes
with no violation, the bank row still moving down with the north edge and the south row where
revision A has it. Its partial sign-off (``--only electrical,slack,frozen``) passed with +26.9 ps setup
at SS and +5.8 ps hold at FF, and the frozen check with 0 changes in logic, ports and pin order. Its
bump feed points come from revision A's array with ``--array-def``: 315 VDD points (360 on revision A)
and the same 256 VSS points, and power and IR drop passed there (91.5 mW).

The release sign-off of both revisions is in the run record "Release sign-off of revisions A and B".
For revision B it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
   * - Setup, functional mode, SS / TT / FF (ps)
     - +26.9 / +225.5 / +281.3
   * - Hold, functional mode, SS / TT / FF (ps)
     - +27.2 / +17.3 / +6.3
   * - Scan shift, setup at SS / hold at FF (ps)
     - +4,848 / +5.8
   * - IR drop, VDD / VSS
     - 2.39% (16.7 mV) / 2.24% (15.7 mV), both at a regfile's supply strips
   * - Power on the workload
     - 91.6 mW
   * - Register clock skew and insertion at SS (own check)
     - 17.9 ps, 278.4 ps
   * - Frozen against revision A's placed layout
     - 0 changes in logic, ports and pin order
   * - Utilization of the free area: scan netlist, placed, final
     - 55.5%, 57.5%, 64.5% (``doc/revision_comparison.rst``)

What is open
------------

The RTL and the testbench are revision A's, so its open mutants item (25 of 30 caught) stands for
revision B as well, under the pending row ``dpt-b:mutants``. The read-back of revision B's views
misses its 1 ps tolerance on one port (run record "Hand-off views of revision A read back", section
Both revisions on the release layouts). The first whole run failed its record check only because the
pending row that stood in for revision B's missing rows of ``runs/signoff.csv`` had nothing under it
once that run wrote them; the row went with those rows.
