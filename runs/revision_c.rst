Revision C
==========

Revision C is the next full-mask stepping on revision B's outline and pins.
Its RTL is revision B1's, register map version 2 included, with a clock gate
in front of each of the 15 SRAM clock pins (``revision_c/rtl.patch``), and it
is synthesized and laid out again with the hold repair changed at its cause.
Figures come from the release 1.3 run unless a paragraph names another
(run record "Release 1.3 sign-off of revisions A, B, B1 and C and the speed
grade"). That layout was later replaced: revision C's RTL mends changed its
netlist, and release 1.5 laid it out again and judged it; its figures are in
run records "RTL mends of revision C and the derivatives" and "Release 1.5
sign-off of revisions A, B, B1 and C, the speed grade and the derivatives".
The picture below is of the new layout.

Revision C ends the whole sign-off in ``SIGNOFF OPEN`` with 28 checks passed
and only the mutants check open (25 of 30, section Mutants below). It is not
signed off. Every target of its own is met:

.. list-table:: Revision B (release 1.2, the same figures in release 1.3) against revision C (release 1.3)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision B
     - Revision C
     - Target
   * - Power on the workload
     - 91.7 mW
     - 59.6 mW
     - at most 75 mW
   * - Macros
     - 65.2 mW
     - 32.6 mW
     -
   * - Cells (power minus macros)
     - 26.5 mW
     - 27.0 mW
     - recorded
   * - Sequential, clock, combinational, leakage
     - 12.57, 6.77, 7.13, 1.51 mW
     - 12.68, 7.63, 6.66, 1.48 mW
     -
   * - Cell area
     - 11,859.8 um2
     - 11,043.9 um2
     - at most 11,500 um2
   * - Cells synthesized, placed, final
     - 58,622, 64,320, 77,365
     - 57,632, 63,048, 67,972
     -
   * - Hold buffers (``make hold-buffers``)
     - 12,074 (1,028.2 um2)
     - 3,598 (251.4 um2)
     - at most 6,000
   * - Utilization: start with spares, placed, final
     - 55.89%, 57.9%, 65.4% (69.5% by the sign-off)
     - 55.55%, 57.5%, 66.7% by the sign-off
     - start at most 56%
   * - Setup, functional: SS, TT, FF
     - +33.4, +218.9, +276.3 ps
     - +36.3, +230.1, +284.9 ps
     - met at SS
   * - Hold, functional: SS, FF
     - +18.0, +7.8 ps
     - +12.9, +2.2 ps
     - met
   * - Scan shift: setup at SS, hold at FF
     - +4,844.5, +7.8 ps
     - +4,820.6, +2.2 ps
     - met
   * - IR drop, VDD and VSS
     - 2.39%, 2.25%
     - 1.33%, 1.43%
     - at most 3% a rail
   * - SLVT share, placed and final
     - 6.3%, 5.4%
     - 4.9%, 5.2%
     - at most 28%
   * - ``core_clk`` skew and insertion at SS (own check)
     - 22.0 ps, 280.1 ps
     - 21.5 ps, 269.0 ps
     - 30 ps, 300 ps
   * - ``cfg_clk`` skew and insertion at SS (own check)
     - 3.5 ps, 267.4 ps
     - 3.1 ps, 258.6 ps
     - 30 ps, 300 ps

The worst hold paths by class are those of the tables in section Hold at its
cause: at FF in the sign-off the worst end is a scan input at +2.2 ps in both
modes, and at SS +12.9 ps. The frozen check against revision B's routed
layout passes on ports, pins and outline. Equivalence against revision C's
own synthesis and the rtl check against its RTL pass, and the LEAF_HOLD flop
is on a chain: the project's shift simulation passes 64 bits through each of
the 16 chains of 902 to 903 flops.

.. image:: ../doc/layout_c.png
   :width: 320
   :alt: Routed block, revision C as laid out with the RTL mends in release 1.5


Synthesis
---------

Revision C's RTL was synthesized with the same script as revision A's. At
the default effort it held 17,179.9 um2 (macros included) against revision
A's 17,161.3 um2, so it searches longer: ``-effort high`` gave 17,094.4 um2
and 57,642 cells (14,450 registers), and ``-effort max`` the same netlist.
On the floorplan the scan netlist and the spare cells fill 10,072.1 of the
18,132.0 um2 of free core area, 55.55% against the ceiling of 56% (revision B
55.89%).

Hold at its cause
-----------------

Revision B's routed block holds 12,074 hold buffers of 1,028.2 um2, counted
by ``make hold-buffers`` (``scripts/hold_buffers.py``, instances of the
repair's ``hold`` names in the final DEF). By the ends they delay, 11,284 sit
on the scan shift paths, 652 before register data inputs, 95 in other logic
and 33 before SRAM inputs. They come from three causes.

The first is the port reference. Every port budget counts from the register
nearest the mean clock arrival, which ``at_mean_arrival`` picks when the
constraints are read. The flow read them in the tree's hook before the
tree's wires were estimated, and wrote that register into every later
stage's constraints. On revision B's routed block, reading the constraints
before and after the estimate moved the hold slack of every input port by
0.06 to 8.74 ps (8.00 ps on average). The sign-off reads its parasitics
first. Revision C's hook now estimates the tree's wires before it reads the
constraints (``CTS_SDC_AFTER_PARASITICS``). One port path of revision B, the
sign-off's report and the same end in our sessions on the sign-off's
parasitics:

.. code-block:: text

   sign-off, func FF    disp_tdata[73] -> u_builder/skid_beat[53]/D   reference u_intake/feed_du[3]/CLK at 165.2 ps   slack 11.9 ps
   constraints read before the wires' estimate, both corners           slack  4.65 ps
   constraints read after it, both corners                              slack 13.38 ps
   both corners, the sign-off's parasitics read first                   slack 12.42 ps
   the flow's global route (estimated wires, the flow's reference)      slack 26.12 ps

The second is the wires. We timed revision B's routed block endpoint by
endpoint at the fast corner, once as the sign-off does (one corner in one
session, its own extracted parasitics read before the constraints) and once
as the layout's timer does (both corners in one session), with the same
parasitics. The two agree within 0.63 ps on input ports, 0.15 ps on SRAM
inputs, 0.12 ps on scan inputs and 0.13 ps on register inputs, so the timer
is not at fault. Against the flow's last repair before routing (global
route, estimated wires, the same registers) the sign-off reads worse by up
to:

.. list-table::
   :header-rows: 1

   * - Class, ends within 25 ps at global route
     - Ends
     - Worst
     - 1st percentile
     - 5th percentile
   * - Input ports
     - 104
     - -8.12 ps
     - -7.36 ps
     - -5.38 ps
   * - Scan inputs
     - 10,733
     - -8.11 ps
     - -4.40 ps
     - -2.75 ps
   * - Register data inputs
     - 187
     - -3.79 ps
     - -3.75 ps
     - -2.87 ps
   * - SRAM inputs (all over 35 ps at sign-off)
     - 1,114
     - -16.82 ps
     - -11.52 ps
     - -8.78 ps

A single margin before routing has to cover the worst of these, hence the
15 ps of revisions A and B. Revision C repairs to 2 ps before routing and
then repairs again after routing, on the routed wires (the hold ECO,
``flow/scripts/hold_eco.tcl`` from the router's last hook): it extracts the
wires, repairs hold to 3 ps at both corners with every placed cell locked,
legalizes the new buffers into free sites, and routes again only the nets
whose pins changed. Our extraction and the sign-off's differ: on revision
C's first routed trial (``c-np``) the sign-off read the ends within 15 ps of
missing hold worse by up to 1.78 ps (input ports), 1.87 ps (scan inputs) and
2.73 ps (register inputs), hence the 3 ps.

The third is the layout tool itself. Its hold repair pads ends that meet the
margin narrowly, for coupling and variation. With the first two changes and
a margin of 2 ps, trial ``c`` inserted 5,177 hold buffers at the tree, 2,033
at global route and 1,172 in the hold ECO, where no end missed hold at all,
8,383 in all. With the padding left out (``tools/hold_repair.tcl``), trial
``c-np`` inserted 2,338, 445 and 79, 2,863 in all. The kit's hold buffers
``HB1xp67`` to ``HB4xp67``, which the platform's list of cells not to use
bars with every other ``xp`` cell, are freed, and they take almost all of
it.

.. list-table:: Hold buffers of the trials, routed
   :header-rows: 1

   * - Layout
     - Margins, before and after routing
     - Hold buffers
     - Their area
   * - revision B (release 1.2 settings)
     - 15 ps, none
     - 12,074
     - 1,028.2 um2
   * - ``c-m9``, at global route
     - 9 ps, none
     - 8,497
     - 522.8 um2
   * - ``c``, first trial
     - 2 ps, 2 ps, padded
     - 8,383
     - 513.6 um2
   * - ``c-np``
     - 2 ps, 2 ps, not padded
     - 2,863
     - 192.9 um2
   * - ``c-x``, sink clusters of 30
     - 2 ps, 2 ps, not padded
     - 3,467
     - 243.7 um2

The sign-off of trial ``c-np`` then missed hold in scan shift only, by up to
4.9 ps on 26 register ports (``csr_wdata[9]`` to ``write_data_q[9]``). In
shift mode every port counts from ``scan_clk``'s mean arrival, which is the
core registers', while the functional constraints count the register ports
from ``cfg_clk``'s, some 40 ps later behind its gate. The flow now adds the
earlier reference to those ports for hold (``SHIFT_PORT_REFERENCE``).

In the release run the hold ECO found a worst hold of -2.34 ps on the
extracted wires, added buffers and routed 408 nets again, and ended at
+3.04 ps with setup at +17.75 ps (our timing). The routed block holds 3,598
hold buffers: 3,119 before scan inputs, 303 before register data, 172 in
other logic, 3 in both and 1 before an SRAM input.

Clock tree
----------

The tree is revision B's: SLVT ``BUFx16f`` under a skew bound of 15 ps.
``BUFx12f``, which draws less, gave 348.3 ps of insertion at the tree
(trial ``c-b12``), over the plan's 300 ps. With its own clusters the tree
builder made 603 leaf clusters of up to 56 registers, and the routed tree
of trial ``c-np`` had 30.5 ps of skew at SS against the plan's 30 ps.
Clusters of 30 at most (trial ``c-x``) gave 21.5 ps and 269.0 ps; clusters
of 20 and at most 25 um across gave 316.6 ps of insertion at the tree. Each
SRAM's gate is moved beside its macro's clock pin and takes the tap itself,
with no tap buffer, since the gate drives the pin within its limits and a
buffer ahead of it would only add delay that the tap has to find earlier in
the tree.

Each SRAM clock's lead on the registers' mean arrival, by the project's
clock check on the extracted wires (``make check-clocks-final`` and
``check-clocks-final-fast``). The tap target is set at the tree's hook with
the gate's delay inside it, so the leads at SS are 52.8 to 86.4 ps, more
than revision B's 45 to 58 ps for the register files:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Lead at SS
     - Lead at FF
   * - banks 0 and 1, ``clk``
     - 53.0, 52.8 ps
     - 37.5, 37.3 ps
   * - banks 2 and 3, ``clk``
     - 64.4, 64.5 ps
     - 43.7, 43.7 ps
   * - ray-state memory, ``clk``
     - 75.1 ps
     - 53.8 ps
   * - ``t_max``, ``wclk`` and ``rclk``
     - 70.8, 71.3 ps
     - 49.8, 50.1 ps
   * - queue register files 0 to 3, ``wclk``
     - 75.7, 77.3, 78.7, 86.4 ps
     - 54.7, 56.2, 57.9, 65.5 ps
   * - queue register files 0 to 3, ``rclk``
     - 75.9, 76.5, 79.2, 86.3 ps
     - 54.8, 55.5, 58.2, 65.4 ps

The sign-off's slew and capacitance checks pass on every macro clock pin
behind its ``ICGx5`` (electrical, 13 of 13).

Power
-----

The macro views charge a clock pin at every edge that reaches it, so the
gates take the macros from 65.2 mW in revision B to 32.6 mW. Each
macro clock's share of the core clock's edges comes from the activity of
the sign-off's power check (``make clock-gated-share``, which fails on
revision B's ungated activity):

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Share of the edges
   * - banks 0 to 3, ``clk``
     - 16.6%, 15.1%, 15.0%, 14.5%
   * - ray-state memory ``clk``, ``t_max`` and queue ``rclk`` (6 pins)
     - 46.6% each
   * - queue register files 0 to 3, ``wclk``
     - 9.1%, 4.4%, 0.3%, 0.0%
   * - ``t_max``, ``wclk``
     - 0.9%
   * - all 15
     - 23.7% on average

The specification derived 32.6 mW for the macros from the duties of the
workload run before the layout (section Revision C, Power). The cells draw
27.0 mW against revision B's 26.5 mW. The tree's sink clusters of 30
cost clock power: trial ``c-np``, with the tree builder's own clusters, drew
6.05 mW in the clock network against 7.63 mW for trial ``c-x`` with
clusters of 30, which bought the skew. The specification's assumed macro
power (3 mW a bank, 1.5 mW each other macro) is still added on top of the
views, so the figure remains an estimate.

Mutants
-------

The mutants check on revision C's RTL and bench catches 25 of 30 (control
18 of 20), one short of the bar, and is a listed miss (``dpt-c:mutants``).
Four survivors are release 1.2's statements, and the fifth inverts
``scan_en`` at the test pin of queue register file 0's read clock gate,
which only adds clock edges while ``ren_in`` is low. No port showed any of
the five in the twelve runs at three seeds, so no better test could be
written (run record "Mutants of the all-modules draw", section Revision C's
draw).

Views
-----

Revision C's views (LEF with open supply straps, timing models at SS and FF,
self-contained SDC of each mode at each corner, GDS, netlist and SPEF) were
written in the working build from a routed layout whose DEF, netlist and
SPEF equal the release run's byte for byte, and read back with ``make
views-check FLOW_VARIANT=c``: 1,668 port figures at SS and FF within 1 ps,
and the pins and supply pins equal to revision B's abstract. The added load
points' guard allows 1.5 ps, as for the grade, since the layout tool's slow
model put the no-load point of ``ray_ready`` 1.03 ps off the routed block in
a trial.

DRC on further samples
----------------------

Twenty-four further seeds of the sign-off's DRC (``make drc-window-runs
DRC_WINDOW_CONFIG=signoff/dpt-c.toml DRC_WINDOW_NAME=c``) ran on the same
layout, each on 66 of the 330 windows, all with no violation. Together they
judged 279 windows. The count had nearly stopped growing: the last eight
seeds added 0 to 3 windows each (10 in all), and the runs were then stopped
for time. The 51 windows that no seed reached, most over the SRAM macros,
are named in ``runs/drc_windows_c.rst``, generated by
``scripts/drc_windows.py``, whose ``--require-all`` therefore fails.

Not checked
-----------

* The macros' power rests on the views' typical-only Liberty and the
  specification's assumption, as for the other revisions.
* DRC runs on samples of the die's windows; the windows that no seed
  reached are named above.
* Clock power was weighed for one other buffer (``BUFx12f``), whose
  insertion delay was over the plan's limit; LVT tree buffers were not
  tried.
* The scan chains keep the placement's order; no order for hold was tried,
  since the hold-buffer target was met without one.
* Scan patterns were not generated; the project's shift simulation passes
  a pattern through every chain.
