Hand-off views of revision A read back
======================================

We rebuilt revision A in an empty build folder with ``make gds`` on commit ``7c0191e``, wrote the
views with ``make views`` as of commit ``6c32fec`` and read every view back with ``make
views-check`` as of commit ``bc4683f`` (and again with the GDS read as of commit ``72b4fb7``). The
rebuild is the layout of run record "Revision A at the freeze outline": its final report gives
+24.49 ps of setup slack at SS and +5.03 ps of hold at FF, against the recorded +24.5 and +5.0 ps,
and the timing model's minimum period at SS (918.5 ps) is the 943 ps period less that slack. The
read-back passed:

.. code-block:: text

   check_views: netlist: 633 port bits; 5 constraint commands left out at the top
   check_views: views: 2 mode constraints and 1 other views looked for
   check_views: GDS: top cell dpt, 143.424 x 229.500 um, 635 labels, empty cells fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
   check_views: LEF: power pin VDD, {'M9': 26} shapes
   check_views: LEF: ground pin VSS, {'M9': 26} shapes
   check_views: LEF: 633 signal pins, size 143.424 x 229.500 um, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   check_views: Liberty slow: 633 pins, 419 with arcs, clock pins clk
   check_views: timing slow: cfg_rst_n max differs by +237.27 ps, allowed and not held to the tolerance
   check_views: timing slow: rst_n max differs by +237.25 ps, allowed and not held to the tolerance
   check_views: Liberty fast: 633 pins, 419 with arcs, clock pins clk
   check_views: timing fast: cfg_rst_n max differs by +154.81 ps, allowed and not held to the tolerance
   check_views: timing fast: rst_n max differs by +154.79 ps, allowed and not held to the tolerance
   check_views: PASS, 1668 port figures at fast and slow within 1 ps; figures of each port in build/checks/views/a/timing.tsv

What the views hold
-------------------

The abstract LEF is a ``CLASS BLOCK`` of 143.424 x 229.5 um with 633 signal pins: 358 on M4 along the
west and east edges and 275 on M5 along the north and south edges, each 0.024 x 0.084 um, on a
0.24 um pitch within a bus. ``VDD`` and ``VSS`` are pins of their own (``USE POWER`` and
``USE GROUND``), each made of the 26 M9 straps of its net, 1.6 um wide and running the whole height
of the core (y 2.12 to 227.38 um). The layout tool writes the obstructions as one rectangle over the
whole die on every layer that the block uses: M1 to M9 and the four Vt layers. The M9 obstruction
covers the supply straps too, so the parent can reach them only from above.

Each Liberty model has the 633 ports and the two supply pins. Of the inputs, 302 have setup and hold
arcs and the two reset ports have a setup (recovery) arc only, because the constraints take their
hold away. Every output that moves has a late and an early clock-to-output arc. ``clk`` carries the
minimum pulse width, the minimum period (918.5 ps at SS, 536.3 ps at FF) and the clock insertion
delay (``max_clock_tree_path`` 275.4 ps at SS and 182.8 ps at FF, rising, at zero input slew). The
214 ports without arcs are the unread input bits and constant outputs that the sign-off
configuration lists as allowed, with ``test_mode`` and ``scan_en``, which the functional
constraints hold at 0. The check found no port with a path in the block and no arc in a model.

The GDS has one top cell, ``dpt``, with the abstract's outline and a label inside each of the 635
pins of the abstract (the signal pins on the M4 and M5 label layers, ``VDD`` and ``VSS`` on M9). The
three SRAM macros are empty cells, because the kit has no layout for them. The netlist and SPEF are
copies of the final results, and both mode SDCs stand unchanged beside them. The models were written from the functional SDC with every ``set_driving_cell`` removed, which
the make rule now also checks, in one session for each corner.

How the read-back works
-----------------------

The LEF is read into an empty database with the kit's technology LEF alone. Its pins are held to
the ports of the netlist view (name and direction) and to the pin shapes of the routed database
(layer and rectangle), and its size to the routed die. The GDS is read for its top cell, outline and
pin labels, which must lie inside the abstract's pins.

Each model is timed under a scratch top that instantiates the block from the model alone, and the
routed block is timed flat from its database and SPEF at the same corner. Both get the block's
functional constraints with two changes. Every port budget counts from the clock edge at ``clk``,
because the model knows no register inside, so the hold slacks in the table read about one clock
insertion delay low. The register ports are constrained on ``core_clk``, because the model has no
``cfg_clk``. At the top the commands on the block's inside (``cfg_clk``, the SRAM derate) are left
out. For every port the worst slack of each group is compared, late and early. With the same
constraints on both sides, a slack difference is the difference in the port's setup, hold or
clock-to-output figure. A positive difference means the model is the more optimistic.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 18 18 20

   * - Ports
     - Figure
     - Bits
     - SS: block / model (ps)
     - FF: block / model (ps)
     - Largest difference SS, FF (ps)
   * - ``ray_*``
     - setup
     - 140
     - 453.43 / 453.43
     - 515.90 / 515.90
     - -0.01, +0.00
   * - ``ray_*``
     - hold
     - 140
     - -220.36 / -220.36
     - -155.28 / -155.28
     - +0.00, +0.01
   * - ``ray_*``
     - clock to output, late
     - 1
     - -41.77 / -42.10
     - 190.99 / 190.81
     - -0.32, -0.18
   * - ``ray_*``
     - clock to output, early
     - 1
     - 391.55 / 391.36
     - 232.08 / 231.99
     - -0.19, -0.09
   * - ``hit_*``
     - setup
     - 25
     - 521.97 / 521.97
     - 518.39 / 518.39
     - +0.00, +0.00
   * - ``hit_*``
     - hold
     - 25
     - -220.88 / -220.88
     - -151.86 / -151.86
     - -0.01, -0.01
   * - ``hit_*``
     - clock to output, late
     - 1
     - -129.47 / -129.96
     - 103.62 / 103.39
     - -0.49, -0.24
   * - ``hit_*``
     - clock to output, early
     - 1
     - 475.98 / 475.50
     - 282.58 / 282.36
     - -0.47, -0.23
   * - ``leaf_*``
     - setup
     - 1
     - 453.50 / 453.50
     - 489.90 / 489.90
     - +0.00, +0.00
   * - ``leaf_*``
     - hold
     - 1
     - -224.92 / -224.92
     - -155.16 / -155.16
     - +0.00, +0.00
   * - ``leaf_*``
     - clock to output, late
     - 57
     - -89.76 / -89.87
     - 148.63 / 148.57
     - -0.37, -0.16
   * - ``leaf_*``
     - clock to output, early
     - 57
     - 375.32 / 375.07
     - 223.83 / 223.65
     - -0.39, -0.25
   * - ``disp_*``
     - setup
     - 82
     - 371.61 / 371.61
     - 498.71 / 498.71
     - +0.00, +0.00
   * - ``disp_*``
     - hold
     - 82
     - -209.18 / -209.18
     - -155.02 / -155.02
     - +0.01, +0.01
   * - ``disp_*``
     - clock to output, late
     - 1
     - -12.92 / -13.26
     - 232.51 / 232.53
     - -0.34, +0.02
   * - ``disp_*``
     - clock to output, early
     - 1
     - 398.33 / 397.82
     - 243.23 / 243.02
     - -0.51, -0.21
   * - ``csr_*``
     - setup
     - 38
     - 139.62 / 139.61
     - 173.74 / 173.74
     - +0.00, +0.00
   * - ``csr_*``
     - hold
     - 38
     - -220.19 / -220.20
     - -150.76 / -150.76
     - +0.01, +0.00
   * - ``csr_*``
     - clock to output, late
     - 37
     - -406.42 / -406.53
     - -162.71 / -162.87
     - -0.50, -0.22
   * - ``csr_*``
     - clock to output, early
     - 37
     - 352.86 / 352.71
     - 207.40 / 207.31
     - -0.55, -0.24
   * - ``csr_phase``
     - clock to output, late
     - 1
     - -218.65 / -218.96
     - -70.99 / -71.02
     - -0.30, -0.03
   * - ``csr_phase``
     - clock to output, early
     - 1
     - 319.96 / 319.85
     - 193.24 / 193.09
     - -0.11, -0.14
   * - ``scan_*``
     - setup
     - 16
     - 501.87 / 501.87
     - 504.04 / 504.04
     - +0.00, +0.00
   * - ``scan_*``
     - hold
     - 16
     - -209.90 / -209.90
     - -142.30 / -142.30
     - +0.00, +0.00
   * - ``scan_*``
     - clock to output, late
     - 16
     - -130.68 / -130.82
     - 103.51 / 103.48
     - -0.43, -0.20
   * - ``scan_*``
     - clock to output, early
     - 16
     - 326.84 / 326.60
     - 193.44 / 193.26
     - -0.56, -0.27
   * - ``rst_n``
     - setup
     - 1
     - 405.85 / 643.10
     - 438.79 / 593.58
     - +237.25, +154.79
   * - ``cfg_rst_n``
     - setup
     - 1
     - 455.74 / 693.01
     - 461.67 / 616.48
     - +237.27, +154.81

The latest clock-to-output is ``disp_tready`` at 597.92 ps in the block and 598.25 ps in the model
(SS), and 352.49 and 352.47 ps at FF. The earliest is ``csr_phase`` at 327.96 and 327.85 ps (SS), and
201.24 and 201.09 ps at FF. The model is the more pessimistic on every output, by at most 0.56 ps.

The reset ports differ by the early clock arrival at the reset synchronizers. Their constraint is a
half-cycle ``set_max_delay -ignore_clock_latency``, which no model arc can hold, so the model's
recovery arc counts the 237.26 ps at which ``u_clocking/u_divider_sync/stage_2`` is clocked at SS
(read from the flat report). These two figures are printed and allowed, with the reason in
``flow/Makefile.inc``.

Cause and fix
-------------

The first comparison dropped the OCV derates at the top, on the view that the model holds them.
The inputs then agreed to 0.01 ps, but every output came out 17 to 28 ps more optimistic in the model.
The model's setup and hold arcs include the block's 5% derate, while its clock-to-output arcs do
not. The check now keeps the block's global derates at the top, which is also what the parent does
with its own:

.. list-table::
   :header-rows: 1

   * - Outputs at SS, largest difference (ps)
     - Without derate at the top
     - With the 5% derate at the top
   * - ``leaf_*`` late, early
     - +27.50, +22.20
     - -0.37, -0.39
   * - ``csr_*`` late, early
     - +26.90, +25.80
     - -0.50, -0.55
   * - ``disp_tready`` late, early
     - +28.15, +20.90
     - -0.34, -0.51
   * - ``csr_phase`` late, early
     - +17.80, +17.10
     - -0.30, -0.11

Two changes went into the views step. ``flow/scripts/views.tcl`` set a source latency of 0 on every
clock. That removed the 207 ps from ``clk`` to the ``cfg_clk`` gate from the register clock in that
session, so the register flops showed 74 ps of clock latency instead of 281 ps at SS. The written
models were byte for byte the same with and without the line, so it went. The models now depend on
the final database, and the ``views`` target on the GDS and both mode SDCs.

The check was seen to fail on faulty inputs. On a copy of these views whose LEF lost ``ray_valid``:

.. code-block:: text

   check_views: LEF: 632 signal pins, size 143.424 x 229.500 um, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   check_views: LEF: pin ray_valid missing
   check_views: FAIL, 1 misses; figures of each port in build/checks/views/bad_lef/check/timing.tsv

``tests/test_check_views.py`` writes the views of a small block through the same make rules, sees
them pass, and sees the check fail on a LEF without a pin, a LEF with a moved pin, a setup arc made
20 ps later, an output without arcs, a GDS without a pin label, a changed mode SDC and a missing
model. It also writes a copy of
the block 2 um shorter, as revision B is to revision A: held to the first block's abstract, it passes
with its north pin 2 um lower, and fails once its south clock pin is moved (11 passed). In a first
draft of that small block, a NAND gate sat right at two inputs, and the model's setup figure there
was 5.4 ps more pessimistic than the flat timing. In our block every connected input drives a single
buffer or inverter, and there the two agree to 0.01 ps, so the small block got input buffers too.

Both revisions on the release layouts
-------------------------------------

``make views views-check`` was run again for both revisions on the layouts of commit 0a370f0 (the
new floorplan and grid, hold margin 15 ps, port buffers put back), the same layouts that the release
sign-off judged. Revision A passes:

.. code-block:: text

   check_views: LEF: 633 signal pins, size 143.424 x 229.500 um, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   check_views: Liberty slow: 633 pins, 419 with arcs, clock pins clk
   check_views: PASS, 1668 port figures at fast and slow within 1 ps

Revision B's LEF, GDS and pins pass, with its 131 north pins 14.580 um lower than revision A's and
every other pin where it was, but its slow model misses the tolerance on one port:

.. code-block:: text

   check_views: reference: 633 pins compared ({'south': 144, 'north': 131, 'west': 292, 'east': 66}), height 214.920 um against 229.500 um, north pins moved by -14.580 um
   check_views: timing slow: csr_rdata[29] max slack -320.33 ps in the model, -321.50 ps in the block (+1.16 ps, tolerance 1 ps)
   check_views: FAIL, 1 misses

The model is 1.16 ps optimistic on that register output at the slow corner. It stays a listed miss;
the tolerance was not changed.

Not checked
-----------

* The SPEF was looked for, not read. The netlist was read for its ports only, and the GDS for its
  top cell, outline and pin labels.
* No model was written for shift mode or for the typical corner. The scan ports have arcs in the
  functional models, and ``scan_en`` and ``test_mode`` have none.
* The register interface was compared on ``core_clk`` over one core period. The two-cycle
  exceptions that the integration notes, section Clocks, give for the top were only tried on the
  slow model under the scratch top: they take 106 pins, move the setup slack of ``csr_rdata[12]``
  by one core period (from -401.80 to +541.20 ps in the check's frame) and leave hold and
  ``csr_phase`` as they were. They were not compared with the block's own ``cfg_clk`` timing.
* Only the layout tool read the views. No parent placed the block, routed to its pins or connected
  its supply straps, so the obstructions were not tried by a router.
* The SRAM views have a typical corner only, so every figure through an SRAM is an estimate.

Self-contained constraints, open supply straps and output load points
---------------------------------------------------------------------

The views of both revisions had three faults: the mode SDCs sourced the sign-off's port budget
procedures from their install path, the abstract's M9 obstruction covered the supply straps, and
revision B's slow model read ``csr_rdata[29]`` 1.16 ps early. We fixed all three in the views step
and ran both revisions on the release layouts of commit 0a370f0, copied from the release build
rather than rebuilt. Their flow is the one of this commit. A first ``make gds`` of revision B
started the floorplan again, because the recorded floorplan settings named the release checkout's
folder in the path of the chain hook. We stopped it, copied the release files back and wrote the
same settings with this checkout's folder, after which make took every stage as up to date. The
run before the fixes was ``make FLOW_VARIANT=a views views-check`` and the same for b on commit
``dac84a8``. It passed revision A and failed revision B on ``csr_rdata[29]`` with the figures above.
The run after them started from an empty ``build/views``, on commit ``0ec8304``:

.. code-block:: text

   make FLOW_VARIANT=a views views-check
   make FLOW_VARIANT=b views views-check

Both pass, revision A in 90 s and revision B in 105 s, and ``make views views-check`` passes both
again on commit ``c24157d``, which changed one message of the check. Revision B's lines:

.. code-block:: text

   model_load_points: 114 outputs got a load point at their constraint load; the model's first points lay up to 0.521 ps from the routed block's timing
   model_load_points: 114 outputs got a load point at their constraint load; the model's first points lay up to 0.532 ps from the routed block's timing
   open_supply_pins: 51 supply shapes cut out of M9, 108 obstruction rectangles left there
   check_views: views: 4 mode constraints and 1 other views looked for
   check_views: LEF: obstruction rectangles by layer LVTN:1 LVTP:1 M1:1 M2:1 M3:1 M4:1 M5:1 M6:1 M7:1 M8:1 M9:108 SLVTN:1 SLVTP:1; supply pin shapes on M9
   check_views: SDC dpt_func slow: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_shift slow: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_func fast: 834 port figures, largest difference 0.001 ps
   check_views: SDC dpt_shift fast: 834 port figures, largest difference 0.002 ps
   check_views: PASS, 1668 port figures at fast and slow within 1 ps; figures of each port in build/checks/views/b/timing.tsv

Revision A prints the same SDC and LEF lines, with first points up to 0.575 and 0.311 ps off.

Constraints
~~~~~~~~~~~

``make views`` copied ``dpt_func.sdc`` and ``dpt_shift.sdc`` as they are. Both source the sign-off's
procedures to place each port budget at the mean clock arrival of the block's registers, so a team
without them cannot read the files at all. The procedures give a delay a reference pin, the register
clock pin nearest the mean, once the clock tree is marked as built, and count it from the clock edge
at ``clk`` before that. The arrival at the reference pin differs by corner, so no single number fits
both corners.

``make views`` now writes each mode at each corner, ``dpt_func_slow.sdc``, ``dpt_func_fast.sdc``,
``dpt_shift_slow.sdc`` and ``dpt_shift_fast.sdc``, with ``flow/scripts/view_constraints.tcl``. It
reads the routed block, its SPEF and the mode's SDC twice. The first session leaves the tree
unmarked and records the worst slack at every port, the second marks it, has the timer write the
constraints with ``write_sdc`` and replaces each delay that has a reference pin by the number that
gives its port the second session's slack. Clocks, the generated clock, uncertainty, case analysis,
derates, driving cells, loads and exceptions come out of ``write_sdc`` as they were read. Slack was
used rather than arrival, because on ``cfg_clk`` a numbered input delay earns the reconvergence
credit of the generated clock's insertion (28.1 ps at SS) and a delay with a reference pin does
not. Slack moves one for one with the number, so the result is exact for the worst path of each
port. Two examples from revision A, budget against delivered number:

.. list-table::
   :header-rows: 1

   * - Port, delay
     - Budget (ps)
     - ``dpt_func_slow.sdc``
     - ``dpt_func_fast.sdc``
   * - ``ray_valid``, input max
     - 380
     - 671.7052
     - 565.0190
   * - ``ray_valid``, input min
     - 0
     - 249.0316
     - 163.1052
   * - ``leaf_valid``, output max
     - 425
     - 163.1438
     - 256.9935
   * - ``leaf_valid``, output min
     - 0
     - -273.4316
     - -180.1178

The outputs of one interface differ by up to 18.1 ps (``scan_out`` at SS in revision A), because
each carries the reconvergence credit of its own worst path.

``make views-check`` now reads each delivered SDC in a session where ``source`` ends the session,
and the mode's own SDC, with the procedures and the tree marked, in another, both on the routed
block at the same corner. Every port's worst late and early slack must agree within 0.01 ps. The
check also fails on a copy of a mode's own SDC among the views, on a ``source`` or
``-reference_pin`` in a delivered file, and on a kind of command of the mode's SDC that the
delivered file lost. On a copy of revision A's views whose ``dpt_func_slow.sdc`` was the flow's own
``dpt_func.sdc``:

.. code-block:: text

   check_views: FAIL, the constraints session ended with exit 1 (log build/checks/views/bad_sdc/delivered_dpt_func_slow.log): build/views/bad_sdc/dpt_func_slow.sdc sources /opt/signoff/sdc.tcl, which the integration team does not have

Abstract LEF
~~~~~~~~~~~~

The layout tool's ``write_abstract_lef -bloat_occupied_layers`` writes one rectangle over the die on
every layer in use, and has no option that leaves pins out. ``scripts/open_supply_pins.py`` now cuts
the shapes of the ``USE POWER`` and ``USE GROUND`` pins out of the obstruction on their layer. On M9
that leaves 108 rectangles around the 51 straps, and every other layer keeps its single rectangle.
The tool's own file stays beside the views as ``dpt.written.lef``. The read-back loads the abstract
into a database that holds only the kit's technology LEF, and fails where a supply shape overlaps an
obstruction on its layer, or where part of an obstructed layer is neither obstructed nor a supply
pin. On a copy of revision A's views with the tool's own file as ``dpt.lef``:

.. code-block:: text

   check_views: LEF: 25 shapes of supply pin VDD lie under an obstruction on their layer
   check_views: LEF: 26 shapes of supply pin VSS lie under an obstruction on their layer
   check_views: FAIL, 2 misses; figures of each port in build/checks/views/bad_lef/timing.tsv

Output load points
~~~~~~~~~~~~~~~~~~

The model's clock-to-output tables are indexed by the total load at the port. The layout tool starts
that index at the port's own net capacitance and then keeps a few points of the output driver's
table. Revision B's ``csr_rdata[29]`` is driven by a ``BUFx2`` through 22.8 fF of port net, which with
the 5 fF load gives 28.7 ps of wire delay and 198 ps of slew at the pin. Its index was 22.81, 46.08
and 92.16 fF. The 5 fF
budget load falls 5 fF into the first interval, where the delay bends away from the straight line
between its ends. The table's points themselves were exact: with the derates off, the routed block
gave 441.21 ps at no load and 516.80 ps at 23.27 fF, and the model holds 441.22 and 516.80 ps. So
the slack difference was interpolation alone, as the sweep of the port's load on the slow corner
shows (slack in ps, block flat and model under the scratch top):

.. list-table::
   :header-rows: 1

   * - Load at ``csr_rdata[29]`` (fF)
     - Block
     - Model before
     - Model after
   * - 0
     - -303.27
     - -303.28
     - -303.28
   * - 2
     - -310.71
     - -310.10 (+0.60)
     - -310.57 (+0.14)
   * - 5 (budget)
     - -321.50
     - -320.33 (+1.16)
     - -321.50 (0.00)
   * - 10
     - -338.78
     - -337.39 (+1.39)
     - -338.23 (+0.55)
   * - 15
     - -355.52
     - -354.44 (+1.09)
     - -354.97 (+0.56)
   * - 20
     - -371.99
     - -371.49 (+0.49)
     - -371.70 (+0.29)

``flow/scripts/views.tcl`` now times every output once more after writing the model, with the
derates off as in the model's arcs, at no load and at the load that the constraints give it.
``scripts/model_load_points.py`` adds that load as a point of each clock-to-output and transition
table, after checking that the model's first point matches the block's timing at no load within
1 ps, so that no table gets the figures of another arc. Rows at other clock slews keep their offset
from the first row. The written model stays beside the views as ``dpt_slow.written.lib`` and
``dpt_fast.written.lib``. The tolerance stays at 1 ps.

.. list-table::
   :header-rows: 1

   * - Largest difference, model against block (ps)
     - Before, A
     - After, A
     - Before, B
     - After, B
   * - Outputs at SS
     - -0.53 (``scan_out[0]`` min)
     - -0.01
     - +1.16 (``csr_rdata[29]`` max)
     - +0.01
   * - Outputs at FF
     - -0.26
     - -0.01
     - -0.49 (``hit_ready`` max)
     - +0.01
   * - Inputs at SS
     - +0.01
     - +0.01
     - -0.14 (``csr_wvalid`` max)
     - -0.14
   * - Inputs at FF
     - +0.01
     - +0.01
     - -0.06
     - -0.06
   * - Reset ports at SS, allowed
     - +249.96
     - +249.96
     - +223.22
     - +223.22
   * - Supply shapes under an obstruction
     - 51
     - 0
     - 51
     - 0
   * - Mode SDCs that source the procedures
     - 2
     - 0
     - 2
     - 0

Corners and driving cell
~~~~~~~~~~~~~~~~~~~~~~~~

The flow still writes each model in a session of its own, and from the functional SDC without
``set_driving_cell``. In both revisions ``slow.log`` reads the ten SS cell libraries and no FF one,
``fast.log`` the reverse, the constraint sessions do the same for each mode, and the
``timing_model.sdc`` that the models read holds no ``set_driving_cell`` (the make rule stops on
one). The delivered SDCs keep the driving cell, since they are the block's constraints as signed
off.

``tests/test_check_views.py`` now writes the small block's views with the same rules, its SDC sourcing
the procedures and its supply pins with M9 straps, and sees the check fail on a delivered SDC that
sources them, on a budget moved by 5 ps, on lost derates, on a delay that keeps a reference pin, on
a copy of the source SDC among the views, on a LEF whose obstruction covers a supply pin and on one
left open beside a strap. It also sees the load point script refuse figures that do not match the
model (20 passed, on commit ``0ec8304`` and the test added after it).

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

* The delivered numbers come from the layout tool's timer. Sign-off's timer, which reads the DEF,
  picked the same reference pins in revision A with arrivals 0.1 ps later, but another
  ``core_clk`` register in revision B, 2.8 ps earlier on late paths and 2.9 ps later on early ones.
  Revision B's ``core_clk`` budgets may therefore differ from sign-off's by up to 2.9 ps. The
  delivered SDCs were not read by sign-off's timer.
* No SDC was written for the typical corner.
* The models are exact at the constraint load. Between points the interpolation error remains,
  and it was swept for ``csr_rdata[29]`` only (table above).
* Signal pins are still under the obstruction of their own layer (M4 and M5), as before. No parent
  router connected to the straps or pins.
