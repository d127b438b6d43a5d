Static IR drop of revision A
============================

The sign-off of revision A at commit 059f2c8 (run record "Sign-off of revision A") failed the 3% limit
on both rails: VSS read 55.5 mV at a queue regfile node and 26.0 mV at the worst cell, VDD 37.2 and
15.1 mV. The pending rows then blamed the analysis for the regfile nodes. This record follows the drop
to its causes, the grid and floorplan that fix it, and the sign-off run that passes.

How we read the drop
--------------------

All figures come from the sign-off's own IR check: its script for each net (``ir/VDD.tcl``,
``ir/VSS.tcl``), its voltage file at every cell and macro supply terminal, and its current file with
every resistor of the grid. To see which part of the path holds the drop, we ran the check's script
again with the resistance of one group of layers set to nearly zero and everything else as it was.
To try a grid without a new layout, we rebuilt the grid on the routed database of run a4 (signal wires
removed, cells and their power as they were) and ran the same scripts on it, with feed points from the
new straps. That screening repeated the sign-off's figures exactly on the unchanged grid (55.5 and
26.0 mV on VSS). Floorplan changes need a new layout: those were routed in full (about 90 seconds to
GDS) and screened with run a4's instance power.

Causes
------

Four findings, on the layout of commit 059f2c8:

* With the macros' power set to zero, the worst cell on VSS drops from 26.0 to 10.0 mV. The macros'
  current sets the drop, and 52 mA of it comes from the five regfiles in the south row.
* With M9 ideal, VSS drops from 26.0 to 10.2 mV at the cells and from 55.5 to 11.8 mV at the regfile
  node. So the regfile node is a grid figure, not one of the analysis: the 20 to 35 mV "above the grid
  around it" came from the M9 straps feeding it.
* The largest currents in the VSS file run along M9 south of the regfiles, away from any VSS bump:

  .. code-block:: text

     M9,62.5600,16.1200,M9,62.5600,16.9200,8.723e-03
     M9,62.5600,15.3200,M9,62.5600,16.1200,8.723e-03
     M9,84.1600,16.1200,M9,84.1600,16.9200,4.231e-03
     M9,111.1600,16.1200,M9,111.1600,16.9200,4.226e-03

  Three of the four queue regfiles lay 12 to 23 um from the nearest VSS bump column, and the rows
  between the macros are interrupted by them. Their VSS current took the M9 straps over them south into
  the south band, crossed east or west there on the 0.144 um rail copies, and came back north on the
  bump column's straps.
* The partial VSS pads at the die's east and west edges fed nothing at the east edge: the nearest VSS
  strap, at x = 138.16 um, missed the pad's reach by 0.26 um. The east band then read 19 mV.

With each layer group made ideal in turn, the VSS drop at the worst cell went from 26.0 mV to 10.2 (M9),
15.6 (M8), 11.5 (all vias), 17.1 (M1 and M2) and 25.4 mV (M4 and M5).

Fixes
-----

* The M9 pattern starts 1.6 um from the core edge instead of 1.0, which puts VSS straps under both edge
  columns of VSS pads.
* Each bump is modelled by eight points along each strap under its pad, 2 um apart, instead of three:
  the pad is 16 um long.
* The queue regfiles stand as two facing pairs astride the VSS bump columns (x = 46.7 and 96.7 um), each
  regfile overlapping the outermost VSS strap under the column's pads by 0.3 um. ``t_max`` stands back
  to back with the first queue regfile, with its pins facing west to the hit port logic.
* Macro M8 straps join across touching halos (``t_max`` with the first queue regfile, and the middle two
  banks), and beside 12 um or more of rows run on to the next M9 strap of their net.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD cells / regfile (mV)
     - VSS cells / regfile (mV)
   * - a4 (sign-off)
     - layout of commit 059f2c8
     - 15.1 / 37.2
     - 26.0 / 55.5
   * - B1 (screening)
     - M9 pattern from 1.6 um
     - 15.2 / 38.2
     - 24.0 / 41.8
   * - B2 (screening)
     - and eight points a strap
     - 15.0 / 38.0
     - 23.2 / 41.0
   * - T1b (screening, not kept)
     - and six cuts a level in the stacks
     - 13.7 / 33.6
     - 23.1 / 40.1
   * - T2 (screening, not kept)
     - and 1.7 um M9 straps
     - 14.7 / 36.9
     - 22.5 / 40.1
   * - ir1 (new layout, screening)
     - and regfile pairs astride the VSS columns, joined halos
     - 12.3 / 30.9
     - 14.2 / 33.3
   * - ir5 (new layout, screening)
     - and macro straps over the open rows
     - 9.1 / 16.8
     - 9.7 / 15.0
   * - ir5 (sign-off, ``--only power,ir``)
     - the same layout with its own power
     - 9.7 / 17.0
     - 11.3 / 15.1

The sign-off run on the new layout (run ir5, the layout of commit d3cbb9c with a hold margin of 5 ps):

.. code-block:: text

   PASS  power        3 of 3 items passed, 508 s
   PASS  ir           2 of 2 items passed, 629 s
   drop/VDD: 2.4217 % (at most 3), 17 mV at u_engine/u_queue/u_queue_2/u_macro (85.45, 32.016)
   drop/VSS: 2.1589 % (at most 3), 15.1 mV at u_engine/u_tmax/u_macro (24.484, 32.016)
   figures: power_mw=91.316

Where a regfile's current enters
--------------------------------

The analysis spreads a regfile's current over the nodes of its M4 supply strips. In run ir5 the 57 M4 to
M5 cuts inside ``t_max`` carry 10.49 mA on VSS in all, which is the regfile's whole 7.35 mW at 0.7 V,
and the node at the macro's centre passes only 0.44 mA:

.. code-block:: text

   M4,24.0040,32.0160,M4,24.4840,32.0160,2.907e-04
   M4,24.4840,32.0160,M4,26.7040,32.0160,1.482e-04

From the strips the current rises through the 0.12 um M5 straps to the 1.6 um M8 straps and the M9
straps over the macro. The voltage that the check reports for the macro is that of the centre node, so
it includes the drop along the macro's own M4 strips, and with M3 to M7 made ideal it falls by 3.7 mV on
both rails. No pending row is needed for it: the regfile nodes are now the worst points of both nets and
lie within the limit.

Timing and routing
------------------

The new floorplan routed with no violation. The flow's final timing at the slow corner gave +31.2 ps
setup (the landed layout: +24.5 ps), and at the fast corner +1.3 ps hold on a scan shift path (landed:
+5.0 ps). With the hold repair margin raised from 5 to 10 ps (run h10), hold ends at +8.0 ps and setup
at +31.5 ps, for 1,052 more hold buffers.

CI's floorplan check then failed on the orientation of the second and third queue regfiles: the placer
had put most of their logic between the pairs, behind their pins. Turned to face it (run or), all four
pass, and the sign-off's own timing (``--only slack,clocks``) gave +40.6 ps setup at SS but +3.9 ps hold
at FF on an input port path (``disp_tdata[41]`` into the builder's skid register), which the flow read
at over 6 ps. With a margin of 15 ps (run h15) the sign-off gives +35.7 ps setup at SS and +10.4 ps hold
at FF, both better than the landed layout's +30.7 and +4.5 ps. The screening IR of run or matched run
ir5 (cells 9.4 mV VDD and 11.7 mV VSS). The whole sign-off of the release layout gives the figures that
count.

Not checked
-----------

The drop is static, at the typical corner's power, with the macros' fake Liberty power plus the
specification's assumption on top, which is pessimistic (specification, section Power). Current density
and electromigration are not judged. The screening runs used run a4's instance power, so buffers that a
new layout added drew nothing in them; only the sign-off rows of the table count.
